source [file dirname [info script]]/corner.tcl

# FLAT DESIGN
# The chip's netlist with every u_target<j> linked to the partition's netlist, and each
# level's parasitics, the partition's once for each copy. The parasitics are read after
# the constraints only, because a set_load that follows them is timed wrongly until they
# are read again, and SPEF read both before and after the constraints counted the
# partitions' wire capacitance twice.
proc read_flat {corner chip target sdc tree} {
    foreach level [list $chip $target] {
        require_file $level/netlist.v "netlist"
        require_file $level/parasitics.spef "parasitics"
    }
    read_corner $corner
    read_verilog $target/netlist.v
    read_verilog $chip/netlist.v
    link_design teg_chip

    set copies [get_cells -quiet u_target*]
    if {[llength $copies] != 4} {
        fail "[llength $copies] partition copies in the chip's netlist, 4 expected"
    }
    foreach copy $copies {
        set name [get_full_name $copy]
        if {[llength [get_cells -quiet $name/*]] == 0} {
            fail "$name is not linked to the partition's netlist"
        }
    }

    read_mode $sdc $tree
    read_parasitics $chip $target
}

# References to cells that left the netlist (antenna diodes, fill) are counted apart. Any
# other SPEF line that the netlist does not match fails the run.
proc read_parasitics {chip target} {
    sta::redirect_string_begin
    read_spef $chip/parasitics.spef
    foreach copy [get_cells u_target*] {
        read_spef -path [get_full_name $copy] $target/parasitics.spef
    }
    set physical 0
    set unmatched {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {![regexp {^Warning} $line]} {
            continue
        }
        if {[regexp {(net|pin|instance) (ANTENNA_|input_diode_|FILLER_)\S* not found} $line]} {
            incr physical
        } else {
            lappend unmatched $line
        }
    }
    puts "parasitics: $physical references to cells left out of the netlist"
    if {[llength $unmatched]} {
        puts [join [lrange $unmatched 0 9] "\n"]
        fail "[llength $unmatched] SPEF lines do not match the netlist"
    }
}

proc level_note {folder name} {
    require_file $folder/$name "level note"
    set file [open $folder/$name]
    set text [string trim [read $file]]
    close $file
    return $text
}

proc level_source {folder} {
    return [level_note $folder source.txt]
}

# Clocks are propagated once both levels have their trees. Before that the flow's clock
# model stands for the tree, on ideal clocks.
proc trees_built {chip target} {
    return [expr {[level_note $chip tree.txt] && [level_note $target tree.txt]}]
}

proc read_mode {sdc tree} {
    require_file $sdc "constraints"
    set ::clock_tree_built $tree
    sta::redirect_string_begin
    read_sdc $sdc
    foreach line [lsort -unique [split [sta::redirect_string_end] "\n"]] {
        if {[regexp {^Warning} $line]} {
            puts "sdc: $line"
        }
    }
    if {$tree} {
        set_propagated_clock [all_clocks]
    } else {
        unset_propagated_clock [all_clocks]
        if {$::env(FLAT_CLOCK_MODEL) ne ""} {
            source $::env(FLAT_CLOCK_MODEL)
        }
    }
}
