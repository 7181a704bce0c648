read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/floorplan/outline.def

source $::env(PDN_TCL)
pdngen

source flow/checks.tcl
check_macros
check_supplies -floorplanning

write_def $::env(FLOW_OUT)/floorplan.def
