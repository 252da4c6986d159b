if {![info exists ::env(KEEPOUT_ODB)] || ![file exists $::env(KEEPOUT_ODB)]} {
    puts "FAIL keepout_box: KEEPOUT_ODB names no file"
    exit 1
}
read_db $::env(KEEPOUT_ODB)
set block [ord::get_db_block]

# KEEP-OUT SQUARE
# A fifth of the core width on a side at the northwest core corner. The database must
# carry a placement blockage over all of it.
set core [$block getCoreArea]
set side [expr {int(round([$core dx] / 5.0))}]
set x0 [$core xMin]
set y0 [expr {[$core yMax] - $side}]
set x1 [expr {[$core xMin] + $side}]
set y1 [$core yMax]

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
    }
}
set square [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [ord::dbu_to_microns $value]}]
if {!$covered} {
    puts "FAIL keepout_box: no placement blockage covers the keep-out $square um in $::env(KEEPOUT_ODB)"
    exit 1
}
puts "keepout [join $square { }]"
