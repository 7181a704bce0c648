set out $::env(FLOW_OUT)
source flow/session.tcl
read_def $out/placed.def
source flow/supplies.tcl
source flow/checks.tcl

read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
hook after_read

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_4 -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Later repairs may take a port buffer out again (rst_n lost its own), so each is kept.
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
detailed_placement

# clock trees
# The kit limits every output to a fanout of 8, clock nets included, so no cluster may be larger.
# Limits that only the tree builder of the tool in use takes come from the hook.
set cts_args {}
hook before_cts

# EARLY_MACROS names SRAMs that a speed grade clocks ahead of the registers by EARLY_MACRO_LEAD ns
set early_macros {}
if {[info exists ::env(EARLY_MACROS)]} {
    set early_macros $::env(EARLY_MACROS)
}
if {[llength $early_macros]} {
    source flow/early_macros.tcl
    detach_early_macros $early_macros
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$cts_args
if {[llength $early_macros]} {
    attach_early_macros $::env(EARLY_MACRO_LEAD) $out/cts/early_macros.txt
}
report_cts -out_file $out/cts/cts.txt

# port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# limits after the tree
estimate_parasitics -placement
repair_design

# setup and hold at both corners
# The SRAM inputs need hold delay at the slow corner too, so the margin covers both.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement
check_fanout 8
write_def $out/cts.def

check_supplies
estimate_parasitics -placement
report_corners $out/cts/summary.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $out/cts/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $out/cts/hold_$corner.txt
}
report_clock_skew -digits 3 > $out/cts/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts/limits.txt
hook after_cts
