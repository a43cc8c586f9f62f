# Fill, the final database and netlists, and extracted timing in both modes at both corners

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/6_4_eco.odb
set block [ord::get_db_block]

# filler cells
# Fill goes in after the last routing change. Its only shapes are the
# supply rails, which the followpins already cover. The placer fills each
# gap with fillers of its neighbours' threshold voltage and stops when a
# voltage has none (DPL-0050), so both flavours are listed.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the database, the
# DEF and the netlists are written first. The logical netlist leaves out
# taps and fill, the physical one keeps them with their supply pins.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_physical.v

# extraction
# The kit has one set of rules, so both corners read the same parasitics.
set_project_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef

# functional mode
# The constraints pick the reference register of the port budgets from the
# clock arrivals and set the port loads, so the parasitics are read before
# them and again after them.
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap input_pins} -digits 1
report_design_area

# shift mode
read_sdc $project/constraints/shift.sdc
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end -corner fast
