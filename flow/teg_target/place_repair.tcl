# SETUP REPAIR
# Setup is repaired at both corners before the tree, and hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source [file join [file dirname [info script]] rebuffer_chains.tcl]
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_place_setup.rpt

# SUPPLIES
# Cells added by repair and port buffering join the supply nets here.
global_connect
