foreach variable {SHAPES_ODB SHAPES_NETS SHAPES_OUT} {
    if {![info exists ::env($variable)]} {
        puts "FAIL check-current-density: $variable is not set"
        exit 1
    }
}

read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(SHAPES_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

# LAYERS
# The solver merges the nodes of a layer that lie closer than its node pitch, the
# smaller of 10 um and ten routing pitches, so a via's row can sit off its centre.
set min_pitch {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        set pitch [expr {min(10 * [$block getDbUnitsPerMicron], 10 * max(1, [$layer getPitch]))}]
        dict set min_pitch [$layer getName] $pitch
        puts $out "layer [$layer getName] $pitch"
    }
}

proc rect { out net layer box } {
    puts $out "rect $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SHAPES
# Every rectangle of the net on a routing layer: grid wires, via enclosures, cell
# and macro pins, and block pins.
foreach name $::env(SHAPES_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL check-current-density: no net $name in $::env(SHAPES_ODB)"
        exit 1
    }
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                rect $out $name [[$box getTechLayer] getName] $box
                incr wires
                continue
            }
            incr vias
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set x0 [expr {$x + [$shape xMin]}]
                set y0 [expr {$y + [$shape yMin]}]
                set x1 [expr {$x + [$shape xMax]}]
                set y1 [expr {$y + [$shape yMax]}]
                if {[$layer getRoutingLevel] > 0} {
                    puts $out "rect $name [$layer getName] $x0 $y0 $x1 $y1"
                } else {
                    lappend cuts [list [$layer getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
            }
            # Small vias are one resistor at their origin with every cut, larger ones one
            # resistor for each cut.
            set size [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            set cut_layer [lindex $cuts 0 0]
            if {$size < min([dict get $min_pitch $bottom], [dict get $min_pitch $top])} {
                puts $out "via $name $cut_layer $bottom $top $x $y [llength $cuts]"
            } else {
                foreach cut $cuts {
                    puts $out "via $name $cut_layer $bottom $top [lindex $cut 1] [lindex $cut 2] 1"
                }
            }
        }
    }
    set pins 0
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getRoutingLevel] > 0} {
                rect $out $name [$layer getName] $box
                incr pins
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {![$box isVia]} {
                    rect $out $name [[$box getTechLayer] getName] $box
                    incr pins
                }
            }
        }
    }
    puts "$name: $wires wires, $vias vias, $pins pin shapes"
}
close $out
