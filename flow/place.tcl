set out $::env(FLOW_OUT)

proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $out/floorplan.def
source flow/supplies.tcl
source flow/checks.tcl

# scan flip-flops
source flow/scan_swap.tcl
write_def $out/scan.def

# The constraints are read after the swap because exceptions that name a replaced flip-flop would be dropped.
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
hook after_read

# global placement
# The placer judges congestion by a global route with the router's layer adjustments. It swells cells where the
# demand passes 80% of the capacity, so that the layout keeps room for later repairs; at the default of 100% the
# cells crowded west of the front end and round capture buffer B, and global routing cleared its overflow only in
# its extra rounds.
# PLACE_ROUTABILITY_TARGET lowers that share for a layout with denser logic; unset, it is 80%.
set routability_target 0.8
if {[info exists ::env(PLACE_ROUTABILITY_TARGET)] && $::env(PLACE_ROUTABILITY_TARGET) ne ""} {
    set routability_target $::env(PLACE_ROUTABILITY_TARGET)
}
source flow/layer_adjustments.tcl
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $::env(PLACE_DENSITY)
write_def $out/global.def

# scan chains by location
source flow/scan_stitch.tcl
write_def $out/stitched.def

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
write_def $out/placed.def
write_verilog $out/placed.v

# checks and timing at the slow corner
check_macros
check_supplies
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $out/place/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 50 -digits 3 > $out/place/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place/limits.txt
set summary [open $out/place/summary.txt w]
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "cells [llength [[ord::get_db_block] getInsts]], design area [format %.0f [expr {[rsz::design_area] * 1e12}]] um2"
close $summary
