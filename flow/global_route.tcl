# Global route of the clock-tree database: signals on M2 to M7, the clock on M5 to M7

source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/5_cts.odb
set_project_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

# routing layers
# M1 carries the cell pins and is left to pin access. The clock stays on
# M5 and above, the layer its wire estimate assumed in the tree stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Overflow is reported rather than fatal, so the congestion map can be read.
global_route -allow_congestion -verbose \
    -congestion_report_file $build/6_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner fast

write_db $build/6_1_global_route.odb
