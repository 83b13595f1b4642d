name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,958a8de-modified
source,signoff_run,0,build/signoff-runs/full/report.json,,FAIL,958a8de-modified
load_order_checker,antenna_verdict,1,antenna,,N/A,958a8de-modified
load_order_checker,bench_allocations_per_cycle,2.0,bench,2 (at least 2),PASS,958a8de-modified
load_order_checker,bench_cycles,5721.0,bench,,PASS,958a8de-modified
load_order_checker,bench_full_set_squashes,109.0,bench,,PASS,958a8de-modified
load_order_checker,bench_max_allocations_per_cycle,2.0,bench,,PASS,958a8de-modified
load_order_checker,bench_max_cycles,16781.0,bench,,PASS,958a8de-modified
load_order_checker,bench_max_full_set_squashes,109.0,bench,,PASS,958a8de-modified
load_order_checker,bench_max_squash_latency_cycles,8.0,bench,8 (at most 8),PASS,958a8de-modified
load_order_checker,bench_max_sweep_ready_edges,66.0,bench,,PASS,958a8de-modified
load_order_checker,bench_max_workload_from_ns,1015.8,bench,,PASS,958a8de-modified
load_order_checker,bench_max_workload_to_ns,5463.8,bench,,PASS,958a8de-modified
load_order_checker,bench_min_allocations_per_cycle,2.0,bench,,PASS,958a8de-modified
load_order_checker,bench_min_cycles,4545.0,bench,,PASS,958a8de-modified
load_order_checker,bench_min_full_set_squashes,109.0,bench,,PASS,958a8de-modified
load_order_checker,bench_min_squash_latency_cycles,8.0,bench,,PASS,958a8de-modified
load_order_checker,bench_min_sweep_ready_edges,66.0,bench,,PASS,958a8de-modified
load_order_checker,bench_min_workload_from_ns,1015.8,bench,,PASS,958a8de-modified
load_order_checker,bench_min_workload_to_ns,5463.8,bench,,PASS,958a8de-modified
load_order_checker,bench_squash_latency_cycles,8.0,bench,,PASS,958a8de-modified
load_order_checker,bench_sweep_ready_edges,66.0,bench,,PASS,958a8de-modified
load_order_checker,bench_workload_from_ns,1015.8,bench,,PASS,958a8de-modified
load_order_checker,bench_workload_to_ns,5463.8,bench,,PASS,958a8de-modified
load_order_checker,rtl_simulation_s,6.319,bench,,PASS,958a8de-modified
load_order_checker,clock_arrival_clk_core_func_FF_ns,0.19706144219874444,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_core_func_SS_ns,0.3259762661154494,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_core_func_TT_ns,0.24333327867095392,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_core_shift_FF_ns,0.19706144219874444,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_core_shift_SS_ns,0.3259762661154494,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_core_shift_TT_ns,0.24333327867095392,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_func_FF_ns,0.04383490243902439,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_func_SS_ns,0.07237665853658537,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_func_TT_ns,0.05370949593495935,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_shift_FF_ns,0.04383490243902439,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_shift_SS_ns,0.07237665853658537,clocks,,FAIL,958a8de-modified
load_order_checker,clock_arrival_clk_reg_shift_TT_ns,0.05370949593495935,clocks,,FAIL,958a8de-modified
load_order_checker,clock_latency_ns,0.3259762661154494,clocks,,FAIL,958a8de-modified
load_order_checker,clock_skew_ns,0.06003900000000001,clocks,,FAIL,958a8de-modified
load_order_checker,clock_slew_ps,33.269,clocks,,FAIL,958a8de-modified
load_order_checker,port_skew_ns,0.03176426611544941,clocks,,FAIL,958a8de-modified
load_order_checker,timed_endpoints,29970,constrained,,PASS,958a8de-modified
load_order_checker,corners_verdict,1,corners,,PASS,958a8de-modified
load_order_checker,branches_percent,99.64028776978417,coverage,,PASS,958a8de-modified
load_order_checker,lines_percent,100.0,coverage,,PASS,958a8de-modified
load_order_checker,crossings,81,crossings,,PASS,958a8de-modified
load_order_checker,design_verdict,1,design,,PASS,958a8de-modified
load_order_checker,drc_stock_markers,45217,drc,,FAIL,958a8de-modified
load_order_checker,drc_violations,0,drc,,FAIL,958a8de-modified
load_order_checker,electrical_verdict,0,electrical,,OPEN,958a8de-modified
load_order_checker,equiv_verdict,1,equiv,,PASS,958a8de-modified
load_order_checker,excepted_endpoints,324,exceptions,,PASS,958a8de-modified
load_order_checker,exceptions,9,exceptions,,PASS,958a8de-modified
load_order_checker,max_delays_ns,11.111,exceptions,,PASS,958a8de-modified
load_order_checker,faults_verdict,1,faults,,N/A,958a8de-modified
load_order_checker,frozen_verdict,1,frozen,,N/A,958a8de-modified
load_order_checker,gatesim_verdict,1,gatesim,,PASS,958a8de-modified
load_order_checker,goals_verdict,1,goals,,PASS,958a8de-modified
load_order_checker,grid_verdict,1,grid,,PASS,958a8de-modified
load_order_checker,ir_drop_mv,9.947,ir,,PASS,958a8de-modified
load_order_checker,ir_drop_pct,1.421,ir,,PASS,958a8de-modified
load_order_checker,all_levels_cells,61279,levels,,N/A,958a8de-modified
load_order_checker,lock_verdict,1,lock,,PASS,958a8de-modified
load_order_checker,lvs_verdict,0,lvs,,FAIL,958a8de-modified
load_order_checker,macros_verdict,1,macros,,PASS,958a8de-modified
load_order_checker,control_mutants_percent,90.0,mutants,,PASS,958a8de-modified
load_order_checker,mutants_percent,90.0,mutants,,PASS,958a8de-modified
load_order_checker,wire_capacitance_FF_pf,132.79206720444998,parasitics,,PASS,958a8de-modified
load_order_checker,wire_capacitance_SS_pf,132.79206720444998,parasitics,,PASS,958a8de-modified
load_order_checker,wire_capacitance_TT_pf,132.79206720444998,parasitics,,PASS,958a8de-modified
load_order_checker,cell_area_um2,8287.9281,placement,,PASS,958a8de-modified
load_order_checker,core_area_um2,33295.23792,placement,,PASS,958a8de-modified
load_order_checker,core_height_um,223.56,placement,,PASS,958a8de-modified
load_order_checker,core_width_um,148.932,placement,,PASS,958a8de-modified
load_order_checker,die_area_um2,34923.06576,placement,,PASS,958a8de-modified
load_order_checker,die_height_um,227.88,placement,,PASS,958a8de-modified
load_order_checker,die_width_um,153.252,placement,,PASS,958a8de-modified
load_order_checker,macro_area_um2,7160.72,placement,,PASS,958a8de-modified
load_order_checker,placed_cells,74816,placement,,PASS,958a8de-modified
load_order_checker,utilisation_pct,46.748241347301956,placement,,PASS,958a8de-modified
load_order_checker,clock_power_mw,2.828848882437285,power,,PASS,958a8de-modified
load_order_checker,combinational_power_mw,6.019953518238595,power,,PASS,958a8de-modified
load_order_checker,internal_power_mw,18.499318621485198,power,,PASS,958a8de-modified
load_order_checker,leakage_power_mw,1.1154666127556496,power,,PASS,958a8de-modified
load_order_checker,macro_power_mw,14.805898324586455,power,,PASS,958a8de-modified
load_order_checker,pad_power_mw,0.0,power,,PASS,958a8de-modified
load_order_checker,power_mw,28.208451337071214,power,,PASS,958a8de-modified
load_order_checker,sequential_power_mw,4.553750611808516,power,,PASS,958a8de-modified
load_order_checker,switching_power_mw,6.593666438858739,power,,PASS,958a8de-modified
load_order_checker,workload_energy_nj,181.38843792290166,power,,PASS,958a8de-modified
load_order_checker,workload_ns,6430.287,power,,PASS,958a8de-modified
load_order_checker,rebuilt_verdict,1,rebuilt,,N/A,958a8de-modified
load_order_checker,record_verdict,0,record,,OPEN,958a8de-modified
load_order_checker,router_violations,0,routing,,FAIL,958a8de-modified
load_order_checker,vias,986912,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M1_um,0.0,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M2_um,89249.724,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M3_um,207054.174,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M4_um,128569.639,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M5_um,140570.64,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M6_um,59652.14,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M7_um,80185.22,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M8_um,0.0,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_M9_um,0.0,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_Pad_um,0.0,routing,,FAIL,958a8de-modified
load_order_checker,wire_length_um,705281.537,routing,,FAIL,958a8de-modified
load_order_checker,rtl_verdict,1,rtl,,PASS,958a8de-modified
load_order_checker,sdc_verdict,1,sdc,,PASS,958a8de-modified
load_order_checker,logic_cells,61279,size,,PASS,958a8de-modified
load_order_checker,registers,6654,size,,PASS,958a8de-modified
load_order_checker,synth_cells,61314,size,,PASS,958a8de-modified
load_order_checker,hold_slack_func_FF_ns,0.000315,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_func_SS_ns,0.005944,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_func_TT_ns,0.009915,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_ns,0.000315,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_shift_FF_ns,0.000315,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_shift_SS_ns,0.005944,slack,,OPEN,958a8de-modified
load_order_checker,hold_slack_shift_TT_ns,0.009915,slack,,OPEN,958a8de-modified
load_order_checker,period_clk_core_ns,1.111,slack,,OPEN,958a8de-modified
load_order_checker,period_clk_reg_ns,10.0,slack,,OPEN,958a8de-modified
load_order_checker,period_ns,1.111,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_func_FF_ns,0.237215,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_func_SS_ns,-0.147552,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_func_TT_ns,0.177329,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_ns,-0.147552,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_shift_FF_ns,5.614593,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_shift_SS_ns,5.328307,slack,,OPEN,958a8de-modified
load_order_checker,setup_slack_shift_TT_ns,5.526918,slack,,OPEN,958a8de-modified
load_order_checker,structure_verdict,1,structure,,PASS,958a8de-modified
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,958a8de-modified
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,958a8de-modified
signoff-scan-shift,scan_flops,6642,signoff-scan-shift,,PASS,958a8de-modified
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,958a8de-modified
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,958a8de-modified
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,958a8de-modified
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,958a8de-modified
signoff-floorplan,utilization_pct,46.748,signoff-floorplan,46..50,PASS,958a8de-modified
signoff-floorplan,aspect,1.501,signoff-floorplan,1.45..1.55,PASS,958a8de-modified
signoff-floorplan,slvt_share_pct,2.577,signoff-floorplan,<=25,PASS,958a8de-modified
signoff-floorplan,scan_chain_spread_pct,0.123,signoff-floorplan,<=10,PASS,958a8de-modified
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,958a8de-modified
signoff-clock-slew,clock_slew_func_FF_ps,65.6,signoff-clock-slew,,FAIL,958a8de-modified
signoff-clock-slew,clock_slew_func_SS_ps,75.8,signoff-clock-slew,,FAIL,958a8de-modified
signoff-clock-slew,clock_slew_func_TT_ps,67.9,signoff-clock-slew,<=60,FAIL,958a8de-modified
signoff-clock-slew,clock_slew_shift_FF_ps,65.6,signoff-clock-slew,,FAIL,958a8de-modified
signoff-clock-slew,clock_slew_shift_SS_ps,75.8,signoff-clock-slew,,FAIL,958a8de-modified
signoff-clock-slew,clock_slew_shift_TT_ps,67.9,signoff-clock-slew,<=60,FAIL,958a8de-modified
signoff-clock-slew,verdict,0,signoff-clock-slew,,FAIL,958a8de-modified
signoff-cases,verdict,1,signoff-cases,,PASS,958a8de-modified
