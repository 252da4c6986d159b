source [file join [file dirname [info script]] .. common block_diodes.tcl]

# INPUT DIODES
# Every cell that an input port drives takes a diode beside it. The pin itself needs none,
# because the top places one just outside the partition at each driven input.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set load_diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set index 0
    foreach load $loads {
        place_diode $block $diode "input_diode_[$net getName]_$index" $net {*}[[$load getInst] getLocation]
        incr index
        incr load_diodes
    }
}
puts "Placed $load_diodes diodes beside the cells that input ports drive."

global_connect
detailed_placement
check_placement -verbose
