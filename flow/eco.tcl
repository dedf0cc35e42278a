# ==============================================================================
# eco.tcl    Last repairs on the routed iqmc, and its route again
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 11_detail_route

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Repairs on extracted parasitics
# ------------------------------------------------------------------------------

# The detailed-route stage wrote its extraction before anything else touched
# the wires; the kit has one rule set, so both corners read the same file
foreach corner {slow fast} {
    read_spef -corner $corner $build/11_detail_route.spef
}
set_propagated_clock [all_clocks]

proc eco_figures {label} {
    set hold  [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
}

proc masters {} {
    global block
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

eco_figures before
set before [masters]

# At r09 sign-off read 2 pins over 0.32 ns at SS and hold -10.4 ps at FF on the
# SRAMs' write data; both show on these parasitics as they did at sign-off.
# With a slew margin of 10%, the route that follows left 6 pins over the limit
# (r10), one of them still over after the threshold swaps of 13_vt_eco (r11):
# the margin is 20%.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# New and resized cells are legalized with every other cell locked
set after   [masters]
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $name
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
puts "eco: [llength $changed] cells new or resized"
eco_figures repaired

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

# A detailed route of only the changed nets, in a session that holds no global
# route of its own, rerouted every net over its old wires and met over a million
# markers (commit f673c84). Every signal wire is therefore removed, the global
# route is made again with the settings of its stage, and the detailed route
# starts from it as its stage does, around cells that moved only where changed.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/12_eco_congestion.rpt

detailed_route \
    -output_drc $reports/12_eco.drc \
    -verbose 1
if {[repair_antennas -iterations 3]} {
    detailed_route \
        -output_drc $reports/12_eco_antenna.drc \
        -verbose 1
}
set antennas [check_antennas -report_file $reports/12_eco_antennas.txt]
set markers  [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

save_stage 12_eco

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

# The database is saved first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/12_eco.spef
}
eco_figures routed
report_route_stage 12_eco [list drc_markers $markers unrouted_nets $unrouted antenna_nets $antennas]

if {$markers > 0 || $unrouted > 0 || $antennas > 0} {
    puts "WARNING: the ECO's route left $markers DRC markers, $unrouted unrouted nets and $antennas antenna nets"
}
