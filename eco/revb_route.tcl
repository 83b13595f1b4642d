# Rev B route of the moved snoop nets

set_thread_count $::env(FLOW_THREADS)
set out $::env(REVB_OUT)
read_db $out/10_pins.odb
set block [ord::get_db_block]

# Read the nets that lost their wires
set handle [open $out/10_pins_nets.txt]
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
set handle [open $out/10_guides.txt]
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

# Take the wires off the nets of pins that the first pass cannot reach
# The first pass keeps every routed net and finds its pins from its wires.
# Where a wire meets a pin inside a worker whose route box holds none of the
# pin's access points, the router stops (DRT-1231 on this scan-enable pin, in
# run B4, however the fill and the stored access points were set). Without
# wires the net is routed again along rev A's guides, as in rev A.
foreach pin_name [split [string trim $::env(REVB_UNREACHED_PINS)]] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "revb_route: no pin $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "revb_route: wires taken off [$net getName] for $pin_name"
}

# Route them in detail
# Detailed routing leaves the routed nets as they are in its first passes
# and routes the nets without wires along their guides.
set_routing_layers -signal $::env(DROUTE_SIGNAL_LAYERS)
detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -output_drc $out/11_reroute_drc.rpt \
    -save_guide_updates \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "revb_route: $violations violations"
write_db $out/11_reroute.odb
if {$violations > 0} {
    error "revb_route: $violations violations are left, see $out/11_reroute_drc.rpt"
}
