name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,6f091a3
load_order_checker,verdict,1,signoff,,PASS,6f091a3
load_order_checker_950,verdict,1,signoff,,PASS,6f091a3
load_order_checker_revb,verdict,1,signoff,,PASS,6f091a3
load_order_checker_revb_950,verdict,0,signoff,,OPEN,6f091a3
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,6f091a3
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,6f091a3
signoff-scan-shift,scan_flops,6884,signoff-scan-shift,,PASS,6f091a3
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,6f091a3
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,6f091a3
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,6f091a3
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,6f091a3
signoff-floorplan,utilization_pct,48.707,signoff-floorplan,47..49,PASS,6f091a3
signoff-floorplan,aspect,1.502,signoff-floorplan,1.45..1.55,PASS,6f091a3
signoff-floorplan,slvt_share_pct,4.793,signoff-floorplan,<=25,PASS,6f091a3
signoff-floorplan,scan_chain_spread_pct,0.118,signoff-floorplan,<=10,PASS,6f091a3
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,6f091a3
signoff-clock-slew,clock_slew_func_SS_ps,53.6,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,clock_slew_func_TT_ps,48.2,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,clock_slew_func_FF_ps,46.3,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,clock_slew_shift_SS_ps,53.6,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,clock_slew_shift_TT_ps,48.2,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,clock_slew_shift_FF_ps,46.3,signoff-clock-slew,<=60,PASS,6f091a3
signoff-clock-slew,verdict,1,signoff-clock-slew,,PASS,6f091a3
signoff-cases,verdict,1,signoff-cases,,PASS,6f091a3
signoff-revb-scan-shift,scan_chains_failing,0,signoff-revb-scan-shift,0,PASS,6f091a3
signoff-revb-scan-shift,scan_chains,9,signoff-revb-scan-shift,,PASS,6f091a3
signoff-revb-scan-shift,scan_flops,6884,signoff-revb-scan-shift,,PASS,6f091a3
signoff-revb-scan-shift,verdict,1,signoff-revb-scan-shift,,PASS,6f091a3
signoff-revb-floorplan,utilization_pct,48.707,signoff-revb-floorplan,47..49,PASS,6f091a3
signoff-revb-floorplan,aspect,1.502,signoff-revb-floorplan,1.45..1.55,PASS,6f091a3
signoff-revb-floorplan,slvt_share_pct,4.793,signoff-revb-floorplan,<=25,PASS,6f091a3
signoff-revb-floorplan,scan_chain_spread_pct,0.118,signoff-revb-floorplan,<=10,PASS,6f091a3
signoff-revb-floorplan,verdict,1,signoff-revb-floorplan,,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_func_SS_ps,53.6,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_func_TT_ps,48.2,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_func_FF_ps,46.3,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_shift_SS_ps,53.6,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_shift_TT_ps,48.2,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,clock_slew_shift_FF_ps,46.3,signoff-revb-clock-slew,<=60,PASS,6f091a3
signoff-revb-clock-slew,verdict,1,signoff-revb-clock-slew,,PASS,6f091a3
signoff-revb-check,snoop_pins_moved,96,signoff-revb-check,96,PASS,6f091a3
signoff-revb-check,macros_changed,0,signoff-revb-check,0,PASS,6f091a3
signoff-revb-check,verdict,1,signoff-revb-check,,PASS,6f091a3
signoff-revb-cases,verdict,1,signoff-revb-cases,,PASS,6f091a3
