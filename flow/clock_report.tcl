# Clock slew report

# Report the slew at every pin of the clock nets
# OpenSTA gives the slew property in ps already, as the worst over the
# corners loaded. The limit is the one that the flow sets with
# set_max_transition -clock_path.
proc report_clock_slew {label} {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property [get_pins $name] slew_max]
            incr pins
            if {$slew > $::env(CTS_MAX_SLEW)} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
    }
    report_line [format "%-12s clock slew worst %.1f ps at %s, %d of %d clock pins over %s ps" \
        $label $worst $worst_pin $over $pins $::env(CTS_MAX_SLEW)]
}

# Find the net at the top of a clock branch
# The climb goes through tree buffers and inverters only, so it stops at the
# output of a clock gate or at a clock port.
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

# Report the register latency of each clock branch against the mean
# A branch is the tree below one clock gate, or the free tree below a port.
proc report_branches {label clock corner} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set port_cells [port_registers]
    set register_latency {}
    set total 0.0
    dict for {pin corners} $latencies {
        if {![dict exists $corners $corner]} continue
        set value [expr {[dict get $corners $corner] * 1e12}]
        dict set register_latency [get_full_name [$pin instance]] $value
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [dict size $register_latency]}]
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $register_latency $name]} continue
        set root [tree_root [$clock_iterm getNet]]
        dict lappend branches $root [list [dict get $register_latency $name] [dict exists $port_cells $name]]
    }
    dict for {root entries} $branches {
        set values {}
        set port_values {}
        foreach entry $entries {
            lassign $entry value on_port
            lappend values $value
            if {$on_port} {
                lappend port_values [expr {$value - $mean}]
            }
        }
        set text [format "%-12s branch %-50s %4d registers, %+6.1f to %+6.1f ps from the mean" $label $root \
            [llength $values] [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
        if {[llength $port_values]} {
            append text [format ", %d on ports %+6.1f to %+6.1f" [llength $port_values] \
                [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
        }
        report_line $text
    }
}
