# Detailed route on M2 to M7 with M1 pin access, antenna check, extracted timing

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/6_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M5-M7

# The router runs to its own end unless DROUTE_END_ITER bounds it for an
# experiment. Markers left at the end are in the DRC report and fail
# sign-off's routing check.
set iterations {}
if {$::env(DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $build/6_2_route_drc.rpt {*}$iterations -verbose 1

check_antennas -report_file $build/6_2_antenna.rpt

# The extraction below drops the router's patches, so the database is
# written first.
write_db $build/6_2_detail_route.odb

# extracted timing at both corners
# The kit has one set of extraction rules, which serves both corners.
set_project_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_2_detail_route.spef
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_spef -corner slow $build/6_2_detail_route.spef
read_spef -corner fast $build/6_2_detail_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
