# ==============================================================================
# register_on_branch.tcl    Hangs one register on its leaf's parent net
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set leaf  [[[$clock getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set branch [[$leaf findITerm A] getNet]
    $clock disconnect
    $clock connect $branch
    puts "[$inst getName]/CLK moved to [$branch getName]"
    break
}
