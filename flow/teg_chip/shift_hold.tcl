# SHIFT HOLD
# The tree stage repairs func. In shift every tree hangs on the core_clk pad, so the scan
# inputs, which the tester may change at the pad's own edge, and the func crossings, which
# shift times within one clock, still need hold buffers. This session reads the shift
# constraints on the repaired tree and writes the stage's database again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(TEG_CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Shift hold before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# The margin is twice the tree stage's, because a scan input held at 0.05 ns here read
# -0.007 ns at sign-off's fast corner.
repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -setup_margin 0.0
repair_design -slew_margin 30 -cap_margin 30

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "Shift hold after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/4_shift_hold.rpt

write_db $::env(RESULTS_DIR)/4_cts.odb
