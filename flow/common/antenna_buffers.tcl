# ANTENNA BUFFERS
# The router may join a diode to its gate only above the layer whose ratio the gate breaks,
# and then the diode does not protect the gate while that layer is etched. A gate that the
# diode rounds leave over the ratio therefore takes an sg13g2_buf_8 beside it. The buffer
# drives the gate over a few microns of wire, and the long wire ends on the buffer's input,
# whose gate area (0.73 um2) is three times that of a flop's scan input.

# Gate pins marked VIOLATED in a check_antennas report, as {instance pin} pairs. The report
# writes names as the database holds them, brackets escaped.
proc antenna_violating_pins {report} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: } $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
            set slash [string last / $name]
            set pin [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$pin eq ""} {
                error "antenna report $report: a violation outside a pin: $line"
            }
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Buffers each violating gate and legalises the buffers with every other cell locked.
# Returns the nets that must be routed again.
proc buffer_antenna_gates {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set nets {}
    set buffers {}
    foreach pin [antenna_violating_pins $report] {
        lassign $pin inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna report $report: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {[[$inst getMaster] isBlock] || $net eq "NULL"} {
            puts "Antenna violation at $inst_name/$pin_name left to the diode rounds"
            continue
        }
        set index [llength $buffers]
        while {[$block findInst antenna_buffer_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
        set gate_net [odb::dbNet_create $block antenna_buffer_${index}_net]
        $iterm disconnect
        $iterm connect $gate_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $gate_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend nets $net $gate_net
        puts "Antenna buffer [$buffer getName] on [$net getName] before $inst_name/$pin_name"
    }
    if {![llength $buffers]} {
        return {}
    }

    # Decap cells may fill every free site nearby, so those within 10 um of a buffer make way.
    set reach [ord::microns_to_dbu 10]
    set boxes [lmap buffer $buffers {
        lassign [$buffer getLocation] x y
        list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
    }]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $nets
}
