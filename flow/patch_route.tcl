# Functional ECO: detailed route of the patched block, its parasitics and timing

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)

read_db $patch/7_1_patch.odb
set block [ord::get_db_block]
source $project/flow/routing_layers.tcl

set markers [patch_route_and_clean $block $patch/7_2_route_drc.rpt "route"]
puts "patch: $markers router markers after the route"
check_antennas -report_file $patch/7_2_antenna.rpt

# markers by pass and the nets routed again for markers, for the report
patch_write_passes $patch/7_2_passes.txt [list "after the route: $markers"]
set out [open $patch/7_2_marker_nets.txt w]
puts $out [join [lsort -unique $::patch_extra_nets] "\n"]
close $out

write_db $patch/7_2_route.odb

patch_extract $patch/7_2_route
report_clock_skew
patch_timing "after detailed route, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
