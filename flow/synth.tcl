# Synthesis
yosys -import

set top $::env(DESIGN)
set out $::env(FLOW_OUT)

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SYNTH_LIBERTY) {
    lappend liberty -liberty $lib
}
set slang_args [list --top $top --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
}

# Read the cells and macros as black boxes
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty -lib $lib
}

# List the synchronizer instances
# The RTL reaches the synchronizer and reset flops only through these two
# wrappers, so the scan swap finds the flops to leave alone from this list.
read_slang {*}$slang_args --blackboxed-module sync_cell --blackboxed-module reset_sync {*}$::env(RTL_FILES)
set listing [open $out/1_synth_synchronizers.txt w]
foreach module {reset_sync sync_cell} {
    foreach line [split [tee -q -s result.string select -list t:$module] "\n"] {
        if {[regexp "^$top/(.+)$" [string trim $line] -> path]} {
            puts $listing "$module $path"
        }
    }
}
close $listing
design -reset

# Elaborate
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty -lib $lib
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map to generic gates
# The early ABC pass and the full-adder map are left out, so that the final
# ABC run maps adders as plain logic for delay. Large ASAP7 blocks mapped to
# the full-adder cells have missed timing.
# Map the register arrays to flops word by word
# Left to synth, memory_share merges neighbouring words into wider ones in a
# few window groups, so that the flop names no longer follow the RTL's
# entries and the netlist cannot be matched to the RTL register by register.
yosys proc
memory_collect
memory_map
opt_clean

synth -top $top -flatten -noabc
opt_clean -purge

# Name the flops after their registers
# A flop takes the name of the wire that it drives. Where a register leaves
# its module, that can be the name of the port it drives in another instance.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops, then logic for delay at the clock period
dfflibmap -liberty $::env(SYNTH_SEQ_LIBERTY) {*}$dont_use
opt
setundef -zero
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_CLOCK_PS)
opt_clean -purge

# Tie constants and split buses
hilomap -singleton -locell {*}$::env(SYNTH_TIE_LOW) -hicell {*}$::env(SYNTH_TIE_HIGH)
opt_clean -purge

# Buffer outputs that share a net
# Lanes that present the same word drive several output ports from one flop.
# Without a buffer each such port is an assign in the netlist, which the
# placer reads as one net with several ports.
insbuf -buf {*}$::env(SYNTH_PORT_BUFFER)

# Check and write
tee -o $out/1_synth_check.txt check -mapped
check -assert -mapped
tee -q -o $out/1_synth_stat.json stat -json {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
