name,figure,value,check,limit,verdict,commit
source,written_by,0,scripts/signoff_table.py,,,ff79982
load_order_checker,verdict,1,signoff,,PASS,ff79982
load_order_checker_950,verdict,1,signoff,,PASS,ff79982
load_order_checker_revb,verdict,1,signoff,,PASS,ff79982
load_order_checker_revb_950,verdict,1,signoff,,PASS,ff79982
signoff-scan-shift,scan_chains_failing,0,signoff-scan-shift,0,PASS,ff79982
signoff-scan-shift,scan_chains,9,signoff-scan-shift,,PASS,ff79982
signoff-scan-shift,scan_flops,6884,signoff-scan-shift,,PASS,ff79982
signoff-scan-shift,verdict,1,signoff-scan-shift,,PASS,ff79982
signoff-fourstate,fourstate_core_first_unknown_values,0,signoff-fourstate,0,PASS,ff79982
signoff-fourstate,fourstate_both_first_unknown_values,0,signoff-fourstate,0,PASS,ff79982
signoff-fourstate,verdict,1,signoff-fourstate,,PASS,ff79982
signoff-floorplan,utilization_pct,48.738,signoff-floorplan,47..49,PASS,ff79982
signoff-floorplan,aspect,1.502,signoff-floorplan,1.45..1.55,PASS,ff79982
signoff-floorplan,slvt_share_pct,5.534,signoff-floorplan,<=25,PASS,ff79982
signoff-floorplan,scan_chain_spread_pct,0.118,signoff-floorplan,<=10,PASS,ff79982
signoff-floorplan,verdict,1,signoff-floorplan,,PASS,ff79982
signoff-clock-slew,clock_slew_func_SS_ps,50.8,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,clock_slew_func_TT_ps,46.5,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,clock_slew_func_FF_ps,46.3,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,clock_slew_shift_SS_ps,50.8,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,clock_slew_shift_TT_ps,46.5,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,clock_slew_shift_FF_ps,46.3,signoff-clock-slew,<=60,PASS,ff79982
signoff-clock-slew,verdict,1,signoff-clock-slew,,PASS,ff79982
signoff-cases,verdict,1,signoff-cases,,PASS,ff79982
signoff-revb-scan-shift,scan_chains_failing,0,signoff-revb-scan-shift,0,PASS,ff79982
signoff-revb-scan-shift,scan_chains,9,signoff-revb-scan-shift,,PASS,ff79982
signoff-revb-scan-shift,scan_flops,6884,signoff-revb-scan-shift,,PASS,ff79982
signoff-revb-scan-shift,verdict,1,signoff-revb-scan-shift,,PASS,ff79982
signoff-revb-floorplan,utilization_pct,48.738,signoff-revb-floorplan,47..49,PASS,ff79982
signoff-revb-floorplan,aspect,1.502,signoff-revb-floorplan,1.45..1.55,PASS,ff79982
signoff-revb-floorplan,slvt_share_pct,5.535,signoff-revb-floorplan,<=25,PASS,ff79982
signoff-revb-floorplan,scan_chain_spread_pct,0.118,signoff-revb-floorplan,<=10,PASS,ff79982
signoff-revb-floorplan,verdict,1,signoff-revb-floorplan,,PASS,ff79982
signoff-revb-clock-slew,clock_slew_func_SS_ps,50.8,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,clock_slew_func_TT_ps,46.5,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,clock_slew_func_FF_ps,46.3,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,clock_slew_shift_SS_ps,50.8,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,clock_slew_shift_TT_ps,46.5,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,clock_slew_shift_FF_ps,46.3,signoff-revb-clock-slew,<=60,PASS,ff79982
signoff-revb-clock-slew,verdict,1,signoff-revb-clock-slew,,PASS,ff79982
signoff-revb-check,snoop_pins_moved,96,signoff-revb-check,96,PASS,ff79982
signoff-revb-check,macros_changed,0,signoff-revb-check,0,PASS,ff79982
signoff-revb-check,verdict,1,signoff-revb-check,,PASS,ff79982
signoff-revb-cases,verdict,1,signoff-revb-cases,,PASS,ff79982
