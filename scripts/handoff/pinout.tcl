read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# PADS AND BOND PADS
# The flow names each bond pad IO_BOND_ after its pad, and the bond pad's pin carries
# the chip port, or the supply net on a supply pad.
set rows {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $cell]} {
        continue
    }
    set pad [$inst getName]
    set bond [$block findInst IO_BOND_$pad]
    if {$bond eq "NULL"} {
        error "pad $pad has no bond pad"
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "bond pad of $pad reaches no single chip port"
    }
    set port [lindex [$net getBTerms] 0]
    switch [$port getSigType] {
        POWER - GROUND {
            set direction supply
        }
        default {
            set direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
        }
    }

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bond_box [$bond getBBox]
    set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]

    # Edge by the nearest side of the die
    set gaps [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge west
    dict for {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
            set edge $side
        }
    }

    # Clockwise from the southwest corner: up the west edge, along the north edge, down
    # the east edge and back along the south edge.
    switch $edge {
        west { set order [list 0 $y] }
        north { set order [list 1 $x] }
        east { set order [list 2 [expr {-$y}]] }
        south { set order [list 3 [expr {-$x}]] }
    }
    lappend rows [list {*}$order [string map {\\ {}} $pad] [$port getName] $direction $cell $edge \
        [microns $x] [microns $y] [string map {\\ {}} [$bond getName]] [microns $bond_x] [microns $bond_y]]
}
if {[llength $rows] == 0} {
    error "no pads in [$block getName]"
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# CSV
set file [open $::env(HANDOFF_OUT) w]
puts $file "pin,pad,port,direction,pad_cell,edge,pad_x_um,pad_y_um,bond_pad,bond_x_um,bond_y_um"
set number 0
foreach row $rows {
    puts $file [join [list [incr number] {*}[lrange $row 2 end]] ,]
}
close $file
puts "[llength $rows] pads written to $::env(HANDOFF_OUT)"
