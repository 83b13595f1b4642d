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
