name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,9e48e8b
source,signoff_run,0,build/signoff-runs/full/report.json,,FAIL,9e48e8b
load_order_checker,antenna_verdict,1,antenna,,N/A,9e48e8b
load_order_checker,bench_allocations_per_cycle,2.0,bench,2 (at least 2),PASS,9e48e8b
load_order_checker,bench_cycles,5721.0,bench,,PASS,9e48e8b
load_order_checker,bench_full_set_squashes,109.0,bench,,PASS,9e48e8b
load_order_checker,bench_max_allocations_per_cycle,2.0,bench,,PASS,9e48e8b
load_order_checker,bench_max_cycles,16781.0,bench,,PASS,9e48e8b
load_order_checker,bench_max_full_set_squashes,109.0,bench,,PASS,9e48e8b
load_order_checker,bench_max_squash_latency_cycles,8.0,bench,8 (at most 8),PASS,9e48e8b
load_order_checker,bench_max_sweep_ready_edges,66.0,bench,,PASS,9e48e8b
load_order_checker,bench_max_workload_from_ns,1015.8,bench,,PASS,9e48e8b
load_order_checker,bench_max_workload_to_ns,5463.8,bench,,PASS,9e48e8b
load_order_checker,bench_min_allocations_per_cycle,2.0,bench,,PASS,9e48e8b
load_order_checker,bench_min_cycles,4545.0,bench,,PASS,9e48e8b
load_order_checker,bench_min_full_set_squashes,109.0,bench,,PASS,9e48e8b
load_order_checker,bench_min_squash_latency_cycles,8.0,bench,,PASS,9e48e8b
load_order_checker,bench_min_sweep_ready_edges,66.0,bench,,PASS,9e48e8b
load_order_checker,bench_min_workload_from_ns,1015.8,bench,,PASS,9e48e8b
load_order_checker,bench_min_workload_to_ns,5463.8,bench,,PASS,9e48e8b
load_order_checker,bench_squash_latency_cycles,8.0,bench,,PASS,9e48e8b
load_order_checker,bench_sweep_ready_edges,66.0,bench,,PASS,9e48e8b
load_order_checker,bench_workload_from_ns,1015.8,bench,,PASS,9e48e8b
load_order_checker,bench_workload_to_ns,5463.8,bench,,PASS,9e48e8b
load_order_checker,rtl_simulation_s,7.779999999999999,bench,,PASS,9e48e8b
load_order_checker,clock_arrival_clk_core_func_FF_ns,0.1972951580156178,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_core_func_SS_ns,0.33114783417547083,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_core_func_TT_ns,0.24524837498086052,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_core_shift_FF_ns,0.1972951580156178,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_core_shift_SS_ns,0.33114783417547083,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_core_shift_TT_ns,0.24524837498086052,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_func_FF_ns,0.04387960975609756,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_func_SS_ns,0.07272352032520325,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_func_TT_ns,0.0538569674796748,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_shift_FF_ns,0.04387960975609756,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_shift_SS_ns,0.07272352032520325,clocks,,FAIL,9e48e8b
load_order_checker,clock_arrival_clk_reg_shift_TT_ns,0.0538569674796748,clocks,,FAIL,9e48e8b
load_order_checker,clock_latency_ns,0.33114783417547083,clocks,,FAIL,9e48e8b
load_order_checker,clock_skew_ns,0.147511,clocks,,FAIL,9e48e8b
load_order_checker,clock_slew_ps,33.452999999999996,clocks,,FAIL,9e48e8b
load_order_checker,port_skew_ns,0.09639316582452917,clocks,,FAIL,9e48e8b
load_order_checker,timed_endpoints,29970,constrained,,PASS,9e48e8b
load_order_checker,corners_verdict,1,corners,,PASS,9e48e8b
load_order_checker,branches_percent,99.64028776978417,coverage,,PASS,9e48e8b
load_order_checker,lines_percent,100.0,coverage,,PASS,9e48e8b
load_order_checker,crossings,81,crossings,,PASS,9e48e8b
load_order_checker,design_verdict,1,design,,PASS,9e48e8b
load_order_checker,drc_stock_markers,46180,drc,,FAIL,9e48e8b
load_order_checker,drc_violations,6,drc,,FAIL,9e48e8b
load_order_checker,electrical_verdict,0,electrical,,FAIL,9e48e8b
load_order_checker,equiv_verdict,1,equiv,,PASS,9e48e8b
load_order_checker,excepted_endpoints,324,exceptions,,PASS,9e48e8b
load_order_checker,exceptions,9,exceptions,,PASS,9e48e8b
load_order_checker,max_delays_ns,11.111,exceptions,,PASS,9e48e8b
load_order_checker,faults_verdict,1,faults,,N/A,9e48e8b
load_order_checker,frozen_verdict,1,frozen,,N/A,9e48e8b
load_order_checker,gatesim_verdict,1,gatesim,,PASS,9e48e8b
load_order_checker,goals_verdict,1,goals,,PASS,9e48e8b
load_order_checker,grid_verdict,1,grid,,PASS,9e48e8b
load_order_checker,ir_drop_mv,8.642000000000001,ir,,PASS,9e48e8b
load_order_checker,ir_drop_pct,1.2345714285714287,ir,,PASS,9e48e8b
load_order_checker,all_levels_cells,61279,levels,,N/A,9e48e8b
load_order_checker,lock_verdict,1,lock,,PASS,9e48e8b
load_order_checker,lvs_verdict,0,lvs,,FAIL,9e48e8b
load_order_checker,macros_verdict,1,macros,,PASS,9e48e8b
load_order_checker,control_mutants_percent,90.0,mutants,,PASS,9e48e8b
load_order_checker,mutants_percent,90.0,mutants,,PASS,9e48e8b
load_order_checker,wire_capacitance_FF_pf,134.1921450190801,parasitics,,PASS,9e48e8b
load_order_checker,wire_capacitance_SS_pf,134.1921450190801,parasitics,,PASS,9e48e8b
load_order_checker,wire_capacitance_TT_pf,134.1921450190801,parasitics,,PASS,9e48e8b
load_order_checker,cell_area_um2,8362.1403,placement,,PASS,9e48e8b
load_order_checker,core_area_um2,33295.23792,placement,,PASS,9e48e8b
load_order_checker,core_height_um,223.56,placement,,PASS,9e48e8b
load_order_checker,core_width_um,148.932,placement,,PASS,9e48e8b
load_order_checker,die_area_um2,34923.06576,placement,,PASS,9e48e8b
load_order_checker,die_height_um,227.88,placement,,PASS,9e48e8b
load_order_checker,die_width_um,153.252,placement,,PASS,9e48e8b
load_order_checker,macro_area_um2,7160.72,placement,,PASS,9e48e8b
load_order_checker,placed_cells,75601,placement,,PASS,9e48e8b
load_order_checker,utilisation_pct,46.97113268142702,placement,,PASS,9e48e8b
load_order_checker,clock_power_mw,2.8419915520867534,power,,PASS,9e48e8b
load_order_checker,combinational_power_mw,6.300114957509882,power,,PASS,9e48e8b
load_order_checker,internal_power_mw,18.677753450543833,power,,PASS,9e48e8b
load_order_checker,leakage_power_mw,1.1206216197987429,power,,PASS,9e48e8b
load_order_checker,macro_power_mw,12.805954902432859,power,,PASS,9e48e8b
load_order_checker,pad_power_mw,0.0,power,,PASS,9e48e8b
load_order_checker,power_mw,26.482132590916688,power,,PASS,9e48e8b
load_order_checker,sequential_power_mw,4.534071178886823,power,,PASS,9e48e8b
load_order_checker,switching_power_mw,6.683757942512915,power,,PASS,9e48e8b
load_order_checker,workload_energy_nj,170.28771293164792,power,,PASS,9e48e8b
load_order_checker,workload_ns,6430.287,power,,PASS,9e48e8b
load_order_checker,rebuilt_verdict,1,rebuilt,,N/A,9e48e8b
load_order_checker,record_verdict,0,record,,ERROR,9e48e8b
load_order_checker,router_violations,200,routing,,FAIL,9e48e8b
load_order_checker,vias,999386,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M1_um,0.0,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M2_um,90012.42,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M3_um,208498.257,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M4_um,129941.56,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M5_um,139791.056,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M6_um,60951.968,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M7_um,82187.396,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M8_um,0.0,routing,,FAIL,9e48e8b
load_order_checker,wire_length_M9_um,0.0,routing,,FAIL,9e48e8b
load_order_checker,wire_length_Pad_um,0.0,routing,,FAIL,9e48e8b
load_order_checker,wire_length_um,711382.657,routing,,FAIL,9e48e8b
load_order_checker,rtl_verdict,1,rtl,,PASS,9e48e8b
load_order_checker,sdc_verdict,1,sdc,,PASS,9e48e8b
load_order_checker,logic_cells,61279,size,,PASS,9e48e8b
load_order_checker,registers,6654,size,,PASS,9e48e8b
load_order_checker,synth_cells,61314,size,,PASS,9e48e8b
load_order_checker,hold_slack_func_FF_ns,-0.001233,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_func_SS_ns,0.012952,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_func_TT_ns,0.008076,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_ns,-0.001233,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_shift_FF_ns,-0.001233,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_shift_SS_ns,0.012952,slack,,FAIL,9e48e8b
load_order_checker,hold_slack_shift_TT_ns,0.008076,slack,,FAIL,9e48e8b
load_order_checker,period_clk_core_ns,1.111,slack,,FAIL,9e48e8b
load_order_checker,period_clk_reg_ns,10.0,slack,,FAIL,9e48e8b
load_order_checker,period_ns,1.111,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_func_FF_ns,0.212419,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_func_SS_ns,-0.240984,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_func_TT_ns,0.100805,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_ns,-0.240984,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_shift_FF_ns,5.547733,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_shift_SS_ns,5.232693,slack,,FAIL,9e48e8b
load_order_checker,setup_slack_shift_TT_ns,5.433805,slack,,FAIL,9e48e8b
load_order_checker,structure_verdict,1,structure,,PASS,9e48e8b
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,9e48e8b
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,9e48e8b
signoff-scan-shift,scan_flops,6642,signoff-scan-shift,,PASS,9e48e8b
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,9e48e8b
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,9e48e8b
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,9e48e8b
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,9e48e8b
signoff-floorplan,utilization_pct,46.971,signoff-floorplan,46..50,PASS,9e48e8b
signoff-floorplan,aspect,1.501,signoff-floorplan,1.45..1.55,PASS,9e48e8b
signoff-floorplan,slvt_share_pct,3.405,signoff-floorplan,<=25,PASS,9e48e8b
signoff-floorplan,scan_chain_spread_pct,0.123,signoff-floorplan,<=10,PASS,9e48e8b
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,9e48e8b
signoff-clock-slew,clock_slew_func_FF_ps,93.5,signoff-clock-slew,,FAIL,9e48e8b
signoff-clock-slew,clock_slew_func_SS_ps,145.7,signoff-clock-slew,,FAIL,9e48e8b
signoff-clock-slew,clock_slew_func_TT_ps,109.9,signoff-clock-slew,<=60,FAIL,9e48e8b
signoff-clock-slew,clock_slew_shift_FF_ps,93.5,signoff-clock-slew,,FAIL,9e48e8b
signoff-clock-slew,clock_slew_shift_SS_ps,145.7,signoff-clock-slew,,FAIL,9e48e8b
signoff-clock-slew,clock_slew_shift_TT_ps,109.9,signoff-clock-slew,<=60,FAIL,9e48e8b
signoff-clock-slew,verdict,0,signoff-clock-slew,,FAIL,9e48e8b
signoff-cases,verdict,1,signoff-cases,,PASS,9e48e8b
