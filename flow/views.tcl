# ==============================================================================
# views.tcl    Abstract, netlist and pin order of iqmc
# ==============================================================================

source flow/setup.tcl

set views build/views
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]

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
# Abstract
# ------------------------------------------------------------------------------

# The notch obstructions only kept this block's router out; the top places the
# feedback receiver's decimator there
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $views/iqmc.lef

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x <= [$die xMin] + 500} {
                set edge west
            } elseif {$x >= [$die xMax] - 500} {
                set edge east
            } elseif {$y <= [$die yMin] + 500} {
                set edge south
            } elseif {$y >= [$die yMax] - 500} {
                set edge north
            } else {
                set edge notch
            }
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}

set order [open $views/iqmc.pins w]
puts $order [format "%-20s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name layer x y
    puts $order [format "%-20s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $order
