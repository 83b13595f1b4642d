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

# Size the core from the measured routed cell area
# Utilization counts cells, taps and macros over the core. Routed at
# WINDOW_DEPTH 192, the design holds about 8,405 um2 of cells and taps (run
# F8), so with the 7,161 um2 of macros the core needs 15,566 um2 / 0.48 =
# 32,430 um2, about 147.0 um by 220.6 um at 3:2. The width is rounded up to
# whole sites and the height to an even number of rows, which gives
# 147.042 x 220.860 um.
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
puts [format "floorplan: macros %.1f um2, routed cells and taps %.1f um2, core %.3f x %.3f um" \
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
