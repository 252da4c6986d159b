set failures 0
proc check { name ok detail } {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um { value } {
    return [ord::dbu_to_microns $value]
}

proc overlaps { box x0 y0 x1 y1 } {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# A setting of the flow, as its config.mk exports it.
proc setting { config name } {
    set file [open $config]
    set value ""
    while {[gets $file line] >= 0} {
        if {[regexp "^export $name\\s*\\??=\\s*(.*)$" $line -> found]} {
            set value [string trim $found]
        }
    }
    close $file
    return $value
}

foreach variable {CHECK_TOP_ODB CHECK_TARGET_ODB CHECK_CONFIG_TOP CHECK_CONFIG_TARGET CHECK_TARGET_LEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs: $variable names no file"
        exit 1
    }
}

# PLAN
set die_ratio 1.4
set core_margin 350.0
set utilization_target 53.0
set utilization_margin 3.0
set target_size {1900.0 740.0}
set target_x 200.0
set target_y {0.0 760.0 1520.0 2280.0}
set north_band 3020.0
set west_ports {adc_i* adc_q* adc_dco}
set east_ports {dac_i* dac_q* dac_clk}
set north_ports {core_clk rst_n spi_* test_mode scan_en scan_in* scan_out*}
set target_west_pins {in_valid in_i* in_q* flush test_mode scan_en scan_in}
set target_layers {Metal2 Metal5}
set supply_layer TopMetal1
set top_layers {Metal2 TopMetal1}
set top_supply_layer TopMetal2
set place_tolerance 4.0

# DATABASES
set target_db [odb::dbDatabase_create]
odb::read_db $target_db $::env(CHECK_TARGET_ODB)
set target_block [[$target_db getChip] getBlock]
# A DEF, such as the bad case in tests/cases, is read over the views that CHECK_LEFS names.
if {[file extension $::env(CHECK_TOP_ODB)] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_TOP_ODB)
} else {
    read_db $::env(CHECK_TOP_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# OUTLINE
# The die is sized by its ratio alone. The core may stand up to one site (in x) or one
# row (in y) off the inset, since the floorplan snaps it to whole sites.
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set die_ok [expr {abs([$die dy] - $die_ratio * [$die dx]) <= $grid}]
check outline $die_ok [format "die %s x %s um, height over width %.5f against %.1f" [um [$die dx]] [um [$die dy]] \
    [expr {double([$die dy]) / [$die dx]}] $die_ratio]
set site [[lindex [$block getRows] 0] getSite]
set steps [list [um [$site getWidth]] [um [$site getHeight]] [um [$site getWidth]] [um [$site getHeight]]]
set margins [list $core_x0 $core_y0 [expr {[um [$die xMax]] - $core_x1}] [expr {[um [$die yMax]] - $core_y1}]]
set margin_ok 1
foreach margin $margins step $steps {
    if {abs($margin - $core_margin) >= $step} {
        set margin_ok 0
    }
}
check core $margin_ok [format "core margins %s um (west, south, east, north) against %.0f um" \
    [join [lmap margin $margins {format %.2f $margin}] {, }] $core_margin]

# KEEP-OUT
# A square of a fifth of the core width at the northwest core corner. It holds no cell,
# signal wire or grid, and blockages keep the placer and router out of it.
set keepout_side [expr {($core_x1 - $core_x0) / 5.0}]
set keep [list [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu [expr {$core_y1 - $keepout_side}]] \
    [ord::microns_to_dbu [expr {$core_x0 + $keepout_side}]] [ord::microns_to_dbu $core_y1]]
lassign $keep keep_x0 keep_y0 keep_x1 keep_y1

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        set covered 1
    }
}
check keepout_placement $covered [format "placement blockage over the keep-out, %.2f um square" $keepout_side]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch $blocked_layers [$layer getName]] < 0} {
        lappend open_layers [$layer getName]
    }
}
check keepout_routing [expr {[llength $open_layers] == 0}] \
    [expr {[llength $open_layers] ? "no obstruction on $open_layers" : "obstruction on every routing layer"}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keep]} {
        lappend intruders [$inst getName]
    }
}
check keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"

set grid_shapes 0
set grid_nets {}
set signal_shapes 0
set signal_nets {}
set wire_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire {*}$keep]} {
                incr grid_shapes
                if {[$net getName] ni $grid_nets} {
                    lappend grid_nets [$net getName]
                }
            }
        }
    }

    # Signal wires shape by shape, vias included
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            incr wire_shapes
            if {[overlaps [$piece cget -shape] {*}$keep]} {
                incr signal_shapes
                if {[$net getName] ni $signal_nets} {
                    lappend signal_nets [$net getName]
                }
            }
        }
    }
}
check keepout_grid [expr {$grid_shapes == 0}] "$grid_shapes supply shapes in the keep-out [lrange $grid_nets 0 4]"
check keepout_wires [expr {$signal_shapes == 0}] \
    "$signal_shapes of $wire_shapes signal wire shapes in the keep-out [lrange $signal_nets 0 4]"

# UTILIZATION
# Standard-cell and macro area of every level over the core less the keep-out. A
# partition counts with its own cells and banks, not its outline.
proc cell_area { block } {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isFiller] || [string match *fill* [$master getName]]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
lassign [cell_area $target_block] target_cells target_macros
lassign [cell_area $block] top_cells top_macros
set targets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "teg_target"} {
        lappend targets $inst
    }
}
set target_outline [expr {[um [[[lindex $targets 0] getMaster] getWidth]] * [um [[[lindex $targets 0] getMaster] getHeight]]}]
set used [expr {$top_cells + $top_macros - [llength $targets] * $target_outline \
    + [llength $targets] * ($target_cells + $target_macros)}]
set area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_side * $keepout_side}]
set utilization [expr {100.0 * $used / $area}]
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "%.2f mm2 over %.2f mm2, %.1f%% against %.0f%%" [expr {$used / 1e6}] [expr {$area / 1e6}] \
        $utilization $utilization_target]

# PARTITIONS
set names [lsort -dictionary [lmap inst $targets {$inst getName}]]
check partitions [expr {$names eq {u_target0 u_target1 u_target2 u_target3}}] "instances $names"
foreach inst $targets {
    set index [string range [$inst getName] end end]
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] - $core_x0}]
    set y [expr {[um [$box yMin]] - $core_y0}]
    set ok [expr {[$inst getOrient] eq "R0" && abs($x - $target_x) <= $place_tolerance \
        && abs($y - [lindex $target_y $index]) <= $place_tolerance \
        && abs([um [$box getDX]] - [lindex $target_size 0]) < 0.01 && abs([um [$box getDY]] - [lindex $target_size 1]) < 0.01}]
    check partition_[$inst getName] $ok "[$inst getOrient] at $x, $y um, [um [$box getDX]] x [um [$box getDY]] um"
}

# BANKS
# Inside the partition the lower bank row is mirrored and the upper one is not, so that
# every bank faces the channel between them.
set banks {}
foreach inst [$target_block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        lappend banks [list [[$inst getBBox] yMin] [$inst getName] [$inst getOrient]]
    }
}
set banks [lsort -integer -index 0 $banks]
set bank_ok [expr {[llength $banks] == 4}]
foreach bank $banks {
    set expected [expr {[lindex $bank 0] == [lindex $banks 0 0] ? "MX" : "R0"}]
    if {[lindex $bank 2] ne $expected} {
        set bank_ok 0
    }
}
check bank_orientation $bank_ok [join [lmap bank $banks {list [lindex $bank 1] [lindex $bank 2]}] ", "]

# TABLES
set tables {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        lappend tables $inst
    }
}
set table_ok [expr {[llength $tables] == 2}]
set table_report {}
foreach inst $tables {
    set y [expr {[um [[$inst getBBox] yMin]] - $core_y0}]
    if {$y < $north_band || [$inst getOrient] ne "R0"} {
        set table_ok 0
    }
    lappend table_report "[$inst getName] [$inst getOrient] at y $y um"
}
check tables $table_ok "[join $table_report {, }], north band from $north_band um"

# PIN SIDES
# Every chip port leaves on its pad's edge, and the ADC pads sit below the keep-out.
proc port_side { bterm } {
    global core_x0 core_x1 core_y0 core_y1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $core_x0} {
        return west
    } elseif {$x > $core_x1} {
        return east
    } elseif {$y > $core_y1} {
        return north
    }
    return south
}
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    set side [port_side $bterm]
    foreach {edge patterns} [list west $west_ports east $east_ports north $north_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $side ne $edge} {
                lappend wrong "$name on $side"
            }
        }
    }
    if {$side eq "west" && [string match adc_* $name]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMax] > $keep_y0} {
            lappend wrong "$name beside the keep-out"
        }
    }
}
check chip_pins [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
    "[llength $wrong] ports on a wrong edge [lrange $wrong 0 4], [llength $unplaced] without a pin"

# The ring beside the keep-out holds fillers only, for the probe pads.
set slot_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match sg13g2_Filler* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set west_slot [expr {[$box xMax] <= $keep_x0 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1}]
    set north_slot [expr {[$box yMin] >= $keep_y1 && [$box xMax] > $keep_x0 && [$box xMin] < $keep_x1}]
    if {$west_slot || $north_slot} {
        lappend slot_pads [$inst getName]
    }
}
check probe_slots [expr {[llength $slot_pads] == 0}] "[llength $slot_pads] pads beside the keep-out [lrange $slot_pads 0 4]"

set target_die [$target_block getDieArea]
set wrong {}
foreach bterm [$target_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box xMin] <= [$target_die xMin] ? "west" : ([$box xMax] >= [$target_die xMax] ? "east" : "inside")}]
    set expected east
    foreach pattern $target_west_pins {
        if {[string match $pattern $name]} {
            set expected west
        }
    }
    if {$side ne $expected} {
        lappend wrong "$name on $side"
    }
}
check partition_pins [expr {[llength $wrong] == 0}] "[llength $wrong] partition pins on a wrong edge [lrange $wrong 0 4]"

# ROUTING LAYERS
# The partition routes on Metal2 to Metal5 and brings its supply out on TopMetal1. The
# top routes up to TopMetal1 and adds TopMetal2 for the grid.
set flow_layers [list [setting $::env(CHECK_CONFIG_TARGET) MIN_ROUTING_LAYER] [setting $::env(CHECK_CONFIG_TARGET) MAX_ROUTING_LAYER]]
if {[lindex $flow_layers 0] eq ""} {
    lset flow_layers 0 Metal2
}
check partition_layers [expr {$flow_layers eq $target_layers}] "partition flow routes on [join $flow_layers { to }]"
set flow_layers [list [setting $::env(CHECK_CONFIG_TOP) MIN_ROUTING_LAYER] [setting $::env(CHECK_CONFIG_TOP) MAX_ROUTING_LAYER]]
check top_layers [expr {$flow_layers eq $top_layers}] "top flow routes on [join $flow_layers { to }]"

set view [open $::env(CHECK_TARGET_LEF)]
set pin ""
set supply_pin_layers {}
while {[gets $view line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {LAYER (\S+) ;} $line -> layer] && $layer ni $supply_pin_layers} {
        lappend supply_pin_layers $layer
    }
}
close $view
check partition_supply [expr {$supply_pin_layers eq $supply_layer}] "partition supply pins on $supply_pin_layers"

# Signal wiring is held to the top layer by the flow setting above.
set top_straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_supply_layer} {
                incr top_straps
            }
        }
    }
}
check top_supply [expr {$top_straps > 0}] "$top_straps grid shapes on $top_supply_layer"

# SCAN CHAINS
# Chain j is followed back from scan_out[j] through the pads, its output gate, buffers,
# inverters, lockup latches, scan flops (Q from SCD) and partition j (scan_out from
# scan_in) to scan_in[j].
proc driver_of { net } {
    foreach iterm [$net getITerms] {
        set direction [[$iterm getMTerm] getIoType]
        set master [[$iterm getInst] getMaster]
        if {$direction eq "OUTPUT" || ([$master isPad] && [[$iterm getMTerm] getName] eq "pad" \
                && [string match *Out* [$master getName]])} {
            return $iterm
        }
    }
    return "NULL"
}
set on_chain [dict create]
set chain_report {}
set chain_ok 1
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set partitions {}
    set reached ""
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            set reached "an open net"
            break
        }
        set port ""
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in\[*} [$bterm getName]]} {
                set port [$bterm getName]
            }
        }
        if {$port ne "" && [driver_of $net] eq "NULL"} {
            set reached $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set reached "an undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {$master eq "teg_target"} {
            lappend partitions [$inst getName]
            set net [[$inst findITerm scan_in] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            if {[dict exists $on_chain [$inst getName]]} {
                set reached "[$inst getName] a second time"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr flops
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {sg13g2_dl[hl]*} $master]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
                || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_IOPadOut* $master] && $pin eq "pad"} {
            set net [[$inst findITerm c2p] getNet]
        } elseif {[string match sg13g2_IOPadIn $master] && $pin eq "p2c"} {
            set net [[$inst findITerm pad] getNet]
        } else {
            set reached "$pin of $master [$inst getName]"
            break
        }
    }
    set ok [expr {$reached eq "scan_in\[$chain\]" && $partitions eq "u_target$chain"}]
    if {!$ok} {
        set chain_ok 0
    }
    lappend chain_report "chain $chain reaches $reached through $partitions, $flops flops, $latches latches"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
check scan_chains $chain_ok [join $chain_report "; "]
check scan_flops [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops top scan flops on a chain"

puts [expr {$failures ? "FAIL check_floorplan: $failures checks failed" : "PASS check_floorplan"}]
exit [expr {$failures ? 1 : 0}]
