# daly_dmc functional mode (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Held low because shift paths are timed in their own mode. Left free at
# 1.25 ns, scan_en would also time the reset bypass in reset_sync as a
# one-cycle path into every flop.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# client ports
set client_in [get_ports {cli_req_valid* cli_req_data*}]
set client_out [get_ports {cli_req_ready* cli_cpl_valid* cli_cpl_data*}]
set_input_delay {*}$clk_outside -max 450 $client_in
set_input_delay {*}$clk_outside -min 0 $client_in
set_output_delay {*}$clk_outside -max 450 $client_out
set_output_delay {*}$clk_outside -min 0 $client_out

# DFI command and atom tag
set dfi_out [get_ports {dfi_cs dfi_address* dfi_atom_valid dfi_atom_tag*}]
set_output_delay {*}$clk_outside -max 600 $dfi_out
set_output_delay {*}$clk_outside -min 0 $dfi_out

# completion
set completion_in [get_ports {cpl_valid cpl_tag* cpl_error}]
set_input_delay {*}$clk_outside -max 550 $completion_in
set_input_delay {*}$clk_outside -min 0 $completion_in

# escalation
set escalation_out [get_ports {esc_miss* esc_fault}]
set_output_delay {*}$clk_outside -max 650 $escalation_out
set_output_delay {*}$clk_outside -min 0 $escalation_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan chains, chain 0 on apb_pclk
set scan_clk_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 450 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 450 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[0]}]

# APB handshake crossing
# Request and acknowledge cross through sync_2ff, and address, write data
# and read data are held until the other side has seen the level. Each
# path between the clocks is bounded to one clk period, without hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# held words and levels need no hold check across the crossing
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# clk to apb_pclk bounded like the other direction
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# held words and levels need no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# reset inputs
# rst_n and apb_presetn are asynchronous and reach only the D input of the
# first stage of their reset_sync. An input delay of 0 on that stage's clock
# gives the path a start.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_presetn]
# one clk period, so that the first stage sees a change by the next edge
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# the first stage takes either edge of the reset a cycle late at worst
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
