# Load-order checker constraints

# Stop unless the session counts in ps and fF, because every figure below is in the units of the
# ASAP7 cell libraries. The SRAM views are in ns and pF, and set the units when they are read first.
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15 || abs([sta::capacitance_ui_sta 1.0] - 1e-15) > 1e-18} {
    error "constraints: the session must count in ps and fF; read the cell libraries before the SRAM views"
}

# Check the mode and the budget revision
if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift}} {
    error "constraints: read func.sdc or shift.sdc, which set ::sdc_mode"
}
if {![info exists ::budget_rev]} {
    set ::budget_rev A
}
if {$::budget_rev ni {A B}} {
    error "constraints: ::budget_rev is '$::budget_rev', and must be A or B"
}

# Check the speed grade
if {![info exists ::speed_grade]} {
    set ::speed_grade 900
}
if {$::speed_grade ni {900 950}} {
    error "constraints: ::speed_grade is '$::speed_grade', and must be 900 or 950"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock clk_core
if {$::sdc_mode eq "func"} {
    set core_period [dict get {900 1111 950 1052} $::speed_grade]
} else {
    set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock clk_reg
set reg_period 10000
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 33 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Propagate both clocks once the tree is built
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view at every corner.
# An empty match would make this a global derate, so a missing view stops the read.
foreach macro_name {fakeram7_64x256 fakeregfile_64x64} {
    set macro_cells [get_lib_cells -quiet */$macro_name]
    if {![llength $macro_cells]} {
        error "constraints: no Liberty cell $macro_name is loaded"
    }
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# Port drivers and loads
# The hand-off timing views are written without drivers, because the view
# writer counts the clock port's driving cell into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Hold scan_en at 0 in func, where every flop takes its functional input and each clock gate
# follows its enable, and at 1 in shift, where every chain shifts and the clock gates are forced on.
set_case_analysis [dict get {func 0 shift 1} $::sdc_mode] [get_ports scan_en]

# Port budgets in ps, input and output alike
# The 950 MHz grade keeps the shares of the period that the 900 MHz budgets
# give: LSU 55% in rev A and 65% in rev B, snoop 45% and 50%, retire 40%.
if {$::sdc_mode eq "func" && $::speed_grade == 900} {
    set port_budget(lsu)   [dict get {A 611 B 722} $::budget_rev]      ;# vector LSU
    set port_budget(snoop) [dict get {A 500 B 556} $::budget_rev]      ;# snoop channels
    set port_budget(rob)   444                                         ;# retire and flush
    set port_budget(reg)   4000                                        ;# register port
} elseif {$::sdc_mode eq "func"} {
    set port_budget(lsu)   [dict get {A 578.6 B 683.8} $::budget_rev]  ;# vector LSU
    set port_budget(snoop) [dict get {A 473.4 B 526.0} $::budget_rev]  ;# snoop channels
    set port_budget(rob)   420.8                                       ;# retire and flush
    set port_budget(reg)   4000                                        ;# register port
} else {
    set port_budget(lsu)   [expr {0.40 * $core_period}]
    set port_budget(snoop) [expr {0.40 * $core_period}]
    set port_budget(rob)   [expr {0.40 * $core_period}]
    set port_budget(reg)   [expr {0.40 * $reg_period}]
}
set port_budget(scan_core) [expr {0.40 * $core_period}]           ;# scan, clk_core chains
set port_budget(scan_reg)  [expr {0.40 * $reg_period}]            ;# scan, clk_reg chain

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Take each corner's own reference register in a session with both corners
# Sign-off times one corner a session against the register nearest that
# corner's mean, while at_mean_arrival, given both corners, takes one register
# for both. OpenSTA takes one reference pin a delay, so the maximum delays
# count from the register nearest the slow corner's mean and the minimum
# delays from the one nearest the fast corner's, where setup and hold bind.
proc corner_reference {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        return [list -clock $name]
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set off [expr {abs([dict get $rising $name $corner] - $mean)}]
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "constraints: $name reaches no register on a rising edge at the $corner corner"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list -clock $name -reference_pin $pin]
}
proc port_reference {clock} {
    if {![sta::multi_scene]} {
        set words [at_mean_arrival $clock]
        return [dict create max $words min $words]
    }
    if {[lsort [sta::scenes]] ne {fast slow}} {
        error "constraints: a session with several corners must name them slow and fast, not [sta::scenes]"
    }
    return [dict create max [corner_reference $clock slow] min [corner_reference $clock fast]]
}
set core_outside [port_reference clk_core]
set reg_outside [port_reference clk_reg]

# Set an interface's budget on its inputs and outputs
# The minimum delay is added beside the maximum only where the two count
# from different registers, so that a session of one corner reads one delay.
proc set_port_budget {patterns outside budget} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
        error "constraints: no port matches $patterns"
    }
    set max_words [dict get $outside max]
    set min_words [dict get $outside min]
    set add [expr {$max_words eq $min_words ? {} : {-add_delay}}]
    if {[llength $inputs]} {
        set_input_delay {*}$max_words -max $budget $inputs
        set_input_delay {*}$min_words -min 0 {*}$add $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$max_words -max $budget $outputs
        set_output_delay {*}$min_words -min 0 {*}$add $outputs
    }
}

# Vector LSU: intake, squash and replay
set_port_budget lsu_* $core_outside $port_budget(lsu)

# Snoop channels
set_port_budget snoop_* $core_outside $port_budget(snoop)

# Retire and flush from the vector ROB
set_port_budget rob_* $core_outside $port_budget(rob)

# Register port
set_port_budget reg_* $reg_outside $port_budget(reg)

# Scan ports, chains 0 to 7 on clk_core and chain 8 on clk_reg
set core_scan_ports {scan_en}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_scan_ports $core_outside $port_budget(scan_core)
set_port_budget {scan_in[8] scan_out[8]} $reg_outside $port_budget(scan_reg)

# Crossings between clk_reg and clk_core

# Bound clk_reg to clk_core at one clk_core period. The held address and write data change only at
# the clk_reg edge that raises the request, and the request takes two clk_core edges through its
# synchronizer before they are sampled, so data that settles within one period is stable for at
# least another period when it is captured.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Drop hold from clk_reg to clk_core, because the held data and the synchronized request set the capture edge.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bound clk_core to clk_reg at one clk_reg period. The held read data change only at the clk_core
# edge that raises the acknowledge, and the acknowledge takes two clk_reg edges through its
# synchronizer before the read data are sampled, so the same margin of one receiving period holds.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Drop hold from clk_core to clk_reg, because the held data and the synchronized acknowledge set the capture edge.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset inputs

# Give both resets an input delay on no clock, so that check_setup finds them constrained while
# the bounds below, and no clock edge, time them.
set_input_delay 0 [get_ports {rst_core_n rst_reg_n}]

# Time paths through the clear pins of the reset synchronizers. OpenSTA leaves these arcs out unless
# told, and without them the bounds below would not reach the flops that the synchronized resets clear.
set ::sta_preset_clear_arcs_enabled 1

# Bound rst_core_n at one clk_core period. It closes the gates of the ready and valid outputs
# directly, so the bound less each output's budget holds that path, and a reset one period ahead of
# an edge stops every transfer at that edge. Through its synchronizer's clear pin the bound also
# holds the synchronous resets of the core's flops.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]

# Drop hold from rst_core_n. Its release is retimed by the two synchronizer stages, and it opens the
# output gates while the flops behind them are still cleared.
set_false_path -hold -from [get_ports rst_core_n]

# Bound rst_reg_n at one clk_reg period, for the same reason as rst_core_n, on reg_ack.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]

# Drop hold from rst_reg_n, for the same reasons as rst_core_n.
set_false_path -hold -from [get_ports rst_reg_n]
