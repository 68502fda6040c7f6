name,figure,value
navelwort_slice,bench_contention_east_pct,100
navelwort_slice,bench_cycles,4696
navelwort_slice,bench_displaced_head_cycles,9
navelwort_slice,bench_hop_cycles,2
navelwort_slice,bench_idle_end_ns,4335.5
navelwort_slice,bench_idle_start_ns,2835.5
navelwort_slice,bench_input_least_pct,100
navelwort_slice,bench_partial_end_ns,4119.5
navelwort_slice,bench_partial_router_input_load_pct,24.44
navelwort_slice,bench_partial_slice_input_load_pct,24.98
navelwort_slice,bench_partial_start_ns,3119.5
navelwort_slice,bench_router_output_pct,100
navelwort_slice,bench_row_east_pct,100
navelwort_slice,bench_row_latency_cycles,18
navelwort_slice,bench_row_west_pct,100
navelwort_slice,bench_two_tenant_pct,100
navelwort_slice,bench_workload_end_ns,4619.5
navelwort_slice,bench_workload_start_ns,3119.5
navelwort_slice,cell_area_um2,3265.23
navelwort_slice,core_area_um2,96099.6
navelwort_slice,die_area_um2,98251.1
navelwort_slice,excepted_endpoints,0
navelwort_slice,exceptions,6
navelwort_slice,hold_slack_ns,0.010318
navelwort_slice,period_ns,1
navelwort_slice,power_mw,109.616
navelwort_slice,setup_slack_ns,0
navelwort_slice,synth_cells,13745
navelwort_slice,timed_endpoints,40194
navelwort_slice,wire_length_um,261569
router_tile,bench_contention_east_pct,100
router_tile,bench_cycles,4696
router_tile,bench_displaced_head_cycles,9
router_tile,bench_hop_cycles,2
router_tile,bench_idle_end_ns,4335.5
router_tile,bench_idle_start_ns,2835.5
router_tile,bench_input_least_pct,100
router_tile,bench_partial_end_ns,4119.5
router_tile,bench_partial_router_input_load_pct,24.44
router_tile,bench_partial_slice_input_load_pct,24.98
router_tile,bench_partial_start_ns,3119.5
router_tile,bench_router_output_pct,100
router_tile,bench_row_east_pct,100
router_tile,bench_row_latency_cycles,18
router_tile,bench_row_west_pct,100
router_tile,bench_two_tenant_pct,100
router_tile,bench_workload_end_ns,4619.5
router_tile,bench_workload_start_ns,3119.5
router_tile,cell_area_um2,4574.23
router_tile,core_area_um2,8328.39
router_tile,die_area_um2,8727.3
router_tile,excepted_endpoints,0
router_tile,exceptions,3
router_tile,hold_slack_ns,0.004234
router_tile,period_ns,1
router_tile,power_mw,10.8032
router_tile,setup_slack_ns,0.004004
router_tile,synth_cells,22141
router_tile,timed_endpoints,39141
router_tile,wire_length_um,208131
