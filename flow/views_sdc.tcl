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
set ::speed_grade $::env(VIEW_SPEED_GRADE)
read_sdc constraints/$mode.sdc

# Name the functional constraints by their grade
set view_name $::env(DESIGN)_$mode
if {$mode eq "func"} {
    set view_name $::env(DESIGN)_$::speed_grade\_$mode
}
write_sdc -no_timestamp $views/$view_name.sdc
puts "views: $view_name written to $views"
