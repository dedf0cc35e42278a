# ==============================================================================
# chain_broken.tcl    Leaves the scan input of one chain-3 flop open
# ==============================================================================

set block [ord::get_db_block]

# The scan flop whose SI a net reaches, directly or through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
            set onward [next_flop [[$inst findITerm Y] getNet]]
            if {$onward ne ""} { return $onward }
        }
    }
    return ""
}

proc chain_flops {net count} {
    set flops {}
    set flop [next_flop $net]
    while {$flop ne "" && [llength $flops] < $count} {
        lappend flops $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    return $flops
}

set flop [lindex [chain_flops [[$block findBTerm {scan_in[3]}] getNet] 101] 100]
[$flop findITerm SI] disconnect
