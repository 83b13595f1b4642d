# Checks on the placed design

source flow/common.tcl
read_db $out/7_place.odb
read_slow_liberty
set block [ord::get_db_block]
set failures 0

proc result {item passed figure} {
    upvar failures failures
    puts [format "%-28s %-4s %s" $item [expr {$passed ? "PASS" : "FAIL"}] $figure]
    if {!$passed} {
        incr failures
    }
}

# Read the constraints and keep what the reader reported
# Every warning counts as a failure here: the SDC must name only objects that
# exist, and the reader says so for a port, pin, cell, net or clock that
# matches nothing.
set ::budget_rev $::env(PLACE_BUDGET_REV)
set ::speed_grade $::env(PLACE_SPEED_GRADE)
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(PLACE_SDC)} message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_text]
if {$read_error} {
    lappend warnings "read_sdc stopped: $message"
}
result "sdc names" [expr {[llength $warnings] == 0}] "[llength $warnings] warnings while reading $::env(PLACE_SDC)"
foreach warning [lrange $warnings 0 9] {
    puts "    $warning"
}

# Look for endpoints and inputs without constraints
source $::env(KIT_RC)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops
set setup_text [sta::redirect_string_end]
set setup_lines [regexp -all -inline -line {^\S.*$} $setup_text]
result "constrained endpoints" [expr {[string trim $setup_text] eq ""}] "[llength $setup_lines] findings from check_setup"
foreach line [lrange [split [string trim $setup_text] "\n"] 0 9] {
    puts "    $line"
}

# Check the macro placement
# Each macro must be fixed inside the core, on the manufacturing grid, clear
# of the others, and with its M4 signal pins on M4 tracks.
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set m4 [[$block getTech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach {layer shape} [join [$iterm getGeometries]] {
            if {[$layer getName] ne "M4"} continue
            set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {($centre - $m4_first) % $m4_pitch} {
                lappend macro_faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
                break
            }
        }
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[$first getName] overlaps [$second getName]"
        }
    }
}
result "macro placement" [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
    "[llength $macros] macros, [llength $macro_faults] faults"
foreach fault [lrange $macro_faults 0 9] {
    puts "    $fault"
}

# Check the legality of the standard cells
set legal [expr {![catch {check_placement -verbose} message]}]
result "cell placement" $legal [expr {$legal ? "check_placement clean" : $message}]

# Check the supply connections
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result "supply pins" [expr {[llength $open_pins] == 0}] "[llength $open_pins] supply pins on no net"
foreach pin [lrange $open_pins 0 9] {
    puts "    $pin"
}
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message] && $message}]
    result "power grid $net" $connected [expr {$connected ? "check_power_grid clean" : "check_power_grid: $message"}]
}

if {$failures} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: all passed"
