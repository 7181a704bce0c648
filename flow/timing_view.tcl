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
set derates {}
foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* $line]} {
        continue
    }
    puts $constraints $line
    if {[string match set_timing_derate* $line]} {
        lappend derates [lrange $line 1 end]
    }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $views/work/model_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

set report [open $views/work/ports_$corner.txt w]
puts $report "# routed timing of $design at the $corner corner, by port; times in ns, capacitance in pF"
foreach derate $derates {
    puts $report "derate $derate"
}

# ports without a clocked check
# The resets are bounded by set_max_delay alone. The model would turn the recovery check behind that bound into a
# setup arc against the clock, so a port whose every path ends in a path delay gets no check in the model.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set bounded {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $report "untimed [get_full_name $port] no path"
        continue
    }
    set delays [lmap end $ends { $end is_path_delay }]
    if {0 ni $delays} {
        set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
        puts $report [format "unchecked %s set_max_delay, slack %.4f" [get_full_name $port] [expr {$slack * 1e9}]]
        lappend bounded [get_full_name $port]
    }
}
foreach port [all_outputs] {
    if {![llength [find_timing_paths -to $port -path_delay max]]} {
        puts $report "untimed [get_full_name $port] no path"
    }
}

# reset arcs
# The timer takes no path through a clear pin unless asked to, so a second model is written with those arcs on, and
# only its arcs from the resets to the outputs are kept. Its other arcs are wrong, because the clear pins also carry the
# resets on to data pins and each synchronizer's clock edge on to the outputs, while a synchronizer's output falls only
# with its reset pin.
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name ${design}_$corner $views/work/resets_$corner.lib
set sta_preset_clear_arcs_enabled 0

# model without the resets
if {[llength $bounded]} {
    set_false_path -from [get_ports $bounded]
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# reset arcs into the model
# Each arc from a reset goes into its output pin, and the templates that it uses come along under names of their own.
set source [open $views/work/resets_$corner.lib]
set templates {}
set arcs {}
set template ""
set pin ""
set group {}
foreach line [split [read $source] "\n"] {
    if {[regexp {^  lu_table_template\((\S+)\) \{$} $line -> template]} {
        dict set templates $template {}
    }
    if {$template ne ""} {
        dict lappend templates $template [string map {lu_table_template( lu_table_template(reset_} $line]
        if {$line eq "  \}"} {
            set template ""
        }
        continue
    }
    regexp {^    pin\("(.+)"\) \{$} $line -> pin
    if {$line eq "      timing() \{"} {
        set group [list $line]
    } elseif {[llength $group]} {
        lappend group [regsub {\((template_\d+)\) \{$} $line "(reset_\\1) \{"]
    }
    if {$line eq "      \}" && [llength $group]} {
        if {[regexp {related_pin : "([^"]+)";} [join $group] -> related] && $related in $bounded} {
            dict lappend arcs $pin {*}$group
        }
        set group {}
    }
}
close $source

set source [open $views/${design}_$corner.lib]
set model [split [read $source] "\n"]
close $source
set merged {}
set pin ""
foreach line $model {
    if {[string match "  cell (*" $line]} {
        foreach name [lsort -unique [regexp -all -inline {reset_template_\d+} [dict values $arcs]]] {
            lappend merged {*}[dict get $templates [string range $name 6 end]]
        }
    }
    regexp {^    pin\("(.+)"\) \{$} $line -> pin
    if {$line eq "    \}"} {
        if {[dict exists $arcs $pin]} {
            lappend merged {*}[dict get $arcs $pin]
        }
        set pin ""
    }
    lappend merged $line
}
set target [open $views/${design}_$corner.lib w]
puts -nonewline $target [join $merged "\n"]
close $target

# resets' exceptions lifted for their figures
# The constraints leave the resets' early paths untimed, but the model holds them as early arcs.
if {[llength $bounded]} {
    unset_path_exceptions -from [get_ports $bounded]
}

# port figures at the slews and loads in force
# Checks are given as the model gives them, from the port and the clock pin, without uncertainty or reconvergence credit.
# Delays and insertion keep the derates of the constraints, which the top applies to the model's arcs.
proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc port_slew {port transition side} {
    ns [sta::time_ui_sta [get_property $port slew_${side}_$transition]]
}

proc report_ports {report point} {
    foreach clock [all_clocks] {
        set clock_port [lindex [get_property $clock sources] 0]
        set clock_name [get_full_name $clock_port]
        set clock_slew [port_slew $clock_port rise max]

        foreach port [all_inputs] {
            if {[get_full_name $port] in $::clock_ports || [get_full_name $port] in $::bounded} {
                continue
            }
            foreach transition {rise fall} {
                foreach {check side} {setup max hold min} {
                    set worst ""
                    foreach end [find_timing_paths -${transition}_from $port -rise_to $clock -path_delay $side \
                                     -group_path_count 10000 -endpoint_path_count 1] {
                        if {[$end is_path_delay]} {
                            continue
                        }
                        set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
                        set data [expr {[$end data_arrival_time] - $start}]
                        set value [expr {$check eq "setup" ? $data - [$end target_clk_delay] + [$end margin]
                                         : [$end target_clk_delay] + [$end margin] - $data}]
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        puts $report "$point ${check}_rising [get_full_name $port] $clock_name $transition - $clock_slew\
                            [port_slew $port $transition $side] [ns $worst]"
                    }
                }
            }
        }

        foreach port [all_outputs] {
            set load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
            foreach transition {rise fall} {
                foreach {side early_late} {max late min early} {
                    set ends [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $side]
                    if {[llength $ends]} {
                        set arrival [expr {[[lindex $ends 0] data_arrival_time] - [lindex [$clock waveform] 0]}]
                        puts $report "$point rising_edge [get_full_name $port] $clock_name $transition $early_late $clock_slew\
                            $load [ns $arrival]"
                        puts $report "$point transition [get_full_name $port] $clock_name $transition $early_late $clock_slew\
                            $load [port_slew $port $transition $side]"
                    }
                }
            }
        }

        # insertion from the clock pin to the registers and macros, as report_clock_latency gives it
        sta::with_output_to_variable latency [list report_clock_latency -clocks $clock -digits 6]
        set transition ""
        foreach line [split $latency "\n"] {
            if {[regexp {^(rise|fall) -> } $line -> transition]} {
                continue
            }
            if {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late] && $transition ne ""} {
                set slew [port_slew $clock_port $transition max]
                puts $report "$point min_clock_tree_path $clock_name - $transition early $slew - $early"
                puts $report "$point max_clock_tree_path $clock_name - $transition late $slew - $late"
                set transition ""
            }
        }

        puts $report "$point minimum_period $clock_name - - - $clock_slew - [ns [sta::find_clk_min_period $clock 0]]"
    }
}

# reset to output, from the falling reset pin
proc report_resets {report point} {
    set ::sta_preset_clear_arcs_enabled 1
    foreach name $::bounded {
        set reset [get_ports $name]
        foreach transition {rise fall} {
            foreach {side early_late} {max late min early} {
                set slew [port_slew $reset fall $side]
                foreach end [find_timing_paths -fall_from $reset -${transition}_to [all_outputs] -path_delay $side -unconstrained \
                                 -group_path_count 10000 -endpoint_path_count 1] {
                    set port [get_ports [get_full_name [$end pin]]]
                    set load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
                    set start [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
                    puts $report "$point combinational [get_full_name $port] $name $transition $early_late $slew $load\
                        [ns [expr {[$end data_arrival_time] - $start}]]"
                    puts $report "$point transition [get_full_name $port] $name $transition $early_late $slew $load\
                        [port_slew $port $transition $side]"
                }
            }
        }
    }
    set ::sta_preset_clear_arcs_enabled 0
}

report_ports $report constrained
report_resets $report constrained

# a second point inside the model's tables
set_input_transition 0.2 [all_inputs]
set_load 0.1 [all_outputs]
report_ports $report inside
report_resets $report inside

close $report
