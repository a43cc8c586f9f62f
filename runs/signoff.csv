name,figure,value
daly_dmc,bench_apb_wait_max,4
daly_dmc,bench_atoms_per_kcycle,500
daly_dmc,bench_conflict_atoms_per_kcycle,288
daly_dmc,bench_earliest_completion_cycles,23
daly_dmc,bench_load_end_ns,11104
daly_dmc,bench_load_start_ns,5604
daly_dmc,bench_mixed_atoms_per_kcycle,400
daly_dmc,bench_refresh_atoms_per_kcycle,466
daly_dmc,bench_single_atom_per_kcycle,250
daly_dmc,bench_stat_burst_jobs,48
daly_dmc,bench_throttle_cycles,3
daly_dmc,cell_area_um2,9328.95
daly_dmc,core_area_um2,17927.3
daly_dmc,die_area_um2,19391.9
daly_dmc,excepted_endpoints,328
daly_dmc,exceptions,14
daly_dmc,hold_slack_ns,0.003057
daly_dmc,max_delays_ns,11.25
daly_dmc,period_ns,1.25
daly_dmc,power_mw,29.035
daly_dmc,setup_slack_ns,0.011892
daly_dmc,synth_cells,61797
daly_dmc,timed_endpoints,37114
daly_dmc,wire_length_um,429605
