set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer
}

proc is_inverter {inst} {
    get_property [get_lib_cells [[$inst getMaster] getName]] is_inverter
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# the port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# the flip-flop or tie cell behind a net, through buffers and inverters
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {!([is_buffer $inst] || [is_inverter $inst]) || $input eq "NULL"} {
            return $inst
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# flip-flops by clock port
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend flops $domain($inst) $inst
    }
}
if {[lsort [dict keys $flops]] ne {clk ring_clk}} {
    error "scan stitch: flip-flops are clocked by [dict keys $flops], not by clk and ring_clk alone"
}

# A synchronizer's first stage takes its D from another clock, or from a tie cell in reset_sync,
# through buffers and inverters, since registers that reset to 1 hold their complement.
# It is stitched right before its second stage, so that no chain ends on it and its Q feeds that stage alone.
set leads {}
foreach inst [concat {*}[dict values $flops]] {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        continue
    }
    set crossing [expr {[info exists domain($source)] && $domain($source) ne $domain($inst)}]
    set tied [string match *tie* [[$source getMaster] getName]]
    set output [[$inst findITerm Q] getNet]
    if {!($crossing || $tied) || $output eq "NULL"} {
        continue
    }
    set loads [loads_of $output]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        dict set leads [[lindex $loads 0] getInst] $inst
        set first_stage($inst) 1
    }
}

# chains in serpentine order over bands of eight rows
set band [expr {round(8 * 3.78 * $dbu)}]
set chains {}
set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
foreach {port count first} [list clk $clk_chains 0 ring_clk 1 $clk_chains] {
    set keyed {}
    foreach inst [dict get $flops $port] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        if {[info exists first_stage($inst)]} {
            continue
        }
        set run [list $inst]
        while {[dict exists $leads [lindex $run 0]]} {
            set run [linsert $run 0 [dict get $leads [lindex $run 0]]]
        }
        lappend order {*}$run
    }

    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * [llength $order] / $count}]
        while {$end < [llength $order] && [info exists first_stage([lindex $order $end-1])]} {
            incr end
        }
        dict set chains [expr {$first + $chain}] [lrange $order $start $end-1]
        set start $end
    }
}

# wiring: scan_in[i], SCD to Q along the chain, the last Q to the driver of scan_out[i]
set lengths {}
dict for {chain members} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of $port_net]] > 0} {
        error "scan stitch: scan_out\[$chain\] is not driven by a buffer of its own"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    lappend lengths [llength $members]
}

# tie cells that drove the scan outputs and now drive nothing
foreach inst [$block getInsts] {
    if {[string match *tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
}
puts "scan stitch: [llength [dict keys $leads]] synchronizer pairs, chain lengths $lengths"
