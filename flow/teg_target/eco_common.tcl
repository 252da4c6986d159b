source [file join [file dirname [info script]] .. common antenna_buffers.tcl]

# TIMING REPORT
proc report_state {label} {
    puts "ECO $label"
    foreach corner {slow fast} {
        puts "ECO $corner"
        report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# LAYOUT STATE
# Cells and net connections are recorded before an edit, so that only what it changed is
# placed and routed again.
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}

proc layout_state {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    list $cells $pins
}

# PLACEMENT AND ROUTING OF THE CHANGES
proc route_changes {state stem} {
    set block [ord::get_db_block]
    lassign $state before pins_before

    # LEGALISATION
    # Only new and resized cells may move. The rest are locked around detailed placement.
    set touched {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend touched $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO cells added or changed: [llength $touched]"

    # ROUTING OF THE TOUCHED NETS
    # A net is routed again when its pins changed or one of its cells was added, moved or
    # resized. Global routing runs afresh, which takes seconds here, because its incremental
    # mode stops on the removed buffers (GRT-0703).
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
        if {!$changed} {
            foreach pin [$net getITerms] {
                if {[dict exists $touched_names [[$pin getInst] getName]]} {
                    set changed 1
                    break
                }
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
    uplevel #0 {source $::env(FASTROUTE_TCL)}
    global_route -congestion_iterations 30 -verbose

    set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    # ANTENNAS
    # Rerouted long nets can break the rules again, so repair and route up to three times.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route {*}$route_args
    }
    set report $::env(REPORTS_DIR)/${stem}_antennas.log
    for {set round 0} {$round < 2 && [check_antennas -report_file $report]} {incr round} {
        buffer_antenna_gates $report
        global_route -congestion_iterations 30 -verbose
        detailed_route {*}$route_args
    }
    check_antennas -report_file $report

    # FILL AND SUPPLIES
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
