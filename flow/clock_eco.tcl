# ==============================================================================
# clock_eco.tcl    Clock branches on the routed database: SRAM lead and slew
# ==============================================================================
#
# Two repairs of the tree that show only on routed wires. An SRAM clocked too
# far ahead of its domain's latest register has its own branch slowed by
# threshold swaps, which change no wire. A register clock pin over the slew
# limit at the end of a long leaf wire gets a buffer halfway along it, which
# is legalized with every other cell locked and routed.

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
# SRAMs ahead of their domain
# ------------------------------------------------------------------------------

# The tree stage delays each SRAM tree to a lead on its domain's mean register
# arrival, on estimated wires. Routed, the response-table SRAM came 18.5 ps
# earlier than that estimate and the correlator's last registers 13 ps later,
# so clk_qtr skew read 83.3 ps against the 80 ps limit (r42). An SRAM more than
# sram_lead_max ahead of its domain's latest register has the cells of its own
# branch (from its clock pin back to the first net with another sink) taken
# from SLVT to LVT, nearest the pin first, then from LVT to RVT. Arrivals here
# carry the constraints' late derate of 1.05, so 76 ps is 72.4 ps in the skew
# check, which measures without derate. Each swap slows the SRAM's clock and
# so eats the hold slack at its inputs (50 ps of hold in its view): a swap that
# leaves less than sram_hold_min there is taken back, and the branch stops.
set sram_lead_max 76.0
set sram_hold_min 10.0

proc twin {inst vt} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name] || $name eq $master} {
        return NULL
    }
    return [[ord::get_db] findMaster $name]
}

proc input_hold {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells that clock this SRAM alone, nearest its pin first
proc own_branch {inst} {
    set cells {}
    set iterm [$inst findITerm clk]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$cell findITerm A]
        } else {
            break
        }
        lappend cells $cell
    }
    return $cells
}

# Each SRAM's lead on its domain's latest register and the hold at its inputs
proc sram_leads {block} {
    set leads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin   [get_pins [$inst getName]/clk]
        set clock [get_property $pin clocks]
        set latest 0.0
        foreach register [all_registers -clock_pins -clock $clock] {
            set latest [expr {max($latest, [get_property $register arrival_max_rise])}]
        }
        lappend leads [list [$inst getName] [get_full_name $clock] \
            [expr {$latest - [get_property $pin arrival_max_rise]}] [input_hold $inst]]
    }
    return $leads
}

proc report_sram_leads {block when} {
    foreach lead [sram_leads $block] {
        puts [format "clock_eco: %s %s, %s %.1f ps ahead of its latest register, hold %.1f ps" \
            $when {*}$lead]
    }
}

report_sram_leads $block before
set sram_swaps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin   [get_pins [$inst getName]/clk]
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
        error "clock_eco: [$inst getName] is clocked by [llength $clock] clocks"
    }
    set latest 0.0
    foreach register [all_registers -clock_pins -clock $clock] {
        set latest [expr {max($latest, [get_property $register arrival_max_rise])}]
    }
    set branch [own_branch $inst]
    set lead [expr {$latest - [get_property $pin arrival_max_rise]}]
    if {$lead <= $sram_lead_max} continue
    puts [format "clock_eco: %s %.1f ps ahead of the latest %s register, hold at its inputs %.1f ps, branch %s" \
        [$inst getName] $lead [get_full_name $clock] [input_hold $inst] [lmap cell $branch {$cell getName}]]
    set done 0
    foreach vt {L R} {
        foreach cell $branch {
            if {$lead <= $sram_lead_max} break
            set from   [$cell getMaster]
            set master [twin $cell $vt]
            if {$master eq "NULL" || ($vt eq "R" && ![string match *_L [$from getName]])} continue
            $cell swapMaster $master
            set hold [input_hold $inst]
            if {$hold < $sram_hold_min} {
                $cell swapMaster $from
                puts [format "clock_eco:   %s to %s would leave %.1f ps of hold, taken back" \
                    [$cell getName] [$master getName] $hold]
                set done 1
                break
            }
            set lead [expr {$latest - [get_property $pin arrival_max_rise]}]
            incr sram_swaps
            puts [format "clock_eco:   %s to %s: %.1f ps ahead, hold %.1f ps" \
                [$cell getName] [$master getName] $lead $hold]
        }
        if {$done} break
    }
}
puts "clock_eco: $sram_swaps threshold swaps on SRAM branches"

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
    puts [format "clock_eco: %s %.1f ps on %s" [get_full_name $pin] $slew [get_full_name $net]]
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
# wire and adds about one buffer delay to their latency. The registers left on
# the leaf would then share a branch net with that buffer, which the tree's
# rule forbids (flow/clock_branches.tcl; r43 left three there), so they get a
# buffer of their own at their centre, and both parts of the leaf are one
# buffer deeper.
source flow/clock_branches.tcl

proc new_buffer {block before buffers} {
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getName] ni $buffers} {
            lappend new [$inst getName]
        }
    }
    if {[llength $new] != 1} {
        error "clock_eco: [llength $new] new cells after a buffer insertion"
    }
    set name [lindex $new 0]
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
    return $name
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set count 0
set buffers {}
set near_branches [dict create]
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
    puts [format "clock_eco: hold at the %d pins' registers %.1f ps before" [llength $pins] [hold_at $pins]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
        -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    # The resizer numbers the names that it is given, so the buffer is found
    # as the one new cell
    lappend buffers [new_buffer $block $before $buffers]
    puts [format "clock_eco: buffer %d at (%.2f, %.2f) um for %d pins of %s" $count $x $y [llength $pins] $name]

    set near {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend near [get_pins "[[$iterm getInst] getName]/CLK"]
    }
    if {[llength $near]} {
        set x [expr {$sum_x / [llength $near] / 1000.0}]
        set y [expr {$sum_y / [llength $near] / 1000.0}]
        puts [format "clock_eco: hold at the %d registers left on the leaf %.1f ps before" [llength $near] [hold_at $near]]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $near -location [list $x $y] \
            -buffer_name clock_slew_near_$count -net_name clock_slew_near_net_$count
        lappend buffers [new_buffer $block $before $buffers]
        dict set near_branches $name $near
        puts [format "clock_eco: buffer %d near at (%.2f, %.2f) um for the %d registers left on %s" \
            $count $x $y [llength $near] $name]
    }
    incr count
}

set stranded [clock_branch_sinks $block]
if {[llength $stranded]} {
    foreach item $stranded {
        lassign $item iterm net
        puts "clock_eco: [[$iterm getInst] getName]/CLK hangs on the branch [$net getName]"
    }
    error "clock_eco: [llength $stranded] register clock pins on branch nets"
}

if {$count == 0} {
    global_route -end_incremental
    save_stage 13_clock_eco
    file copy -force $build/12_reroute.spef $build/13_clock_eco.spef
    report_sram_leads $block after
    puts "clock_eco: no register clock pin over $limit ps"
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
if {[catch {route_detail 13_clock_eco} figures]} {
    puts "clock_eco: route stopped ($figures), nets with split pin wires cleared"
    foreach net [split_pin_nets] {
        odb::dbWire_destroy [$net getWire]
    }
    set figures [route_detail 13_clock_eco]
}
save_stage 13_clock_eco
extract_stage 13_clock_eco
set_propagated_clock [all_clocks]
dict for {name pins} $branches {
    foreach pin $pins {
        puts [format "clock_eco: %s now %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    puts [format "clock_eco: hold at their registers %.1f ps after" [hold_at $pins]]
}
dict for {name pins} $near_branches {
    foreach pin $pins {
        puts [format "clock_eco: %s, left on the leaf, now %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
    puts [format "clock_eco: hold at the registers left on the leaf %.1f ps after" [hold_at $pins]]
}
report_sram_leads $block after
report_route_stage 13_clock_eco $figures
route_warning 13_clock_eco $figures
