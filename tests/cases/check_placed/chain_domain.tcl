# ==============================================================================
# chain_domain.tcl    Joins the last chain onto the end of the first
# ==============================================================================

set block [ord::get_db_block]

# First flop of chain 15, behind scan_in[15]
set first ""
foreach iterm [[[$block findBTerm {scan_in[15]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first $iterm }
}

# Flop that drives scan_out[0]
set last_output [[[$block findBTerm {scan_out[0]}] getNet] getFirstOutput]

$first disconnect
$first connect [$last_output getNet]
