proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# The fast views lie beside the slow ones (cells at -40 C, SRAMs at -55 C).
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [lindex [glob [string map {slow_1p08V_125C fast_1p32V_m*} $lib]] 0]
}

proc report_corners {file} {
    set report [open $file w]
    foreach scene [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        puts $report [format "%s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" [$scene name] $setup $setup_tns $hold $hold_tns]
    }
    close $report
}

# The kit allows a fanout of 8, and nets held by case analysis, such as scan_en, escape the timer's own check.
proc check_fanout {limit} {
    set faults {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $limit} {
            lappend faults "[$net getName] ($loads)"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] nets drive more than $limit pins, such as [lrange $faults 0 4]"
    }
}
