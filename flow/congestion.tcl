set out $::env(FLOW_OUT)
source flow/session.tcl
read_def $out/cts.def
source flow/supplies.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/tracks.tcl
source flow/layer_adjustments.tcl

# first global route, before the rounds that remove overflow
# The report lists every crowded gcell edge, so the map shows where overflow starts.
global_route -verbose -congestion_iterations 0 -allow_congestion -congestion_report_file $out/congestion/crowded.rpt
