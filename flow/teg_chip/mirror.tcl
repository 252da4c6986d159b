# MIRRORING
# optimize_mirroring takes its candidates in an order set by where their nets sit in
# memory, and ties on wire length keep that order. After the repair's own new nets the
# order followed the size of the run's environment, so one register's orientation, and
# every stage after it, differed between two builds of the same commit. Read afresh from
# the placed database, the nets come in one order whatever the environment.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $::env(RESULTS_DIR)/3_place.odb
