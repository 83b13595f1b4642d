# Rev B guides of the moved snoop nets

set_thread_count $::env(FLOW_THREADS)
read_db $::env(REROUTE_START)

# Read the nets that lost their wires
set handle [open $::env(REROUTE_NETS)]
set moved [split [string trim [read $handle]] "\n"]
close $handle
puts "revb_guides: [llength $moved] nets to route"

# Route only the moved nets, as the flow's global route set the layers
# This session writes no database, so that routing these nets alone cannot
# touch the guides of any other net. The moved nets' guides are written out,
# and the route stage puts them into the database with the moved pins. The
# incremental mode of the global router rerouted none of these nets, because
# a moved port does not mark its net as changed.
set_routing_layers -signal $::env(GROUTE_SIGNAL_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $moved
global_route -verbose

# Write the moved nets' guides
set block [ord::get_db_block]
set handle [open $::env(REROUTE_GUIDES) w]
foreach name $moved {
    set net [$block findNet $name]
    puts $handle $name
    puts $handle "("
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $handle ")"
}
close $handle
