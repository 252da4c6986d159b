# SCAN CHAINS
# Chain j runs from scan_in[j] through partition j and a segment of top registers to
# scan_out[j]. In shift every tree hangs from the core_clk pad, but the adc_dco and
# spi_sck trees are apart from the core tree, so their registers form segments of their
# own behind lockup latches. Falling-edge registers may follow no rising-edge register,
# so they head chain 2 between its scan-in pad and the partition. The spi_sck and
# adc_dco segments head chain 3 the same way, so that every chain ends on a core_clk
# register.
set block [ord::get_db_block]
set db [ord::get_db]

proc pad_on_port { port } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "port $port reaches no pad"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_on { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# CLOCK OF EACH FLOP
# The clock pin is followed back through buffers, inverters and clock gates to the root
# of its tree, a clock mux or a pad, counting inversions on the way.
proc clock_root { flop } {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [list "" $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [list [$cell getName] $inverted]
    }
  }
}

set core_root [[pad_on_port core_clk] getName]
set segments [dict create core {} adc {} adc_falling {} spi {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  lassign [clock_root $inst] root inverted
  dict set roots $root 1
  if { $root eq $core_root && !$inverted } {
    set segment core
  } elseif { [string match *adc_clock_mux* $root] } {
    set segment [expr { $inverted ? "adc_falling" : "adc" }]
  } elseif { [string match *spi_clock_mux* $root] && !$inverted } {
    set segment spi
  } else {
    utl::error FLW 942 "[$inst getName] is clocked from $root, inverted $inverted, which no chain serves"
  }
  dict lappend segments $segment $inst
}

# ORDER WITHIN A SEGMENT
# Flops are taken in columns 60 um wide, up one column and down the next. A
# synchroniser's first stage is always followed by its second, so that the first stage
# feeds no other register and no chain ends on it.
proc next_stage { flop } {
  set net [[$flop findITerm Q] getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" \
      && [[$iterm getInst] findITerm SCD] ne "NULL" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc snake { flops } {
  set column [ord::microns_to_dbu 60.0]
  set second {}
  foreach flop $flops {
    if { [string match *first_stage* [$flop getName]] } {
      set follower [next_stage $flop]
      if { $follower ne "NULL" } {
        dict set second [$follower getName] $flop
      }
    }
  }
  set units {}
  foreach flop $flops {
    if { [dict exists $second [$flop getName]] } {
      continue
    }
    set members [list $flop]
    if { [string match *first_stage* [$flop getName]] && [next_stage $flop] ne "NULL" } {
      lappend members [next_stage $flop]
    }
    lassign [$flop getLocation] x y
    set band [expr { $x / $column }]
    lappend units [list $band [expr { $band % 2 ? -$y : $y }] [$flop getName] $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $units]]] {
    lappend ordered {*}[lindex $unit 3]
  }
  return $ordered
}

# CHAIN CONTENTS
# The core segment is cut in four so that the chains come out about equally long.
set core [snake [dict get $segments core]]
set falling [snake [dict get $segments adc_falling]]
set adc [snake [dict get $segments adc]]
set spi [snake [dict get $segments spi]]
set total [expr { [llength $core] + [llength $falling] + [llength $adc] + [llength $spi] }]
set share [expr { ($total + 3) / 4 }]
set extra [list 0 0 [llength $falling] [expr { [llength $adc] + [llength $spi] }]]
set pieces {}
set start 0
for { set chain 0 } { $chain < 4 } { incr chain } {
  set count [expr { max(0, $share - [lindex $extra $chain]) }]
  if { $chain == 3 } {
    set count [llength $core]
  }
  lappend pieces [lrange $core $start [expr { $start + $count - 1 }]]
  incr start $count
}

# STITCHING
proc lockup_latch { name clock_net data_net location } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach cell [list $latch $tie] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  return [list $latch $output]
}

set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set target [$block findInst u_target$chain]
  set scan_in_pad [pad_on_port "scan_in\[$chain\]"]
  set scan_out_pad [pad_on_port "scan_out\[$chain\]"]
  set link [net_on [$scan_in_pad findITerm p2c] "scan_in_$chain"]
  set elements {}

  if { $chain == 2 } {
    lappend elements {*}$falling
  }
  if { $chain == 3 } {
    lappend elements {*}$spi spi_to_adc {*}$adc adc_to_core
  }
  lappend elements $target {*}[lindex $pieces $chain]

  set last_flop ""
  foreach element $elements {
    if { $element eq "spi_to_adc" || $element eq "adc_to_core" } {
      # The latch opens while the launching clock is low, so the next tree may run
      # late by up to half a shift period.
      set clock_net [[$last_flop findITerm CLK] getNet]
      lassign [lockup_latch scan_lockup_$element $clock_net $link [$last_flop getLocation]] latch link
      puts $order "$chain [$latch getName]"
      continue
    }
    if { $element eq $target } {
      set shift_in [$target findITerm scan_in]
      set shift_out [$target findITerm scan_out]
    } else {
      set shift_in [$element findITerm SCD]
      set shift_out [$element findITerm Q]
      set last_flop $element
    }
    if { [$shift_in getNet] ne "NULL" } {
      $shift_in disconnect
    }
    $shift_in connect $link
    set link [net_on $shift_out "[$element getName]_scan"]
    puts $order "$chain [$element getName]"
  }

  # The RTL drives scan_out low. That driver goes, and the last element drives the pad.
  set pad_in [$scan_out_pad findITerm c2p]
  set old_net [$pad_in getNet]
  if { $old_net ne "NULL" } {
    $pad_in disconnect
    set old_driver [driver_of $old_net]
    if { [llength [$old_net getITerms]] == 1 && $old_driver ne "NULL" } {
      odb::dbInst_destroy [$old_driver getInst]
      odb::dbNet_destroy $old_net
    }
  }

  # In operation scan_en holds the pad low through a gate, so the output is still and
  # carries no timing path outside shift.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  $gate setLocation {*}[[[driver_of $link] getInst] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect [[[pad_on_port scan_en] findITerm p2c] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  $pad_in connect $gated
  puts "Chain $chain: [llength $elements] elements from scan_in\[$chain\] to scan_out\[$chain\]."
}
close $order
