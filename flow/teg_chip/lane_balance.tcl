# LANE BALANCE
# The input pads fall about 0.6 ns slower than they rise at the slow corner, and the DAC
# pads rise about 0.35 ns slower than they fall, so a lane's bits spread over both data
# edges by more than the 0.6 ns that the specification allows. Each bit gets two gates
# with all inputs tied, whose series stack makes one output edge slow: on an ADC bit a
# NAND4 and a NOR4 in front of the capture register delay rising data by about 0.28 ns
# more than falling data, and on a DAC bit an inverter and a NAND4 in front of the pad
# delay falling data by about 0.5 ns more than rising data (slow corner, cells alone).
# Both pairs keep the function of a buffer. The lane registers of the I lanes sit up to
# 1 mm from their pads, and a weak driver on that wire spread the bits of adc_i and dac_i by
# up to 0.45 ns. So each ADC pair goes at its pad, with a buf_8 that drives the wire to the
# capture register, and each DAC bit's inverter is an inv_8 beside its launch register that
# drives the wire to the NAND4 at the pad. The gates are kept from repair, which would size
# them and undo the difference.
set ::lane_cells {}
set ::lane_nets {}
set lane_bits 0

# Gates made here take their supplies at once, since the session's global connection
# leaves cells that odb made alone.
proc lane_gate {name master} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 978 "lane gate $name has the name of a net"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "lane gate $name could not be created"
    }
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    lappend ::lane_cells $inst
    return $inst
}

# A net and a cell of one name break the netlist and the parasitics that are written later.
proc lane_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        utl::error FLW 977 "lane net $name has the name of a cell"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::lane_nets $net
    return $net
}

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The core point nearest a pad's centre, 10 um inside the core's edge
proc place_at_pad {inst pad} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$pad getBBox]
    set inset [ord::microns_to_dbu 10]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The register's pin on a lane bit's net, beside the pad and any antenna diode
proc register_pin {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isPad] || [string match sg13g2_antenna* [$master getName]]} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 972 "[$net getName] has [llength $found] register pins, one expected"
    }
    return [lindex $found 0]
}

# ADC bits: pad, NAND4, NOR4, capture register. The database keeps the backslashes of the
# bus bits in pad names.
foreach lane {adc_i adc_q} {
    set pads {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend pads [list ${lane}$bit "g_pad_adc\\\[$bit\\\].u_pad_$lane"]
    }
    lappend pads [list ${lane}_ovr u_pad_${lane}_ovr]
    foreach entry $pads {
        lassign $entry label pad_name
        set pad [$block findInst $pad_name]
        if {$pad eq "NULL"} {
            utl::error FLW 973 "pad $pad_name is missing"
        }
        set pad_net [[$pad findITerm p2c] getNet]
        set capture [register_pin $pad_net input]

        set first [lane_gate lane_balance_${label}_nand sg13g2_nand4_1]
        set second [lane_gate lane_balance_${label}_nor sg13g2_nor4_1]
        set driver [lane_gate lane_balance_${label}_buffer sg13g2_buf_8]
        set inner [lane_net lane_balance_${label}_inner]
        set middle [lane_net lane_balance_${label}_middle]
        set outer [lane_net lane_balance_${label}_outer]
        set kept [$pad_net isDoNotTouch]
        $pad_net setDoNotTouch 0
        tie_inputs $first $pad_net
        [$first findITerm Y] connect $inner
        tie_inputs $second $inner
        [$second findITerm Y] connect $middle
        [$driver findITerm A] connect $middle
        [$driver findITerm X] connect $outer
        $capture disconnect
        $capture connect $outer
        $pad_net setDoNotTouch $kept
        place_at_pad $first $pad
        place_at_pad $second $pad
        place_at_pad $driver $pad
        incr lane_bits
    }
}

# DAC bits: launch register, inverter, NAND4, pad
# The inverter takes the launch register's own net, so the repair buffers that the routed
# chip may have between register and pad go (dac_i[10] and dac_i[11] had a buf_16 each,
# 0.25 ns). Any other load on the register's net, such as a scan link (dac_i[10] to
# dac_q[10], 1.2 mm and 135 fF), goes behind a buffer beside the register, so that every
# register drives a short net.
foreach lane {dac_i dac_q} {
    for {set bit 0} {$bit < 12} {incr bit} {
        set label ${lane}$bit
        set pad [$block findInst "g_pad_dac\\\[$bit\\\].u_pad_$lane"]
        if {$pad eq "NULL"} {
            utl::error FLW 974 "pad of $label is missing"
        }
        set pad_input [$pad findITerm c2p]
        set pad_net [$pad_input getNet]
        set register [[register_pin $pad_net output] getInst]
        set buffers {}
        while {[string match sg13g2_buf_* [[$register getMaster] getName]]} {
            lappend buffers $register
            set register [[register_pin [[$register findITerm A] getNet] output] getInst]
        }
        set launch_net [[$register findITerm Q] getNet]
        if {$launch_net eq "NULL"} {
            utl::error FLW 976 "[$register getName] drives the pad of $label, but not from Q"
        }

        # The lane's nets are kept from repair, so the keep is lifted for the edit alone.
        set kept_launch [$launch_net isDoNotTouch]
        set kept_pad [$pad_net isDoNotTouch]
        $launch_net setDoNotTouch 0
        $pad_net setDoNotTouch 0

        # Repair buffers out. The pad's net stays, driven by the NAND4 below, and the nets
        # between two buffers go with them.
        foreach buffer $buffers {
            set output [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {$output ne $pad_net} {
                odb::dbNet_destroy $output
            }
        }
        foreach iterm [$pad_net getITerms] {
            set inst [$iterm getInst]
            if {$inst ne $pad && [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }

        # Other loads of the register's net behind their own buffer
        set others {}
        foreach iterm [$launch_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $pad} {
                lappend others $iterm
            }
        }
        if {$pad_net eq $launch_net} {
            set outer [lane_net lane_balance_${label}_outer]
            $pad_input disconnect
            $pad_input connect $outer
        } else {
            set outer $pad_net
        }
        if {[llength $others]} {
            set branch_buffer [lane_gate lane_balance_${label}_branch sg13g2_buf_2]
            set branch [lane_net lane_balance_${label}_link]
            foreach iterm $others {
                set load [$iterm getInst]
                set kept_load [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $branch
                $load setDoNotTouch $kept_load
            }
            [$branch_buffer findITerm A] connect $launch_net
            [$branch_buffer findITerm X] connect $branch
            place_beside $branch_buffer $register
        }

        set first [lane_gate lane_balance_${label}_inv sg13g2_inv_8]
        set second [lane_gate lane_balance_${label}_nand sg13g2_nand4_1]
        set inner [lane_net lane_balance_${label}_inner]
        tie_inputs $first $launch_net
        [$first findITerm Y] connect $inner
        tie_inputs $second $inner
        [$second findITerm Y] connect $outer
        $launch_net setDoNotTouch $kept_launch
        $pad_net setDoNotTouch $kept_pad
        place_beside $first $register
        place_at_pad $second $pad
        incr lane_bits
    }
}

set_dont_touch [lmap inst $::lane_cells { get_cells [$inst getName] }]
set_dont_touch [lmap net $::lane_nets { get_nets [$net getName] }]
puts "Lane balance: [llength $::lane_cells] gates on $lane_bits lane bits"
