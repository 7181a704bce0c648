read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
source $::env(SETRC_FILE)

# parasitics extracted from the routed wires, or estimated from the placement where no rules are given
if {[info exists ::env(CLOCK_RCX_RULES)] && $::env(CLOCK_RCX_RULES) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The tree is measured without the derates of the constraints, so that the skew is that of the tree alone.
unset_timing_derate
set_propagated_clock [all_clocks]

set report [open $::env(CLOCK_REPORT) w]
set failures 0

proc judge {report name value limit relation} {
    set pass [expr "$value $relation $limit"]
    puts $report [format "%-28s %9.3f %2s %7.3f  %s" $name $value $relation $limit [expr {$pass ? "pass" : "FAIL"}]]
    return [expr {!$pass}]
}

# SRAM clock pins that a speed grade clocks ahead of the registers on purpose
set early_pins {}
if {[info exists ::env(CLOCK_EARLY_PINS)]} {
    set early_pins $::env(CLOCK_EARLY_PINS)
}

# insertion delay and skew at the registers and SRAMs of each clock
foreach clock {clk ring_clk} {
    set port_net [get_nets -of_objects [get_ports $clock]]
    set latencies {}
    set untreed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] in $early_pins} {
            continue
        }
        lappend latencies [get_property $pin arrival_max_rise]
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $port_net]} {
            incr untreed
        }
    }
    if {![llength $latencies]} {
        error "clock report: $clock reaches no register"
    }
    set latencies [lsort -real $latencies]
    set minimum [lindex $latencies 0]
    set maximum [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    puts $report "$clock: [llength $latencies] registers and SRAMs, insertion delay min [format %.3f $minimum]\
        max [format %.3f $maximum] mean [format %.3f $mean] ns"
    if {$untreed} {
        puts $report "$clock: $untreed clock pins hang on the port net, so there is no clock tree  FAIL"
        incr failures
    }
    incr failures [judge $report "$clock insertion (ns)" $maximum $::env(MAX_CLOCK_INSERTION) <=]
    incr failures [judge $report "$clock skew (ns)" [expr {$maximum - $minimum}] $::env(MAX_CLOCK_SKEW) <=]
}

# lead of each early SRAM clock pin on the earliest arrival at the read registers beside it (rdata of its wrapper)
foreach name $early_pins {
    set pin [get_pins -quiet $name]
    set wrapper [regsub {\.[^.]+/[^/]+$} $name ""]
    set captures {}
    foreach register [all_registers -clock_pins] {
        if {[string match "$wrapper.rdata*" [get_full_name $register]]} {
            lappend captures [get_property $register arrival_max_rise]
        }
    }
    if {$pin eq "" || ![llength $captures]} {
        puts $report "$name: no such pin or no read registers beside it  FAIL"
        incr failures
        continue
    }
    set lead [expr {[lindex [lsort -real $captures] 0] - [get_property $pin arrival_max_rise]}]
    incr failures [judge $report "$name lead (ns)" $lead [lindex $::env(CLOCK_EARLY_LEAD) 0] >=]
    incr failures [judge $report "$name lead (ns)" $lead [lindex $::env(CLOCK_EARLY_LEAD) 1] <=]
}

# utilization of the core by cells and SRAMs, fill left out
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
incr failures [judge $report "utilization (%)" [expr {100 * $area / $core_area}] $::env(MIN_UTILIZATION) >=]

close $report
puts -nonewline [read [open $::env(CLOCK_REPORT)]]
if {$failures} {
    puts "clock report: $failures figures miss their targets"
    exit 1
}
puts "clock report: every figure meets its target"
