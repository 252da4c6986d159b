# The chip's final database with 0.5 mm2 of extra flip-flops stacked at the core's
# corner, which must push utilization past its window.
read_db $::env(UTIL_CHIP_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set core [$block getCoreArea]
set count [expr {int(ceil(0.5e6 / $area))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master utilization_extra_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "$count instances of [$master getName] added"
write_db $::env(UTIL_BAD_ODB)
