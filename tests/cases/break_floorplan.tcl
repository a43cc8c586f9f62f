# Deliberate bad input for scripts/check_floorplan.tcl: one context macro in the wrong orientation and one client pin on the south edge
# usage: openroad -exit tests/cases/break_floorplan.tcl, with PLACED_ODB and BROKEN_ODB set

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# client 2's context macro turned from MY to R0 on the same spot
set macro [$block findInst {u_client\[2\].u_ctx/u_macro}]
set box [$macro getBBox]
set left [$box xMin]
set bottom [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $left $bottom
$macro setPlacementStatus FIRM
puts "break_floorplan: [$macro getName] now [$macro getOrient]"

# cli_req_valid[0] moved from the north edge to the south edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu + 5.0}]
set y [expr {double([$die yMin]) / $dbu}]
place_pin -pin_name {cli_req_valid[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.048} -force_to_die_boundary
set pin_box [[lindex [[$block findBTerm {cli_req_valid[0]}] getBPins] 0] getBBox]
puts [format "break_floorplan: cli_req_valid\[0\] now at (%.3f %.3f)" [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]

write_db $::env(BROKEN_ODB)
