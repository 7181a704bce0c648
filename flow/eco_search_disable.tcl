set out $::env(ECO_OUT)
source flow/session.tcl
read_def $::env(ECO_START)
source flow/supplies.tcl
source flow/checks.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set fanout_limit 8

# queries
# Synthesis appends the kind of flip-flop to a register's name after a dollar sign. The database keeps
# the backslashes that escape brackets in names, and the patterns here are matched without them.
proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$pattern\$*" [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc register {name} {
    set found [registers [string map {[ \\[ ] \\]} $name]]
    if {[llength $found] != 1} {
        error "[llength $found] registers are named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {inst point} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# the net nearest to an instance among those on a pin of a bank's registers, with room under the fanout limit
proc spare_net {bank pin anchor} {
    set best ""
    set best_distance 0
    set seen {}
    foreach inst [registers $bank] {
        if {$inst in $::added} {
            continue
        }
        set net [pin_net $inst $pin]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        if {[load_count $net] >= $::fanout_limit} {
            continue
        }
        set d [distance $anchor [centre $net]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no net on $pin of $bank has room for another load"
    }
    return $best
}

# The wire of other nets on the layers through which a cell's pins are reached, within a box: the
# x ranges that it covers in each row, widened by one pitch of the lowest routing layer on both sides.
# A wire or via landing that lies over a new cell's pins makes the router move that net to reach them.
proc covered {box rows_y height} {
    lassign $box bx0 by0 bx1 by1
    set tech [ord::get_db_tech]
    set access_layers [list [$tech findLayer Metal1] [$tech findLayer $::env(MIN_ROUTING_LAYER)]]
    set margin [[lindex $access_layers 1] getPitch]
    set covered [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set bounds [$wire getBBox]
        if {[$bounds xMax] < $bx0 || [$bounds xMin] > $bx1 || [$bounds yMax] < $by0 || [$bounds yMin] > $by1} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            if {[llength [lmap layer $layers {expr {$layer in $access_layers ? 1 : [continue]}}]] == 0} {
                continue
            }
            foreach y $rows_y {
                if {[$shape yMax] > $y && [$shape yMin] < $y + $height} {
                    dict lappend covered $y [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
                }
            }
        }
    }
    return $covered
}

# The nearest place on a run of fill cells, within a few rows of an anchor, that is wide enough for a
# cell and lies under no wire of another net on the layers of its pins. Its fill cells go, and the
# fill comes back around the new cell after routing.
proc free_place {width anchor} {
    lassign [$anchor getLocation] ax ay
    set reach [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set rows [dict create]
    set row_height 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($y - $ay) <= $reach && abs($x - $ax) <= 4 * $reach} {
            dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
            set row_height [[$inst getMaster] getHeight]
        }
    }
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set box [list [expr {$ax - 4 * $reach - $width}] [expr {$ay - $reach}] [expr {$ax + 5 * $reach}] [expr {$ay + 2 * $reach}]]
    set covered [covered $box [dict keys $rows] $row_height]
    set best ""
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set wires [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]
        set run_start -1
        set run_end -1
        set run {}
        foreach cell [concat $cells [list {-1 -1 {}}]] {
            lassign $cell x0 x1 inst
            if {$x0 == $run_end} {
                set run_end $x1
                lappend run $inst
                continue
            }
            for {set x $run_start} {$run_start >= 0 && $x + $width <= $run_end} {incr x $site} {
                set d [expr {abs($x - $ax) + abs($y - $ay)}]
                if {$best ne "" && $d >= [lindex $best 0]} {
                    continue
                }
                set free 1
                foreach span $wires {
                    if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $d $x $y $run]
                }
            }
            set run_start $x0
            set run_end $x1
            set run [list $inst]
        }
    }
    if {$best eq ""} {
        error "no run of fill near [$anchor getName] fits a cell [expr {$width}] wide clear of other wires"
    }
    lassign $best d x y run
    set orient [[lindex $run 0] getOrient]
    set removed 0
    foreach inst $run {
        lassign [$inst getLocation] x0
        set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
        if {$x1 > $x && $x0 < $x + $width} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    incr ::fill_removed $removed
    return [list $x $y $orient]
}

# the nets whose pins change lose their wires, and the new cells are listed
set touched {}
set added {}
proc touch {net} {
    if {[$net getName] ni [lmap n $::touched {$n getName}]} {
        lappend ::touched $net
    }
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

proc add_cell {master name anchor} {
    set master [[ord::get_db] findMaster $master]
    lassign [free_place [$master getWidth] $anchor] x y orient
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "$name could not be created"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name could not be created"
    }
    touch $net
    return $net
}

# anchors: the neighbouring bits of each bank
set config_anchor [register {u_config_ring.config_word[44]}]
set transfer_anchor [register {u_config_ring.transfer_word[44]}]
set flop_master [[$config_anchor getMaster] getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set fill_removed 0
global_route -start_incremental

# configuration register bit 45, reset to 0 by the ring reset, behind the bank's gate
set config_bit [add_cell $flop_master {u_config_ring.config_word\[45\]$_DFF_PN0_} $config_anchor]
set config_net [add_net {u_config_ring.config_word\[45\]}]
connect $config_bit D [pin_net [register {u_config_ring.ring[45]}] Q]
connect $config_bit Q $config_net
connect $config_bit CLK [spare_net {u_config_ring.config_word\[*\]} CLK $config_anchor]
connect $config_bit RESET_B [spare_net {u_config_ring.config_word\[*\]} RESET_B $config_anchor]
connect $config_bit SCE [spare_net {u_config_ring.config_word\[*\]} SCE $config_anchor]

# transfer register bit 45, without reset
set transfer_bit [add_cell $flop_master {u_config_ring.transfer_word\[45\]$_DFF_P_} $transfer_anchor]
set search_net [add_net {u_config_ring.transfer_word\[45\]}]
connect $transfer_bit D $config_net
connect $transfer_bit Q $search_net
connect $transfer_bit CLK [spare_net {u_config_ring.transfer_word\[*\]} CLK $transfer_anchor]
connect $transfer_bit RESET_B [spare_net {u_config_ring.transfer_word\[*\]} RESET_B $transfer_anchor]
connect $transfer_bit SCE [spare_net {u_config_ring.transfer_word\[*\]} SCE $transfer_anchor]

# coherent-block target forced to zero under the search disable
# A bit that resets to 1 is held as its complement, since the scan flip-flop resets only to 0,
# so zero is loaded there by forcing the input high.
foreach bit {0 1 2 3} {
    set register [register "u_config_ring.cfg_coh_blocks\[$bit\]"]
    set complement [string match {*$_DFF_PN1_} [$register getName]]
    set data [pin_net $register D]
    [$register findITerm D] disconnect
    touch $data
    set forced [add_net "eco_search_disable.coh_blocks_d_$bit"]
    if {$complement} {
        set gate [add_cell sg13g2_or2_1 "eco_search_disable.coh_blocks_or_$bit" $register]
        connect $gate A $data
        connect $gate B $search_net
        connect $gate X $forced
    } else {
        set gate [add_cell sg13g2_nor2b_1 "eco_search_disable.coh_blocks_nor_$bit" $register]
        connect $gate A $search_net
        connect $gate B_N $data
        connect $gate Y $forced
    }
    connect $register D $forced
}
global_connect

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# scan chains, traced from each scan input through buffers to the scan output
# Each link is the input pin on a flip-flop's output net that carries the chain towards the next one. Timing repair
# can put seven buffers and inverters between two flip-flops of a chain, so a hop may pass up to twelve.
proc chain_hop {net index depth} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq "scan_out\[$index\]"} {
            return [list end ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [list [$iterm getInst] $iterm]
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [chain_hop [$output getNet] $index [expr {$depth - 1}]]
                    if {[lindex $found 0] ne ""} {
                        return [list [lindex $found 0] $iterm]
                    }
                }
            }
        }
    }
    return [list "" ""]
}

proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set links {}
    while {1} {
        lassign [chain_hop $net $index 12] next link
        if {$next eq "end"} {
            return [list $flops $links]
        }
        if {$next eq ""} {
            error "chain $index stops at net [$net getName]"
        }
        if {[llength $flops] > 5000} {
            error "chain $index does not end"
        }
        lappend flops $next
        lappend links $link
        set net [pin_net $next Q]
    }
}

# A new flip-flop goes after a given flip-flop of the chain, or else after the nearest one that is not
# the chain's last, so that the scan output keeps its driver.
proc stitch {flop index {after ""}} {
    lassign [trace_chain $index] flops links
    set best [lsearch -exact $flops $after]
    if {$best < 0} {
        set best_distance 0
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            set d [distance [lindex $flops $i] [$flop getLocation]]
            if {$best < 0 || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
    }
    set link [lindex $links [expr {$best + 1}]]
    set net [$link getNet]
    $link disconnect
    touch $net
    connect $flop SCD $net
    $link connect [pin_net $flop Q]
    touch [pin_net $flop Q]
    return [list [[lindex $flops $best] getName] [[$link getInst] getName]]
}

# both new bits go into the ring clock's chain next to each other, which changes one net of the chain less
set ring_chain 8
set stitches [list [$config_bit getName] {*}[stitch $config_bit $ring_chain]]
lappend stitches [$transfer_bit getName] {*}[stitch $transfer_bit $ring_chain $config_bit]
set lengths {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    lappend lengths [llength [lindex [trace_chain $index] 0]]
}
puts "chain lengths $lengths"

# incremental route of the nets whose pins changed
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# fill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
check_fanout $fanout_limit
check_antennas -report_file $out/antenna.txt

# The constraints are read only now, so that the exceptions of the transfer word also take its new
# bit, as sign-off's reading of the final netlist does.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC_FILE)

# record of the change
set record [open $out/changes.txt w]
puts $record "fill cells removed: $fill_removed"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $record [format "added %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach {flop after before} $stitches {
    puts $record "stitched $flop after $after, before $before"
}
puts $record "nets rerouted: [llength $touched]"
foreach net $touched {
    puts $record "  [$net getName]"
}
puts $record "chain lengths $lengths"
close $record

write_def $out/eco.def
write_verilog $out/eco.v

# timing on the extracted wires, and the paths through the new cells
extract_parasitics -ext_model_file [file join [file dirname $::env(SETRC_FILE)] rcx_patterns.rules]
write_spef $out/eco.spef
read_spef $out/eco.spef
report_corners $out/summary.txt
set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $out/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $out/hold_$corner.txt
    report_checks -path_delay max -scenes $corner -through $new_pins \
        -group_path_count 10 -digits 3 > $out/new_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -through $new_pins \
        -group_path_count 10 -digits 3 > $out/new_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
hook after_route
