# a placed database whose die is one site wider than the frozen outline; check_floorplan.tcl must
# reject it
set source [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_place.odb"}]
set target [expr {[info exists ::env(BAD_ODB)] ? $::env(BAD_ODB) : "build/flow/tests/grown_die.odb"}]
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
file mkdir [file dirname $target]
write_db $target
