set mode $::env(EXCEPTIONS_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(EXCEPTIONS_DEF)

# what each exception may cover
# A row is found by a pattern of the exception's own line. For a case analysis the pins are those that it
# holds constant at a check, those whose checks appear without it and the inputs of the arcs that it disables.
set scope {
    {*get_ports {rst_n ring_rst_n}*}
        {*/RESET_B u_core_reset.* u_ring_reset.*}
    {*u_config_req_sync.meta*}
        {u_config_ring.u_config_req_sync.meta*/D u_config_ring.u_status_req_sync.meta*/D}
    {*transfer_word*}
        {u_config_ring.cfg_enable*/D u_config_ring.cfg_rssi_log2*/D u_config_ring.cfg_block_beats*/D
         u_config_ring.cfg_coh_blocks*/D u_config_ring.cfg_tap_headroom*/D}
    {*u_config_ack_sync.meta*}
        {u_config_ring.u_config_ack_sync.meta*/D u_config_ring.u_loaded_sync.meta*/D u_config_ring.u_status_ack_sync.meta*/D}
    {*snapshot*}
        {u_config_ring.status_word*/D}
    {set_false_path -setup -from \[get_ports ?smp_valid *}
        {*/D */GATE u_report_queue.*/A_*}
    {set_false_path -setup -to \[get_ports ?fc_valid *}
        {fc_valid fc_data* rpt_valid rpt_data* cfg_so}
    {set_case_analysis ? \[get_ports scan_en\]}
        {*/SCE}
    {set_case_analysis ? \[get_ports scan_mode\]}
        {u_core_reset.u_bypass/* u_ring_reset.u_bypass/* */RESET_B */GATE}
}

# names of endpoint kinds, by pin
set groups {
    {^u_\w+_reset\.(meta|held)[^/]*/}   "reset-synchronizer flip-flops"
    {^u_\w+_reset\.u_bypass/}           "reset bypass muxes"
    {_sync\.meta[^/]*/D$}                "synchronizer first stages"
    {^u_config_ring\.cfg_(enable|rssi_log2|block_beats|coh_blocks|tap_headroom)\[[^/]*/D$} "configuration registers"
    {^u_config_ring\.status_word\[[^/]*/D$} "status-register flip-flops"
}

# constraints, with each exception recorded where it stands and the path exceptions held back
set exceptions {}
proc hold_back {command args} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [lindex [split [dict get $frame cmd]] 0] eq $command} {
            break
        }
    }
    set site "[file tail [dict get $frame file]]:[dict get $frame line]"
    set text [regsub -all {\s+} [dict get $frame cmd] " "]
    lappend ::exceptions [list $command $site $text $args]
    if {$command eq "set_case_analysis"} {
        eval [linsert $args 0 sta::set_case_analysis]
    }
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_clock_groups
                 set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense} {
    if {[info commands ::$command] ne ""} {
        rename ::$command {}
        interp alias {} ::$command {} hold_back $command
    }
}

set ::clock_tree_built 1
source $::env(EXCEPTIONS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(EXCEPTIONS_SPEF)] && $::env(EXCEPTIONS_SPEF) ne ""} {
    read_spef $::env(EXCEPTIONS_SPEF)
}

# The timer looks up the calling lines when it takes an exception and stops at a line of a proc that
# holds {*}, so the calls into it go through eval.
proc replay {commands} {
    foreach exception $::exceptions {
        lassign $exception command site text arguments
        if {$command in $commands} {
            eval [linsert $arguments 0 sta::$command]
        }
    }
}

# endpoint and check of every path end that the timer finds
proc checks {side {filter {}}} {
    set found {}
    foreach end [eval [concat [list find_timing_paths -path_delay $side -group_path_count 100000000] $filter]] {
        dict set found [$end pin] [$end check_role] 1
    }
    return $found
}

proc number {value} {
    while {[regsub {^(\d+)(\d{3})} $value {\1,\2} value]} {}
    return $value
}

proc kind {pin} {
    if {[$pin is_top_level_port]} {
        return [list "" "[sta::pin_direction $pin] ports" $pin]
    }
    set instance [$pin instance]
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    foreach {pattern noun} $::groups {
        if {[regexp $pattern [get_full_name $pin]]} {
            return [list $port $noun $instance]
        }
    }
    set cell [get_property $instance ref_name]
    if {[string match sg13g2_*dfr* $cell]} {
        set noun flip-flops
    } elseif {[string match sg13g2_*lgcp* $cell]} {
        set noun "clock gates"
    } elseif {[string match RM_IHPSG13_* $cell]} {
        set noun SRAMs
    } else {
        set noun "$cell cells"
    }
    return [list $port $noun $instance]
}

# such as "D of 2 synchronizer first stages", largest first
proc kinds {pins} {
    set members {}
    foreach pin $pins {
        lassign [kind $pin] port noun owner
        dict set members [list $port $noun] $owner 1
    }
    set parts {}
    dict for {key owners} $members {
        lassign $key port noun
        set text "[number [dict size $owners]] $noun"
        if {$port ne ""} {
            set text "$port of $text"
        }
        lappend parts [list [dict size $owners] $text]
    }
    join [lmap part [lsort -integer -decreasing -index 0 $parts] { lindex $part 1 }] ", "
}

proc roles {found} {
    set count {}
    dict for {pin checks} $found {
        foreach role [dict keys $checks] {
            dict incr count $role
        }
    }
    if {![dict size $count]} {
        return ""
    }
    return " ([join [lmap {role total} $count { format "%s %s" $role [number $total] }] {, }])"
}

proc allowed {text} {
    foreach {pattern pins} $::scope {
        if {[string match $pattern $text]} {
            return $pins
        }
    }
    return ""
}

# pins outside the row of an exception, or the whole list where no row fits
proc outside {text pins} {
    set allowed [allowed $text]
    if {$allowed eq ""} {
        return -code error "no row of the scope table matches it"
    }
    set stray {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![llength [lmap pattern $allowed { if {![string match $pattern $name]} continue; set pattern }]]} {
            lappend stray $name
        }
    }
    return $stray
}

set report [open $::env(EXCEPTIONS_REPORT) w]
set faults 0
proc line {text} {
    puts $::report $text
}
proc fault {site text} {
    line "$::mode $site FAIL $text"
    incr ::faults
}

# commands that the count does not follow
foreach exception $exceptions {
    lassign $exception command site text
    if {$command ni {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}} {
        fault $site "$command is not evaluated: $text"
    }
}

# path exceptions
# Delay limits cut no path but start some at unclocked inputs, so they are in place while each exception is
# counted. The count takes the exception's own side and, as the sign-off audit does, both sides for the scope.
replay {set_max_delay set_min_delay}
set matched_total 0
set covered_total 0
foreach exception $exceptions {
    lassign $exception command site text arguments
    if {$command ni {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
        continue
    }
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-comment"} {
            incr at
        }
    }
    if {$command eq "set_max_delay" || "-setup" in $arguments} {
        set side max
    } elseif {$command eq "set_min_delay" || "-hold" in $arguments} {
        set side min
    } else {
        set side min_max
    }
    if {[catch {
        set covered [checks $side $filter]
        set matched [checks min_max $filter]
    } message]} {
        fault $site "$command cannot be counted ($message): $text"
        continue
    }
    incr covered_total [dict size $covered]
    incr matched_total [dict size $matched]
    set summary "[number [dict size $covered]] endpoints[roles $covered], [number [dict size $matched]] matched on both sides"
    if {[dict size $matched]} {
        append summary ": [kinds [dict keys $matched]]"
    }
    if {[catch { outside $text [dict keys $matched] } stray]} {
        fault $site "$command $stray, $summary: $text"
    } elseif {[llength $stray]} {
        fault $site "$command $summary, of which [number [llength $stray]] lie beyond its scope, such as\
            [join [lrange $stray 0 2] {, }]: $text"
    } else {
        line "$mode $site pass $command: $summary"
    }
}
replay {set_false_path set_multicycle_path}
set timed [checks max]
set every [checks min_max]

# case analysis
# Each constant is lifted in turn. It counts the check pins that it holds constant, the checks that appear
# without it, and the endpoints of the paths through the arcs that it disables. Paths that keep their
# endpoint but change their delay or sense under a constant are not counted.
proc constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc iterate {iterator} {
    set found {}
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

proc held_cone {pin} {
    set waiting [$pin vertices]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting vertex]
        set pin [$vertex pin]
        if {[dict exists $seen $pin] || ![constant $pin]} {
            continue
        }
        dict set seen $pin 1
        foreach edge [iterate [$vertex out_edge_iterator]] {
            if {[$edge role] in {wire combinational}} {
                lappend waiting [$edge to]
            }
        }
    }
    dict keys $seen
}

foreach exception $exceptions {
    lassign $exception command site text arguments
    if {$command ne "set_case_analysis"} {
        continue
    }
    lassign $arguments value objects
    set pins [sta::get_port_pins_error objects $objects]
    set cone {}
    foreach pin $pins {
        lappend cone {*}[held_cone $pin]
    }

    set held {}
    set arcs {}
    set instances {}
    foreach pin $cone {
        set vertex [lindex [$pin vertices] 0]
        foreach edge [iterate [$vertex in_edge_iterator]] {
            if {[$edge role] in {setup hold recovery removal}} {
                dict set held $pin [$edge role] 1
            }
        }
        if {![$pin is_top_level_port]} {
            dict set instances [$pin instance] 1
        }
    }
    foreach instance [dict keys $instances] {
        foreach pin [iterate [$instance pin_iterator]] {
            if {[sta::pin_direction $pin] ni {input bidirect} || [constant $pin]} {
                continue
            }
            foreach edge [iterate [[lindex [$pin vertices] 0] out_edge_iterator]] {
                if {[$edge role] eq "combinational" && [$edge is_disabled_constant]} {
                    dict set arcs [list [$edge from_pin] [$edge to_pin]] 1
                }
            }
        }
    }

    eval [list unset_case_analysis $objects]
    set tied [lmap pin [dict keys $held] { if {![constant $pin]} continue; set pin }]
    set held [dict remove $held {*}$tied]
    set lifted [checks min_max]
    set appear {}
    dict for {pin checks} $lifted {
        foreach role [dict keys $checks] {
            if {![dict exists $every $pin $role]} {
                dict set appear $pin $role 1
            }
        }
    }
    set removed {}
    set through {}
    foreach arc [dict keys $arcs] {
        lassign $arc from to
        lappend through $from
        if {[catch { set removed [dict merge $removed [checks min_max [list -through $from -through $to]]] } message]} {
            fault $site "the paths through [get_full_name $from] cannot be counted ($message): $text"
        }
    }
    eval [linsert $arguments 0 sta::set_case_analysis]

    set touched [concat [dict keys $held] [dict keys $appear] $through]
    set affected [dict keys [dict merge $held $appear $removed]]
    set summary "[number [llength $affected]] endpoints; [number [dict size $held]] check pins held[roles $held]"
    if {[dict size $held]} {
        append summary " at [kinds [dict keys $held]]"
    }
    append summary "; [number [dict size $appear]] checks disabled otherwise[roles $appear]"
    if {[dict size $appear]} {
        append summary " at [kinds [dict keys $appear]]"
    }
    append summary "; [number [dict size $removed]] endpoints of paths through [number [dict size $arcs]] disabled arcs[roles $removed]"
    if {[dict size $removed]} {
        append summary " at [kinds [dict keys $removed]]"
    }
    if {[catch { outside $text $touched } stray]} {
        fault $site "set_case_analysis $stray, $summary: $text"
    } elseif {[llength $stray]} {
        fault $site "set_case_analysis $summary, of which [number [llength $stray]] pins lie beyond its scope, such as\
            [join [lrange $stray 0 2] {, }]: $text"
    } else {
        line "$mode $site pass set_case_analysis: $summary"
    }
}

line "$mode note: a constant that changes the delay or sense of a path but leaves it in place is not counted"
set count [llength $exceptions]
line "$mode total [number $count] exceptions: [number [dict size $timed]] timed endpoints (setup side),\
    [number $covered_total] covered by path exceptions on their own side, [number $matched_total] matched on both sides"
if {$faults} {
    line "$mode exceptions FAIL: $faults of $count"
} else {
    line "$mode exceptions pass: $count"
}
close $report
puts -nonewline [read [open $::env(EXCEPTIONS_REPORT)]]
if {$faults} {
    exit 1
}
