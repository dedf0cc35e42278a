# ==============================================================================
# bus_length.tcl    Wire length and switching power of the live SRAM buses
# ==============================================================================
#
# CHECK_DATABASE=X.odb CHECK_ACTIVITY=activity.tcl openroad -exit -no_init scripts/bus_length.tcl
#
# CHECK_ACTIVITY is a sign-off activity file (activity/activity.tcl); the toggle
# density of each macro pin is taken from it by the pin's name.

source flow/setup.tcl

proc finish {verdict message} {
    puts "bus_length: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set volts 0.7

if {[catch {
    foreach name {CHECK_DATABASE CHECK_ACTIVITY} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "no readable file in $name"
        }
    }
    read_db $::env(CHECK_DATABASE)
    read_constraints func
    estimate_parasitics -placement
    set block [ord::get_db_block]

    # --------------------------------------------------------------------------
    # Toggle densities
    # --------------------------------------------------------------------------

    set density [dict create]
    set file [open $::env(CHECK_ACTIVITY)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set "::so::activity\((u_corr_live_\d\.u_macro\.\S+)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]} {
            dict set density [string map {\\ {}} $pin] $rate
        }
    }
    close $file
    if {[dict size $density] == 0} {
        error "no live macro pin in $::env(CHECK_ACTIVITY)"
    }

    # --------------------------------------------------------------------------
    # Bus nets
    # --------------------------------------------------------------------------

    set groups [dict create wd_in {} rd_out {} addr_in {} control {}]
    foreach inst [$block getInsts] {
        if {![string match u_corr_live_*.u_macro [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $pin eq "clk"} continue
            regexp {^([a-z_]+)} $pin -> base
            set group [expr {$base in {wd_in rd_out addr_in} ? $base : "control"}]
            set name [string map {/ .} "[$inst getName]/$pin"]
            if {![dict exists $density $name]} {
                error "no activity for $name"
            }
            dict lappend groups $group [list $net $name]
        }
    }

    # Each macro pin's net is followed back through buffers and inverters to
    # the logic that drives it, so that the tree that synthesis and repair put
    # on a bus counts as the bus.
    proc driver_tree {net} {
        set nets [list $net]
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            set driver [$current getFirstOutput]
            if {$driver eq "NULL"} continue
            set master [[$driver getInst] getMaster]
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                    lappend queue [$input getNet]
                }
            }
        }
        return $nets
    }

    puts [format "%-8s %6s %12s %12s %12s" bus nets hpwl_um wire_ff switching_uw]
    set total_length 0.0
    set total_power  0.0
    dict for {group members} $groups {
        set seen [dict create]
        set length 0.0
        set wire   0.0
        set power  0.0
        foreach member $members {
            lassign $member net name
            # A wd_in or addr_in net reaches all four macros, so it is counted once
            # at the highest density of its pins.
            foreach tree_net [driver_tree $net] {
                set rate [dict get $density $name]
                if {[dict exists $seen [$tree_net getName]]} {
                    set rate [expr {max($rate, [dict get $seen [$tree_net getName]])}]
                }
                dict set seen [$tree_net getName] $rate
            }
        }
        dict for {net_name rate} $seen {
            set net [$block findNet $net_name]
            set box [$net getTermBBox]
            set sta_net  [get_nets $net_name]
            set wire_cap [$sta_net wire_capacitance [sta::cmd_scene] max]
            set pin_cap  [$sta_net pin_capacitance [sta::cmd_scene] max]
            set length [expr {$length + double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
            set wire   [expr {$wire + $wire_cap * 1e15}]
            set power  [expr {$power + 0.5 * ($wire_cap + $pin_cap) * $volts * $volts * $rate * 1e6}]
        }
        puts [format "%-8s %6d %12.0f %12.1f %12.1f" $group [dict size $seen] $length $wire $power]
        set total_length [expr {$total_length + $length}]
        set total_power  [expr {$total_power + $power}]
    }
    puts [format "%-8s %6s %12.0f %12s %12.1f" all "" $total_length "" $total_power]

    # --------------------------------------------------------------------------
    # Correlator cells
    # --------------------------------------------------------------------------

    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match u_correlator.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no u_correlator cell found by name"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "correlator cells named by unit: %d, centre (%.1f, %.1f) um" $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
} message]} {
    finish FAIL $message
}
finish PASS "measured"
