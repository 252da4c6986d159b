# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
foreach corner {SLOW FAST} {
    foreach library $::env(${corner}_LIB_FILES) {
        read_liberty $library
    }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(TEG_ROOT)/flow/teg_target/eco_common.tcl

# MODES AND CORNERS
# Both modes are timed in one session, one scene for each mode and corner, so that the
# shift hold buffers are placed against func setup and the other way round. Each scene
# takes the routed layout's own extraction at its corner. The constraints are read with
# the tree built and the clocks propagated, as sign-off reads them.
foreach corner {slow fast} {
    read_spef -name $corner $::env(ECO_SPEF_$corner)
}
foreach mode {func shift} {
    set constraints $::env(RESULTS_DIR)/6_0_eco_$mode.sdc
    set file [open $constraints w]
    puts $file "set ::clock_tree_built 1"
    puts $file "source $::env(ECO_[string toupper $mode]_SDC)"
    puts $file "set_propagated_clock \[all_clocks\]"
    close $file
    read_sdc -mode $mode $constraints
}

# The scenes are defined once both modes are read. Defined between the two, the first
# mode's scenes were timed with a mixture of both constraint sets.
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}

# Wire estimates for the nets that the repair rewires, set once the scenes exist, since
# each scene needs its own layer values
source $::env(PLATFORM_DIR)/setRC.tcl
set scenes {func_slow func_fast shift_slow shift_fast}

proc report_scenes {label} {
    foreach scene $::scenes {
        foreach {side check} {max setup min hold} {
            set ends [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
            set worst [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
            set path [lindex $worst 0]
            if {$path eq ""} {
                error "no $check paths in scene $scene"
            }
            puts [format "ECO %s %s %s %.3f ns at %s, %d endpoints below 0" $label $scene $check \
                [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] [llength $ends]]
        }
    }
    report_check_types -max_slew -max_capacitance -violators -digits 3
}

# KEPT NETS
# The DAC lanes' skew is balanced by hand, and with both corners loaded the forwarded
# dac_clk takes the slow corner's latency at the fast one, so the lanes read several ns
# short here where each corner alone meets them. Their launch registers and the nets to
# the pads are kept, as at the tree stage. The clock nets are kept as well, trunks and
# taps included.
set dac_registers [get_cells {u_tx.dac_i* u_tx.dac_q*}]
set dac_pads [get_cells {g_pad_dac*.u_pad_dac_i g_pad_dac*.u_pad_dac_q u_pad_dac_clk}]
set dac_nets [get_nets -of_objects [get_pins -of_objects $dac_registers -filter "direction == output"]]
foreach pad $dac_pads {
    lappend dac_nets [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == input"]]
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [get_nets [$net getName]]
    }
}
set_dont_touch [concat $dac_nets $clock_nets]
set_dont_touch $dac_registers
puts "ECO kept: [llength $dac_nets] DAC lane nets, [llength $dac_registers] launch registers, [llength $clock_nets] clock nets"

# Wires of the kept nets, entry by entry, to show afterwards what routing did to them
proc wire_print {nets} {
    set print {}
    foreach net $nets {
        set wire [[sta::sta_to_db_net $net] getWire]
        set entries {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend entries [$wire getOpcode $index] [$wire getData $index]
            }
        }
        lappend print $entries
    }
    return $print
}
set kept_nets [concat $dac_nets $clock_nets]
set kept_before [wire_print $kept_nets]

# STATE BEFORE REPAIR
report_scenes "before"
report_checks -path_delay max -scenes func_slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes func_slow -fields {slew capacitance fanout} -digits 3

set layout_before [layout_state]

# Only the plain fill cells make way. The decap cells beside the keep-out, which the kit
# counts as fillers too, hold the Activ density of its windows and stay where routing left
# them.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "ECO fill cells removed: $fill_removed"

# Incremental global routing follows every edit from here, and the resizer's pin swaps
# and sizing need it started on a routed database.
global_route -start_incremental

# The lane gates come once incremental routing has started, so that their nets are routed.
source $::env(TEG_CHIP_DIR)/lane_balance.tcl

# SLEW AND CAPACITANCE
# Repaired only where a pin other than a pad's exceeds its limit. The output pads drive
# board loads that sign-off allows above their Liberty limits. On the routed chip of record
# 019, whose electrical check passed, an unconditional repair_design still split four nets
# for fanout, and one of its buffers left a net 600 um long on Metal2 that broke the
# antenna rule.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -no_line_splits
set limits_report [sta::redirect_string_end]
set over_limit {}
foreach line [split $limits_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port] || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]} {
        lappend over_limit $name
    }
}
puts "ECO pins over their slew or capacitance limit, pads aside: [llength $over_limit] [lrange $over_limit 0 9]"
if {[llength $over_limit]} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

# An output that repair_design leaves over its capacitance limit gets a buffer beside it,
# which then drives the whole net. On the chip of record 025 a shift hold delay gate
# (hold3881, 0.3 pF limit) drove 337.5 fF over a net round a partition at the slow
# corner, and repair_design left it.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -no_line_splits
set limits_report [sta::redirect_string_end]
set cap_buffered {}
foreach line [split $limits_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] || $name in $cap_buffered} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] || ![$iterm isOutputSignal]} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -buffer_name eco_cap_ \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend cap_buffered $name
}
puts "ECO outputs still over their capacitance limit, buffered beside the driver: [llength $cap_buffered] $cap_buffered"

# TIMING
# New and rewired nets have no extracted parasitics and are timed on placement estimates,
# so both repairs keep a margin.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
report_scenes "after repair"

# LEGALISATION
# Only new and resized cells may move. The rest are locked around detailed placement.
set touched {}
set touched_names [dict create]
lassign $layout_before cells_before pins_before
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        lappend touched $inst
        dict set touched_names $name 1
    }
}

# The decap cells fill every free site near the keep-out, so a cell added there has no
# room (DPL-0036 on a buffer beside a shift hold gate). Decap cells within 10 um of each
# new or resized cell make way.
set reach [ord::microns_to_dbu 10]
set boxes [lmap inst $touched {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
set decaps_removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr decaps_removed
            break
        }
    }
}
puts "ECO decap cells removed beside new or resized cells: $decaps_removed"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst $touched {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}
puts "ECO cells added: $added, resized or moved: [expr {[llength $touched] - $added}]"

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells was added, moved or
# resized.
set touched_names [dict create]
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach pin [$net getITerms] {
        if {!$changed && [dict exists $touched_names [[$pin getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend nets $net
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets to route again: [llength $nets]"

# GLOBAL AND DETAILED ROUTING
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again, so repair and route up to three times.
# Diodes may join the DAC lanes' nets, which are kept from the timing repair. Each launch
# register's net now ends at a small inverter beside its pad, which leaves the long wire
# over the antenna ratio on some bits.
unset_dont_touch [concat $dac_nets [lmap net $::lane_nets { get_nets [$net getName] }]]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
}
set antenna_report $::env(REPORTS_DIR)/6_0_eco_antennas.log
for {set round 0} {$round < 2 && [check_antennas -report_file $antenna_report]} {incr round} {
    global_route -start_incremental
    buffer_antenna_gates $antenna_report
    global_route -end_incremental -congestion_iterations 30 -verbose
    detailed_route {*}$route_args
}
check_antennas -report_file $antenna_report
set unrouted 0
foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO changed nets left without wires: $unrouted"
if {$unrouted} {
    utl::error FLW 975 "$unrouted changed nets have no wires after routing"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# KEPT NETS AFTER ROUTING
set moved {}
foreach net $kept_nets before $kept_before after [wire_print $kept_nets] {
    if {$before ne $after} {
        lappend moved [get_full_name $net]
    }
}
puts "ECO kept nets with changed wires: [llength $moved] of [llength $kept_nets] [lrange $moved 0 19]"

# The final report reads the constraints themselves, with the tree built, as the flow's
# later stages do.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source $::env(ECO_FUNC_SDC)"
close $sdc
