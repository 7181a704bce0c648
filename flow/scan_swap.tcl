set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flip-flop becomes the scan flip-flop under its own name, with its pins joined by name.
# dbInst swapMaster refuses masters with other pin counts, so each cell is made anew.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master getName] in [list $::env(SCAN_FLOP) $::env(CLOCK_GATE_CELL)]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan swap: $name has a pin $pin that $::env(SCAN_FLOP) lacks"
        }
        $iterm connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"
