# ==============================================================================
# chain_domain.tcl    Moves one chain-1 flop onto the clk_half tree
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

# Flop 150 of chain 1 (core) takes the clock net of the first flop of chain 6 (half)
set core_flop [lindex [chain_flops [[$block findBTerm {scan_in[1]}] getNet] 151] 150]
set half_flop [lindex [chain_flops [[$block findBTerm {scan_in[6]}] getNet] 1] 0]
set clock_pin [$core_flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$half_flop findITerm CLK] getNet]
