# Hand-off views

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUT)
file mkdir $views
read_db $out/13_final.odb

# Read the Liberty of this corner only
# With several corners loaded, the fast view takes the slow clock-to-output,
# which hides hold misses at the top, so each corner is written in a session
# of its own.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Extract the routed wires
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same parasitics. Each session writes its own, so that the corners can run
# side by side.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views/$::env(DESIGN)_$corner.spef
write_spef $spef
read_spef $spef

# Read the constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which makes the top read hold from this block better than it is.
set ::clock_tree_built 1
set ::budget_rev $::env(VIEW_BUDGET_REV)
set ::speed_grade $::env(VIEW_SPEED_GRADE)
set ::timing_view 1
read_sdc constraints/func.sdc

# Write the timing view
set view_name $::env(DESIGN)_$::speed_grade\_$corner
write_timing_model -library_name $view_name -cell_name $::env(DESIGN) $views/$view_name.lib

# Write the corner-free views once
if {$corner eq "SS" && $::speed_grade == 900} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
    write_verilog $views/$::env(DESIGN).v
}
puts "views: $corner written to $views"
