set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_OUT)/views

# One corner is loaded in each session, because with both loaded the fast model takes the slow clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    if {$corner eq "fast"} {
        set lib [lindex [glob [string map {slow_1p08V_125C fast_1p32V_m*} $lib]] 0]
    }
    read_liberty $lib
}
read_def $::env(FLOW_OUT)/final/$design.def

# functional constraints without the input drivers
# A driving cell would be counted into every arc of the model, and it names a cell of the slow library.
set source [open $::env(SDC_FILE)]
set constraints [open $views/work/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $views/work/model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 3 > $views/work/outputs_$corner.txt
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
