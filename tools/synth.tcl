set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top $::env(DESIGN_NAME)

set_thread_count $::env(FLOW_THREADS)

# libraries, the SRAMs last since the first sets the units
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# design and register rules
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

# SYNTH_EFFORT raises the mapping effort for a faster grade; unset, synthesis runs at its default effort
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 3 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
