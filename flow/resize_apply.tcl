# Resized cells on the routed database

source flow/common.tcl
source flow/timing.tcl
read_db $out/12_eco.odb
set block [ord::get_db_block]
set report_file [open $out/12_resize.rpt a]

# Give each listed cell its new size
set resized [dict create]
set handle [open $out/12_resize_cells.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name old new
    dict set resized $name [list $old $new]
}
close $handle
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $resized $name]} continue
    lassign [dict get $resized $name] old new
    if {[[$inst getMaster] getName] ne $old} {
        error "resize_apply: $name is [[$inst getMaster] getName], not $old"
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
        error "resize_apply: no master $new"
    }
    $inst swapMaster $master
    lappend cells $inst
}
if {[llength $cells] != [dict size $resized]} {
    error "resize_apply: [dict size $resized] cells listed, [llength $cells] found"
}

# Move the buffers listed to the centres of their loads
set handle [open $out/12_resize_moves.tsv]
set placed_cells {}
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name x y
    set inst "NULL"
    foreach candidate [$block getInsts] {
        if {[string map {\\ ""} [$candidate getName]] eq $name} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "resize_apply: no cell $name to move"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_cells $inst
}
close $handle

# Place the resized cells legally
# A larger cell can overlap its neighbours, which the legalizer then moves.
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
global_connect
set moved {}
foreach inst [$block getInsts] {
    if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
report_line [format "cells resized: %d, cells moved by legalization: %d" [dict size $resized] [llength $moved]]
dict for {name change} $resized {
    report_line "resized $name [lindex $change 0] to [lindex $change 1]"
}

# Take the wires off every net of a resized or moved cell
# The pins of a cell of another size lie elsewhere, so those nets are routed
# again, along new guides, by eco/revb_guides.tcl and eco/revb_route.tcl.
set reroute [dict create]
set cells [concat $cells $placed_cells $moved]
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
    }
}
set handle [open $out/12_resize_nets.txt w]
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $handle $name
}
close $handle
report_line [format "nets to route again: %d" [dict size $reroute]]
close $report_file
write_db $out/12_resize_cut.odb
