# Placement report

source flow/common.tcl
read_db $out/7_place.odb
read_slow_liberty
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)
source $::env(KIT_RC)
source $::env(PLACE_LAYER_RC)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $out/7_place.rpt w]
proc line {text} {
    upvar report report
    puts $report $text
    puts $text
}

# Setup at the slow corner
# Clocks are still ideal. Derates and uncertainty come from the SDC.
set slack [sta::worst_slack_cmd max]
line [format "setup worst slack ps         %.1f" [sta::time_sta_ui $slack]]
line [format "setup total negative ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
line [format "setup failing endpoints      %d" [sta::endpoint_violation_count max]]
line [format "budget revision              %s" $::budget_rev]

# Sum the areas
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts [dict create]
set vt_counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^TAPCELL} $name]} {
        set tap_area [expr {$tap_area + $area}]
        set kind tap
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        set kind flop
    } elseif {[regexp {^ICG} $name]} {
        set kind {clock gate}
    } elseif {[regexp {^(BUF|HB)} $name]} {
        set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
        set kind inverter
    } elseif {[regexp {^TIE} $name]} {
        set kind tie
    } else {
        set kind logic
    }
    if {$kind ne "tap"} {
        set cell_area [expr {$cell_area + $area}]
    }
    dict incr counts $kind
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
line [format "core um                      %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
line [format "cell area um2                %.1f" $cell_area]
line [format "tap area um2                 %.1f" $tap_area]
line [format "macro area um2               %.1f" $macro_area]
line [format "utilization percent          %.2f" $utilization]

# Count cells by type and threshold voltage
set standard [tcl::mathop::+ {*}[dict values $counts]]
line [format "standard cells               %d" $standard]
dict for {kind count} [lsort -stride 2 -index 0 $counts] {
    line [format "  %-26s %d" $kind $count]
}
dict for {vt count} $vt_counts {
    line [format "  %-26s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $standard}]]
}

# Locate the worst paths
# Each line gives the endpoint, its slack and where its start and end cells
# sit, which is what the floorplan needs to know.
line "worst endpoints"
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
    set where {}
    set names {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[$pin is_top_level_port]} {
            set box [[sta::sta_to_db_port [$pin port]] getBBox]
        } else {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        }
        lappend names [get_full_name $pin]
        lappend where [format "(%.0f, %.0f)" [microns [$box xMin]] [microns [$box yMin]]]
    }
    line [format "  %8.1f ps  %s %s -> %s %s" [sta::time_sta_ui [$path_end slack]] \
        [lindex $names 0] [lindex $where 0] [lindex $names 1] [lindex $where 1]]
}
close $report

# Write the outlines for the picture
set boxes [open $out/7_place_boxes.txt w]
proc box {kind rect} {
    upvar boxes boxes
    puts $boxes "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
box die [$block getDieArea]
box core $core
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        box macro [$inst getBBox]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        box flop [$inst getBBox]
    } elseif {![regexp {^TAPCELL} $name]} {
        box cell [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    box blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        box pin [$bpin getBBox]
    }
}
close $boxes
