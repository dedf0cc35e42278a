# ==============================================================================
# vt_eco.tcl    Threshold swaps on the routed iqmc, one mode a session
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
set mode [expr {[info exists ::env(IQMC_MODE)] ? $::env(IQMC_MODE) : "shift"}]
load_stage $::env(IQMC_FROM) $mode

set block [ord::get_db_block]
set db    [ord::get_db]

# A cell and its twins of the other thresholds have the same outline and pins,
# so a swap between them changes no wire: this stage needs no route
foreach corner {slow fast} {
    read_spef -corner $corner $build/12_reroute.spef
}
set_propagated_clock [all_clocks]

proc twin {inst vt} {
    global db
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name] || $name eq $master} {
        return ""
    }
    return [$db findMaster $name]
}

proc swap {inst vt} {
    set master [twin $inst $vt]
    if {$master eq "" || $master eq "NULL"} {
        return 0
    }
    puts "vt_eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    return 1
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# A pin over 0.30 ns at SS (the limit is 0.32) has its net's driver taken to
# SLVT: at r10 these were NAND2x1 and placement buffers in RVT and LVT on
# single 50 um wires
set slew_swaps 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 300.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    incr slew_swaps [swap [$driver getInst] SL]
}
puts "vt_eco: $slew_swaps drivers to SLVT for slew"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Each endpoint below 6 ps at FF has the cells of its worst path taken to RVT,
# the slowest threshold, one at a time from the endpoint back to the launching
# register, until it is 6 ps clear. In shift most of these paths cross the
# func domains, which there share scan_clk. The 6 ps are the hold that the
# block keeps in hand for the parent's flat timing, which on this kit read hold
# inside a block 4 to 6 ps worse than the block alone. Until r18 the target was
# 2 ps, but the search limit was given in seconds where find_timing_paths takes
# the session's unit (ps), so only endpoints below 0 were taken up, and sign-off
# read +0.07 ps in shift at FF on an endpoint that this stage passed over.
# The path's pins run from the endpoint back through the data path to the
# launching register's clock pin, and on through the clock tree
proc path_cells {path_end} {
    set cells {}
    set endpoint [[sta::sta_to_db_pin [$path_end pin]] getInst]
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        if {$inst ne $endpoint && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} break
    }
    return $cells
}

proc endpoint_slack {name} {
    set ends [find_timing_paths -path_delay min -to [get_pins $name] -corner fast]
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The scan inputs' hold budgets are 10 ps tighter here than at sign-off, as in
# every stage under the shift constraints (read_constraints in setup.tcl). In
# func a swap that takes setup at SS below 5 ps, or below its start if that is
# lower, is undone, since the func paths at FF share cells with the slowest
# paths at SS.
set target_ps 6.0
set setup_floor [expr {min(5.0, [sta::worst_slack -max])}]
set hold_swaps 0
set missed {}
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target_ps]
set todo {}
foreach path_end $ends {
    lappend todo [get_full_name [$path_end pin]] [path_cells $path_end]
}
foreach {endpoint cells} $todo {
    set slack [endpoint_slack $endpoint]
    foreach inst $cells {
        if {$slack >= $target_ps} break
        set master [$inst getMaster]
        if {![swap $inst R]} continue
        if {$mode eq "func" && [sta::worst_slack -max] < $setup_floor} {
            puts "vt_eco: [$inst getName] back to [$master getName] for setup"
            $inst swapMaster $master
            continue
        }
        incr hold_swaps
        set slack [endpoint_slack $endpoint]
    }
    puts [format "vt_eco: %s hold %.1f ps" $endpoint $slack]
    if {$slack < $target_ps} {
        lappend missed $endpoint
    }
}
puts "vt_eco: [expr {[llength $todo] / 2}] endpoints below $target_ps ps, $hold_swaps cells to RVT for hold, [llength $missed] endpoints still below $target_ps ps"
puts [format "vt_eco: %s hold %.1f ps, setup %.1f ps" $mode [sta::worst_slack -min] [sta::worst_slack -max]]
report_check_types -max_slew -violators

save_stage $::env(IQMC_STAGE)
