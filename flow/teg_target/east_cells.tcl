# INSTANCE LIST
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set out [open $::env(CELLS_OUT) w]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out "[$inst getName] [$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
