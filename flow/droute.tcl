# Detailed route

source flow/common.tcl
read_db $out/10_groute.odb

# Route on the signal layers
# The guides of global routing are kept in the database.
set_routing_layers -signal $::env(DROUTE_SIGNAL_LAYERS)
detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -output_drc $out/11_droute_drc.rpt \
    -save_guide_updates \
    -verbose 1

# Stop on any violation left
set violations [detailed_route_num_drvs]
puts "droute: $violations violations"
write_db $out/11_droute.odb
if {$violations > 0} {
    error "droute: $violations violations are left, see $out/11_droute_drc.rpt"
}
