# ==============================================================================
# chain_domain.tcl    Joins the last chain onto the end of the first
# ==============================================================================

set block [ord::get_db_block]

# Scan ports have buffers, so each net is followed through them
proc past_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [past_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $net
}

# First flop of chain 15, behind scan_in[15]
set first ""
foreach iterm [[past_buffers [[$block findBTerm {scan_in[15]}] getNet]] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first $iterm }
}

# Flop that drives scan_out[0], ahead of its port buffer
set output_net [[$block findBTerm {scan_out[0]}] getNet]
set driver [[$output_net getFirstOutput] getInst]
while {[string match BUF* [[$driver getMaster] getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}

$first disconnect
$first connect [[$driver findITerm QN] getNet]
