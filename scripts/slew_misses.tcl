# ==============================================================================
# slew_misses.tcl    Global route slew misses by net type and place
# ==============================================================================
#
# IQMC_BUILD=folder CHECK_OUTPUT=folder openroad -exit -no_init -threads 2 scripts/slew_misses.tcl
#
# Routes 9_shift_hold as flow/global_route.tcl does (about 25 min on 2 threads),
# then repeats that stage's first electrical repair in memory. Nothing is saved.

proc finish {verdict message} {
    puts "slew_misses: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {IQMC_BUILD CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        finish FAIL "cannot run: $name is not set"
    }
}

# The repair's margins, read from flow/global_route.tcl (its first
# repair_design) and flow/repair.tcl, so that the table follows the flow
proc flow_margin {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^repair_design -slew_margin ([0-9]+) } $text -> margin]} {
        finish FAIL "cannot run: no repair_design -slew_margin in $file"
    }
    return $margin
}
set route_margin [flow_margin flow/global_route.tcl]
set place_margin [flow_margin flow/repair.tcl]
puts "slew_misses: margins $route_margin% (global route), $place_margin% (placement)"

# ------------------------------------------------------------------------------
# Net figures
# ------------------------------------------------------------------------------

# Worst ratio of slew to limit over a net's pins, at either corner
proc slew_ratio {net} {
    global macro_limit
    set worst 0.0
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} {
            error "no timing pin for [$iterm getName /]"
        }
        set slew [get_property $pin slew_max]
        set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_limit : 320.0}]
        if {$slew / $limit > $worst} {
            set worst [expr {$slew / $limit}]
            set worst_slew $slew
        }
    }
    return [list $worst $worst_slew]
}

proc driver_kind {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "input port" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    switch -regexp -- $name {
        {^hold[0-9]+$}                      { return "hold buffer" }
        {^(place|wire|load_slew|split)[0-9]+$} { return "repair buffer" }
        {^(input|output)[0-9]+$|^port_buffer} { return "port buffer" }
        {^(clkbuf|clkload|delaybuf|sram_clkbuf)} { return clock }
        {^spare_}                           { return spare }
    }
    if {[[$inst getMaster] isBlock]}        { return "SRAM output" }
    if {[string match TIE* $cell]}          { return "tie cell" }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} { return "register output" }
    if {[regexp {^(BUF|HB|INV)} $cell]}     { return "synthesis buffer" }
    return combinational
}

proc unit_of {name} {
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
        regsub {_[0-9]+$} $unit {_*} unit
        return $unit
    }
    return ""
}

# The unit of the driver, or of most loads where the driver is at the top
proc net_unit {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set unit [unit_of [[$driver getInst] getName]]
        if {$unit ne ""} { return $unit }
    }
    set counts [dict create]
    foreach iterm [$net getITerms] {
        set unit [unit_of [[$iterm getInst] getName]]
        if {$unit ne ""} { dict incr counts $unit }
    }
    if {![dict size $counts]} { return top }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Regions of the floorplan by the driver's place, in um
proc region_of {x y} {
    if {$y < 44.0} { return "south band" }
    if {$x >= 119.52} { return foot }
    return "west column"
}

proc net_place {net} {
    global dbu
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc net_hpwl {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        lappend nets $net
    }
    return $nets
}

proc driver_key {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    return "net [$net getName]"
}

if {[catch {
    set output $::env(CHECK_OUTPUT)
    file mkdir $output
    set ::clock_tree_built 1
    source flow/setup.tcl
    set_thread_count 2
    if {![file readable $build/9_shift_hold.odb]} {
        error "no readable database $build/9_shift_hold.odb"
    }

    # The SRAM pins' limit is their Liberty's default, the cells' 320 ps
    set macro_limit ""
    foreach macro $macros {
        set file [open $platform/lib/NLDM/$macro.lib]
        set text [read $file]
        close $file
        if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
            error "no default_max_transition in $macro.lib"
        }
        set limit [expr {$limit * 1000.0}]
        if {$macro_limit ne "" && $limit != $macro_limit} {
            error "the SRAM models give different slew limits ($macro_limit and $limit ps)"
        }
        set macro_limit $limit
    }

    load_stage 9_shift_hold
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [signal_nets $block]

    # Figures of each net before any repair, by its driver
    foreach name {names kinds cells fanouts hpwls units regions} {
        set $name [dict create]
    }
    foreach net $nets {
        set key [driver_key $net]
        set driver [$net getFirstOutput]
        lassign [net_place $net] x y
        dict set names   $key [$net getName]
        dict set kinds   $key [driver_kind $net]
        dict set cells   $key [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        dict set fanouts $key [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
        dict set hpwls   $key [net_hpwl $net]
        dict set units   $key [net_unit $net]
        dict set regions $key [region_of $x $y]
    }

    # --------------------------------------------------------------------------
    # Placement estimate
    # --------------------------------------------------------------------------

    # What the placement repair sees: every net on the signal wire RC of the kit
    estimate_parasitics -placement
    set placed [dict create]
    foreach net $nets {
        dict set placed [$net getName] [slew_ratio $net]
    }

    # --------------------------------------------------------------------------
    # Global route, as the stage runs it
    # --------------------------------------------------------------------------

    source flow/route_common.tcl
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers 0.25
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $output/slew_misses_congestion.rpt
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing

    set routed [dict create]
    set limit_ratio [expr {1.0 - $route_margin / 100.0}]
    foreach net $nets {
        dict set routed [$net getName] [slew_ratio $net]
    }

    # Routed length of every net, from the guides
    suppress_message GRT 237
    set lengths [dict create]
    set length_file $output/slew_misses_length.csv
    grt::create_wl_report_file $length_file 0
    foreach net $nets {
        grt::report_net_wire_length $net 1 0 0 $length_file
    }
    set file [open $length_file]
    foreach line [lrange [split [read -nonewline $file] "\n"] 1 end] {
        if {![regexp {^grt: (\S+) ([0-9.]+) [0-9]+\s*$} $line -> name length]} {
            error "cannot parse \"$line\" in $length_file"
        }
        dict set lengths $name $length
    }
    close $file

    # --------------------------------------------------------------------------
    # Repair in memory
    # --------------------------------------------------------------------------

    # The stage's own repair on the same guides, for its count and the nets
    # that it changed. Each new buffer is traced back to the first driver that
    # is not one of them, since the driver's net can take a new name.
    set by_driver [dict create]
    foreach net $nets {
        dict set by_driver [driver_key $net] $net
    }
    set known [dict create]
    foreach inst [$block getInsts] {
        dict set known [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin $route_margin -cap_margin 10
    set buffered [dict create]
    set resized [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $known $name]} {
            if {[dict get $known $name] ne [[$inst getMaster] getName]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set resized "$name/[[$iterm getMTerm] getName]" 1
                    }
                }
            }
            continue
        }
        set current $inst
        while {1} {
            set input [$current findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "new buffer [$current getName] has no input net"
            }
            set net [$input getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![dict exists $known [[$driver getInst] getName]]} {
                set current [$driver getInst]
                continue
            }
            break
        }
        set key [driver_key $net]
        if {![dict exists $by_driver $key]} {
            error "buffer [$inst getName] traces back to $key, which drove no net before the repair"
        }
        dict incr buffered $key
    }
    puts "slew_misses: the repair buffered the nets of [dict size $buffered] drivers with\
        [tcl::mathop::+ 0 {*}[dict values $buffered]] buffers and resized [dict size $resized] drivers"

    # --------------------------------------------------------------------------
    # Figures of each net
    # --------------------------------------------------------------------------

    # Listed are the nets over the margin on the routed guides and every net
    # that the repair changed
    set rows {}
    set over 0
    dict for {key net} $by_driver {
        set name [dict get $names $key]
        set route [dict get $routed $name]
        set is_over [expr {[lindex $route 0] > $limit_ratio}]
        incr over $is_over
        set buffers [expr {[dict exists $buffered $key] ? [dict get $buffered $key] : 0}]
        set is_resized [dict exists $resized $key]
        if {!$is_over && !$buffers && !$is_resized} continue
        if {![dict exists $lengths $name]} {
            error "no routed length for $name in $length_file"
        }
        lappend rows [dict create net $name kind [dict get $kinds $key] cell [dict get $cells $key] \
            fanout [dict get $fanouts $key] hpwl [dict get $hpwls $key] routed [dict get $lengths $name] \
            unit [dict get $units $key] region [dict get $regions $key] \
            placed [dict get $placed $name] route $route over $is_over buffers $buffers resized $is_resized]
    }
    puts "slew_misses: $over nets above [expr {round($limit_ratio * 100)}]% of their slew limit on the routed guides"
} message]} {
    finish FAIL "cannot measure: $message"
}

# ------------------------------------------------------------------------------
# Net list
# ------------------------------------------------------------------------------

set place_ratio [expr {1.0 - $place_margin / 100.0}]
set file [open $output/slew_misses.txt w]
puts $file [format "%-60s %-16s %-22s %6s %8s %8s %-14s %-12s %8s %8s %8s %s" \
    net kind cell fanout hpwl_um route_um unit region placed_ps routed_ps buffers resized]
foreach row $rows {
    puts $file [format "%-60s %-16s %-22s %6d %8.1f %8.1f %-14s %-12s %8.1f %8.1f %8d %d" \
        [dict get $row net] [string map {" " _} [dict get $row kind]] [dict get $row cell] [dict get $row fanout] \
        [dict get $row hpwl] [dict get $row routed] [dict get $row unit] [string map {" " _} [dict get $row region]] \
        [lindex [dict get $row placed] 1] [lindex [dict get $row route] 1] [dict get $row buffers] [dict get $row resized]]
    lappend table $row
}
close $file

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc median {values} {
    if {![llength $values]} { return 0 }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc summary {title field rows} {
    global place_ratio
    puts ""
    puts $title
    puts [format "%-30s %5s %5s %8s %7s %6s %8s %9s %9s %7s" $field nets over buffered resized fanout route_um \
        placed_ps routed_ps placed>]
    set groups [dict create]
    foreach row $rows {
        dict lappend groups [dict get $row $field] $row
    }
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        set over 0
        set repaired 0
        set resized 0
        set placed_over 0
        foreach row $members {
            incr over [dict get $row over]
            incr resized [dict get $row resized]
            if {[dict get $row buffers] > 0} { incr repaired }
            if {[lindex [dict get $row placed] 0] > $place_ratio} { incr placed_over }
        }
        puts [format "%-30s %5d %5d %8d %7d %6s %8.0f %9.0f %9.0f %7d" $key [llength $members] $over $repaired $resized \
            [median [lmap row $members {dict get $row fanout}]] \
            [median [lmap row $members {dict get $row routed}]] \
            [median [lmap row $members {lindex [dict get $row placed] 1}]] \
            [median [lmap row $members {lindex [dict get $row route] 1}]] $placed_over]
    }
}

set table [lmap row $table {
    dict set row place "[dict get $row unit], [dict get $row region]"
    set fanout [dict get $row fanout]
    dict set row fanout_band [expr {$fanout <= 1 ? "1" : $fanout <= 4 ? "2 to 4" : $fanout <= 16 ? "5 to 16" : "over 16"}]
    set length [dict get $row routed]
    dict set row length_band [expr {$length < 50 ? "under 50 um" : $length < 100 ? "50 to 100 um" : $length < 200 ? "100 to 200 um" : "200 um and over"}]
    set row
}]
summary "Misses by driver" kind $table
summary "Misses by fanout" fanout_band $table
summary "Misses by routed length" length_band $table
summary "Misses by place" place $table

finish PASS "[llength $rows] nets listed in $output/slew_misses.txt"
