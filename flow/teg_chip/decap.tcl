# DECAP BESIDE THE KEEP-OUT
# The empty keep-out leaves the kit's 800 um Activ density windows over it short, and a
# filler cell carries less Activ than a decap cell. The free sites within 800 um of the
# keep-out therefore take decap cells ahead of detailed routing, where they route clean.
# The fill stage fills the rest of the rows.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 800.0]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == [[$block getCoreArea] xMin] && [$box yMax] == [[$block getCoreArea] yMax] } {
    set keepout $box
  }
}
if { $keepout eq "" } {
  utl::error FLW 971 "no keep-out blockage at the northwest core corner"
}
set zone_x1 [expr { [$keepout xMax] + $reach }]
set zone_y0 [expr { [$keepout yMin] - $reach }]

# The placer must close every gap, so the narrow fillers join in and go again below.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} -prefix DECAP_

set kept 0
set removed 0
foreach inst [$block getInsts] {
  if { ![string match DECAP_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set decap [string match sg13g2_decap_* [[$inst getMaster] getName]]
  if { $decap && [$box xMax] <= $zone_x1 && [$box yMin] >= $zone_y0 } {
    incr kept
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect
puts "Decap cells beside the keep-out: $kept placed"
