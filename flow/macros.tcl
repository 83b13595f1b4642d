# Macro placement, rows and taps

source flow/common.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)

# Cut rows out of a rectangle, keeping the parts on either side
proc cut_rows_in {left bottom right top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $bottom] || [$box yMin] >= [dbu $top]} continue
        if {[$box xMax] <= [dbu $left] || [$box xMin] >= [dbu $right]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_left [$box xMin]
        set row_right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {([dbu $left] - $row_left) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_left + int(ceil(double([dbu $right] - $row_left) / $site_width)) * $site_width}]
        set east_sites [expr {($row_right - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# Round a macro position down to where its M4 pins meet the M4 tracks
proc on_track {master y} {
    set block [ord::get_db_block]
    set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set steps [expr {int(floor(double([dbu $y] + $centre - $first) / $pitch))}]
    return [microns [expr {$first - $centre + $steps * $pitch}]]
}

# Stack the filter SRAMs in the east column
# Bank 0 is flush with the north core edge and bank 3 with the south one, and
# every bank is flush with the east edge, so that its pins face west into the
# strip that holds its own logic. The channels between the banks share out
# what the column leaves of the core height.
set filter [macros_of $::env(MACRO_FILTER_MASTER)]
set filter_master [[lindex $filter 0] getMaster]
set filter_width [microns [$filter_master getWidth]]
set filter_height [microns [$filter_master getHeight]]
set filter_count [llength $filter]
set channel [expr {($core_top - $core_bottom - $filter_count * $filter_height) / ($filter_count - 1)}]
set column_left [expr {$core_right - $filter_width}]
puts [format "macros: filter column at x %.3f um, channels of %.3f um" $column_left $channel]
foreach inst $filter {
    set index [lsearch $filter $inst]
    set y [on_track $filter_master [expr {$core_top - $filter_height - $index * ($filter_height + $channel)}]]
    place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation R0
}

# Stack the replay SRAMs in the west band
# Bank 0 is at the top of the column, and bank 3 sits on the south core edge.
# The channel west of the column holds the replay and squash port registers
# between the pins and the macro pins.
set replay [macros_of $::env(MACRO_REPLAY_MASTER)]
set replay_master [[lindex $replay 0] getMaster]
set replay_height [microns [$replay_master getHeight]]
set replay_count [llength $replay]
set replay_left [expr {$core_left + $::env(MACRO_REPLAY_CHANNEL)}]
set gap $::env(MACRO_REPLAY_GAP)
set replay_span [expr {$replay_count * $replay_height + ($replay_count - 1) * $gap}]
if {$replay_span > $::env(MACRO_REPLAY_BAND)} {
    error [format "the replay column is %.2f um tall, over the band of %.2f um" $replay_span $::env(MACRO_REPLAY_BAND)]
}
foreach inst $replay {
    set index [lsearch $replay $inst]
    set y [on_track $replay_master [expr {$core_bottom + ($replay_count - 1 - $index) * ($replay_height + $gap)}]]
    place_macro -macro_name [$inst getName] -location [list $replay_left $y] -orientation R0
}

# Check that snapping kept every macro inside the core
foreach inst [concat $filter $replay] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core after placement"
    }
}

# Add a halo around every macro
# An instance halo holds the widths of its four sides, not coordinates.
foreach inst [concat $filter $replay] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Block the channels between the filter SRAMs
# Each channel is a dead end against the east edge, so cells placed there
# would be cut off from the strip. The channels stay free for routing.
foreach upper [lrange $filter 0 end-1] lower [lrange $filter 1 end] {
    set bottom [microns [[$lower getBBox] yMax]]
    set top [microns [[$upper getBBox] yMin]]
    set left [expr {$column_left - $halo}]
    create_blockage -region [list $left $bottom $core_right $top]
    cut_rows_in $left $bottom $core_right $top
}

# Cut rows around the macros and insert taps
# The tap cell also ends every row, so the short rows beside the replay
# column keep a tap within reach.
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
    -tapcell_master $::env(FLOORPLAN_TAP_CELL) -endcap_master $::env(FLOORPLAN_TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

write_db $out/3_macros.odb
