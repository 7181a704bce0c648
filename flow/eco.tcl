set out $::env(FLOW_OUT)
source flow/session.tcl
read_def $out/routed.def
source flow/supplies.tcl
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
hook after_read

# timing on the extracted wires
set rules [file join [file dirname $::env(SETRC_FILE)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $out/eco/routed.spef
read_spef $out/eco/routed.spef
report_corners $out/eco/before.txt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# repair round
# Only a design that misses setup, a limit or a hold margin of 80 ps is touched. With the bank clock gates the
# context SRAM's data inputs came out of routing 47 ps over their hold time at the fast corner, against 74 ps
# for release 1.0. Fill comes out first and goes back after the route.
set hold_margin 0.08
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin || $limits > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/eco/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_supplies
    check_antennas -report_file $out/eco/antenna.txt
    extract_parasitics -ext_model_file $rules
    write_spef $out/eco/eco.spef
    read_spef $out/eco/eco.spef
}
write_def $out/eco.def
write_verilog $out/eco.v

report_corners $out/eco/summary.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $out/eco/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $out/eco/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco/limits.txt
hook after_route
