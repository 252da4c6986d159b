# Two delay gates behind the pad of adc_q[4], about 1.3 ns at the slow
# corner, so the adc_q lane spreads far beyond its limit for both data edges.
source $::env(TIMING_SCRIPTS)/corner.tcl
read_corner slow $::env(LANE_VIEWS)
read_db $::env(LANE_ODB)

set pad_loads [get_pins -of_objects [get_nets -of_objects [get_pins {g_pad_adc[4].u_pad_adc_q/p2c}]] \
    -filter "direction == input"]
if {[llength $pad_loads] == 0} {
    fail "adc_q\[4\] drives no pin"
}
set load_names [lmap pin $pad_loads { get_full_name $pin }]

# The lane gates behind the pad are kept from repair in the database.
unset_dont_touch [get_cells -of_objects $pad_loads]
foreach stage {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $load_names] \
        -buffer_name lane_bad_delay$stage -net_name lane_bad_net$stage
}
# The routed rows are full of filler cells, which make way for the gates.
remove_fillers
detailed_placement
write_db $::env(LANE_BAD_ODB)
puts "adc_q\[4\] delayed twice in front of $load_names"
