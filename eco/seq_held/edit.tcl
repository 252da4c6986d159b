# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(TEG_ROOT)/flow/teg_target/eco_common.tcl

# The one register of the given name, with or without synthesis's cell suffix. The
# database keeps bus brackets escaped.
proc only_inst {register} {
    set stored [string map {[ \\[ ] \\]} $register]
    set pattern "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $stored]\\$*"
    set found {}
    foreach inst [$::block getInsts] {
        if {[$inst getName] eq $stored || [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance for $register, found [llength $found]: [lmap inst $found { $inst getName }]"
    }
    lindex $found 0
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# A register that the RTL sets at reset is stored inverted, since the kit's scan flops
# only reset to 0. Synthesis names it $_DFF*_?N1* or $_DFF*_?P1*, and its cell has a
# RESET_B pin.
proc stored_inverted {inst} {
    expr {[regexp {\$_DFFE?_[NP][NP]1} [$inst getName]] && [[$inst getMaster] findMTerm RESET_B] ne "NULL"}
}

# OBJECTS
# The read data register of bit 20 and the registers that the STATUS term reads. Bit 20
# already carries OVR_COUNT, RX_OFFSET, SAMPLE_INDEX, SEQ_START and TABLE_DATA_LO, and
# STATUS reads 0 there in release 1.0.
set register [only_inst {u_regs.acknowledge_data[20]}]
set data_pin [$register findITerm D]
set read_net [$data_pin getNet]
set held_net [output_net [only_inst u_sequencer.play_held]]
set reset_register [only_inst u_stream.core_reset_active]
set reset_net [output_net $reset_register]
set reset_inverted [stored_inverted $reset_register]
set valid_net [output_net [only_inst u_regs.access_valid]]
set address_nets {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend address_nets [output_net [only_inst "u_regs.access_address\[$bit\]"]]
}

# Only core_reset_active may be stored inverted here, and the term below allows for it.
foreach inst [list $register [only_inst u_sequencer.play_held] [only_inst u_regs.access_valid]] {
    if {[stored_inverted $inst]} {
        error "[$inst getName] is stored inverted, which the term does not allow for"
    }
}
for {set bit 0} {$bit < 15} {incr bit} {
    if {[stored_inverted [only_inst "u_regs.access_address\[$bit\]"]]} {
        error "access_address\[$bit\] is stored inverted, which the term does not allow for"
    }
}
puts "ECO register [$register getName] ([[$register getMaster] getName]), D from [$read_net getName]"
puts "ECO play_held [$held_net getName], core_reset_active [$reset_net getName] (inverted $reset_inverted), access_valid [$valid_net getName]"
puts "ECO address [lmap net $address_nets { $net getName }]"

set layout_before [layout_state]
set pins_before [lindex $layout_before 1]
lassign [$register getLocation] register_x register_y

# FREE SITES
# Fill and decap cells within 15 um and two rows of the register make way for the new
# cells. No other cell moves.
set reach_x [ord::microns_to_dbu 15]
set reach_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set register_box [$register getBBox]
set window [list [expr {[$register_box xMin] - $reach_x}] [expr {[$register_box yMin] - $reach_y}] \
    [expr {[$register_box xMax] + $reach_x}] [expr {[$register_box yMax] + $reach_y}]]
set made_way 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr made_way
    }
}
puts "ECO fill and decap cells removed beside the register: $made_way"

global_route -start_incremental

# STATUS TERM
# acknowledge_data[20] takes its old input | (access_address == STATUS & play_held &
# ~refused), where refused is access_valid & core_reset_active. The old input is 0 at the
# STATUS address and whenever the access is refused, so the new input is the patched
# RTL's in every state, not only when the register's clock gate opens. With
# core_reset_active stored inverted, refused is ~Q & access_valid.
proc new_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$::register_location
    $inst setPlacementStatus PLACED
    return $inst
}
# A Verilog netlist can't hold a cell and a net of one name, so cells take a suffix.
proc new_net {name} {
    odb::dbNet_create $::block $name
}
set register_location [list $register_x $register_y]

lassign $address_nets a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11 a12 a13 a14
set zero_low [new_net eco_seq_held_zero_low]
set zero_middle [new_net eco_seq_held_zero_middle]
set zero_high [new_net eco_seq_held_zero_high]
set zero_top [new_net eco_seq_held_zero_top]
set refused [new_net eco_seq_held_refused]
set status_address [new_net eco_seq_held_status_address]
set held_read [new_net eco_seq_held_held_read]
set data_net [new_net eco_seq_held_data]

set cells {}
lappend cells [new_cell sg13g2_nor4_1 eco_seq_held_zero_low_nor [list A $a0 B $a2 C $a3 D $a4 Y $zero_low]]
lappend cells [new_cell sg13g2_nor4_1 eco_seq_held_zero_middle_nor [list A $a5 B $a6 C $a7 D $a8 Y $zero_middle]]
lappend cells [new_cell sg13g2_nor4_1 eco_seq_held_zero_high_nor [list A $a9 B $a10 C $a11 D $a12 Y $zero_high]]
if {$reset_inverted} {
    lappend cells [new_cell sg13g2_nor2b_1 eco_seq_held_refused_nor [list A $reset_net B_N $valid_net Y $refused]]
} else {
    lappend cells [new_cell sg13g2_and2_1 eco_seq_held_refused_and [list A $valid_net B $reset_net X $refused]]
}
lappend cells [new_cell sg13g2_nor3_1 eco_seq_held_zero_top_nor [list A $a13 B $a14 C $refused Y $zero_top]]
lappend cells [new_cell sg13g2_and4_1 eco_seq_held_status_address_and \
    [list A $zero_low B $zero_middle C $zero_high D $zero_top X $status_address]]
lappend cells [new_cell sg13g2_and2_1 eco_seq_held_held_read_and [list A $a1 B $held_net X $held_read]]
$data_pin disconnect
$data_pin connect $data_net
lappend cells [new_cell sg13g2_a21o_1 eco_seq_held_data_ao \
    [list A1 $status_address A2 $held_read B1 $read_net X $data_net]]
puts "ECO cells added: [llength $cells] [lmap inst $cells { $inst getName }]"

# LEGALISATION
# Only the new cells move, onto the sites that the fill left free.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $cells {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %s %s at %.2f %.2f um, %.2f um from the register" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - $register_x) + abs($y - $register_y)}]]]
}
lassign $layout_before cells_before
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
        puts "ECO moved [$inst getName]"
    }
}
puts "ECO cells moved: $moved"
if {$moved} {
    error "cells other than the new ones moved"
}

# NETS TO ROUTE AGAIN
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend nets $net
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets to route again: [llength $nets] [lsort [lmap net $nets { $net getName }]]"

# GLOBAL AND DETAILED ROUTING
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_seq_held_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_seq_held_antennas.log
set unrouted 0
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "ECO changed nets left without wires: $unrouted"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source $::env(ECO_FUNC_SDC)"
close $sdc
