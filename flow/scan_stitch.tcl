# ==============================================================================
# scan_stitch.tcl    Scan chains by clock domain and location
# ==============================================================================

source flow/setup.tcl
load_stage 5_global_place

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 16
set domains     {core half qtr ring}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# Follow a clock or data pin back through buffers, inverters and clock gates
proc trace_back {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "NULL" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return $driver
        }
    }
    return "NULL"
}

proc clock_domain {inst} {
    set root [trace_back [$inst findITerm CLK]]
    if {$root ne "NULL" && [regexp {u_clkgen\.u_mux_(\w+)\.} [[$root getInst] getName] -> domain]} {
        return $domain
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain ni $domains} {
        error "[$inst getName] has no clock mux behind its clock pin"
    }
    dict lappend flops $domain $inst
}

# A synchronizer's first stage takes D from a flop of another domain
proc first_stage {inst domain} {
    set source [trace_back [$inst findITerm D]]
    if {$source eq "NULL"} { return 0 }
    set source_inst [$source getInst]
    if {![string match SDFH* [[$source_inst getMaster] getName]] &&
        ![string match DFF* [[$source_inst getMaster] getName]]} { return 0 }
    return [expr {[clock_domain $source_inst] ne $domain}]
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Chains are shared out by flop count, at least one per domain
set total 0
foreach domain $domains { incr total [llength [dict get $flops $domain]] }
set shares {}
set given 0
foreach domain $domains {
    set share [expr {max(1, int(double($chain_count) * [llength [dict get $flops $domain]] / $total))}]
    dict set shares $domain $share
    incr given $share
}
while {$given < $chain_count} {
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap domain $domains {
        list $domain [expr {[llength [dict get $flops $domain]] / [dict get $shares $domain]}]}]] 0 0]
    dict incr shares $largest
    incr given
}

proc centre {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Each domain is cut into vertical strips of equal count, one strip a chain,
# and each strip is walked as a serpentine over 10 um bands
set band [expr {10 * $dbu}]
set chains {}
foreach domain $domains {
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {
        list $inst {*}[centre $inst]}]]
    set count [llength $members]
    set share [dict get $shares $domain]
    for {set strip 0} {$strip < $share} {incr strip} {
        set first [expr {$strip * $count / $share}]
        set last  [expr {($strip + 1) * $count / $share - 1}]
        set walk {}
        foreach member [lrange $members $first $last] {
            lassign $member inst x y
            set row [expr {$y / $band}]
            lappend walk [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set order [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $walk]] { lindex $member 0 }]

        # Never end a chain on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_stage [lindex $order $end] $domain]} { incr end -1 }
        if {$end != [llength $order] - 1} {
            set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        }
        lappend chains [list $domain $order]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# A buffer beside a port, placed at the pin and legalized with the rest
proc port_buffer {bterm} {
    global block
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    global_connect
    return $buffer
}

# Move every load of an input port behind a buffer, unless one is there already
proc buffer_input {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y]
    }
    set buffer [port_buffer $bterm]
    set inner [odb::dbNet_create $block "[string map {[ _ ] _} $name]_buffered"]
    # The clock cells fixed at the root are dont_touch, which forbids reconnection
    foreach iterm $loads {
        set inst  [$iterm getInst]
        set fixed [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
        $inst setDoNotTouch $fixed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    return [$buffer findITerm Y]
}

proc buffer_output {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set outer [odb::dbNet_create $block "[string map {[ _ ] _} $name]_port"]
    $bterm disconnect
    $bterm connect $outer
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
}

# Remove the tie and buffer cells that drove a scan output and now drive nothing
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 0} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {$input ne "NULL"} { remove_unloaded $input }
    }
}

set scan_enable [[buffer_input scan_en] getNet]
buffer_input test_mode
set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain domain flops "first ... last"]

set index 0
foreach chain $chains {
    lassign $chain domain order

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $scan_enable
        set net [output_net $inst]
    }

    # The scan output leaves its tie cell for the last flop of the chain
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    # Synthesis may have shared the port's tie net with other constant loads,
    # so the net loses the port's name, or written netlists short it to the port
    if {$tie_net ne "NULL"} {
        $tie_net rename "scan_tie_$index"
        remove_unloaded $tie_net
    }
    buffer_input "scan_in\[$index\]"
    buffer_output "scan_out\[$index\]"

    puts $report [format "%-6d %-6s %7d  %s ... %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report

# Global placement leaves some cells overlapping the notch and each other;
# legalizing here lets the CI checks judge real positions
detailed_placement

save_stage 6_scan_stitch
