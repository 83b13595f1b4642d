# Resize on the routed database

source flow/common.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_db $out/12_eco.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/12_resize.rpt w]

# Bar cells and annotate the extracted wires
set_dont_use $::env(ECO_DONT_USE)
source $::env(KIT_RC)
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $out/12_resize.spef
read_spef -corner slow $out/12_resize.spef
read_spef -corner fast $out/12_resize.spef

# Read the functional constraints with the tree built
set ::clock_tree_built 1
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
report_slack "resize"
report_limits "resize"
report_clock_slew "resize"

# Worst slew at the inputs of a net
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Output net of a cell with one output
proc output_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
}

# Buffer of another size in the flavor of the one given
proc buffer_in_flavor {master size} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        error "resize: $master has no flavor"
    }
    return ${size}_ASAP7_75t_$flavor
}

# Downsize the buffers that load a clock net over the limit
# The extracted wires carry more capacitance than the tree builder's
# estimate, and a net that drives a row of large buffers can go over the
# limit at its far pins (run F15: 67.3 ps on the clk_reg net below the root,
# which drives 16 BUFx16f with 4 to 13 registers each). Each such buffer
# takes the smallest size whose own pins stay under the target, which
# lightens the net above. The wires of both nets are routed again later.
set resized [dict create]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets [string map {\\ ""} [$net getName]]]
    if {[net_slew $sta_net] > $::env(CTS_MAX_SLEW)} {
        lappend clock_nets $sta_net
    }
}
foreach net $clock_nets {
    set before [net_slew $net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {![regexp {^BUF} $master]} continue
        set below [output_net $inst]
        foreach size $::env(RESIZE_CLOCK_BUFFERS) {
            set candidate [buffer_in_flavor $master $size]
            if {$candidate eq $master} break
            replace_cell $inst $candidate
            if {[net_slew $below] <= $::env(RESIZE_CLOCK_TARGET)} {
                dict set resized $inst_name [list $master $candidate]
                break
            }
            replace_cell $inst $master
        }
    }

    # Upsize the driver of a net that is still over
    # A leaf net drives registers, whose clock pins have no smaller size.
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set driver_master [get_property $driver ref_name]
    if {[net_slew $net] > $::env(RESIZE_CLOCK_TARGET) && [regexp {^BUF} $driver_master]} {
        set larger 0
        foreach size $::env(RESIZE_DATA_BUFFERS) {
            set candidate [buffer_in_flavor $driver_master $size]
            if {$candidate eq $driver_master} {
                set larger 1
                continue
            }
            if {!$larger} continue
            replace_cell $driver $candidate
            dict set resized [get_full_name $driver] [list $driver_master $candidate]
            if {[net_slew $net] <= $::env(RESIZE_CLOCK_TARGET)} break
        }
    }
    report_line [format "clock net %s: %.1f ps, %.1f ps after resizing its buffers" [get_full_name $net] $before [net_slew $net]]
}

# Cells of one family and flavor, smallest first
proc family_sizes {master} {
    if {![regexp {^(.+?)(xp[0-9]+|x[0-9]+(p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $master -> family size fraction flavor]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {![regexp "^${family}(xp\[0-9\]+|x\[0-9\]+(p\[0-9\]+)?f?)_ASAP7_75t_${flavor}\$" $name]} continue
        set barred 0
        foreach pattern $::env(ECO_DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        lappend sizes [list [get_property $cell area] $name]
    }
    return [lmap entry [lsort -real -index 0 -unique $sizes] {lindex $entry 1}]
}

# Upsize the drivers of data nets over the slew limit
# A buffer takes the next larger size until every pin of its net is under the
# limit less the margin. Another driver, logic or a register, takes the next
# larger size of its own family in the same way, because run F17 left 35 pins
# over the limit after routing, 22 of them on nets that no buffer drives.
# A net that is still over when its driver has no larger size is left to the
# report.
report_check_types -max_slew -violators > $out/12_resize_slew.txt
set handle [open $out/12_resize_slew.txt]
set data_nets [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set net [get_nets -of_objects [get_pins $pin_name]]
        set net_name [get_full_name $net]
        if {![dict exists $data_nets $net_name] && $net_name ni [lmap other $clock_nets {get_full_name $other}]} {
            dict set data_nets $net_name $net
        }
    }
}
close $handle
set moves [dict create]
dict for {name net} $data_nets {
    set before [net_slew $net]
    set inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^BUF} $master]} {
        set larger 0
        foreach size $::env(RESIZE_DATA_BUFFERS) {
            set candidate [buffer_in_flavor $master $size]
            if {$candidate eq $master} {
                set larger 1
                continue
            }
            if {!$larger} continue
            replace_cell $inst $candidate
            dict set resized $inst_name [list $master $candidate]
            if {[net_slew $net] <= $::env(RESIZE_DATA_TARGET)} break
        }
    } else {
        set sizes [family_sizes $master]
        set index [lsearch -exact $sizes $master]
        foreach candidate [lrange $sizes [expr {$index + 1}] end] {
            if {$index < 0} break
            replace_cell $inst $candidate
            dict set resized $inst_name [list $master $candidate]
            if {[net_slew $net] <= $::env(RESIZE_DATA_TARGET)} break
        }
    }
    report_line [format "data net %s: %.1f ps, %.1f ps after resizing %s to %s" $name $before [net_slew $net] \
        $inst_name [get_property $inst ref_name]]

    # Move a buffer that stands far from its loads halfway towards them
    # Run F19 left a BUFx6f 30 to 55 um from all 52 loads of its net, whose
    # far pins came out at 381 ps, and no size brought them under the limit.
    # Moved next to the loads as a BUFx24, it put the long wire and its own
    # large input on the NOR3xp33 that drives it (493 ps). Halfway between
    # its driver and the loads, at its own size, it splits the wire in two.
    # The new wires are routed again with the cell's other nets.
    if {[net_slew $net] > $::env(RESIZE_DATA_TARGET) && [regexp {^BUF} $master]} {
        set db_inst [sta::sta_to_db_inst $inst]
        set db_net [sta::sta_to_db_net $net]
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        set upstream [[[$db_inst findITerm A] getNet] getFirstOutput]
        lassign [$db_inst getLocation] x y
        set centre_x [expr {$sum_x / $loads}]
        set centre_y [expr {$sum_y / $loads}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$upstream ne "NULL" && $distance > [dbu $::env(RESIZE_MOVE_DISTANCE)]} {
            lassign [[$upstream getInst] getLocation] driver_x driver_y
            set new_x [expr {round(($driver_x + $centre_x) / 2.0)}]
            set new_y [expr {round(($driver_y + $centre_y) / 2.0)}]
            replace_cell $inst $master
            dict unset resized $inst_name
            dict set moves $inst_name [list $new_x $new_y]
            report_line [format "data net %s: %s kept as %s and moved %.1f um, halfway from its driver to the centre of its %d loads" \
                $name $inst_name $master [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] $loads]
        }
    }
}
report_limits "resized"
report_clock_slew "resized"

# Upsize logic on the setup paths under the margin
# Each round takes the worst path and gives the one cell of it whose next
# larger size, or faster flavor at its size, gains most on that endpoint
# that size or flavor, until the endpoint has the margin or nothing gains.
# The margin covers the difference between this session's extraction and
# sign-off's: run F19's final report read +0.5 ps where signoff read -4.7 ps
# on rob_flush_slot[5] into flush_mask[79]_reg, whose last cell the
# threshold-voltage stage had left at LVT.
proc faster_flavor {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base flavor]} {
        return ""
    }
    set candidate ${base}_ASAP7_75t_SL
    if {![llength [get_lib_cells -quiet */$candidate]]} {
        return ""
    }
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $candidate]} {
            return ""
        }
    }
    return $candidate
}
for {set round 1} {$round <= $::env(RESIZE_SETUP_ROUNDS)} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -slack_max $::env(RESIZE_SETUP_MARGIN) \
        -group_path_count 1] 0]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set start_slack [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        if {[regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL|fake)} [get_property $inst ref_name]]} continue
        lappend cells $inst
    }
    set best ""
    set best_slack $start_slack
    foreach inst $cells {
        set master [get_property $inst ref_name]
        set sizes [family_sizes $master]
        set index [lsearch -exact $sizes $master]
        set candidates [list [faster_flavor $master]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            lappend candidates [lindex $sizes [expr {$index + 1}]]
        }
        foreach candidate $candidates {
            if {$candidate eq ""} continue
            replace_cell $inst $candidate
            set slack [get_property $endpoint slack_max]
            replace_cell $inst $master
            if {$slack > $best_slack + 0.5} {
                set best [list $inst $master $candidate]
                set best_slack $slack
            }
        }
    }
    if {$best eq ""} {
        report_line [format "setup round %d: %s at %.1f ps, no larger size or faster flavor gains" $round \
            [get_full_name $endpoint] $start_slack]
        break
    }
    lassign $best inst master candidate
    replace_cell $inst $candidate
    set name [get_full_name $inst]
    if {[dict exists $resized $name]} {
        dict set resized $name [list [lindex [dict get $resized $name] 0] $candidate]
    } else {
        dict set resized $name [list $master $candidate]
    }
    report_line [format "setup round %d: %s from %.1f to %.1f ps, %s %s to %s" $round \
        [get_full_name $endpoint] $start_slack $best_slack $name $master $candidate]
}
report_slack "resized"


# Write the sizes for the routed database
# Extraction changes the wires of this session's database, so the sizes are
# applied to the routed database in a session of their own
# (flow/resize_apply.tcl).
set handle [open $out/12_resize_cells.tsv w]
dict for {name change} $resized {
    puts $handle "$name\t[lindex $change 0]\t[lindex $change 1]"
}
close $handle
set handle [open $out/12_resize_moves.tsv w]
dict for {name location} $moves {
    puts $handle "$name\t[lindex $location 0]\t[lindex $location 1]"
}
close $handle
close $report_file
