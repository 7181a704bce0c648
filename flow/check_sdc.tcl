set out $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $out/placed.def
read_sdc $::env(FLOW_SDC)
source $::env(SETRC_FILE)
estimate_parasitics -placement

# gaps in this mode, held against the other mode by the flow
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    > $out/place/setup_check_$mode.txt
report_worst_slack -max -digits 3 > $out/place/worst_slack_$mode.txt
