# Deliberate bad input for scripts/check_floorplan.tcl: the core 5.4 um narrower than the outline it was built on
# usage: openroad -exit tests/cases/shrink_outline.tcl, with PLACED_ODB and BROKEN_ODB set

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set narrower [odb::Rect]
$narrower init [$core xMin] [$core yMin] [expr {[$core xMax] - 5400}] [$core yMax]
$block setCoreArea $narrower
puts "shrink_outline: core right edge moved 5.4 um west"

write_db $::env(BROKEN_ODB)
