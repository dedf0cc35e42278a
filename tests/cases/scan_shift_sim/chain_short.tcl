# ==============================================================================
# chain_short.tcl    Bypasses one flop of chain 5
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

# Flop 201 takes its scan input from flop 199, so flop 200 drops out of the shift
set flops [chain_flops [[$block findBTerm {scan_in[5]}] getNet] 202]
set scan_input [[lindex $flops 201] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $flops 199] findITerm QN] getNet]
