set design $::env(DESIGN_NAME)
set views $::env(FLOW_OUT)/views

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_OUT)/final/$design.def

# abstract
# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the whole die, so the top routes over it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlist without fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $views/$design.v

# parasitics
extract_parasitics -ext_model_file [file join [file dirname $::env(SETRC_FILE)] rcx_patterns.rules]
write_spef $views/work/nominal.spef

# The rules hold one nominal model. The corners take its capacitance 12% up (slow) and 12% down (fast) with the resistance
# unchanged, as the sign-off extraction does, so the views time as sign-off does.
proc scale_capacitance {from to factor} {
    set in [open $from]
    set out [open $to w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set section [lindex [split $line] 0]
            if {$section ne "*D_NET"} {
                puts $out $line
                continue
            }
        } elseif {$section ne "*CAP" || $line eq ""} {
            puts $out $line
            continue
        }
        set last [string last " " [string trimright $line]]
        set value [string trim [string range $line $last end]]
        puts $out "[string range $line 0 $last][format %.6g [expr {$value * $factor}]]"
    }
    close $in
    close $out
}

scale_capacitance $views/work/nominal.spef $views/${design}_slow.spef 1.12
scale_capacitance $views/work/nominal.spef $views/${design}_fast.spef 0.88
