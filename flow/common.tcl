# Stage setup

set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)

# The kit Liberty has timing groups on output pins, which OpenSTA reports
# line by line and ignores.
suppress_message STA 1212

# Liberty at the slow corner, macros with their only view
proc read_slow_liberty {} {
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Macro instances of one master, ordered by the bank index in their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            error "no bank index in the name of [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
