name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,4ed8684-modified
load_order_checker,verdict,1,signoff,,PASS,4ed8684-modified
load_order_checker_revb,verdict,1,signoff,,PASS,4ed8684-modified
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,4ed8684-modified
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,4ed8684-modified
signoff-scan-shift,scan_flops,6642,signoff-scan-shift,,PASS,4ed8684-modified
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,4ed8684-modified
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,4ed8684-modified
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,4ed8684-modified
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,4ed8684-modified
signoff-floorplan,utilization_pct,46.748,signoff-floorplan,46..50,PASS,4ed8684-modified
signoff-floorplan,aspect,1.501,signoff-floorplan,1.45..1.55,PASS,4ed8684-modified
signoff-floorplan,slvt_share_pct,2.021,signoff-floorplan,<=25,PASS,4ed8684-modified
signoff-floorplan,scan_chain_spread_pct,0.123,signoff-floorplan,<=10,PASS,4ed8684-modified
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_func_FF_ps,48.4,signoff-clock-slew,,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_func_SS_ps,56.9,signoff-clock-slew,,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_func_TT_ps,49.8,signoff-clock-slew,<=60,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_shift_FF_ps,48.4,signoff-clock-slew,,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_shift_SS_ps,56.9,signoff-clock-slew,,PASS,4ed8684-modified
signoff-clock-slew,clock_slew_shift_TT_ps,49.8,signoff-clock-slew,<=60,PASS,4ed8684-modified
signoff-clock-slew,verdict,1,signoff-clock-slew,,PASS,4ed8684-modified
signoff-cases,verdict,1,signoff-cases,,PASS,4ed8684-modified
signoff-revb-budgets,port_delay_lsu_ns,0.722,signoff-revb-budgets,0.722,PASS,4ed8684-modified
signoff-revb-budgets,port_delay_snoop_ns,0.556,signoff-revb-budgets,0.556,PASS,4ed8684-modified
signoff-revb-budgets,verdict,1,signoff-revb-budgets,,PASS,4ed8684-modified
signoff-revb-scan-shift,scan_chains_failing,0,signoff-revb-scan-shift,0,PASS,4ed8684-modified
signoff-revb-scan-shift,scan_chains,9,signoff-revb-scan-shift,,PASS,4ed8684-modified
signoff-revb-scan-shift,scan_flops,6642,signoff-revb-scan-shift,,PASS,4ed8684-modified
signoff-revb-scan-shift,verdict,1,signoff-revb-scan-shift,,PASS,4ed8684-modified
signoff-revb-floorplan,utilization_pct,46.748,signoff-revb-floorplan,46..50,PASS,4ed8684-modified
signoff-revb-floorplan,aspect,1.501,signoff-revb-floorplan,1.45..1.55,PASS,4ed8684-modified
signoff-revb-floorplan,slvt_share_pct,2.025,signoff-revb-floorplan,<=25,PASS,4ed8684-modified
signoff-revb-floorplan,scan_chain_spread_pct,0.123,signoff-revb-floorplan,<=10,PASS,4ed8684-modified
signoff-revb-floorplan,verdict,1,signoff-revb-floorplan,,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_func_FF_ps,48.4,signoff-revb-clock-slew,,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_func_SS_ps,56.9,signoff-revb-clock-slew,,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_func_TT_ps,49.8,signoff-revb-clock-slew,<=60,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_shift_FF_ps,48.4,signoff-revb-clock-slew,,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_shift_SS_ps,56.9,signoff-revb-clock-slew,,PASS,4ed8684-modified
signoff-revb-clock-slew,clock_slew_shift_TT_ps,49.8,signoff-revb-clock-slew,<=60,PASS,4ed8684-modified
signoff-revb-clock-slew,verdict,1,signoff-revb-clock-slew,,PASS,4ed8684-modified
signoff-revb-check,snoop_pins_moved,96,signoff-revb-check,96,PASS,4ed8684-modified
signoff-revb-check,macros_changed,0,signoff-revb-check,0,PASS,4ed8684-modified
signoff-revb-check,verdict,1,signoff-revb-check,,PASS,4ed8684-modified
signoff-revb-cases,verdict,1,signoff-revb-cases,,PASS,4ed8684-modified
