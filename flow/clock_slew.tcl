# ==============================================================================
# clock_slew.tcl    Clock branches split where their wire limits slew
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
load_stage 13_vt_func

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The threshold swaps changed no wire since this extraction
foreach corner $corners {
    read_spef -corner $corner $build/12_reroute.spef
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Register clock pins over the limit
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at TT. The flow times SS, where the same
# pins read about 5% more (r42), so registers over 60 ps at SS are taken. The
# SRAMs' single timing view gives their clock pins no corner, and sign-off
# judges them at TT alone.
set limit 60.0
set branches [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    puts [format "clock_slew: %s %.1f ps on %s" [get_full_name $pin] $slew [get_full_name $net]]
    dict lappend branches [get_full_name $net] $pin
}

proc hold_at {pins} {
    set worst 1e9
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        foreach data [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $data] eq [get_full_name $pin]} continue
            set slack [get_property $data slack_min]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# Such a pin sits at the end of a long resistive branch, not behind a weak
# driver. A buffer halfway between the driver and the pins' centre splits the
# wire and adds about one buffer delay to their latency.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set count 0
set buffers {}
dict for {name pins} $branches {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set x [expr {($driver_x + $centre_x) / 2000.0}]
    set y [expr {($driver_y + $centre_y) / 2000.0}]
    puts [format "clock_slew: hold at the %d pins' registers %.1f ps before" [llength $pins] [hold_at $pins]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
        -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    # The resizer numbers the names that it is given, so the buffer is found
    # as the one new cell
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getName] ni $buffers} {
            lappend new [$inst getName]
        }
    }
    if {[llength $new] != 1} {
        error "clock_slew: [llength $new] new cells after the insertion of buffer $count"
    }
    lappend buffers [lindex $new 0]
    [[[$block findInst [lindex $new 0]] findITerm Y] getNet] setSigType CLOCK
    puts [format "clock_slew: buffer %d at (%.2f, %.2f) um for %d pins of %s" $count $x $y [llength $pins] $name]
    incr count
}

if {$count == 0} {
    global_route -end_incremental
    save_stage 13_clock_slew
    file copy -force $build/12_reroute.spef $build/13_clock_slew.spef
    puts "clock_slew: no register clock pin over $limit ps"
    exit
}

# New cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Both halves of each split net lose their wires
set nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and figures
# ------------------------------------------------------------------------------

# A pin without an access point (DRT-1231) on a wire cut at a gcell edge
# stops the route, and those nets route again from nothing (r34)
if {[catch {route_detail 13_clock_slew} figures]} {
    puts "clock_slew: route stopped ($figures), nets with split pin wires cleared"
    foreach net [split_pin_nets] {
        odb::dbWire_destroy [$net getWire]
    }
    set figures [route_detail 13_clock_slew]
}
save_stage 13_clock_slew
extract_stage 13_clock_slew
set_propagated_clock [all_clocks]
dict for {name pins} $branches {
    foreach pin $pins {
        puts [format "clock_slew: %s now %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    puts [format "clock_slew: hold at their registers %.1f ps after" [hold_at $pins]]
}
report_route_stage 13_clock_slew $figures
route_warning 13_clock_slew $figures
