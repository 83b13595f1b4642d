# Fill, views and final reports

source flow/common.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_db $out/12_resize.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/13_final.rpt w]

# Fill the rows
filler_placement $::env(FINAL_FILL_CELLS)
check_placement

# Connect the supplies of every cell, fill included
global_connect

# Write the views before extraction
write_db $out/13_final.odb
write_def $out/13_final.def
write_verilog -remove_cells $::env(FINAL_NETLIST_SKIP) $out/13_final.v

# Extract and annotate each corner
# The kit has one set of extraction rules, so both corners read the same
# parasitics, but each reads them for itself.
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $out/13_final.spef
read_spef -corner slow $out/13_final.spef
read_spef -corner fast $out/13_final.spef

# Read the functional constraints with the tree built
# They are read on the extracted wires, as sign-off reads them, because
# at_mean_arrival picks its reference register from the delays of that moment.
set ::clock_tree_built 1
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]

# Report timing on the extracted parasitics
report_slack "final"
report_latency "final"
report_macro_latency "final"
report_limits "final"
report_clock_slew "final"
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Sum the areas as sign-off counts them
# Utilization is cells, taps and macros over the core, with fill left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $::env(FLOORPLAN_TAP_CELL) $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
report_line [format "core um              %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
report_line [format "placed cells         %d" $cells]
report_line [format "cell area um2        %.1f" $cell_area]
report_line [format "tap area um2         %.1f" $tap_area]
report_line [format "macro area um2       %.1f" $macro_area]
report_line [format "fill area um2        %.1f" $fill_area]
report_line [format "utilization percent  %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

close $report_file

# Write the outlines for the picture
set boxes [open $out/13_final_boxes.txt w]
proc box {kind rect} {
    upvar boxes boxes
    puts $boxes "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
box die [$block getDieArea]
box core $core
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        box macro [$inst getBBox]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        box flop [$inst getBBox]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        box cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        box pin [$bpin getBBox]
    }
}
close $boxes
