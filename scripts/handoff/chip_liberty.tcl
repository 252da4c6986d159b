# One corner a session, because with several corners loaded the fast view gets the slow
# delays.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The routed chip is timed on its own trees and extracted parasitics.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name teg_chip_$corner -cell_name teg_chip $::env(HANDOFF_OUT)
