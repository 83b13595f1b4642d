# Rev B route of the moved snoop nets

set_thread_count $::env(FLOW_THREADS)
read_db $::env(REROUTE_START)
set block [ord::get_db_block]

# Read the nets that lost their wires
set handle [open $::env(REROUTE_NETS)]
set moved {}
foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "revb_route: no net $name"
    }
    lappend moved $net
}
close $handle
puts "revb_route: [llength $moved] nets to route"

# Give the moved nets their new guides
# The guides come from a global route of these nets alone, and every other
# net keeps the guides of the flow's detailed route.
set handle [open $::env(REROUTE_GUIDES)]
set guides [dict create]
set name ""
foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 1 && $fields ni {( )}} {
        set name [lindex $fields 0]
    } elseif {[llength $fields] == 5} {
        dict lappend guides $name $fields
    }
}
close $handle
set tech [[ord::get_db] getTech]
set replaced 0
foreach net $moved {
    set name [$net getName]
    if {![dict exists $guides $name]} {
        error "revb_route: no new guides for $name"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach fields [dict get $guides $name] {
        lassign $fields x1 y1 x2 y2 layer_name
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::Rect rect_$replaced $x1 $y1 $x2 $y2] 0
        incr replaced
    }
}
puts "revb_route: $replaced guides for [llength $moved] nets"

# Find the pins that the first passes cannot reach
# In its first passes the router keeps every routed net and finds a net's pins
# in each worker from the wire ends on them. A wire end on a pin, in a worker
# whose route box holds none of the pin's access points, stops it (DRT-1231).
# Rev A's router cut its wires at its worker edges on the gcell grid, and such
# a cut can fall on the M2 shape of a scan flop's pin, so every cut on a pin is
# checked against the workers of all seven grid offsets.
set grid [$block getGCellGrid]
set die [$block getDieArea]
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] \
    low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
    if {[llength $lines] < 2} {
        error "revb_route: the database has no gcell grid"
    }
    set gcells($axis) [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}] \
        [llength $lines] $low $high]
}

# Workers span 7 gcells, the router's clip size in its first passes
set worker_gcells 7

# Find the worker spans of one grid offset that hold a coordinate
proc worker_spans {coordinate offset axis} {
    lassign $::gcells($axis) start step count low high
    set size $::worker_gcells
    set middle [expr {int(floor((double($coordinate - $start) / $step - $offset) / $size))}]
    set spans {}
    for {set worker [expr {$middle - 1}]} {$worker <= $middle + 1} {incr worker} {
        set first [expr {$offset + $size * $worker}]
        set last [expr {$first + $size - 1}]
        if {$last < 0 || $first >= $count} {
            continue
        }
        set span_low [expr {$first <= 0 ? $low : $start + $step * $first}]
        set span_high [expr {$last >= $count - 1 ? $high : $start + $step * ($last + 1)}]
        if {$span_low <= $coordinate && $coordinate <= $span_high} {
            lappend spans [list $span_low $span_high]
        }
    }
    return $spans
}

# Read the segments and vias of a wire as the router joins them
# A point without an extension gets -1, and an extension of 0 marks a
# truncated end.
proc wire_pieces {decoder wire} {
    set segments {}
    set vias {}
    set last_point {}
    $decoder begin $wire
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        set begin {}
        set end {}
        set via ""
        while {1} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                if {$op == $odb::dbWireDecoder_POINT} {
                    set point [concat [$decoder getPoint] -1]
                } else {
                    set point [$decoder getPoint_ext]
                }
                set layer [[$decoder getLayer] getName]
                if {$begin eq ""} {
                    set begin $point
                } else {
                    set end $point
                }
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                if {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                set begin [concat [lrange $last_point 0 1] -1]
            }
            set op [$decoder next]
            set turn 0
            if {$op == $odb::dbWireDecoder_POINT && $end ne ""} {
                set x [lindex [$decoder getPoint] 0]
                set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == $x)}]
            }
            if {$op <= $odb::dbWireDecoder_VWIRE || $op == $odb::dbWireDecoder_VIA
                || $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_END_DECODE || $turn} {
                break
            }
        }
        if {$end ne ""} {
            set last_point $end
            lappend segments [list $layer {*}$begin {*}$end]
        } else {
            set last_point $begin
        }
        if {$via ne ""} {
            lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[lrange $begin 0 1]]
        }
    }
    return [list $segments $vias]
}

# Test a point against the pin shapes of one layer
proc on_shape {layer x y shapes} {
    foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Format points in microns
proc microns {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set words {}
    foreach point $points {
        lassign $point x y
        lappend words [format "(%.3f %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return [join $words]
}

# Give the reason that a pin cannot be reached, or nothing
proc unreached {shapes access cuts through segments vias} {
    set pin_cuts {}
    foreach cut $cuts {
        if {[on_shape {*}$cut $shapes]} {
            lappend pin_cuts $cut
        }
    }
    if {$pin_cuts eq ""} {
        return ""
    }
    incr ::cuts_on_pins [llength $pin_cuts]

    # Add the wire ends and vias on the pin
    # Rev A's router ended its wires on a pin only at access points, and the
    # stored preferred points alone miss most of them. A point that the wire
    # runs through is no such end.
    foreach via $vias {
        lassign $via bottom top x y
        if {[dict exists $through "$bottom $x $y"] || [dict exists $through "$top $x $y"]} {
            continue
        }
        if {[on_shape $bottom $x $y $shapes] || [on_shape $top $x $y $shapes]} {
            lappend access [list $x $y]
        }
    }
    foreach segment $segments {
        lassign $segment layer x1 y1 ext1 x2 y2 ext2
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            if {![dict exists $through "$layer $x $y"] && [on_shape $layer $x $y $shapes]} {
                lappend access [list $x $y]
            }
        }
    }
    set access [lsort -unique $access]
    if {$access eq ""} {
        set known "of which none is known"
    } else {
        set known "at [microns $access]"
    }

    # Check every worker that holds a cut
    foreach cut $pin_cuts {
        lassign $cut layer x y
        for {set offset 0} {$offset > -$::worker_gcells} {incr offset -1} {
            foreach span_x [worker_spans $x $offset x] {
                foreach span_y [worker_spans $y $offset y] {
                    lassign $span_x x1 x2
                    lassign $span_y y1 y2
                    set held 0
                    foreach point $access {
                        lassign $point access_x access_y
                        if {$x1 <= $access_x && $access_x <= $x2 && $y1 <= $access_y && $access_y <= $y2} {
                            set held 1
                            break
                        }
                    }
                    if {!$held} {
                        return "its $layer wire is cut on the pin at [microns [list [list $x $y]]],\
                            and the worker [microns [list [list $x1 $y1] [list $x2 $y2]]] of grid offset $offset\
                            holds none of its access points, $known"
                    }
                }
            }
        }
    }
    return ""
}

# Find the cuts of every routed net and the pins that they lie on
set opposite {north south south north east west west east}
set decoder [odb::dbWireDecoder]
set routed 0
set cuts_on_pins 0
set unreachable {}
puts "revb_route: looking for wire cuts on pins in [llength [$block getNets]] nets"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    lassign [wire_pieces $decoder [$net getWire]] segments vias

    # Mark the points that a wire runs through
    set arms [dict create]
    foreach segment $segments {
        lassign $segment layer x1 y1 ext1 x2 y2 ext2
        set heading [expr {$x1 == $x2 ? ($y1 < $y2 ? "north" : "south") : ($x1 < $x2 ? "east" : "west")}]
        dict lappend arms "$layer $x1 $y1" $heading
        dict lappend arms "$layer $x2 $y2" [dict get $opposite $heading]
    }
    set through [dict create]
    dict for {point headings_here} $arms {
        if {("east" in $headings_here && "west" in $headings_here)
            || ("north" in $headings_here && "south" in $headings_here)} {
            dict set through $point 1
        }
    }

    # Keep the truncated ends at those points
    set cuts {}
    foreach segment $segments {
        lassign $segment layer x1 y1 ext1 x2 y2 ext2
        if {$ext1 == 0 && [dict exists $through "$layer $x1 $y1"]} {
            lappend cuts [list $layer $x1 $y1]
        }
        if {$ext2 == 0 && [dict exists $through "$layer $x2 $y2"]} {
            lappend cuts [list $layer $x2 $y2]
        }
    }
    if {$cuts eq ""} {
        continue
    }

    # Check the pins that hold a cut
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set near 0
        foreach cut $cuts {
            lassign $cut layer x y
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lassign [[$iterm getInst] getLocation] origin_x origin_y
        set access {}
        foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] x y
            lappend access [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
        }
        set reason [unreached $shapes $access $cuts $through $segments $vias]
        if {$reason ne ""} {
            lappend unreachable [list [$iterm getName] $net $reason]
        }
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        set access {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach point [$bpin getAccessPoints] {
                lappend access [$point getPoint]
            }
        }
        set reason [unreached $shapes $access $cuts $through $segments $vias]
        if {$reason ne ""} {
            lappend unreachable [list PIN/[$bterm getName] $net $reason]
        }
    }
}
puts "revb_route: $cuts_on_pins wire cuts on pins in $routed routed nets, [llength $unreachable] pins unreachable"

# Take the wires off their nets
# Without wires such a net is routed again along rev A's guides, as in rev A.
foreach entry $unreachable {
    lassign $entry pin_name net reason
    puts "revb_route: $pin_name unreachable, $reason"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "revb_route: wires taken off [$net getName]"
    }
}

# Route them in detail
# Detailed routing leaves the routed nets as they are in its first passes
# and routes the nets without wires along their guides.
set_routing_layers -signal $::env(DROUTE_SIGNAL_LAYERS)
detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -output_drc $::env(REROUTE_DRC) \
    -save_guide_updates \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "revb_route: $violations violations"
write_db $::env(REROUTE_RESULT)
if {$violations > 0} {
    error "revb_route: $violations violations are left, see $::env(REROUTE_DRC)"
}
