# SLEW AND SETUP REPAIR
# Slew and load first, because the lanes' launch registers sit at pads 3 mm apart and
# their FIFO's read mux drives long wires. Setup is then repaired at both corners before
# the tree, and hold waits for the tree. Setup is repaired to 0.1 ns of slack, because the
# summer's shift and saturation stage ends within a few picoseconds of the period.
set setup_margin 0.1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# TEST CONTROLS
# The repair passes over nets under case analysis, which left scan_en driving every scan
# flop of the top straight from its pad (100 ns of slew at sign-off). scan_en and test_mode
# are repaired with their case analysis lifted.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair can string rebuffer cells one behind another on a side path. Those chains are
# removed, and a second pass repairs without new buffers.
set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set linked 0
  foreach pin [[[$inst findITerm A] getNet] getITerms] {
    if { [[$pin getMTerm] getIoType] eq "OUTPUT" && [string match rebuffer* [[$pin getInst] getName]] } {
      set linked 1
    }
  }
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [[$pin getMTerm] getIoType] eq "INPUT" } {
      lappend loads [[$pin getInst] getName]
    }
  }
  if { [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] } {
    set linked 1
  }
  if { $linked } {
    lappend chains [$inst getName]
  }
}
puts "Removing [llength $chains] chained rebuffer cells."
if { [llength $chains] } {
  remove_buffers {*}$chains
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -repair_tns 100

# LEGALISATION
# The second mirroring pass runs in a session of its own (mirror.tcl), see there.
source $::env(TEG_CHIP_DIR)/join_regions.tcl
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_place_setup.rpt

# SUPPLIES
# Cells added by scan, repair and legalisation join the supply nets here.
global_connect
