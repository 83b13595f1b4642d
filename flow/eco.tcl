# Threshold-voltage repair on the routed database

source flow/common.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_db $out/11_droute.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/12_eco.rpt w]

# Bar cells and set the kit's wire values
set_dont_use $::env(ECO_DONT_USE)
source $::env(KIT_RC)

# Annotate the extracted wires
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $out/12_eco.spef
# Annotate the extracted parasitics again after each group of swaps
# A swap takes the wires of the cell's nets off in this session, and their
# parasitics with them, so the nets would otherwise be timed from estimates
# (-861 ps at SS in a first try). The extracted parasitics stay exact for
# the routed database, whose wires the swaps keep.
proc annotate {} {
    read_spef -corner slow $::out/12_eco.spef
    read_spef -corner fast $::out/12_eco.spef
}
annotate

# Read the functional constraints with the tree built
# They are read on the extracted wires, because at_mean_arrival picks its
# reference register from the clock delays of that moment. Read before the
# parasitics, it took a register 9.3 ps earlier at SS than sign-off did on
# the rev B database of run C1, and every port path read 9.3 ps off.
set ::clock_tree_built 1
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
report_slack "routed"
report_limits "routed"

# Note every cell's master
# The global router is started in incremental mode only because a cell swap
# notifies it, and it crashed without that (signal 11 in addDirtyNet).
set masters {}
global_route -start_incremental
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap the clock gates on failing enable paths to SLVT
# The tree stage has already swapped the gates that failed there, so this
# catches only those that the routed wires push over.
speed_up_failing_gates
annotate

# Keep the clock tree as it is
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [string map {\\ ""} [[$iterm getInst] getName]]]
            incr clock_cells
        }
    }
}
report_line [format "clock cells kept: %d" $clock_cells]

# Swap threshold voltages on the failing setup paths
# A cell of another threshold voltage has the same size and pin shapes in
# this kit, so every wire stays as it was routed and the extracted
# parasitics stay exact. Sizing and buffering would need new routes, and
# an incremental route of run F3's database did not converge. The margin is
# 20 ps: with 10 ps, run F8 signed off at +10.5 ps with 2% of its cells in
# SLVT, against the 25% that the specification allows.
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(ECO_SETUP_PASSES) -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -match_cell_footprint

# Undo every change other than the threshold voltage
# The swap also offers cells of another family with the same outline (a
# hold cell HB4xp67 for BUFx4), whose pins lie elsewhere, so those are put
# back.
proc base_cell {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
    return $base
}
set swapped 0
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco: repair added the cell $name"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[base_cell $old] ne [base_cell $new]} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
        continue
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco: repair removed cells"
}
report_line [format "cells swapped in threshold voltage: %d, other swaps undone: %d" $swapped $undone]
annotate
report_slack "setup swaps"

# The database name of a pin that STA names
# The database keeps the backslash before each bracket of a bus name.
proc db_pin_name {name} {
    return [string map {[ {\[} ] {\]}} $name]
}

# Threshold-voltage steps of one cell
# RVT is the slowest flavor in use and SLVT the fastest. A step keeps the
# cell's size and pins.
proc vt_step {inst direction} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base vt]} {
        return 0
    }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return 0
    }
    set other [[ord::get_db] findMaster $base[lindex $order $index]]
    if {$other eq "NULL"} {
        return 0
    }
    $inst swapMaster $other
    return 1
}

# A cell that a swap may touch
# Clock cells are held, and macros have no flavors. A register may take a
# slower flavor on a hold path, and only logic a faster one for slew.
proc swappable_cell {inst registers} {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {$registers || [$inst findITerm CLK] eq "NULL"}]
}

# Speed up the drivers of nets over the slew limit
# A faster flavor drives harder with the same pins. Each round reads the
# violators again, because a swap also changes the slew at the next stage.
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
    report_check_types -max_slew -violators > $out/12_eco_slew.txt
    set drivers {}
    set handle [open $out/12_eco_slew.txt]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set iterm [$block findITerm [db_pin_name $pin_name]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    close $handle
    set faster 0
    dict for {name inst} $drivers {
        if {[swappable_cell $inst 0] && [vt_step $inst faster]} {
            incr faster
        }
    }
    annotate
    report_line [format "slew round %d: %d drivers, %d made faster, %d violations left" \
        $round [dict size $drivers] $faster [sta::max_slew_violation_count]]
    if {!$faster} break
}

# Slow down cells on failing hold paths where setup has room
# The cell of each failing hold path with the most setup slack at its
# output, the launching register included, takes one step towards RVT, and
# timing is read again after each round. Run F4 missed hold by 1.9 ps at FF
# on scan links from one register's output straight into the next one's
# scan input, and from scan_in through its port buffer, where only the
# registers can take the step.
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set path_pins {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
                -group_path_count $::env(ECO_HOLD_PATHS) -endpoint_path_count 1] {
            set pins {}
            foreach point [get_property $path points] {
                lappend pins [get_full_name [get_property $point pin]]
            }
            lappend path_pins $pins
        }
    }

    # Read setup slack only once every path of the round is read
    # Another timing query makes the path objects of the round stale.
    set chosen {}
    foreach pins $path_pins {
        set best ""
        set best_slack 0
        foreach pin_name $pins {
            set iterm [$block findITerm [db_pin_name $pin_name]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![swappable_cell $inst 1] || [string match *_R [[$inst getMaster] getName]]} continue
            set setup_slack [get_property [get_pins $pin_name] slack_max]
            if {$setup_slack < $::env(ECO_HOLD_SETUP_ROOM)} continue
            if {$best eq "" || $setup_slack > $best_slack} {
                set best $inst
                set best_slack $setup_slack
            }
        }

        # Take the capturing register when no cell before it has room
        # A slower register wants less hold time at its inputs, and gives
        # up setup at its data input and its output, so the least slack of
        # its pins must have room. Half the room serves here, because the
        # step cost a trial register 15 ps at its data input.
        if {$best eq ""} {
            set iterm [$block findITerm [db_pin_name [lindex $pins end]]]
            if {$iterm ne "NULL" && [swappable_cell [$iterm getInst] 1]
                    && ![string match *_R [[[$iterm getInst] getMaster] getName]]} {
                set inst [$iterm getInst]
                set least ""
                foreach other [$inst getITerms] {
                    set net [$other getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    set pin_slack [get_property [get_pins [string map {\\ ""} [$inst getName]]/[[$other getMTerm] getName]] slack_max]
                    if {$least eq "" || $pin_slack < $least} {
                        set least $pin_slack
                    }
                }
                if {$least ne "" && $least >= $::env(ECO_HOLD_SETUP_ROOM) / 2.0} {
                    set best $inst
                }
            }
        }
        if {$best ne ""} {
            dict set chosen [$best getName] $best
        }
    }
    set slower 0
    dict for {name inst} $chosen {
        if {[vt_step $inst slower]} {
            incr slower
        }
    }
    annotate
    report_line [format "hold round %d: %d paths under %s ps, %d cells made slower" \
        $round [llength $path_pins] $::env(ECO_HOLD_MARGIN) $slower]
    if {!$slower} break
}

# Report on the routed wires
report_slack "eco"
report_limits "eco"
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Write the swaps for the routed database
# In this session the global router takes the wires off every net of a
# swapped cell, so the database is not written from here. The swaps are
# applied to the routed database by flow/eco_apply.py, which reads it
# without the router.
set handle [open $out/12_eco_swaps.tsv w]
set changed 0
foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        puts $handle "[$inst getName]\t$old\t$new"
        incr changed
    }
}
close $handle
report_line [format "cells to swap on the routed database: %d" $changed]
close $report_file
