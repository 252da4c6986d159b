# ABSTRACT VIEWS
# One corner a session (VIEW_CORNER), because with several corners loaded every view gets
# the slow clock to output. The constraints are read without the input driver, which the
# timing model would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# A database with a clock tree is timed on it, with the parasitics extracted from its
# routing when VIEW_SPEF names them.
set ::writing_views 1
set ::clock_tree_built [expr {[info exists ::env(VIEW_SPEF)] || [info exists ::env(VIEW_TREE)]}]
read_sdc $::env(VIEW_SDC)
if {!$::clock_tree_built} {
    source [file join [file dirname [info script]] clock_model.sdc]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name teg_target_$corner -cell_name teg_target $views/teg_target_$corner.lib
if {$corner eq "slow"} {
    # LEF
    # Every occupied layer is blocked over the whole outline, except TopMetal1, which holds
    # only the supply straps. There the obstruction covers the gaps between the straps, so that
    # the top can drop its vias onto the straps and route nothing between them.
    set lef $views/teg_target.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set straps {}
    foreach name {VDD VSS} {
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach box [$pin getBoxes] {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set gaps {}
    set x [$die xMin]
    foreach strap $straps {
        lassign $strap low high
        if {$low > $x} {
            lappend gaps [list $x $low]
        }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$die xMax]} {
        lappend gaps [list $x [$die xMax]]
    }

    set rects {}
    foreach gap $gaps {
        lappend rects [format "     RECT  %g %g %g %g ;" [ord::dbu_to_microns [lindex $gap 0]] \
            [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [lindex $gap 1]] [ord::dbu_to_microns [$die yMax]]]
    }
    set file [open $lef]
    set text [read $file]
    close $file
    set whole [format {(LAYER TopMetal1 ;\n)\s*RECT\s+0 0 %g %g ;\n} \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    if {![regsub $whole $text "\\1[join $rects \n]\n" text]} {
        error "no whole-outline TopMetal1 obstruction found in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    puts "TopMetal1 obstruction cut to [llength $gaps] gaps between [llength $straps] supply straps."
}
