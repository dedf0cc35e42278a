# ==============================================================================
# pdn.tcl    Taps and power grid of iqmc
# ==============================================================================

source flow/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell -distance 30 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 10.0

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid over the L
# ------------------------------------------------------------------------------

# The notch carries routing obstructions on every layer, which pdngen cuts its straps at
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The core M5 straps cross every SRAM and land on its M4 supply pins
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeram7_256x32 fakeram7_64x256 fakeram_256x64}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Pins clear of the straps
# ------------------------------------------------------------------------------

# A pin on the notch's edges sits where the straps end. Centred on its track
# without regard to them, obs_in_data[15] on M5 touched the end of a VSS strap
# (r08). Each pin within a minimum spacing of a supply shape on its layer moves
# along its edge, one track at a time, to the nearest clear track.
set supply_boxes [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend supply_boxes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc clear_of_supply {layer x1 y1 x2 y2} {
    global supply_boxes
    set name [$layer getName]
    if {![dict exists $supply_boxes $name]} {
        return 1
    }
    set gap [$layer getSpacing]
    foreach box [dict get $supply_boxes $name] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 + $gap > $x1 && $bx1 - $gap < $x2 && $by2 + $gap > $y1 && $by1 - $gap < $y2} {
            return 0
        }
    }
    return 1
}

set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[clear_of_supply $layer $x1 $y1 $x2 $y2]} continue
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set step     [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
        set candidate {}
        for {set shift 1} {$shift <= 40} {incr shift} {
            set offset [expr {($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $step}]
            set trial [expr {$vertical
                ? [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
                : [list $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]]}]
            if {[clear_of_supply $layer {*}$trial]} {
                set candidate $trial
                break
            }
        }
        if {$candidate eq ""} {
            error "no clear track within 20 tracks of [$bterm getName]"
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$candidate
        lappend moved "[$bterm getName] by [expr {([lindex $candidate 0] - $x1 + [lindex $candidate 1] - $y1) / double([$block getDbUnitsPerMicron])}] um"
    }
}
puts "pins moved clear of the straps: [llength $moved] ([join $moved {, }])"

save_stage 3_pdn
