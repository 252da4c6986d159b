# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUTPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/eco_common.tcl

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SKEW_SPEF_$corner)
}
report_state "before skew"
set layout_before [layout_state]
remove_fillers

# SLEW ON EXTRACTED WIRING
# The first pass repairs slew on wire-load estimates for the nets that it rewires. A write
# data net to two banks left it 0.07 ns over the banks' A_DIN limit once routed, so slew and
# capacitance are repaired again here, where the repaired layout's wiring is extracted.
repair_design -slew_margin 10 -cap_margin 10

# SETUP ON EXTRACTED WIRING
# The repair round times the nets that it rewires on estimates. Once routed, one address
# path to bank 0 lost 0.18 ns on an xnor2_1 (one size only) driving 156 fF, and the useful
# skew below leaves bank endpoints alone, so setup is repaired here on the extracted wiring,
# buffers included.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

# CLOCK SLEW
# Sign-off holds every clock pin to 150 ps at the typical corner, which this session does not
# load. The buf_4 leaf with the longest nets gave 0.248 ns at the slow corner and 152 ps at
# the typical one, so every tree buffer whose loads see more than 0.2 ns here becomes a buf_8.
set clock_slew_limit 0.2
set clock_buffers_sized 0
foreach cell [get_cells -quiet {clkbuf* clock_split*}] {
    if {[get_property $cell ref_name] eq "sg13g2_buf_8"} {
        continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $clock_slew_limit} {
        replace_cell $cell sg13g2_buf_8
        incr clock_buffers_sized
        puts [format "ECO skew: clock buffer %s to buf_8, load slew %.3f ns at slow" [get_full_name $cell] $worst]
    }
}
puts "ECO skew: $clock_buffers_sized clock buffers sized up"

# USEFUL SKEW
# The Farrow sums end on xor, xnor and nand3 cells that come in one size only, so sizing
# cannot close them. Each capture register still below the margin gets its clock through
# one more cell, the shortest that lifts it to the margin, as long as the paths that it
# launches keep the margin too. Registers on input ports are left alone. The output
# registers sit on the gated output branch, ahead of most registers, and one of them may
# take the cell only while its clock still arrives within the registers' own spread, so
# that the skew seen by the chip does not grow. The margin is smaller than the repair's,
# since this pass reads the extracted wiring of the repaired layout.
proc worst_slack {side scene args} {
    set ends [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return 1e3
    }
    expr {[[lindex $ends 0] slack] * 1e9}
}
proc clock_latency {scene pin} {
    set ends [sta::find_timing_paths -path_delay max -scenes $scene -to $pin]
    expr {[[lindex $ends 0] target_clk_delay] * 1e9}
}
proc register_state {data outputs} {
    set state {}
    foreach scene {slow fast} {
        lappend state [clock_latency $scene $data] [worst_slack max $scene -to $data] \
            [worst_slack min $scene -to $data] [worst_slack max $scene -from $outputs]
    }
    return $state
}

source [file join [file dirname [info script]] clock_report.tcl]

# GATED BRANCH BALANCE
# The tree builder pads the root of the ungated registers with delay buffers and builds
# each gated net on its own, two to five levels deep, so the small gated groups reach their
# registers up to 0.6 ns before the ungated ones, and the banks' advance over the mean
# shrinks to 0.2 ns. Each gate's clock pin therefore takes the delay cell that brings its
# registers' mean nearest a target 0.15 ns before the latest ungated register, as long as
# its latest register stays within 0.05 ns of that one and the paths that they launch keep
# their setup slack or the margin.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
}

proc group_arrivals {pins} {
    set times [lmap pin $pins { clock_arrival $pin slow }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gate_groups [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        dict lappend gate_groups [clock_gate_of $pin] [get_full_name $pin]
    }
}
lassign [group_arrivals [dict get $gate_groups ""]] ungated_low ungated_high ungated_mean
set balance_target [expr {$ungated_high - 0.15}]
set balance_ceiling [expr {$ungated_high + 0.05}]
puts [format "ECO balance: ungated registers %.3f to %.3f ns, target mean %.3f ns" \
    $ungated_low $ungated_high $balance_target]

set balance_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balanced 0
dict for {gate pins} $gate_groups {
    if {$gate eq ""} {
        continue
    }
    lassign [group_arrivals $pins] low high mean
    set best [list [expr {abs($mean - $balance_target)}] "" $low $high $mean]
    if {$mean >= $balance_target} {
        continue
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction==output"]
    set launched [expr {min([worst_slack max slow -from $outputs], $::env(ECO_SKEW_MARGIN))}]
    set clock [get_pins $gate/CLK]
    set buffer_name balance_${balanced}_
    insert_buffer -buffer_cell [lindex $balance_cells 0] -net [get_nets -of_objects $clock] \
        -load_pins $clock -buffer_name $buffer_name -net_name ${buffer_name}clock
    set buffer [get_cells $buffer_name*]
    foreach cell $balance_cells {
        replace_cell $buffer $cell
        lassign [group_arrivals $pins] cell_low cell_high cell_mean
        if {$cell_high > $balance_ceiling || [worst_slack max slow -from $outputs] < $launched} {
            break
        }
        if {abs($cell_mean - $balance_target) < [lindex $best 0]} {
            set best [list [expr {abs($cell_mean - $balance_target)}] $cell $cell_low $cell_high $cell_mean]
        }
    }
    lassign $best distance kept new_low new_high new_mean

    # An unused buffer is taken out by hand, since remove_buffers also strips the tree.
    if {$kept eq ""} {
        set cell [sta::sta_to_db_inst $buffer]
        set feed [[$cell findITerm A] getNet]
        set branch [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        [sta::sta_to_db_pin $clock] connect $feed
        odb::dbNet_destroy $branch
        continue
    }
    replace_cell $buffer $kept
    incr balanced
    puts [format "ECO balance: %s %d registers %.3f to %.3f ns, with %s %.3f to %.3f ns" \
        $gate [llength $pins] $low $high $kept $new_low $new_high]
}
puts "ECO balance: $balanced gates delayed"

# Clock arrivals of the registers at the slow corner
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend arrivals [clock_arrival [get_full_name $pin] slow]
    }
}
set latest_arrival [tcl::mathfunc::max {*}$arrivals]
puts [format "ECO skew: register clock arrivals %.3f to %.3f ns at slow" \
    [tcl::mathfunc::min {*}$arrivals] $latest_arrival]

set margin $::env(ECO_SKEW_MARGIN)
set skew_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set candidates {}
foreach end [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend candidates [$end pin]
}
set skewed {}
foreach data $candidates {
    if {[llength $skewed] >= $::env(ECO_SKEW_REGISTERS)} {
        break
    }
    if {[$data is_top_level_port] || [worst_slack max slow -to $data] >= $margin} {
        continue
    }
    set register [get_cells -of_objects $data]
    set clock [get_pins -of_objects $register -filter "is_register_clock==1"]
    set outputs [get_pins -of_objects $register -filter "direction==output"]
    if {[llength $clock] != 1 || [[[sta::sta_to_db_inst $register] getMaster] isBlock]
        || [llength [sta::find_timing_paths -from [all_inputs] -to $data]]} {
        continue
    }
    set port [llength [sta::find_timing_paths -from $outputs -to [all_outputs]]]
    set before [register_state $data $outputs]
    set buffer_name skew_[llength $skewed]_
    insert_buffer -buffer_cell [lindex $skew_cells 0] -net [get_nets -of_objects $clock] \
        -load_pins $clock -buffer_name $buffer_name -net_name ${buffer_name}clock
    set buffer [get_cells $buffer_name*]
    set kept {}
    foreach cell $skew_cells {
        replace_cell $buffer $cell
        if {[worst_slack max slow -from $outputs] < $margin
            || ($port && [clock_arrival [get_full_name $clock] slow] > $latest_arrival)} {
            break
        }
        set kept $cell
        if {[worst_slack max slow -to $data] >= $margin} {
            break
        }
    }
    # An undone buffer is taken out by hand, since remove_buffers also strips the tree.
    if {$kept eq ""} {
        set cell [sta::sta_to_db_inst $buffer]
        set leaf [[$cell findITerm A] getNet]
        set branch [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        set pin [sta::sta_to_db_pin $clock]
        $pin connect $leaf
        odb::dbNet_destroy $branch
        puts "ECO skew [get_full_name $register]: no cell keeps the launched paths' margin"
        continue
    }
    replace_cell $buffer $kept
    lappend skewed [list $data $outputs $kept $before]
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
report_state "after skew"
puts "ECO skew: register, cell, then at slow and fast: clock delay added, setup before and after, hold before and after, launched setup after (ns)"
foreach register $skewed {
    lassign $register data outputs cell before
    set after [register_state $data $outputs]
    set line [list [get_full_name [get_cells -of_objects $data]] $cell]
    foreach {latency0 setup0 hold0 launched0} $before {latency1 setup1 hold1 launched1} $after {
        lappend line [format "%.3f %.3f %.3f %.3f %.3f %.3f" [expr {$latency1 - $latency0}] \
            $setup0 $setup1 $hold0 $hold1 $launched1]
    }
    puts "ECO skew [join $line { | }]"
}

# LEGALISATION AND ROUTING
route_changes $layout_before eco_skew
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
