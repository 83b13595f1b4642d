name,figure,value
load_order_checker,bench_allocations_per_cycle,2
load_order_checker,bench_cycles,5721
load_order_checker,bench_full_set_squashes,109
load_order_checker,bench_squash_latency_cycles,8
load_order_checker,bench_sweep_ready_edges,66
load_order_checker,bench_workload_from_ns,1015.8
load_order_checker,bench_workload_to_ns,5463.8
load_order_checker,cell_area_um2,8552.12
load_order_checker,core_area_um2,32475.7
load_order_checker,die_area_um2,34083.7
load_order_checker,excepted_endpoints,10280
load_order_checker,exceptions,9
load_order_checker,hold_slack_ns,0.004624
load_order_checker,max_delays_ns,11.111
load_order_checker,period_ns,1.111
load_order_checker,power_mw,28.707
load_order_checker,setup_slack_ns,0.042594
load_order_checker,synth_cells,61851
load_order_checker,timed_endpoints,30928
load_order_checker,wire_length_um,741585
load_order_checker_950,bench_allocations_per_cycle,2
load_order_checker_950,bench_cycles,5721
load_order_checker_950,bench_full_set_squashes,109
load_order_checker_950,bench_squash_latency_cycles,8
load_order_checker_950,bench_sweep_ready_edges,66
load_order_checker_950,bench_workload_from_ns,1015.8
load_order_checker_950,bench_workload_to_ns,5463.8
load_order_checker_950,cell_area_um2,8552.12
load_order_checker_950,core_area_um2,32475.7
load_order_checker_950,die_area_um2,34083.7
load_order_checker_950,excepted_endpoints,10280
load_order_checker_950,exceptions,9
load_order_checker_950,hold_slack_ns,0.004624
load_order_checker_950,max_delays_ns,11.052
load_order_checker_950,period_ns,1.052
load_order_checker_950,power_mw,30.061
load_order_checker_950,setup_slack_ns,0.004842
load_order_checker_950,synth_cells,61851
load_order_checker_950,timed_endpoints,30928
load_order_checker_950,wire_length_um,741585
load_order_checker_revb,bench_allocations_per_cycle,2
load_order_checker_revb,bench_cycles,5721
load_order_checker_revb,bench_full_set_squashes,109
load_order_checker_revb,bench_squash_latency_cycles,8
load_order_checker_revb,bench_sweep_ready_edges,66
load_order_checker_revb,bench_workload_from_ns,1015.8
load_order_checker_revb,bench_workload_to_ns,5463.8
load_order_checker_revb,cell_area_um2,8552.12
load_order_checker_revb,core_area_um2,32475.7
load_order_checker_revb,die_area_um2,34083.7
load_order_checker_revb,eco_cells,3
load_order_checker_revb,excepted_endpoints,10280
load_order_checker_revb,exceptions,9
load_order_checker_revb,hold_slack_ns,0.004624
load_order_checker_revb,max_delays_ns,11.111
load_order_checker_revb,period_ns,1.111
load_order_checker_revb,power_mw,28.7091
load_order_checker_revb,setup_slack_ns,0.036033
load_order_checker_revb,synth_cells,61851
load_order_checker_revb,timed_endpoints,30928
load_order_checker_revb,wire_length_um,748625
load_order_checker_revb_950,bench_allocations_per_cycle,2
load_order_checker_revb_950,bench_cycles,5721
load_order_checker_revb_950,bench_full_set_squashes,109
load_order_checker_revb_950,bench_squash_latency_cycles,8
load_order_checker_revb_950,bench_sweep_ready_edges,66
load_order_checker_revb_950,bench_workload_from_ns,1015.8
load_order_checker_revb_950,bench_workload_to_ns,5463.8
load_order_checker_revb_950,cell_area_um2,8552.12
load_order_checker_revb_950,core_area_um2,32475.7
load_order_checker_revb_950,die_area_um2,34083.7
load_order_checker_revb_950,eco_cells,3
load_order_checker_revb_950,excepted_endpoints,10280
load_order_checker_revb_950,exceptions,9
load_order_checker_revb_950,hold_slack_ns,0.004624
load_order_checker_revb_950,max_delays_ns,11.052
load_order_checker_revb_950,period_ns,1.052
load_order_checker_revb_950,power_mw,30.0632
load_order_checker_revb_950,setup_slack_ns,0.004842
load_order_checker_revb_950,synth_cells,61851
load_order_checker_revb_950,timed_endpoints,30928
load_order_checker_revb_950,wire_length_um,748625
