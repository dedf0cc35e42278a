# ==============================================================================
# eco.tcl    Repairs on the routed iqmc before fill
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 11_detail_route

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so both corners read the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/12_eco_before.spef
}
set_propagated_clock [all_clocks]

proc masters {} {
    global block
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}
set before [masters]

# The routing layers and adjustments of the global route hold for the ECO too;
# left at the defaults, the incremental route put its guides on M1 and above
# M7, and the router's first pass met 2.2 million markers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock port
# ------------------------------------------------------------------------------

# The port drove the dividers and the core mux straight, which sign-off counts
# as a port without a buffer and registers without a tree
set root_loads {}
foreach iterm [[$block findNet clk_core] getITerms] {
    lappend root_loads [$iterm getInst]
    [$iterm getInst] setDoNotTouch 0
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -net clk_core -buffer_cell BUFx12_ASAP7_75t_SL \
    -buffer_name clk_core_port_buffer -net_name clk_core_port \
    -location [list [ord::dbu_to_microns [$port_box xCenter]] 1.0]
foreach inst $root_loads {
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Sign-off allows 60 ps at the typical corner. A clock buffer whose sinks see
# more than 60 ps at the slow corner is taken one size up.
set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set resized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 60.0} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
    }
}
puts "eco: $resized clock buffers one size up"

# ------------------------------------------------------------------------------
# Slew, then hold in both modes
# ------------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10

# In shift mode every tree carries scan_clk, so the ring's crossings into the
# qtr domain become same-clock paths with the trees' skew as hold
read_sdc constraints/iqmc_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Pins on straps
# ------------------------------------------------------------------------------

# A pin on the notch's south edge can land on the end of an M5 strap; it moves
# along its edge by a strap pitch's worth of tracks until it is clear
proc clear_of_supply {layer x1 y1 x2 y2} {
    global block
    set gap 72
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMax] + $gap > $x1 && [$box xMin] - $gap < $x2 &&
                    [$box yMax] + $gap > $y1 && [$box yMin] - $gap < $y2} {
                    return 0
                }
            }
        }
    }
    return 1
}

set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[clear_of_supply $layer $x1 $y1 $x2 $y2]} continue
        set step [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        for {set shift 1} {$shift <= 40} {incr shift} {
            set offset [expr {($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $step}]
            if {$vertical} {
                set candidate [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
            } else {
                set candidate [list $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]]
            }
            if {[clear_of_supply $layer {*}$candidate]} break
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$candidate
        lappend moved [$bterm getName]
    }
}
puts "eco: pins moved off supply shapes: $moved"

# ------------------------------------------------------------------------------
# Legalize and route the changes
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized ones move
set after [masters]
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set dirty [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach name $moved {
    dict set dirty $name [[$block findBTerm $name] getNet]
}
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] cells new or resized, [dict size $dirty] nets routed again"

global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/12_eco.drc -verbose 1
set markers [drt::detailed_route_num_drvs]

save_stage 12_eco

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef $build/12_eco.spef
report_route_stage 12_eco [list drc_markers $markers]
