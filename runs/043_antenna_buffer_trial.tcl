read_db $::env(TRIAL_ODB)
source flow/common/antenna_buffers.tcl
set block [ord::get_db_block]

# Fill cells make way, as in the ECO round.
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "fill cells removed: $removed"

set before $::env(TRIAL_DIR)/antennas_before.rpt
check_antennas -report_file $before
source flow/teg_chip/fastroute.tcl
global_route -start_incremental
set nets [buffer_antenna_gates $before]
global_route -end_incremental -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(TRIAL_DIR)/antennas_after.rpt
puts "nets routed again: [lmap net $nets { $net getName }]"
