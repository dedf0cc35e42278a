# ==============================================================================
# clock_sinks.tcl    Clock sinks on a branch of a tree moved to a leaf
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
load_stage 13_vt_eco

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Threshold swaps change no wire, so the reroute's extraction still holds
foreach corner {slow fast} {
    read_spef -corner $corner $build/12_reroute.spef
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Sinks to move
# ------------------------------------------------------------------------------

# Clock-tree synthesis can leave a register on a branch net, beside the leaf
# buffers that the branch drives. In r16 u_channelizer.u_obs.boxcar_down_q[17]
# hung at the far end of the 21 fF branch clknet_3_0_0_u_channelizer.mix_clk,
# 50 um from its driver, and sign-off read 84.5 ps of clock slew at TT there
# (limit 60 ps). Each clock pin on a net that also feeds a clock buffer, with
# more than 50 ps of slew at SS, moves to the nearest buffer on that net whose
# own net feeds registers only. The move adds one leaf buffer to the sink's
# latency, as its neighbours have.
set limit_ps 50.0

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|CKINV)} $master]
}

proc feeds_registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set moves {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} continue
    set sink  [$iterm getInst]
    set best ""
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {![is_buffer $inst] || [string match *INV* [[$inst getMaster] getName]]} continue
        set leaf_net [[$inst findITerm Y] getNet]
        if {$leaf_net eq "NULL" || ![feeds_registers_only $leaf_net]} continue
        if {$best eq "" || [distance $inst $sink] < [distance [lindex $best 0] $sink]} {
            set best [list $inst $leaf_net]
        }
    }
    if {$best eq ""} {
        puts "clock_sinks: [get_full_name $pin] has [format %.1f $slew] ps and no leaf buffer beside it"
        continue
    }
    lappend moves [list $iterm $net {*}$best $slew $pin]
}

if {![llength $moves]} {
    puts "clock_sinks: no clock pin on a branch above $limit_ps ps"
    save_stage 13_clock_sinks
    exit
}

# ------------------------------------------------------------------------------
# Move and route
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers 0.25
global_route -start_incremental

set reroute [dict create]
foreach move $moves {
    lassign $move iterm net leaf leaf_net slew pin
    puts [format "clock_sinks: %s/%s %.1f ps on %s to %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slew [$net getName] [$leaf_net getName]]
    $iterm disconnect
    $iterm connect $leaf_net
    dict set reroute [$net getName] $net
    dict set reroute [$leaf_net getName] $leaf_net
}

global_route -end_incremental -congestion_report_file $reports/13_clock_sinks_congestion.rpt

# The nets of the moved pins lose their wires and are routed again
foreach net [dict values $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set figures [route_detail 13_clock_sinks]
save_stage 13_clock_sinks

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

extract_stage 13_clock_sinks
foreach move $moves {
    set pin [lindex $move 5]
    puts [format "clock_sinks: %s now %.1f ps at SS" [get_full_name $pin] [get_property $pin slew_max]]
}
puts [format "clock_sinks: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
dict set figures moved_sinks [llength $moves]
report_route_stage 13_clock_sinks $figures
route_warning 13_clock_sinks $figures
