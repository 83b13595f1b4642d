# Hand-off constraints of one mode

source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEW_OUT)
file mkdir $views
read_db $out/13_final.odb
read_slow_liberty

# Read the constraints as sign-off reads them
set ::clock_tree_built 1
set ::budget_rev $::env(VIEW_BUDGET_REV)
read_sdc constraints/$mode.sdc

write_sdc -no_timestamp $views/$::env(DESIGN)_$mode.sdc
puts "views: $mode constraints written to $views"
