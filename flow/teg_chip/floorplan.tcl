# PROCESS MONITOR KEEP-OUT
# The square at the northwest core corner takes no cells, signal wires or grid. The
# routing obstruction on every layer also keeps pdngen's straps out of it. Its inner
# edges are rounded out to whole sites and rows, because the legaliser takes a site
# that the blockage only grazes and leaves the cell overlapping it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
source $::env(TEG_CHIP_DIR)/plan.tcl
set side [ord::microns_to_dbu $::plan(keepout_side)]
set x0 [$core xMin]
set y1 [$core yMax]
set x1 [expr { $x0 + int(ceil(double($side) / [$site getWidth])) * [$site getWidth] }]
set y0 [expr { $y1 - int(ceil(double($side) / [$site getHeight])) * [$site getHeight] }]

set keepout [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach layer [[$block getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# SCAN CELLS
# Every top register becomes a scan flop here, ahead of the power grid, because
# scan_replace crashes on this kit once the grid exists. The shift enable joins at once,
# and the chains are stitched after global placement (scan_stitch.tcl).
scan_replace

# scan_replace empties the exceptions that name the replaced registers, and the copy of
# the constraints that the flow writes after this step cannot be read again. The flow
# keeps the file itself instead, with the clock model, which names the registers as before.
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(TEG_CHIP_PRELAYOUT_SDC) $output_file
}

set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if { [string match sg13g2_IOPadIn [[$pad getMaster] getName]] } {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable eq "" } {
  utl::error FLW 931 "scan_en reaches no input pad"
}
set joined 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1" && [$pin getNet] eq "NULL" } {
    $pin connect $scan_enable
    incr joined
  }
}
puts "$joined scan flops take scan_en."
