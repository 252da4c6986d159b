# CONSTRAINTS ON THE TREE
# The tree model's latencies are removed and the constraints read again with the tree
# built, so that the lanes and the SPI port are timed on the real insertion and the port
# budgets count from the tree.
unset_clock_latency [get_pins -of_objects [get_cells {u_rx.captured* u_tx.dac_i* u_tx.dac_q*}] -filter "name == CLK"]
unset_clock_latency [get_pins -of_objects [get_cells u_spi.*] -filter "name == CLK"]
unset_clock_latency -source [get_clocks dac_clk]
set ::clock_tree_built 1
source $::env(TEG_CHIP_SDC)
estimate_parasitics -placement

source $::env(TEG_CHIP_DIR)/clock_report.tcl
report_clock_arrivals slow

# DAC LANES
# With both corners in one session the forwarded dac_clk takes the slow corner's latency at
# the fast one too, so the lanes read up to 5.7 ns short of setup and 1.8 ns short of hold
# here, where each corner alone meets them. Their nets from the launch registers and the
# forwarding inverter through dac_clk's delay gates to the pads are kept as placed, and
# sign-off and check-lane-skew judge them one corner at a time.
set dac_nets [get_nets -of_objects [get_pins {u_tx.dac_i*/Q u_tx.dac_q*/Q}]]
set forward_cells [get_cells u_tx.u_dac_clock_delay.*]
lappend dac_nets [get_nets -of_objects [get_pins -of_objects $forward_cells -filter "direction == input"]]
set_dont_touch $forward_cells
foreach pad [get_cells {g_pad_dac*.u_pad_dac_i g_pad_dac*.u_pad_dac_q u_pad_dac_clk}] {
  lappend dac_nets [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == input"]]
}
set_dont_touch $dac_nets
puts "DAC lane nets kept: [llength $dac_nets]"

# TIMING REPAIR
# Slew first, then setup, then hold at both corners. The setup pass leaves 0.5 ns, because
# setup read up to 1.1 ns worse on the extracted route than on the placed tree, and the
# chip is not repaired again before routing. The load margin covers the parameter bus,
# whose routed wires to the four partitions came out 10% over the limit.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.5 -repair_tns 100

# The repair strung 40 rebuffer cells one behind another into u_sequencer.waiting and
# then missed it by 0.5 ns. Chains go, and a second pass repairs without new buffers.
source $::env(TEG_CHIP_DIR)/../teg_target/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5 -skip_buffering -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch $dac_nets

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_arrivals slow
report_clock_arrivals fast
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/4_cts_hold.rpt

# Later stages read the constraints file itself with the tree built, as sign-off does,
# rather than a copy written from this session.
proc ::orfs_write_sdc { output_file } {
  set file [open $output_file w]
  puts $file "set ::clock_tree_built 1"
  puts $file "source $::env(TEG_CHIP_SDC)"
  close $file
}
