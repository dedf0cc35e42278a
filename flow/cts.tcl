# ==============================================================================
# cts.tcl    Clock trees and post-tree repair of iqmc
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
load_stage 8_detail_place

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed; the platform's
# default of 51 ohm/um is nearly three times M5's
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# The divided clocks leave each divider through an inverter to the clock mux,
# which the tree builder moves to the middle of its sinks. Minimum-size cells
# gave 170 ps slews on that wire, so both are sized up.
foreach inst [$block getInsts] {
    if {![string match "u_clkgen.u_mux_*.u_mux" [$inst getName]]} continue
    set driver [[[$inst findITerm A1] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    if {[string match "INV*" [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_L]
        set divider [[[$driver findITerm A] getNet] getFirstOutput]
        if {$divider ne "NULL"} {
            [$divider getInst] swapMaster [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
        }
    }
}

# ------------------------------------------------------------------------------
# Sinks kept off the tree builder
# ------------------------------------------------------------------------------

# The dividers and their reset synchronizer are clocked straight from the port.
# They are clock sources at the root, so the builder must neither balance them
# against the core tree nor delay the divided trees behind them.
set root_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lappend root_pins $iterm
    $iterm disconnect
}

# The builder would give the SRAMs a macro tree of their own, clocked apart from
# their registers, so their clock pins join the register tree afterwards
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

foreach iterm $root_pins {
    $iterm connect [$block findNet clk_core]
}

# The port's own driver would carry the wire to the moved clock muxes, so a
# strong buffer takes the port net at the pin
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -net clk_core -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name clk_core_root_buffer -net_name clk_core_root \
    -location [list [ord::dbu_to_microns [$port_box xMin]] 2.0]
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM takes the net one level above the register leaf nearest its clock
# pin, on the tree that it was on. Clocked one buffer ahead of its registers,
# it gets part of the 50 ps hold of its inputs from the tree.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}

proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        # Dummy loads from the tree builder are buffers with no output net
        if {$output ne "NULL" && [$output getNet] ne "NULL"
            && [string match "BUFx*" [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc drives_registers {buffer} {
    global registers
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[dict exists $registers [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc leaf_buffers {net} {
    set leaves {}
    set level [tree_buffers $net]
    while {[llength $level]} {
        set next {}
        foreach buffer $level {
            if {[drives_registers $buffer]} {
                lappend leaves $buffer
            }
            lappend next {*}[tree_buffers [[$buffer findITerm Y] getNet]]
        }
        set level $next
    }
    return $leaves
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_pins {
    lassign $entry iterm root_net
    lassign [$iterm getAvgXY] -> pin_x pin_y

    set nearest ""
    set best_distance inf
    foreach buffer [leaf_buffers $root_net] {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $buffer
        }
    }

    # The source is two levels above the leaf, where the tree branches toward
    # the SRAM's registers; the SRAM's own buffer takes back one level
    set source $root_net
    if {$nearest ne ""} {
        set source [[$nearest findITerm A] getNet]
        set parent [[$source getFirstOutput] getInst]
        if {[string match "BUFx*" [[$parent getMaster] getName]]} {
            set source [[$parent findITerm A] getNet]
        }
    }

    # A clock pin of 25 fF each would load a shared net too much, so every
    # SRAM gets a buffer of its own beside its pin
    set macro [[$iterm getInst] getBBox]
    set x [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])
                 ? [$macro xMin] - [ord::microns_to_dbu 3.0] : [$macro xMax] + [ord::microns_to_dbu 1.0]}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "sram clock: [[$iterm getInst] getName] from [$source getName]"
    incr index
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the SDC is read again
# once the tree exists and its wires are estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_route_stage 9_cts_pre_repair

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_route_stage 9_cts

save_stage 9_cts
