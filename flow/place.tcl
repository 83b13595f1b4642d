# Placement

source flow/common.tcl
read_db $out/6_scan.odb
read_slow_liberty

# Read the constraints with the tighter rev B port budgets
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)

# Set wire parasitics and the allowed cells
# The kit's layer values are replaced by those fitted from extraction, as in
# global route.
source $::env(KIT_RC)
source $::env(PLACE_LAYER_RC)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# Give every tied input its own tie cell
foreach tie [list $::env(SYNTH_TIE_LOW) $::env(SYNTH_TIE_HIGH)] {
    repair_tie_fanout -separation 0.5 [join $tie /]
}

# Place globally, driven by timing and routability
# The window's compare logic packs the centre, where global routing of the
# depth-256 trial found the median gcell at 81% and 1,317 gcells full.
# Routability mode spreads cells out of such spots before legalization.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup before the tree
# The clocks are still ideal here. Paths that leave placement short of the
# period gain hold buffers beside them after the tree, which cost far more
# at the slow corner than they give at the fast one, so they are repaired
# first while every cell can still move.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(PLACE_REPAIR_TNS) \
    -max_passes $::env(PLACE_SETUP_PASSES) -skip_last_gasp -max_utilization $::env(PLACE_MAX_UTILIZATION)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the tie, port and repair cells
global_connect

write_db $out/7_place.odb
