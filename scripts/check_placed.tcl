# ==============================================================================
# check_placed.tcl    Floorplan and scan targets of a placed iqmc
# ==============================================================================
#
# CHECK_DATABASE=X.odb [CHECK_EDIT=case.tcl] openroad -exit -no_init scripts/check_placed.tcl
# An edit script, if given, is sourced on the database before the checks.

read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set utilization_band {0.40 0.70}
set top_signal_layer M7
set chain_count      16
set pin_tolerance    1.0

# Planned orientation by macro name
set orientations {
    u_corr_live_*     MY
    u_corr_frozen_*   R0
    u_cap_*_0.*       MY
    u_cap_*_2.*       MY
    u_cap_*_1.*       R0
    u_cap_*_3.*       R0
    u_resp_table.*    R0
    u_basis_table.*   R0
}

# The notch is the northeast 40% of the width by 50% of the height
set die      [$block getDieArea]
set notch_x1 [expr {[$die xMin] + round(0.6 * [$die dx])}]
set notch_y1 [expr {[$die yMin] + round(0.5 * [$die dy])}]
set notch_x2 [$die xMax]
set notch_y2 [$die yMax]

proc in_notch {box} {
    global notch_x1 notch_y1 notch_x2 notch_y2
    return [expr {[$box xMax] > $notch_x1 && [$box xMin] < $notch_x2 &&
                  [$box yMax] > $notch_y1 && [$box yMin] < $notch_y2}]
}

# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set notch_core_x1 [expr {max($notch_x1, [$core xMin])}]
set notch_core_y1 [expr {max($notch_y1, [$core yMin])}]
set notch_core_x2 [expr {min($notch_x2, [$core xMax])}]
set notch_core_y2 [expr {min($notch_y2, [$core yMax])}]
set l_area [expr {[microns [$core dx]] * [microns [$core dy]] -
                  [microns [expr {$notch_core_x2 - $notch_core_x1}]] * [microns [expr {$notch_core_y2 - $notch_core_y1}]]}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "utilization over the L: %.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $l_area]
lassign $utilization_band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $lowest}] [expr {100 * $highest}]]
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
        fail "instance [$inst getName] lies in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                fail "supply shape of [$net getName] on [[$box getTechLayer] getName] lies in the notch"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach box [$wire getBBox] {
            if {$box ne "NULL" && [in_notch $box]} {
                fail "wire of [$net getName] lies in the notch"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

# fixed axis, its value, and where the edge starts along the other axis (um)
set edges [dict create \
    west        [list x [$die xMin] 0.0] \
    east        [list x [$die xMax] 0.0] \
    south       [list y [$die yMin] 0.0] \
    notch_south [list y $notch_y1 [microns $notch_x1]] \
    notch_west  [list x $notch_x1 [microns $notch_y1]]]

set pin_file [open flow/iqmc.pins]
set listed {}
foreach line [split [read $pin_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge from to
    lassign [dict get $edges $edge] axis edge_value start
    set pins {}
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend pins "$bus\[$bit\]" }
    } else {
        lappend pins $name
    }
    set low  [expr {$start + min($from, $to) - $pin_tolerance}]
    set high [expr {$start + max($from, $to) + $pin_tolerance}]
    foreach pin $pins {
        lappend listed $pin
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            fail "pin $pin is missing or unplaced"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$axis eq "x"} {
            set touches [expr {[$box xMin] <= $edge_value && $edge_value <= [$box xMax]}]
            set along   [microns [$box yCenter]]
        } else {
            set touches [expr {[$box yMin] <= $edge_value && $edge_value <= [$box yMax]}]
            set along   [microns [$box xCenter]]
        }
        if {!$touches || $along < $low || $along > $high} {
            fail [format "pin %s is at (%.2f, %.2f), not on the %s edge from %.1f to %.1f" $pin \
                [microns [$box xCenter]] [microns [$box yCenter]] $edge [expr {$start + $from}] [expr {$start + $to}]]
        }
    }
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        fail "pin [$bterm getName] is not in the pin order file"
    }
}

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set planned ""
    foreach {pattern orient} $orientations {
        if {[string match $pattern $name]} { set planned $orient; break }
    }
    if {$planned eq ""} {
        fail "macro $name has no planned orientation"
    } elseif {[$inst getOrient] ne $planned} {
        fail "macro $name is [$inst getOrient], planned $planned"
    }
}
if {$macros != 18} {
    fail "$macros macros, 18 planned"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follow a pin back through buffers, inverters and clock gates to its driver
proc trace_back {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "NULL" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [lindex $bterms 0] : "NULL"}]
        }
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
    if {$root ne "NULL" && [string match *ITerm* $root] &&
        [regexp {u_clkgen\.u_mux_(\w+)\.} [[$root getInst] getName] -> domain]} {
        return $domain
    }
    return ""
}

# The scan flop that an SI pin reaches forward from a net, through buffers
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} $master]} {
            set onward [next_in_chain [[$inst findITerm Y] getNet]]
            if {$onward ne ""} { return $onward }
        }
    }
    return ""
}

# The output pin that drives a net, behind buffers only
proc buffered_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}

set scan_enable [$block findBTerm scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set inst [expr {$net eq "NULL" ? "" : [next_in_chain $net]}]
    set domains {}
    set length 0
    set last ""
    while {$inst ne ""} {
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set domain [clock_domain $inst]
        if {$domain ni $domains} { lappend domains $domain }
        set enable_root [trace_back [$inst findITerm SE]]
        if {$enable_root ne $scan_enable} {
            fail "SE of $name is not driven by scan_en"
        }
        set last $inst
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {$length == 0} {
        fail "chain $chain has no flop after scan_in\[$chain\]"
        continue
    }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fail "chain $chain mixes clock domains: $domains"
    }
    set driver [buffered_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne [$last getName] ||
        [[$driver getMTerm] getName] ne "QN"} {
        fail "scan_out\[$chain\] is not driven by the last flop of chain $chain"
    }
    puts [format "chain %2d  %-5s %5d flops" $chain [lindex $domains 0] $length]
}
set unchained [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are on no chain, such as [lindex $unchained 0]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_signal_layer"
            }
        }
    }
}
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "signal routing reaches layer [$block getMaxRoutingLayer], above $top_signal_layer"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed above $top_signal_layer"
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: pass"
