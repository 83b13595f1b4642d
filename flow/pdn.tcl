# Power grid

source flow/common.tcl
read_db $out/3_macros.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# M1 and M2 follow the rails, M5 and M6 are the kit's own pitch, and M7 to M9
# carry the current from the top. M8 and M9 hold power alone, so the block
# pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
    -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
    -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.096 \
    -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing 0.4 \
    -pitch $::env(PDN_TOP_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing 0.4 \
    -pitch $::env(PDN_TOP_PITCH) -offset 4.0

# Connect the layers
# The via arrays between M6 and M7 and between M8 and M9 get a wider cut pitch
# than pdngen picks, because its default spacing breaks the kit's via rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# Reach the SRAM supply stripes
# Both SRAMs bring VDD and VSS as M4 stripes across their width. M5 straps
# over each macro cross every stripe and meet the M6 straps of the core grid.
foreach master $::env(KIT_MACROS) {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -grid_over_pg_pins \
        -halo [lrepeat 4 $::env(MACRO_HALO)]
    add_pdn_stripe -grid $master -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
        -pitch $::env(PDN_MACRO_M5_PITCH) -offset 0.3
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

write_db $out/4_pdn.odb
