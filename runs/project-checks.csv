name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,e8b4abe
load_order_checker,verdict,1,signoff,,PASS,e8b4abe
load_order_checker_revb,verdict,1,signoff,,PASS,e8b4abe
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,e8b4abe
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,e8b4abe
signoff-scan-shift,scan_flops,6642,signoff-scan-shift,,PASS,e8b4abe
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,e8b4abe
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,e8b4abe
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,e8b4abe
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,e8b4abe
signoff-floorplan,utilization_pct,47.842,signoff-floorplan,47..49,PASS,e8b4abe
signoff-floorplan,aspect,1.502,signoff-floorplan,1.45..1.55,PASS,e8b4abe
signoff-floorplan,slvt_share_pct,2.479,signoff-floorplan,<=25,PASS,e8b4abe
signoff-floorplan,scan_chain_spread_pct,0.123,signoff-floorplan,<=10,PASS,e8b4abe
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,e8b4abe
signoff-clock-slew,clock_slew_func_FF_ps,48.8,signoff-clock-slew,,PASS,e8b4abe
signoff-clock-slew,clock_slew_func_SS_ps,56.8,signoff-clock-slew,,PASS,e8b4abe
signoff-clock-slew,clock_slew_func_TT_ps,50.0,signoff-clock-slew,<=60,PASS,e8b4abe
signoff-clock-slew,clock_slew_shift_FF_ps,48.8,signoff-clock-slew,,PASS,e8b4abe
signoff-clock-slew,clock_slew_shift_SS_ps,56.8,signoff-clock-slew,,PASS,e8b4abe
signoff-clock-slew,clock_slew_shift_TT_ps,50.0,signoff-clock-slew,<=60,PASS,e8b4abe
signoff-clock-slew,verdict,1,signoff-clock-slew,,PASS,e8b4abe
signoff-cases,verdict,1,signoff-cases,,PASS,e8b4abe
signoff-revb-scan-shift,scan_chains_failing,0,signoff-revb-scan-shift,0,PASS,e8b4abe
signoff-revb-scan-shift,scan_chains,9,signoff-revb-scan-shift,,PASS,e8b4abe
signoff-revb-scan-shift,scan_flops,6642,signoff-revb-scan-shift,,PASS,e8b4abe
signoff-revb-scan-shift,verdict,1,signoff-revb-scan-shift,,PASS,e8b4abe
signoff-revb-floorplan,utilization_pct,47.842,signoff-revb-floorplan,47..49,PASS,e8b4abe
signoff-revb-floorplan,aspect,1.502,signoff-revb-floorplan,1.45..1.55,PASS,e8b4abe
signoff-revb-floorplan,slvt_share_pct,2.479,signoff-revb-floorplan,<=25,PASS,e8b4abe
signoff-revb-floorplan,scan_chain_spread_pct,0.123,signoff-revb-floorplan,<=10,PASS,e8b4abe
signoff-revb-floorplan,verdict,1,signoff-revb-floorplan,,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_func_FF_ps,48.8,signoff-revb-clock-slew,,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_func_SS_ps,56.8,signoff-revb-clock-slew,,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_func_TT_ps,50.0,signoff-revb-clock-slew,<=60,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_shift_FF_ps,48.8,signoff-revb-clock-slew,,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_shift_SS_ps,56.8,signoff-revb-clock-slew,,PASS,e8b4abe
signoff-revb-clock-slew,clock_slew_shift_TT_ps,50.0,signoff-revb-clock-slew,<=60,PASS,e8b4abe
signoff-revb-clock-slew,verdict,1,signoff-revb-clock-slew,,PASS,e8b4abe
signoff-revb-check,snoop_pins_moved,96,signoff-revb-check,96,PASS,e8b4abe
signoff-revb-check,macros_changed,0,signoff-revb-check,0,PASS,e8b4abe
signoff-revb-check,verdict,1,signoff-revb-check,,PASS,e8b4abe
signoff-revb-cases,verdict,1,signoff-revb-cases,,PASS,e8b4abe
