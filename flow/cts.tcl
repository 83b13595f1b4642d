# Clock tree and timing repair

source flow/common.tcl
source flow/timing.tcl
source flow/clock_report.tcl
read_db $out/8_stitch.odb
read_corner_liberty
set block [ord::get_db_block]
set report_file [open $out/9_cts.rpt w]

# Read the functional constraints before the tree
set ::budget_rev $::env(PLACE_BUDGET_REV)
read_sdc $::env(PLACE_SDC)

# Set wire parasitics and the allowed cells
# Clock wires are estimated on the layer that carries the trunk, because the
# kit's default clock resistance is that of the thin lower layers.
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(CTS_DONT_USE)

# Hold the clock slew to the sign-off limit
# This limit is set for the tree builder and repair only. The committed
# constraints leave clock slew to the clock checks at sign-off.
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]

# Take the SRAM clocks off the tree
# Every macro clock comes from a clock gate of its own. The tree builder
# would treat those gates, which then drive no register, as a tree apart and
# delay them to match the gated register branches. The gate and the macro
# pin are taken off, and the gate goes back on the register tree afterwards.
# The gate is also made stronger, because a 25 fF clock pin is too much for
# the one that synthesis gave it.
set macro_gates {}
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
        set gate [$driver getInst]
        set other_loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                incr other_loads
            }
        }
        if {$other_loads} continue
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net ne "NULL"} {
            dict set macro_gates [$gate getName] [list $gate $clock_net {}]
            [$gate findITerm CLK] disconnect
            $gate swapMaster $gate_master
        }
        # Move the gate beside the macro's clock pin
        # Left where the placer put it, a gate drove up to 52 um of wire to
        # the macro pin, with 124 ps of slew at the pin.
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set gate_x [expr {[$macro_box xMin] - [dbu $::env(CTS_MACRO_GATE_GAP)] - [[$gate getMaster] getWidth]}]
        $gate setLocation $gate_x [$pin_box yMin]
        $gate setPlacementStatus PLACED
        set entry [dict get $macro_gates [$gate getName]]
        dict set macro_gates [$gate getName] [list [lindex $entry 0] [lindex $entry 1] \
            [concat [lindex $entry 2] [list $iterm $net]]]
        $iterm disconnect
    }
}
report_line [format "macro clock gates taken off the tree: %d" [dict size $macro_gates]]

# Build the tree
# Each gated net gets its own tree, and the builder balances the gated
# branches against the free ones with delay buffers.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -dont_use_dummy_load

# Buffer the wire from each clock pin to its root
# The clock pins sit on the south edge. Unbuffered, the port's driver saw
# 145 ps of slew at the root buffer in the trial.
repair_clock_nets -max_wire_length $::env(CTS_ROOT_WIRE_LENGTH)

# Hang the SRAM clock gates on the register tree
# Each gate takes the input of the nearest leaf buffer below the net that
# clocked it before, one buffer ahead of the registers, which makes up for
# the gate's own delay. The search climbs through tree buffers only, so that
# no gate lands behind another clock gate.
proc tree_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    foreach iterm [$output getITerms] {
        if {[[$iterm getInst] findITerm QN] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves $inst
            break
        }
    }
}
dict for {name entry} $macro_gates {
    lassign $entry gate clock_net pins
    set root [$clock_net getName]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        if {[tree_root [[$leaf findITerm A] getNet]] ne $root} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer below $root for the macro clock gate $name"
    }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    foreach {iterm net} $pins {
        $iterm connect $net
    }
    report_line [format "macro clock gate %s on %s, %.1f um away" $name [[[$best findITerm A] getNet] getName] [microns $best_distance]]
}

# Give the trunk a spacing rule
# A trunk net drives only clock buffers. Its wires keep the minimum width
# and are spaced at 72 nm, more than twice the minimum spacing. A double
# width is not used, because the kit's width tables allow only 24 nm and
# 120 nm on M4 and M5 (32 nm and 160 nm on M6 and M7), and detailed routing
# of run F2 found 1,298 width violations on the trunk at 48 and 64 nm.
create_ndr -name clock_trunk -width $::env(CTS_NDR_WIDTH) -spacing $::env(CTS_NDR_SPACING)
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
report_line [format "trunk nets with the wide rule: %d" $trunk_nets]

# Legalize the clock buffers
detailed_placement

# Read the constraints again with the tree built
# The port budgets now count from the mean arrival that the tree gives.
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
estimate_parasitics -placement
report_slack "tree"
report_latency "tree"
report_macro_latency "tree"
report_clock_skew -setup
report_checks -path_delay min -format full_clock_expanded
report_checks -path_delay max -format full_clock_expanded

# Repair setup, then hold, at both corners
# Setup repair is held to the worst paths and a few passes, with no last
# gasp, because some paths of the RTL still miss the clock by over half a
# period. Repair of every failing endpoint ran for more than 25 minutes
# without an end, and the last gasp alone for over 8.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
    -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp -max_utilization $::env(CTS_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations \
    -max_utilization $::env(CTS_MAX_UTILIZATION)
report_slack "func repair"

# Repair hold on the shift paths
# Shift mode holds scan_en at 1, so the chain links are timed only here.
# Reading shift.sdc over func.sdc replaces the clocks, the case analysis and
# every port delay, and repeats the exceptions, which both modes share.
read_sdc $::env(CTS_SHIFT_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
report_slack "shift"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations \
    -max_utilization $::env(CTS_MAX_UTILIZATION)
report_slack "shift repair"

# Go back to func and legalize
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement
report_slack "placed"
report_latency "placed"
report_macro_latency "placed"
report_limits "placed"
report_clock_slew "placed"
report_clock_skew -setup
report_clock_skew -hold

close $report_file
write_db $out/9_cts.odb
