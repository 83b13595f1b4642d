# Rev B setup margin by hold cell flavor

source flow/common.tcl
source flow/timing.tcl
set out $::env(REVB_OUT)
read_db $out/11_reroute.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/11_margin.rpt w]

# Bar cells as the routed-database stage does
set_dont_use $::env(ECO_DONT_USE)

# Annotate the extracted wires
# A swap takes its cell's wires off in this session, so the parasitics are
# read again after each swap, as the routed-database stage does.
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $out/11_margin.spef
proc annotate {} {
    read_spef -corner slow $::out/11_margin.spef
    read_spef -corner fast $::out/11_margin.spef
}
annotate

# Read the functional constraints at rev B's budgets
# They are read on the extracted wires, so that the port budgets count from
# the reference register that sign-off picks.
set ::clock_tree_built 1
set ::budget_rev B
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)

# Hold slack of the paths through one pin, worst of both corners
proc hold_through {pin} {
    set worst 1e9
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Swap hold cells on the setup paths under the margin
# Hold repair put RVT delay cells on the LSU input paths: run B1 signed off
# rev B with 0.2 ps on lsu_ld_slot[30], through two HB4xp67 cells of 104 and
# 111 ps at SS and 43 ps of hold slack at FF. A hold cell one step faster keeps its
# size and pins, so the wires stay, and it is kept only where hold keeps
# its floor at both corners.
global_route -start_incremental
set margin $::env(REVB_SETUP_MARGIN)
set floor $::env(REVB_HOLD_FLOOR)
set swaps [open $out/11_margin_swaps.tsv w]
set swapped 0

# Collect the cells of those paths before any swap
# A swap updates the timing, which leaves the paths found before it unusable.
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100 \
        -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {![dict exists $candidates $name]} {
            dict set candidates $name $slack
        }
    }
}

# Try each hold cell one flavor faster
dict for {name before} $candidates {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB\w+_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
    set faster [[ord::get_db] findMaster ${base}[dict get {R L L SL} $vt]]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    annotate
    set hold [hold_through [get_pins $name/A]]
    if {$hold < $floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        annotate
        report_line [format "kept %s %s: hold %.1f ps under the floor" $name $master $hold]
        continue
    }
    puts $swaps "$name\t$master\t[$faster getName]"
    incr swapped
    report_line [format "swapped %s %s to %s: hold %.1f ps, path slack %.1f ps before" \
        $name $master [$faster getName] $hold $before]
}
close $swaps
report_line [format "hold cells swapped: %d" $swapped]
report_slack "margin"
close $report_file
