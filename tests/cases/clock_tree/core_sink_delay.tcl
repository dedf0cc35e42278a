# ==============================================================================
# core_sink_delay.tcl    Puts eight delay cells ahead of one core flop
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# The first scan flop whose clock comes from the core clock mux
proc on_core_tree {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        if {[string match u_clkgen.u_mux_core.* [$source getName]]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$source getMaster] getName]]} { return 0 }
        set iterm [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [on_core_tree $inst]} {
        set flop $inst
        break
    }
}

lassign [$flop getLocation] x y
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
    set delay [odb::dbInst_create $block $master clock_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_net_$stage]
    [$delay findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
