# Global route of the clock-tree database, then repair on routed estimates

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/5_cts.odb
set block [ord::get_db_block]
set_project_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells

source $project/flow/routing_layers.tcl

# Clear the tree's double-spacing rules. When overflow remains, the router
# drops one of these rules and restarts all its extra iterations, which with
# 285 such nets never ends.
set rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
puts "global_route: double-spacing rule cleared on $rule_nets clock nets"

# A few single-track overflows are left to the detailed router, which has
# the real tracks, and the congestion report lists them.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/6_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on routed estimates
# New and moved cells are routed again incrementally. Setup is repaired to
# a 20 ps margin, since the extracted detailed route read 21.0, 24.7 and
# 19.2 ps worse than this stage's estimate in runs 21, 22 and 23, which left
# the ECO rounds to recover 21 to 43 ps on routed nets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_repair.rpt

# The hold buffers and the rerouting after them push long tracker nets over
# the slew limit, so slew is repaired once more. Each incremental reroute
# still leaves some of them, which the ECO repairs on extracted parasitics.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_repair.rpt

# supply pins of the tree, repair and hold cells
global_connect

# antennas
# The technology LEF has no antenna rules and the kit no diode, so this
# check reports what the detailed route check will see.
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_design_area

write_db $build/6_1_global_route.odb
