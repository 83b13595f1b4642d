# Corners and timing summaries

# Read Liberty at the slow and fast corners
# The macros have only a typical view, which serves both corners. The slow
# cell Liberty is read first, because it sets the units to ps and fF.
proc read_corner_liberty {} {
    define_corners slow fast
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# Print and keep one line of a stage report
proc report_line {text} {
    puts $::report_file $text
    puts $text
}

# Report setup and hold at both corners
proc report_slack {label} {
    foreach {corner side name} {slow max setup fast max setup slow min hold fast min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
        report_line [format "%-12s %-5s %-4s worst %8.1f ps  total %11.1f ps" $label $name $corner $worst $total]
    }
}

# Find the registers at the data ports
# Each port is followed through buffers and inverters to the flops that it
# feeds or that drive it.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(lsu|snoop|rob|reg)_} [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
                if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                    dict set found [string map {\\ ""} [$inst getName]] 1
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach other [$inst getITerms] {
                        set into [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$into} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# Report the latency spread of each clock at each corner
# A latency is the mean of early and late at a register clock pin, macros
# left out, as the port budgets count it. Port registers are those that an
# input port reaches or that reach an output port.
proc report_latency {label} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set port_cells [port_registers]
    dict for {clock pins} $latencies {
        foreach corner {slow fast} {
            set values {}
            set port_values {}
            dict for {pin corners} $pins {
                if {![dict exists $corners $corner]} continue
                set value [expr {[dict get $corners $corner] * 1e12}]
                lappend values $value
                if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                    lappend port_values $value
                }
            }
            if {![llength $values]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set deviation 0.0
            foreach value $port_values {
                set deviation [expr {max($deviation, abs($value - $mean))}]
            }
            report_line [format "%-12s latency %-8s %-4s min %6.1f mean %6.1f max %6.1f ps, %d registers, %d on ports within %.1f ps of the mean" \
                $label $clock $corner [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
                [llength $values] [llength $port_values] $deviation]
        }
    }
}

# Report the clock latency of each macro pin against the register mean
proc report_macro_latency {label} {
    set macros [::clock_arrival::macros]
    set all [::clock_arrival::latencies]
    dict for {clock pins} $all {
        dict for {pin corners} $pins {
            if {[get_property [$pin instance] ref_name] ni $macros} continue
            set text [format "%-12s macro %s" $label [get_full_name $pin]]
            dict for {corner value} $corners {
                append text [format "  %s %.1f ps" $corner [expr {$value * 1e12}]]
            }
            report_line $text
        }
    }
}

# Report slew and capacitance limits
# The fanout count is left out, because it crashes OpenSTA where no fanout
# limit is set.
proc report_limits {label} {
    report_line [format "%-12s max slew violations %d, max capacitance %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators
}

# Clock latency at one pin at one corner, in ps
# The latency is taken midway between early and late, as for the registers.
proc clock_latency {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    error "no clock arrives at $pin_name at the $corner corner"
}

# Mean register latency of one clock at one corner, in ps
proc register_mean_latency {clock corner} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict exists $corners $corner]} {
            lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    if {![llength $values]} {
        error "no register latency for $clock at the $corner corner"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Swap the clock gates on failing enable paths to SLVT
# A clock gate's clock pin sits early in the tree, and the ICGx1 cell of
# synthesis has an RVT enable setup of 80 ps at SS. The output data gate of
# the replay engine takes lsu_replay_ready in the same cycle, and at global
# route of a trial that path missed by 66 ps with the RVT gate and met by
# 8 ps with the SLVT one. Setup repair cannot make this swap, because the
# gates are barred from it, and it stalled on that path in the tree and
# global-route stages of every run up to F8 and G1. The swap moves the gate's
# branch a few ps, which the port register figures include.
proc speed_up_failing_gates {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} $master -> base vt]} continue
        set name [string map {\\ ""} [$inst getName]]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack >= 0} continue
        set faster [[ord::get_db] findMaster ${base}SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped
        report_line [format "clock gate %s from %s to %s, enable slack %.1f ps" $name $master ${base}SL $slack]
    }
    report_line [format "clock gates swapped to SLVT: %d" $swapped]
    return $swapped
}
