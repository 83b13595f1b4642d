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
set ::speed_grade $::env(PLACE_SPEED_GRADE)
read_sdc $::env(PLACE_SDC)

# Set wire parasitics and the allowed cells
# Clock wires are estimated on the layer that carries the trunk, because the
# kit's default clock resistance is that of the thin lower layers.
source $::env(KIT_RC)
source $::env(PLACE_LAYER_RC)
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
# the one that synthesis gave it. ICGx4 still gave over 100 ps of slew
# there at the slow corner, so the gate is the 8x cell, whose IQ output
# stays open.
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
        set entry [dict get $macro_gates [$gate getName]]
        dict set macro_gates [$gate getName] [list [lindex $entry 0] [lindex $entry 1] \
            [concat [lindex $entry 2] [list $iterm $net]]]
        $iterm disconnect
    }
}
report_line [format "macro clock gates taken off the tree: %d" [dict size $macro_gates]]

# Build the tree
# Each gated net gets its own tree, and the builder balances the gated
# branches against the free ones with delay buffers. The builder counts the
# clock gates as macros, and puts them on a tree of their own with its own
# clustering. Its branches get a buffer every few tens of microns, because
# without that the builder left 159 um branches on one BUFx12 in run F3,
# and their far pins reached 75 ps of slew at SS.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -repair_clock_nets \
    -dont_use_dummy_load

# Buffer the wire from each clock pin to its roots
# repair_clock_nets would buffer every clock net over the length limit, inner
# tree nets too, after the builder has balanced the tree. Its weak buffers
# made some leaves over 100 ps late, so the tree builder repairs its own long
# wires before it balances, and only the port wire gets a chain here. Every
# sink shares the chain, so it adds latency and no skew.
set port_buffer_length [dbu $::env(CTS_ROOT_WIRE_LENGTH)]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
    set port [$bterm getName]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    set loads [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set load_x [expr {$load_x + $x / double($loads)}]
        set load_y [expr {$load_y + $y / double($loads)}]
    }
    set length [expr {abs($load_x - $port_x) + abs($load_y - $port_y)}]
    set count [expr {int($length / $port_buffer_length)}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set x [microns [expr {round($port_x + $fraction * ($load_x - $port_x))}]]
        set y [microns [expr {round($port_y + $fraction * ($load_y - $port_y))}]]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CTS_PORT_BUFFER) \
            -location [list $x $y] -buffer_name clock_port_buffer_${port}_$index
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
    report_line [format "clock port %s: %d loads %.1f um away, %d buffers" $port $loads [microns $length] $count]
}

# Time the tree before the SRAM clocks go back
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean_latency clk_core slow]
report_line [format "register mean latency clk_core slow %.1f ps" $register_mean]

# Hang the SRAM clock gates on the register tree
# Each gate takes the tree net, below the net that clocked it before, whose
# arrival plus the gate's own delay to its macro pin comes nearest to the
# register mean. A gate never lands behind another clock gate. The gate
# delay is guessed for the first choice, then measured and the choice made
# again, twice. The search starts within reach of the gate and widens until
# a net lands within the tolerance. In run F11 the nets within 60 um of
# filter bank 0's gate were all late leaves, and its macro pin stayed
# 106 ps after the register mean at SS.
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set driver_pin [string map {\\ ""} "[[$driver getInst] getName]/Y"]
    lassign [[$driver getInst] getLocation] x y
    lappend tree_nets [list $net [tree_root $net] $x $y [clock_latency $driver_pin slow]]
}
proc best_tree_net {gate root name} {
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach scale {1 2 4 8} {
        set reach [dbu [expr {$scale * $::env(CTS_GATE_REACH)}]]
        foreach entry $::tree_nets {
            lassign $entry net net_root x y arrival
            if {$net_root ne $root} continue
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance > $reach} continue
            set latency [expr {$arrival + [gate_delay $name [microns $distance]]}]
            set error [expr {abs($latency - $::register_mean)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $entry $error $distance]
            }
        }
        if {$best ne "" && [lindex $best 1] <= $::env(CTS_GATE_TOLERANCE)} break
    }
    return $best
}

# Predict a gate's delay from its tree net to its macro pin
# The buffer drives the wire across to the gate, so the delay grows with the
# distance. Each measured choice adds a point, and a line through the points
# gives the delay at another distance. With one point, or points too close
# together, the line takes the kit's wire delay for its slope.
set gate_points {}
proc gate_delay {name distance} {
    set slope $::env(CTS_GATE_WIRE_DELAY)
    if {![dict exists $::gate_points $name]} {
        return [expr {$::env(CTS_GATE_DELAY) + $slope * $distance}]
    }
    set points [dict get $::gate_points $name]
    set count [llength $points]
    set sum_d 0.0
    set sum_t 0.0
    foreach point $points {
        lassign $point d t
        set sum_d [expr {$sum_d + $d}]
        set sum_t [expr {$sum_t + $t}]
    }
    set mean_d [expr {$sum_d / $count}]
    set mean_t [expr {$sum_t / $count}]
    set spread 0.0
    set product 0.0
    foreach point $points {
        lassign $point d t
        set spread [expr {$spread + ($d - $mean_d) ** 2}]
        set product [expr {$product + ($d - $mean_d) * ($t - $mean_t)}]
    }
    if {$spread > 100.0 * $count} {
        set slope [expr {max(0.0, $product / $spread)}]
    }
    return [expr {$mean_t + $slope * ($distance - $mean_d)}]
}

# Drive each macro clock pin from a buffer beside it
# The pin takes 25 fF, which held the gate's own output at 70 ps of slew
# at SS. The buffer stands at the pin, and the gate drives only the buffer.
set pin_buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_PIN_BUFFER)]
set pin_buffers 0
proc connect_macro_pin {iterm gate_net} {
    set block [ord::get_db_block]
    set index $::pin_buffers
    incr ::pin_buffers
    set buffer [odb::dbInst_create $block $::pin_buffer_master clkbuf_macro_pin_$index]
    set buffer_net [odb::dbNet_create $block clknet_macro_pin_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [$::pin_buffer_master getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Give each SRAM clock gate a buffer of its own
# The buffer stands beside the driver of the chosen tree net, so that the
# wire across to the gate hangs on the buffer and its repeaters. Run F3 had those wires on leaf
# nets of the gate tree, and their pins reached 76 ps of slew at SS.
set gate_buffer {}
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_BUFFER)]
set index 0
dict for {name entry} $macro_gates {
    lassign $entry gate clock_net pins
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set buffer_net [odb::dbNet_create $block clknet_macro_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    [$gate findITerm CLK] connect $buffer_net
    dict set gate_buffer $name $buffer
    incr index
}

# Repeat the wire from a gate's buffer to the gate
# A gate can land on a net far up the tree. A single BUFx8 across 164 um
# gave 165 ps of slew at the gate in a trial, so the wire gets a repeater
# at every buffer distance of the tree.
set repeaters {}
set repeater_index 0
proc link_gate {name gate buffer} {
    set block [ord::get_db_block]
    if {[dict exists $::repeaters $name]} {
        set nets {}
        foreach inst [dict get $::repeaters $name] {
            lappend nets [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    set from [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]
    set count [expr {int($distance / [dbu $::env(CTS_BUFFER_DISTANCE)])}]
    set chain {}
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set inst [odb::dbInst_create $block $::buffer_master clkbuf_macro_link_$::repeater_index]
        set net [odb::dbNet_create $block clknet_macro_link_$::repeater_index]
        incr ::repeater_index
        $net setSigType CLOCK
        [$inst findITerm A] connect $from
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {round($buffer_x + $fraction * ($gate_x - $buffer_x))}] \
            [expr {round($buffer_y + $fraction * ($gate_y - $buffer_y))}]
        $inst setPlacementStatus PLACED
        lappend chain $inst
        set from $net
    }
    $clock_iterm connect $from
    dict set ::repeaters $name $chain
}
foreach pass {guess measured refined final} {
    dict for {name entry} $macro_gates {
        lassign $entry gate clock_net pins
        set best [best_tree_net $gate [tree_root $clock_net] $name]
        if {$best eq ""} {
            error "no tree net below [$clock_net getName] for the macro clock gate $name"
        }
        set tree_net [lindex $best 0 0]
        set buffer [dict get $gate_buffer $name]
        set clock_iterm [$buffer findITerm A]
        if {[$clock_iterm getNet] ne "NULL"} {
            $clock_iterm disconnect
        }
        $clock_iterm connect $tree_net
        $buffer setLocation [lindex $best 0 2] [lindex $best 0 3]
        $buffer setPlacementStatus PLACED
        link_gate $name $gate $buffer
        if {$pass eq "guess"} {
            foreach {iterm net} $pins {
                connect_macro_pin $iterm $net
            }
        }
        dict set chosen $name [list $best]
    }
    estimate_parasitics -placement
    dict for {name entry} $macro_gates {
        lassign $entry gate clock_net pins
        lassign [lindex [dict get $chosen $name] 0] best_entry error distance
        set macro_pin [string map {\\ ""} "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"]
        set latency [clock_latency $macro_pin slow]
        dict lappend gate_points $name [list [microns $distance] [expr {$latency - [lindex $best_entry 4]}]]
        dict lappend tried $name [list [expr {abs($latency - $register_mean)}] [lindex $best_entry 0] \
            [lindex $best_entry 2] [lindex $best_entry 3]]
        report_line [format "macro clock gate %s (%s) on %s, %.1f um away, %s %.1f ps, %+.1f ps from the register mean" \
            $name $pass [[lindex $best_entry 0] getName] [microns $distance] $macro_pin $latency [expr {$latency - $register_mean}]]
    }
}

# Keep the best net that each gate was tried on
# A new choice moves the gate's wire, so its measured delay changes, and
# the last pass is not always the best.
dict for {name entry} $macro_gates {
    lassign $entry gate clock_net pins
    lassign [lindex [lsort -real -index 0 [dict get $tried $name]] 0] error best_net best_x best_y
    set buffer [dict get $gate_buffer $name]
    set clock_iterm [$buffer findITerm A]
    if {[$clock_iterm getNet] ne $best_net} {
        $clock_iterm disconnect
        $clock_iterm connect $best_net
        $buffer setLocation $best_x $best_y
        link_gate $name $gate $buffer
    }
}
estimate_parasitics -placement
dict for {name entry} $macro_gates {
    lassign $entry gate clock_net pins
    set macro_pin [string map {\\ ""} "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"]
    set latency [clock_latency $macro_pin slow]
    report_line [format "macro clock gate %s kept on %s, %s %.1f ps, %+.1f ps from the register mean" \
        $name [[[[dict get $gate_buffer $name] findITerm A] getNet] getName] $macro_pin $latency \
        [expr {$latency - $register_mean}]]
}

# Delay the gated branches of port registers that sit ahead of the mean
# A port path that ends at a register counts from the register mean, and one
# that ends at a clock gate's enable from the gate's clock pin, which sits
# ahead of its registers by the depth of the tree below it. In run B7 the
# replay output's gate took lsu_replay_ready in the same cycle, its 214
# registers sat 10 to 22 ps ahead of the mean at the tree stage, its clock
# pin 181 ps ahead of the reference register, and rev B missed its 950 MHz
# budget there by 4.1 ps. A buffer goes on the clock pin of a gate whose
# registers include port registers while the earliest is ahead by more than
# half the port tolerance, and only while the latest stays within the
# tolerance after the mean. The gate and its registers then move together.
proc branch_latencies {corner} {
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        if {[dict exists $corners $corner]} {
            dict set latency [get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    set port_cells [port_registers]
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $latency $name]} continue
        set root [tree_root [$clock_iterm getNet]]
        dict lappend branches $root [list [dict get $latency $name] [dict exists $port_cells $name]]
    }
    return $branches
}
set branch_buffers 0
set tolerance $::env(CTS_PORT_TOLERANCE)
for {set round 1} {$round <= $::env(CTS_BRANCH_ROUNDS)} {incr round} {
    set register_mean [register_mean_latency clk_core slow]
    set delayed 0
    dict for {root entries} [branch_latencies slow] {
        set net [$block findNet $root]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
        if {![llength [lsearch -all -index 1 $entries 1]]} continue
        set values [lmap entry $entries {lindex $entry 0}]
        set lead [expr {$register_mean - [tcl::mathfunc::min {*}$values]}]
        set lag [expr {[tcl::mathfunc::max {*}$values] - $register_mean}]
        if {$lead <= $tolerance / 2.0 || $lag + $::env(CTS_BRANCH_DELAY) > $tolerance} continue
        set gate [$driver getInst]
        set gate_name [string map {\\ ""} [$gate getName]]
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -load_pins [get_pins $gate_name/CLK] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_branch_buffer_$branch_buffers
        [[$gate findITerm CLK] getNet] setSigType CLOCK
        incr branch_buffers
        incr delayed
        report_line [format "branch %s: %d registers, %.1f to %+.1f ps from the mean, gate clock pin delayed by a buffer" \
            $root [llength $values] [expr {-$lead}] $lag]
    }
    if {!$delayed} break
    estimate_parasitics -placement
}
dict for {root entries} [branch_latencies slow] {
    if {![llength [lsearch -all -index 1 $entries 1]]} continue
    set values [lmap entry $entries {lindex $entry 0}]
    set register_mean [register_mean_latency clk_core slow]
    report_line [format "port branch %s: %d registers, %+.1f to %+.1f ps from the mean" $root [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] - $register_mean}] [expr {[tcl::mathfunc::max {*}$values] - $register_mean}]]
}
report_line [format "branch buffers: %d" $branch_buffers]

# Move port registers to leaves near the register mean
# Port budgets count from the mean, so a port register that the tree clocks
# early or late spends budget. Each one that is further off than the
# tolerance is moved to the nearest leaf net of its own gated tree whose
# registers come out within half the tolerance of the mean.
set register_mean [register_mean_latency clk_core slow]
set register_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    if {[dict exists $corners slow]} {
        dict set register_latency [get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
    }
}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set values {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ ""} [[$iterm getInst] getName]]
        if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $register_latency $name]} {
            lappend values [dict get $register_latency $name]
        }
    }
    if {![llength $values]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaf_nets [list $net [tree_root $net] $x $y [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set port_cells [port_registers]
set port_insts {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $port_cells $name]} {
        dict set port_insts $name $inst
    }
}
set tolerance $::env(CTS_PORT_TOLERANCE)
set moved 0
set stranded 0
dict for {name inst} $port_insts {
    if {![dict exists $register_latency $name]} continue
    set latency [dict get $register_latency $name]
    if {abs($latency - $register_mean) <= $tolerance} continue
    set clock_iterm [$inst findITerm CLK]
    set root [tree_root [$clock_iterm getNet]]
    lassign [$inst getLocation] inst_x inst_y
    set best ""
    foreach entry $leaf_nets {
        lassign $entry net net_root x y leaf_latency
        if {$net_root ne $root || abs($leaf_latency - $register_mean) > $tolerance / 2.0} continue
        set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $leaf_latency]
        }
    }
    if {$best eq ""} {
        incr stranded
        report_line [format "port register %s at %.1f ps has no leaf near the mean below %s" $name $latency $root]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 0]
    incr moved
    report_line [format "port register %s moved from %.1f ps to %s (%.1f ps), %.1f um away" \
        $name $latency [[lindex $best 0] getName] [lindex $best 2] [microns [lindex $best 1]]]
}
report_line [format "port registers moved: %d, left without a leaf: %d" $moved $stranded]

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
report_line [format "trunk nets with the spacing rule: %d" $trunk_nets]

# Legalize the clock buffers
detailed_placement

# Read the constraints again with the tree built
# The port budgets now count from the mean arrival that the tree gives.
# The wires are estimated first, because at_mean_arrival picks its reference
# register when the constraints are read, from the delays of that moment.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
report_slack "tree"
report_latency "tree"
report_macro_latency "tree"
report_branches "tree" clk_core slow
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
report_slack "setup repair"

# Swap the clock gates that still miss their enable setup, and repair again
# Repair works on the worst path first and stops when it cannot improve it,
# so a failing gate left the paths behind it unrepaired.
if {[speed_up_failing_gates]} {
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
        -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp -max_utilization $::env(CTS_MAX_UTILIZATION)
    report_slack "gate repair"
}

# Repair hold without breaking setup
# Hold repair that was allowed to break setup put delay cells of over 100 ps
# at SS on paths of the window and on lsu_replay_ready, and those became the
# worst setup paths of the routed design.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(CTS_MAX_UTILIZATION)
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
