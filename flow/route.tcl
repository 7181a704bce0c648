set out $::env(FLOW_OUT)
source flow/session.tcl
read_def $out/cts.def
source flow/supplies.tcl
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
hook after_read

source flow/tracks.tcl

# The router can end with overflow and only warn, so the congestion report that it writes then stops the run.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global route overflows, see $report"
    }
}

# global route
source flow/layer_adjustments.tcl
set congestion $out/route/congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion
write_def $out/route/global.def
check_overflow $congestion
estimate_parasitics -global_routing
report_corners $out/route/global_timing.txt

# repair at global route
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_overflow $congestion
estimate_parasitics -global_routing
report_corners $out/route/repaired_timing.txt
write_def $out/route/repaired.def

# Detailed routing starts only on a design that is within 1% of the period at global route.
if {[sta::worst_slack -max] < -0.087 || [sta::worst_slack -min] < -0.05} {
    error "timing at global route: setup [sta::worst_slack -max] ns, hold [sta::worst_slack -min] ns"
}

# antennas
repair_antennas sg13g2_antennanp
detailed_placement
global_connect
check_antennas -report_file $out/route/antenna_global.txt
write_def $out/route/antenna.def

# detailed route
detailed_route -output_drc $out/route/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_def $out/route/detailed.def

# fill and supplies
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
check_fanout 8
check_antennas -report_file $out/route/antenna.txt
write_def $out/routed.def
write_verilog $out/routed.v

# extracted timing
extract_parasitics -ext_model_file [file join [file dirname $::env(SETRC_FILE)] rcx_patterns.rules]
write_spef $out/route/routed.spef
read_spef $out/route/routed.spef
report_corners $out/route/summary.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $out/route/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $out/route/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/route/limits.txt
hook after_route
