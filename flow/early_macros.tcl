# SRAMs clocked ahead of the registers that capture their read data, for read paths that the SRAM's
# clock-to-output fills (specification, Speed grade 140 MHz). Their clock pins leave the tree before it is
# built. Afterwards a chain of buffers, fed from a tap of the built tree, drives them.

proc detach_early_macros {names} {
    set ::early_macro_pins {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "early macros: no instance $name"
        }
        set iterm [$inst findITerm A_CLK]
        $iterm disconnect
        lappend ::early_macro_pins $iterm
    }
}

# earliest clock arrival at the read registers beside each SRAM (rdata of its wrapper)
proc early_macro_capture {} {
    set arrivals {}
    foreach iterm $::early_macro_pins {
        set wrapper [regsub {\.[^.]+$} [[$iterm getInst] getName] ""]
        foreach pin [all_registers -clock_pins] {
            if {[string match "$wrapper.rdata*" [get_full_name $pin]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    if {![llength $arrivals]} {
        error "early macros: no read registers found beside the SRAMs"
    }
    return [lindex [lsort -real $arrivals] 0]
}

# The tap is the buffer of the free clk tree nearest to the SRAMs whose output rises with the clock at the wanted
# arrival, within 150 ps, and that drives at most six pins. A buffer of the ring_clk tree or behind a clock gate can
# arrive in that window too, so the tap's fan-in must hold clock buffers alone and start at the clk port. The
# trunk's arrivals move by about 0.1 ns from one netlist to the next, which a window of 100 ps did not always meet;
# the clock report holds the lead that results to its bounds after routing. One buffer stands beside the SRAMs and one every 350 um
# on the way back to the tap; each stage is taken as 0.17 ns.
proc attach_early_macros {lead report_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set stage_length [expr {350 * $units}]
    set stage_delay 0.17
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set capture [early_macro_capture]

    set xs {}
    set ys {}
    set loads {}
    foreach iterm $::early_macro_pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [get_pins [[$iterm getInst] getName]/A_CLK]
    }
    set mid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set half_period [expr {[get_property [get_clocks clk] period] / 2}]
    set tap {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 7} {
            continue
        }
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - $mid_x) + abs([lindex $location 1] - $mid_y)}]
        set stages [expr {max(1, int(ceil(double($distance) / $stage_length)))}]
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        set wanted [expr {$capture - $lead - $stages * $stage_delay}]
        if {$arrival eq "" || $arrival > $half_period || abs($arrival - $wanted) > 0.15} {
            continue
        }
        set sources [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat]
        if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne "clk"} {
            continue
        }
        set gated 0
        foreach cell [get_fanin -to [get_pins [$inst getName]/A] -only_cells -flat] {
            if {[get_full_name $cell] ne "" && ![string match sg13g2_buf_* [get_property $cell ref_name]]} {
                set gated 1
            }
        }
        if {$gated} {
            continue
        }
        if {$tap eq "" || $distance < $tap_distance} {
            set tap $inst
            set tap_distance $distance
            set tap_stages $stages
            set tap_arrival $arrival
            set tap_location $location
        }
    }
    if {$tap eq ""} {
        error "early macros: no tree buffer arrives [format %.3f $lead] ns and its chain ahead of [format %.3f $capture] ns"
    }

    # arrivals at the tap's other sinks, before the chain loads its net
    set tap_net [[$tap findITerm X] getNet]
    set others {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend others [list $pin [get_property $pin arrival_max_rise]]
        }
    }

    # chain from the SRAMs back to the tap
    foreach iterm $::early_macro_pins {
        $iterm connect $tap_net
    }
    set driven $loads
    for {set stage 0} {$stage < $tap_stages} {incr stage} {
        set share [expr {double($stage) / $tap_stages}]
        set x [expr {$mid_x + $share * ([lindex $tap_location 0] - $mid_x)}]
        set y [expr {$mid_y + $share * ([lindex $tap_location 1] - $mid_y)}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $driven \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name early_macro_clock -net_name early_macro_clock]
        set driven [get_pins [get_full_name $buffer]/A]
    }
    estimate_parasitics -placement

    set report [open $report_file w]
    puts $report [format "read registers: earliest clock arrival %.3f ns (slow corner, derated); lead asked %.3f ns" \
        $capture $lead]
    puts $report [format "tap: %s (%s), arrival %.3f ns, %.0f um from the SRAM clock pins, %d buffers" [$tap getName] \
        [[$tap getMaster] getName] $tap_arrival [expr {double($tap_distance) / $units}] $tap_stages]
    set shift 0
    foreach other $others {
        set shift [expr {max($shift, [get_property [lindex $other 0] arrival_max_rise] - [lindex $other 1])}]
    }
    puts $report [format "tap's other sinks: %d, arrival later by up to %.3f ns" [llength $others] $shift]
    foreach pin $loads {
        set arrival [get_property $pin arrival_max_rise]
        puts $report [format "%s: arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival [expr {$capture - $arrival}]]
    }
    close $report
    if {$shift > 0.025} {
        error "early macros: the chain delays the tap's other sinks by [format %.3f $shift] ns"
    }
}
