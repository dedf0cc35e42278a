# ==============================================================================
# views.tcl    Abstract, netlist and pin order of iqmc
# ==============================================================================

set build [expr {[info exists ::env(IQMC_BUILD)] ? $::env(IQMC_BUILD) : "build/iqmc"}]
set views [expr {[info exists ::env(IQMC_VIEWS)] ? $::env(IQMC_VIEWS) : "build/views"}]
file mkdir $views

if {[info exists ::env(IQMC_THREADS)]} {
    set_thread_count $::env(IQMC_THREADS)
}

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc write_with_header {path header text} {
    set file [open $path w]
    puts $file $header
    puts -nonewline $file $text
    close $file
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/iqmc.v

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The routing obstructions over the notch give its extent. They only kept this
# block's router out and are removed before the abstract is written, since the
# top places the feedback receiver's decimator there.
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbObstruction_destroy $obstruction
}
if {![llength $notch]} {
    error "no notch obstruction on M1 in $build/6_final.odb"
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
if {$notch_x2 != [$die xMax] || $notch_y2 != [$die yMax]} {
    error "the notch obstruction does not reach the northeast corner of the die"
}
set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y1] \
    [list [$die xMin] $notch_y1 $notch_x1 [$die yMax]]]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every routing layer is obstructed over the L, with a window of one spacing
# around each pin shape. write_abstract_lef obstructs either each shape, which
# leaves slivers between them open to the top's router, or the whole die,
# which would close the notch.
set windows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer   [$box getTechLayer]
            set spacing [$layer getSpacing]
            dict lappend windows [$layer getName] [list \
                [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
}

# Rectangles covering the region less the holes, by vertical slabs; equal
# neighbouring slabs are merged
proc cover {region holes} {
    set xs {}
    foreach rect [concat $region $holes] {
        lassign $rect x1 y1 x2 y2
        lappend xs $x1 $x2
    }
    set xs [lsort -integer -unique $xs]
    set rects {}
    set open {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left  [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach rect $region {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        foreach rect $holes {
            lassign $rect x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right} continue
            set cut {}
            foreach span $spans {
                lassign $span low high
                if {$y2 <= $low || $y1 >= $high} {
                    lappend cut $span
                    continue
                }
                if {$y1 > $low} {
                    lappend cut [list $low $y1]
                }
                if {$y2 < $high} {
                    lappend cut [list $y2 $high]
                }
            }
            set spans $cut
        }
        set spans [lsort -integer -index 0 $spans]
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $left
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list $start {*}[lindex $span 0] $left {*}[lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] [lindex $xs end] [lindex $span 1]]
    }
    return $rects
}

set lef $views/iqmc.lef
write_abstract_lef $lef.new
set text [read_text $lef.new]
file delete $lef.new

set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND iqmc\n" $text]
if {$start < 0 || $end < 0} {
    error "write_abstract_lef gave no obstruction section for iqmc"
}

# Only the routing layers that the block uses are obstructed, so that the Pad
# layer above stays free for the top
set used {}
foreach {-> name} [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $text $start $end]] {
    dict set used $name 1
}
dict for {name shapes} $windows {
    dict set used $name 1
}

set obstructions "\n  OBS\n"
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![dict exists $used $name]} continue
    append obstructions "    LAYER $name ;\n"
    foreach rect [cover $outline [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]] {
        append obstructions "     RECT [join [lmap value $rect {format %.3f [ord::dbu_to_microns $value]}]] ;\n"
    }
}
append obstructions "  END"
set text "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]"

write_with_header $lef "# Written by flow/views.tcl from the final layout of iqmc" $text

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

proc edge_of {x y} {
    global die notch_x1 notch_y1
    set near 500
    if {$x <= [$die xMin] + $near} {
        return west
    } elseif {$x >= [$die xMax] - $near} {
        return east
    } elseif {$y <= [$die yMin] + $near} {
        return south
    } elseif {$y >= [$die yMax] - $near} {
        return north
    } elseif {abs($x - $notch_x1) <= $near && $y >= $notch_y1} {
        return notch_west
    } elseif {abs($y - $notch_y1) <= $near && $x >= $notch_x1} {
        return notch_south
    }
    return inside
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x    [expr {([$box xMin] + [$box xMax]) / 2}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [edge_of $x $y]
            set along [expr {$edge in {west east notch_west} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}

set order "[format "%-20s %-12s %-6s %10s %10s" pin edge layer x_um y_um]\n"
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name layer x y
    append order "[format "%-20s %-12s %-6s %10.3f %10.3f" $name $edge $layer $x $y]\n"
}
write_with_header $views/iqmc.pins "# Written by flow/views.tcl from the final layout of iqmc" $order

# ------------------------------------------------------------------------------
# Abstract against the planned pin order
# ------------------------------------------------------------------------------

# Each signal pin of the written LEF must stand on the edge that flow/iqmc.pins
# gives it, within two tracks of its planned place, and no pin may be extra.
# The file gives places along each edge from its start, the notch edges from
# the inside corner.
# Most pins sit on the track nearest their plan, some one track from it
# (obs_in_data[15] in r12).
set planned {}
foreach line [split [read_text flow/iqmc.pins] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge from to
    set names {}
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        lappend names $name
    }
    set pitch [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0.0}]
    set start [dict get [dict create west 0 east 0 south 0 notch_south $notch_x1 notch_west $notch_y1] $edge]
    set start [ord::dbu_to_microns $start]
    foreach pin $names {
        dict set planned $pin [list $edge [expr {$start + $from + [lsearch -exact $names $pin] * $pitch}]]
    }
}

set shapes {}
set name ""
foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set layer ""
    } elseif {[regexp {^  END } $line] || [regexp {USE (POWER|GROUND)} $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$name ne "" && ![dict exists $shapes $name] &&
              [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict set shapes $name [list $layer $x1 $y1 $x2 $y2]
    }
}

set mismatches {}
set written {}
dict for {name shape} $shapes {
    lassign $shape layer x1 y1 x2 y2
    dict set written $name 1
    if {![dict exists $planned $name]} {
        lappend mismatches "$name is not in flow/iqmc.pins"
        continue
    }
    set x    [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
    set y    [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    set edge [edge_of $x $y]
    lassign [dict get $planned $name] planned_edge planned_along
    set along [expr {$edge in {west east notch_west} ? $y : $x}]
    set reach [expr {2 * [[$tech findLayer $layer] getPitch]}]
    if {$edge ne $planned_edge} {
        lappend mismatches "$name on $edge, planned on $planned_edge"
    } elseif {abs($along - [ord::microns_to_dbu $planned_along]) > $reach} {
        lappend mismatches "$name at [ord::dbu_to_microns $along] um, planned at [format %.3f $planned_along] um"
    }
}
dict for {name place} $planned {
    if {![dict exists $written $name]} {
        lappend mismatches "$name is missing from the abstract"
    }
}
if {[llength $mismatches]} {
    error "the abstract disagrees with flow/iqmc.pins: [join [lrange $mismatches 0 9] {; }]"
}
puts "views: [dict size $written] signal pins of the abstract agree with flow/iqmc.pins"
