# ==============================================================================
# half_root_delay.tcl    Puts six delay cells after the clk_half mux
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

foreach inst [$block getInsts] {
    if {[string match u_clkgen.u_mux_half.* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
        set mux $inst
    }
}

lassign [$mux getLocation] x y
set root [[$mux findITerm Y] getNet]
set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set net $root
for {set stage 0} {$stage < 6} {incr stage} {
    set delay [odb::dbInst_create $block $master half_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block half_delay_net_$stage]
    [$delay findITerm Y] connect $net
}
# The mux drives the fixed root buffer, which is dont_touch
foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
}
global_connect
