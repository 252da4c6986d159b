# UNIT REGIONS
# The regions have placed their units. The tree builder's buffers and cloned inverters join
# no group, and the legaliser that runs straight after the tree keeps such cells out of
# every region, so the regions are removed before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Unit regions removed: [llength [$block getRegions]] left."

# The tree builder rewires the loads of the forwarding inverter, so dac_clk's delay gates,
# kept since the floorplan, are free until the tree repair keeps them again. The grid's
# global connection passed them by while they were kept, so they join their supplies here.
unset_dont_touch [get_cells u_tx.u_dac_clock_delay.*]
global_connect

# CORE_CLK TRUNK
# The trunk runs from the pad down the east column and splits at the middle channel into
# two pairs, so the four partition pins sit behind equal paths. The top's registers hang
# on three taps (north band, east column, west column by the middle channel), each behind a
# chain of delay gates that stands in for the partition's own internal insertion. The builder
# then grows leaves below the taps and the gated nets only. The chains set the top's
# registers inside the partitions' range of arrivals (about 3.4 to 3.9 ns from the pad at
# the slow corner, extracted), which spreads 0.42 ns after the partition's balance cells.
# One gate less would set the north and west registers about 0.28 ns ahead of the
# partitions' earliest.
set core_delay_cells {
  north {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  east {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  west {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
}

proc clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc clock_chain {name delays x y input} {
  set index 0
  foreach delay $delays {
    set input [clock_cell ${name}_delay$index $delay $x [expr {$y + 4 * ($index + 1)}] $input]
    incr index
  }
  return [clock_cell $name sg13g2_buf_16 $x $y $input]
}

set core_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]

# Positions on the die, from the floorplan's quantities
source $::env(TEG_CHIP_DIR)/plan.tcl
set x0 $::plan(core_x0)
set y0 $::plan(core_y0)
set north_y [expr {$y0 + $::plan(north_band)}]
set west_x [expr {$x0 + $::plan(west_column)}]
set east_x [expr {$x0 + $::plan(east_column)}]
set column_x [expr {$x0 + ($::plan(east_column) + $::plan(core_width)) / 2}]
set middle_y [expr {$y0 + $::plan(middle_channel)}]
set channel_x [expr {$x0 + $::plan(target_x) + $::plan(target_width) / 2}]

# Sinks by area, in um on the die. The spi_sck mux takes core_clk in shift from the north
# band's tap, below.
set core_sinks {north {} east {} west {} target {}}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set x [expr {[lindex [$inst getLocation] 0] / 1000.0}]
  set y [expr {[lindex [$inst getLocation] 1] / 1000.0}]
  if {[$inst getName] eq "u_spi_clock_mux.u_mux"} {
    continue
  } elseif {[string match u_target* [$inst getName]]} {
    dict lappend core_sinks target $iterm
  } elseif {$y > $north_y} {
    dict lappend core_sinks north [list $iterm $x $y]
  } elseif {$x < $west_x} {
    dict lappend core_sinks west [list $iterm $x $y]
  } else {
    dict lappend core_sinks east [list $iterm $x $y]
  }
}

# Trunk
# The first buffer sits inside the core below the pad, the column buffer 150 um below the
# north band, and the split on the middle channel.
set pad_box [[$block findInst u_pad_core_clk] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2000.0}]
set core_top [expr {$y0 + $::plan(core_height)}]
set trunk_pad [clock_cell clk_trunk_pad sg13g2_buf_16 [expr {$pad_x - 70}] [expr {$core_top - 54}] $core_root]
set trunk_column [clock_cell clk_trunk_column sg13g2_buf_16 $column_x [expr {$north_y - 150}] $trunk_pad]
set trunk_middle [clock_cell clk_trunk_middle sg13g2_buf_16 $column_x $middle_y $trunk_column]
set trunk_upper [clock_cell clk_trunk_upper sg13g2_buf_16 $column_x [expr {$y0 + $::plan(upper_channel)}] $trunk_middle]
set trunk_lower [clock_cell clk_trunk_lower sg13g2_buf_16 $column_x [expr {$y0 + $::plan(lower_channel)}] $trunk_middle]
set trunk_channel [clock_cell clk_trunk_channel sg13g2_buf_16 $channel_x [expr {$middle_y - 4}] $trunk_middle]

# Partition taps at the pins
foreach iterm [dict get $core_sinks target] {
  set name [[$iterm getInst] getName]
  set pin_y [expr {[[$iterm getBBox] yMin] / 1000.0}]
  set feed [expr {$name in {u_target2 u_target3} ? $trunk_upper : $trunk_lower}]
  set tap [clock_cell clk_tap_$name sg13g2_buf_16 [expr {$east_x + 20}] $pin_y $feed]
  $iterm disconnect
  $iterm connect $tap
}

# Register taps at the middle of their sinks
set core_tap_nets {}
foreach {area feed} [list north $trunk_column east $trunk_middle west $trunk_channel] {
  set sinks [dict get $core_sinks $area]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  set tap [clock_chain clk_tap_$area [dict get $core_delay_cells $area] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $feed]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend core_tap_nets [$tap getName]
  puts [format "core_clk tap %s: %d sinks at %.0f, %.0f" $area $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# In shift the SPI registers take core_clk through a buffer of their own from the east
# column. Hung on the north tap's gate, they slowed its edge and its registers. The delay
# behind the mux (below) keeps them level with the top's registers in shift, and a delay
# gate here as well put the SPI port register 1.23 ns from the port registers' mean.
set spi_mux [$block findInst u_spi_clock_mux.u_mux]
lassign [$spi_mux getLocation] spi_x spi_y
set spi_shift [clock_chain clk_spi_shift {} [expr {$spi_x / 1000.0}] \
  [expr {$spi_y / 1000.0 - 12}] $trunk_column]
set spi_mux_core [$spi_mux findITerm A1]
$spi_mux_core disconnect
$spi_mux_core connect $spi_shift

# SPI_SCK DELAY
# spi_mosi and spi_cs_n may change until 2 ns before the sampling edge. spi_cs_n releases
# the SPI registers' asynchronous reset through its gates and reset tree, whose recovery
# at the slow corner needs about 0.2 ns more than the pads and mux leave. The whole tree
# after the mux therefore starts about 1.4 ns late (two delay gates), which removal
# (about 20 ns) and spi_miso (23 ns against about 6 ns of path) can afford.
set spi_root [[$spi_mux findITerm X] getNet]
set spi_loads {}
foreach iterm [$spi_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend spi_loads $iterm
  }
}
set spi_tree [clock_chain clk_spi_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} \
  [expr {$spi_x / 1000.0}] [expr {$spi_y / 1000.0 + 12}] $spi_root]
foreach iterm $spi_loads {
  $iterm disconnect
  $iterm connect $spi_tree
}
puts "spi_sck delay: [llength $spi_loads] loads behind [$spi_tree getName]"

# ADC_DCO TRUNK
# The clock mux goes beside the adc_dco pad and the trunk runs east along the middle
# channel to the launch column. The capture registers get an inverter of their own on the
# west branch, so that the one left on the east branch drives only the dac_clk pad, as the
# launch registers' partner. The capture registers take the falling edge, which leaves the
# adc_dco pad 0.58 ns later than the rising one at the slow corner. So the west branch has
# no padding buffers, and the east tap has one buffer more. With two on the west and none
# on the east, the capture registers reached their clock 0.47 ns (slow) and 0.14 ns (fast)
# after the launch registers (record 025), beyond the specification's 0.15 ns of their
# mean.
set adc_mux [$block findInst u_adc_clock_mux.u_mux]
set adc_root [[$adc_mux findITerm X] getNet]
$adc_mux setLocation [expr {round(($west_x - 30) * 1000)}] [expr {round(($middle_y - 4) * 1000)}]

# core_clk reaches the mux in shift only, from the channel buffer on its way west.
set mux_core [$adc_mux findITerm A1]
$mux_core disconnect
$mux_core connect $trunk_channel

set adc_sinks {west {} east {} north {} gates {} column {}}
foreach iterm [$adc_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set x [expr {[lindex [$inst getLocation] 0] / 1000.0}]
  set y [expr {[lindex [$inst getLocation] 1] / 1000.0}]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set forward_inverter $inst
    set capture_loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {$load_master ne "sg13g2_IOPadOut30mA" && ![string match sg13g2_dlygate* $load_master] \
          && ![$load isOutputSignal]} {
        lappend capture_loads $load
      }
    }
    dict lappend adc_sinks east [list $iterm $x $y]
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend adc_sinks gates [list $iterm $x $y]
  } elseif {$y > $north_y} {
    dict lappend adc_sinks north [list $iterm $x $y]
  } elseif {$x < $channel_x} {
    dict lappend adc_sinks column [list $iterm $x $y]
  } else {
    dict lappend adc_sinks east [list $iterm $x $y]
  }
}

# Capture inverter on the west branch
set sum_x 0.0
set sum_y 0.0
foreach load $capture_loads {
  set location [[$load getInst] getLocation]
  set sum_x [expr {$sum_x + [lindex $location 0] / 1000.0}]
  set sum_y [expr {$sum_y + [lindex $location 1] / 1000.0}]
}
set capture_x [expr {$sum_x / [llength $capture_loads]}]
set capture_y [expr {$sum_y / [llength $capture_loads]}]
set capture_inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] clk_adc_capture_inverter]
$capture_inverter setLocation [expr {round($capture_x * 1000)}] [expr {round($capture_y * 1000)}]
$capture_inverter setPlacementStatus PLACED
set capture_clock [odb::dbNet_create $block clk_adc_capture]
$capture_clock setSigType CLOCK
[$capture_inverter findITerm Y] connect $capture_clock
foreach load $capture_loads {
  $load disconnect
  $load connect $capture_clock
}
dict lappend adc_sinks west [list [$capture_inverter findITerm A] $capture_x $capture_y]
puts "adc_dco capture inverter: [llength $capture_loads] registers"

# Forwarded clock beside its pad: the inverter that is left and dac_clk's two delay gates
set dac_pad [[$block findInst u_pad_dac_clk] getBBox]
set forward_x [expr {[$dac_pad xMin] / 1000.0 - 60}]
set forward_y [expr {([$dac_pad yMin] + [$dac_pad yMax]) / 2000.0}]
set forward_cells [list $forward_inverter [$block findInst u_tx.u_dac_clock_delay.u_delay0] \
  [$block findInst u_tx.u_dac_clock_delay.u_delay1]]
foreach cell $forward_cells {
  if {$cell eq "NULL"} {
    utl::error FLW 961 "dac_clk's inverter or delay gates are missing"
  }
  $cell setLocation [expr {round($forward_x * 1000)}] [expr {round($forward_y * 1000)}]
  $cell setPlacementStatus PLACED
  set forward_x [expr {$forward_x + 15}]
}

# A buffer every 700 um along the channel, from 50 um beyond the west column.
set adc_step 700.0
set adc_east [clock_cell clk_adc_trunk_west sg13g2_buf_16 [expr {$west_x + 50}] [expr {$middle_y - 4}] $adc_root]
set adc_east [clock_cell clk_adc_trunk_middle sg13g2_buf_16 [expr {$west_x + 50 + $adc_step}] [expr {$middle_y - 4}] $adc_east]
set adc_east [clock_cell clk_adc_trunk_east sg13g2_buf_16 [expr {$west_x + 50 + 2 * $adc_step}] [expr {$middle_y - 4}] $adc_east]

# The north band's synchronisers hang below a buffer that drives the long wire from
# the mux, and a delay gate that sets them level with the port registers.
set adc_north [clock_cell clk_adc_trunk_north sg13g2_buf_16 [expr {$west_x + 10}] [expr {$middle_y + 40}] $adc_root]

set adc_tap_nets {}
foreach {area feed delays} [list west $adc_root {} east $adc_east {sg13g2_buf_16} \
    north $adc_north sg13g2_dlygate4sd1_1 gates $adc_root {sg13g2_buf_16 sg13g2_dlygate4sd1_1} \
    column $adc_root {sg13g2_buf_16 sg13g2_dlygate4sd3_1}] {
  set sinks [dict get $adc_sinks $area]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  set tap_x [expr {$sum_x / $count}]
  set tap_y [expr {$sum_y / $count}]
  set tap [clock_chain clk_adc_$area $delays $tap_x $tap_y $feed]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend adc_tap_nets $tap
  puts [format "adc_dco tap %s: %d sinks at %.0f, %.0f" $area $count $tap_x $tap_y]
}

set adc_tap_nets [lmap net $adc_tap_nets {$net getName}]

# TREE ROOTS
# With -clk_nets the builder grows a tree only on the nets named, so the gated nets and the
# other clocks' roots are listed too.
set clock_roots [concat $core_tap_nets $adc_tap_nets [$spi_tree getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  lappend clock_roots [$net getName]
}
puts "Tree roots: [llength $clock_roots]"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join [lsort -unique $clock_roots]]]
