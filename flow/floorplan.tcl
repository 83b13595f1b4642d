# Floorplan

source flow/common.tcl

# Read the netlist
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_slow_liberty
read_verilog $out/1_synth.v
link_design $::env(DESIGN)

# Sum the macro area
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Size the core from the projected routed cell area
# Utilization counts cells, taps and macros over the core. The first placed
# run of the RTL held 9,620 um2 of cells and taps after scan and repair. Hold
# buffers on the 1,624 SRAM inputs (about five HB1 cells each, 470 um2), the
# clock tree (60 um2) and setup repair (about 5%, 500 um2) bring the routed
# projection to 10,700 um2. With the 7,160 um2 of macros that is
# 17,860 um2 / 0.48 = 37,210 um2 of core, about 158 um by 236 um at 3:2. The
# width is rounded up to whole sites and the height to an even number of rows.
set routed_area $::env(FLOORPLAN_ROUTED_CELL_AREA)
set core_area [expr {($routed_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(KIT_SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {$width * $::env(FLOORPLAN_ASPECT)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: macros %.1f um2, routed cells %.1f um2, core %.3f x %.3f um" \
    $macro_area $routed_area $width $height]
puts [format "floorplan: projected utilization %.2f%%" \
    [expr {100.0 * ($routed_area + $macro_area) / ($width * $height)}]]

# Create the die, core and rows
set margin $::env(FLOORPLAN_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $::env(KIT_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

# Make the routing tracks
source $::env(KIT_TRACKS)

write_db $out/2_floorplan.odb
