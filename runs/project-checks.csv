name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,cbf6207
load_order_checker,verdict,1,signoff,,PASS,cbf6207
load_order_checker_950,verdict,1,signoff,,PASS,cbf6207
load_order_checker_revb,verdict,1,signoff,,PASS,cbf6207
load_order_checker_revb_950,verdict,1,signoff,,PASS,cbf6207
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,cbf6207
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,cbf6207
signoff-scan-shift,scan_flops,6642,signoff-scan-shift,,PASS,cbf6207
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,cbf6207
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,cbf6207
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,cbf6207
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,cbf6207
signoff-floorplan,utilization_pct,48.167,signoff-floorplan,47..49,PASS,cbf6207
signoff-floorplan,aspect,1.502,signoff-floorplan,1.45..1.55,PASS,cbf6207
signoff-floorplan,slvt_share_pct,4.256,signoff-floorplan,<=25,PASS,cbf6207
signoff-floorplan,scan_chain_spread_pct,0.123,signoff-floorplan,<=10,PASS,cbf6207
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,cbf6207
signoff-clock-slew,clock_slew_func_SS_ps,55.6,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,clock_slew_func_TT_ps,50.6,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,clock_slew_func_FF_ps,49.1,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,clock_slew_shift_SS_ps,55.6,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,clock_slew_shift_TT_ps,50.6,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,clock_slew_shift_FF_ps,49.1,signoff-clock-slew,<=60,PASS,cbf6207
signoff-clock-slew,verdict,1,signoff-clock-slew,,PASS,cbf6207
signoff-cases,verdict,1,signoff-cases,,PASS,cbf6207
signoff-revb-scan-shift,scan_chains_failing,0,signoff-revb-scan-shift,0,PASS,cbf6207
signoff-revb-scan-shift,scan_chains,9,signoff-revb-scan-shift,,PASS,cbf6207
signoff-revb-scan-shift,scan_flops,6642,signoff-revb-scan-shift,,PASS,cbf6207
signoff-revb-scan-shift,verdict,1,signoff-revb-scan-shift,,PASS,cbf6207
signoff-revb-floorplan,utilization_pct,48.167,signoff-revb-floorplan,47..49,PASS,cbf6207
signoff-revb-floorplan,aspect,1.502,signoff-revb-floorplan,1.45..1.55,PASS,cbf6207
signoff-revb-floorplan,slvt_share_pct,4.256,signoff-revb-floorplan,<=25,PASS,cbf6207
signoff-revb-floorplan,scan_chain_spread_pct,0.123,signoff-revb-floorplan,<=10,PASS,cbf6207
signoff-revb-floorplan,verdict,1,signoff-revb-floorplan,,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_func_SS_ps,55.6,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_func_TT_ps,50.7,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_func_FF_ps,49.2,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_shift_SS_ps,55.6,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_shift_TT_ps,50.7,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,clock_slew_shift_FF_ps,49.2,signoff-revb-clock-slew,<=60,PASS,cbf6207
signoff-revb-clock-slew,verdict,1,signoff-revb-clock-slew,,PASS,cbf6207
signoff-revb-check,snoop_pins_moved,96,signoff-revb-check,96,PASS,cbf6207
signoff-revb-check,macros_changed,0,signoff-revb-check,0,PASS,cbf6207
signoff-revb-check,verdict,1,signoff-revb-check,,PASS,cbf6207
signoff-revb-cases,verdict,1,signoff-revb-cases,,PASS,cbf6207
