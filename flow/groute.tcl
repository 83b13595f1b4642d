# Global route

source flow/common.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_db $out/9_cts.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/10_groute.rpt w]

# Estimate wires with the kit's layer values
source $::env(KIT_RC)

# Take the wire values fitted from extraction
# The kit's capacitance reads 20 to 35% low on M4, M6 and M7, where coupling
# dominates, and in run F11 global route read 70 ps better than the routed
# database. The fit is written by scripts/fit_layer_rc.py.
source $::env(PLACE_LAYER_RC)

# Set the layers and their adjustments
# M2 and M3 carry the pin access of every cell and fill up first, so global
# routing keeps more of their tracks in reserve than of the upper layers.
# The congestion map of the run shows whether that split holds.
set_routing_layers -signal $::env(GROUTE_SIGNAL_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations $::env(GROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $out/10_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the functional constraints with the tree built
# They are read on the global routes, because at_mean_arrival picks its
# reference register from the clock delays of that moment.
set ::clock_tree_built 1
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]

# Repair on the global routes
# The routed wires are longer than the placement estimate, which left 974
# slew misses and hold misses at FF in the trial. Repair works inside an
# incremental route, so that only the nets it touches are routed again.
# Slew is repaired with a margin, because the extracted wires of run F3 came
# out longer than the global routes and left 64 pins over the limit at SS.
# Hold repair may not break setup, as in the tree stage.
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
    -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp -max_utilization $::env(CTS_MAX_UTILIZATION)
if {[speed_up_failing_gates]} {
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
        -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp -max_utilization $::env(CTS_MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/10_groute_congestion_repair.rpt

# Repair slew on the nets that the repair routed again
# The incremental route gives the nets that repair touched new routes, which
# the repair never saw. In run F7 one of them, a register's net of 240 um to
# 11 loads, came out at 369 ps against the 320 ps limit at SS. The
# routed-database stage can only give a driver a faster flavor, which it
# never gives a register, so each round buffers such nets and routes them again.
estimate_parasitics -global_routing
for {set round 1} {$round <= $::env(GROUTE_SLEW_ROUNDS)} {incr round} {
    set over [sta::max_slew_violation_count]
    report_line [format "slew round %d: %d pins over the limit" $round $over]
    if {!$over} break
    global_route -start_incremental
    repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN)
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
}
write_guides $out/10_groute.guide

# Check antennas
# The kit's technology LEF has no antenna rules and the kit has no diode
# cell, so there is nothing to repair. The check still runs, to show that.
check_antennas -report_file $out/10_groute_antenna.rpt

# Report setup and hold on the global routes
estimate_parasitics -global_routing
report_slack "groute"
report_latency "groute"
report_macro_latency "groute"
report_limits "groute"
report_clock_slew "groute"
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -corner slow

close $report_file
write_db $out/10_groute.odb

# Draw the congestion map and keep its numbers
# The heat map has data only once save_image has started the viewer.
save_image -resolution $::env(GROUTE_IMAGE_RESOLUTION) \
    -display_option {{Heat Maps/Routing Congestion} true} $out/10_groute_congestion.png
gui::dump_heatmap Routing $out/10_groute_congestion.csv
