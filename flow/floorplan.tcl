# ==============================================================================
# floorplan.tcl    L outline, macros and pins of iqmc
# ==============================================================================

source flow/setup.tcl

read_physical
read_verilog $build/1_synth.v
link_design iqmc
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Sized at the release 2.0 freeze for 52.5% utilization over the L when placed
# and about 53.6% when routed (design specification, section 4.1). The notch
# is the northeast 40% of the width by 50% of the height.
set die_width   199.2
set die_height  278.88
set core_margin 0.54
set notch       [list [expr {0.6 * $die_width}] [expr {0.5 * $die_height}] $die_width $die_height]

# The margin keeps the outer rails and their vias inside the die
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Snap down to the placement grid, in database units
proc snap {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------

lassign [lmap value $notch {to_dbu $value}] notch_x1 notch_y1 notch_x2 notch_y2

odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
    }
}

# Rows are cut back to the long leg, so no cell can be legalized into the notch.
# A row whose top rail lies within half a row of the notch is cut back too:
# pdngen ends each M5 strap a spacing short of the notch's obstruction (at
# 145.548 um), too short for the M2 to M5 via stack on the rail at 145.53 um.
# In r15 that rail hung from the long leg through 83 um of M2 alone, and the
# cells on it saw 22.7 mV of IR drop (3.25%).
set rail_clearance [expr {$row_height / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_clearance <= $notch_y1 || [$box xMax] <= $notch_x1} continue
    set name   [$row getName]
    set site   [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($notch_x1 - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# ------------------------------------------------------------------------------
# Macro queries
# ------------------------------------------------------------------------------

proc find_macro {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orient} {
    global dbu
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # FIRM is the database name of DEF FIXED
    $inst setPlacementStatus FIRM
}

proc macro_size {master} {
    global block
    set master [[$block getDataBase] findMaster $master]
    return [list [$master getWidth] [$master getHeight]]
}

set halo        [to_dbu 2.0]
set core_x1     [$core xMin]
set core_x2     [$core xMax]
set core_y2     [$core yMax]

# ------------------------------------------------------------------------------
# Correlation pairs, west column
# ------------------------------------------------------------------------------

# Each live macro is mirrored so that its pins face its frozen twin across the
# channel. The middle of each channel is left open, so that the correlator's
# one read-modify-write datapath is placed there, where its buses to the four
# live macros are shortest. A strip beside each pin edge keeps cells away from
# the macros' 512 pins a side: with the whole channel open, the route with
# clock trees and hold buffers left 59 overflows at those edges (r26).
lassign [macro_size fakeram7_64x256] corr_width corr_height
set corr_channel [to_dbu 18.0]
set corr_gap     [to_dbu 6.0]
set pin_keepout  [to_dbu 3.0]
set live_x       $core_x1
set frozen_x     [snap [expr {$live_x + $corr_width + $corr_channel}] $site_width]

# The four pairs, the tables beside them and the capture group below the notch
# must fit the outline; a smaller outline fails here rather than in placement.
set column_bottom [expr {$core_y2 - 4 * $corr_height - 3 * $corr_gap}]
if {$frozen_x + $corr_width + $halo > $notch_x1 - [lindex [macro_size fakeram_256x64] 0]} {
    error "the correlation pairs and the basis table do not fit the west column"
}

for {set carrier 0} {$carrier < 4} {incr carrier} {
    set y [snap [expr {$core_y2 - $corr_height - $carrier * ($corr_height + $corr_gap)}] $row_height]
    put_macro [find_macro fakeram7_64x256 "u_corr_live_${carrier}*"]   $live_x   $y MY
    put_macro [find_macro fakeram7_64x256 "u_corr_frozen_${carrier}*"] $frozen_x $y R0
    foreach {x1 x2} [list [expr {$live_x + $corr_width + $halo}] [expr {$live_x + $corr_width + $halo + $pin_keepout}] \
                         [expr {$frozen_x - $halo - $pin_keepout}] [expr {$frozen_x - $halo}]] {
        create_blockage -soft -region [list [expr {double($x1) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($x2) / $dbu}] [expr {double($y + $corr_height) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Response and basis tables
# ------------------------------------------------------------------------------

# Against the notch wall at the top of the column, pins facing the merge logic
lassign [macro_size fakeram7_256x32] table_width table_height
set response_x [snap [expr {$notch_x1 - $table_width}] $site_width]
set response_y [snap [expr {$core_y2 - $table_height}] $row_height]
put_macro [find_macro fakeram7_256x32 "u_resp_table*"] $response_x $response_y R0

lassign [macro_size fakeram_256x64] basis_width basis_height
set basis_x [snap [expr {$notch_x1 - $basis_width}] $site_width]
set basis_y [snap [expr {$response_y - $corr_gap - $basis_height}] $row_height]
put_macro [find_macro fakeram_256x64 "u_basis_table*"] $basis_x $basis_y R0

# ------------------------------------------------------------------------------
# Capture SRAMs, foot
# ------------------------------------------------------------------------------

# Two columns of two facing pairs, flush with the east edge: reference stream in
# the east column, observation stream in the west column nearer the gearbox
set capture_channel [to_dbu 10.0]
set capture_gap     [to_dbu 2.0]
set capture_pitch   [expr {$table_height + [to_dbu 6.0]}]
set capture_top     [expr {$notch_y1 - $halo - $table_height}]
set capture_y       [list [expr {$capture_top - $capture_pitch}] $capture_top]
if {[lindex $capture_y 0] < [to_dbu 44.0] || $column_bottom < [to_dbu 44.0]} {
    error "the capture group or the correlation column reaches into the south band"
}

set east_pins_west   [snap [expr {$core_x2 - $table_width}] $site_width]
set east_pins_east   [snap [expr {$east_pins_west - $capture_channel - $table_width}] $site_width]
set west_pins_west   [snap [expr {$east_pins_east - $capture_gap - $table_width}] $site_width]
set west_pins_east   [snap [expr {$west_pins_west - $capture_channel - $table_width}] $site_width]

foreach pair {0 1} {
    set y [snap [lindex $capture_y $pair] $row_height]
    set even [expr {2 * $pair}]
    set odd  [expr {2 * $pair + 1}]
    put_macro [find_macro fakeram7_256x32 "u_cap_ref_${even}*"] $east_pins_east $y MY
    put_macro [find_macro fakeram7_256x32 "u_cap_ref_${odd}*"]  $east_pins_west $y R0
    put_macro [find_macro fakeram7_256x32 "u_cap_obs_${even}*"] $west_pins_east $y MY
    put_macro [find_macro fakeram7_256x32 "u_cap_obs_${odd}*"]  $west_pins_west $y R0
    foreach channel_x [list $west_pins_east $east_pins_east] {
        create_blockage -soft -region [list \
            [expr {double($channel_x + $table_width + $halo) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($channel_x + $table_width + $capture_channel - $halo) / $dbu}] \
            [expr {double($y + $table_height) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Rows around macros
# ------------------------------------------------------------------------------

# Row stubs under 10 um cannot hold a tap at each end, so they are removed
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 10.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# layer, fixed axis, its value, and where the edge starts along the other axis
set pin_length 0.4
set edges [dict create \
    west        [list M4 x [expr {$pin_length / 2}] 0.0] \
    east        [list M4 x [expr {$die_width - $pin_length / 2}] 0.0] \
    south       [list M5 y [expr {$pin_length / 2}] 0.0] \
    notch_south [list M5 y [expr {[lindex $notch 1] - $pin_length / 2}] [lindex $notch 0]] \
    notch_west  [list M4 x [expr {[lindex $notch 0] - $pin_length / 2}] [lindex $notch 1]]]

# Each pin is centred on a track of its layer. Off the grid, the router reached
# the east edge's pins through a jog that its own connectivity check rejected.
proc on_track {layer fixed_axis along} {
    global block
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$fixed_axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set target [ord::microns_to_dbu $along]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [ord::dbu_to_microns $best]
}

set pin_file [open flow/iqmc.pins]
foreach line [split [read $pin_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge from to
    lassign [dict get $edges $edge] layer fixed_axis fixed_value start

    set pins {}
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend pins "$bus\[$bit\]"
        }
    } else {
        lappend pins $name
    }

    set count [llength $pins]
    set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    foreach pin $pins {
        set along [on_track $layer $fixed_axis [expr {$start + $from + [lsearch -exact $pins $pin] * $pitch}]]
        if {$fixed_axis eq "x"} {
            set location [list $fixed_value $along]
            set size     [list $pin_length 0.024]
        } else {
            set location [list $along $fixed_value]
            set size     [list 0.024 $pin_length]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    }
}
close $pin_file

save_stage 2_floorplan
