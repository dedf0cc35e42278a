# ==============================================================================
# spares.tcl    Spare gates over the filter and the estimator
# ==============================================================================

source flow/setup.tcl
load_stage 8_detail_place

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

set group_cells {
    inv    INVx2_ASAP7_75t_R
    buf    BUFx4_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    and2   AND2x2_ASAP7_75t_R
    or2    OR2x2_ASAP7_75t_R
    xor2   XOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    oai21  OAI21x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set group_size [expr {[dict size $group_cells] + 1}]

# The list is the one that read_constraints set for the repair commands
sta::with_output_to_variable dont_use { report_dont_use }
foreach master [list {*}[dict values $group_cells] $tie_master] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare master $master is not in the libraries"
    }
    if {$master in $dont_use} {
        error "spare master $master is on the dont_use list"
    }
}

# About 1% of the logic cells, split evenly between the two regions
set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr logic_cells
    }
}
set region_groups [expr {max(1, round(0.01 * $logic_cells / (2.0 * $group_size)))}]

# ------------------------------------------------------------------------------
# Regions by query
# ------------------------------------------------------------------------------

# Only registers and kept cells carry their unit's instance name. They are
# counted on 10 um tiles, each tile goes to the region with more of them, and
# the group sites are spread over the tiles that hold at least 4. A plain grid
# over the estimator's bounding box would put most sites on the correlation
# macros, since its registers lie in two clusters beside them.
set regions {
    filter    {u_filter u_tap_ctrl}
    estimator {u_correlator u_merge u_sequencer u_regs}
}
set tile      [expr {10 * $dbu}]
set tile_hold 4

set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set region ""
    dict for {name units} $regions {
        if {$unit in $units} { set region $name }
    }
    if {$region eq ""} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {$y / $tile}] [expr {$x / $tile}]]
    if {![dict exists $tiles $key $region]} {
        dict set tiles $key $region {0 0 0}
    }
    lassign [dict get $tiles $key $region] count sum_x sum_y
    dict set tiles $key $region [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Tiles row by row, every other row from the east, so that an even pick along
# the list is an even spread over the region
set region_tiles [dict create]
foreach key [dict keys $tiles] {
    set owner ""
    set best  0
    dict for {region figures} [dict get $tiles $key] {
        if {[lindex $figures 0] > $best} {
            set owner  $region
            set best   [lindex $figures 0]
        }
    }
    if {$best < $tile_hold} continue
    lassign [dict get $tiles $key $owner] count sum_x sum_y
    dict lappend region_tiles $owner [list {*}$key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {region entries} $region_tiles {
    set ordered {}
    foreach row [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
        set in_row [lsort -integer -index 1 [lmap entry $entries {expr {[lindex $entry 0] == $row ? $entry : [continue]}}]]
        lappend ordered {*}[expr {$row % 2 ? [lreverse $in_row] : $in_row}]
    }
    dict set region_tiles $region $ordered
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

set core       [$block getCoreArea]
set first_row  [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]

set spares {}
dict for {region units} $regions {
    if {![dict exists $region_tiles $region]} {
        error "no tile holds $tile_hold cells of $units"
    }
    set sites [dict get $region_tiles $region]
    if {[llength $sites] < $region_groups} {
        error "$region has [llength $sites] tiles for $region_groups spare groups"
    }
    for {set group 0} {$group < $region_groups} {incr group} {
        set entry [lindex $sites [expr {int(($group + 0.5) * [llength $sites] / $region_groups)}]]
        lassign $entry -> -> site_x site_y
        set prefix [format "spare_%s_%02d" $region $group]

        set tie     [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        dict for {kind master} $group_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }

        # One row centred on the site, for the legalizer to spread
        set width [tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]]
        set x [expr {[$core xMin] + ($site_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
        set y [expr {[$core yMin] + ($site_y - [$core yMin]) / $row_height * $row_height}]
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        lappend spares [list $region $group $site_x $site_y $tie_net $members]
    }
}

# ------------------------------------------------------------------------------
# Supplies and dont_touch
# ------------------------------------------------------------------------------

# global_connect leaves dont_touch cells alone, so they are marked after it.
# The tie net is kept too, so that repair never buffers it.
global_connect
foreach spare $spares {
    lassign $spare region group site_x site_y tie_net members
    foreach inst $members {
        foreach supply {VDD VSS} {
            set net [[$inst findITerm $supply] getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} {
                error "[$inst getName]/$supply is not on $supply"
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Spares are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Summary and list
# ------------------------------------------------------------------------------

set list_file [open $reports/spares.txt w]
puts $list_file [format "%-28s %-22s %9s %9s" name master x_um y_um]
set total_groups 0
set total_masters [dict create]
set total_area 0.0
set worst_shift 0.0
dict for {region units} $regions {
    set groups  0
    set masters [dict create]
    set area    0.0
    foreach spare $spares {
        lassign $spare spare_region group site_x site_y tie_net members
        if {$spare_region ne $region} continue
        incr groups
        foreach inst $members {
            set master [$inst getMaster]
            dict incr masters [$master getName]
            dict incr total_masters [$master getName]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            lassign [$inst getLocation] x y
            set worst_shift [expr {max($worst_shift, [microns [expr {abs($x - $site_x) + abs($y - $site_y)}]])}]
            puts $list_file [format "%-28s %-22s %9.3f %9.3f" [$inst getName] [$master getName] [microns $x] [microns $y]]
        }
    }
    set rows    [lmap entry [dict get $region_tiles $region] {lindex $entry 0}]
    set columns [lmap entry [dict get $region_tiles $region] {lindex $entry 1}]
    puts [format "spares %-9s %2d groups over %2d tiles within x %.0f-%.0f, y %.0f-%.0f um, %3d cells, %.2f um2" \
        $region $groups [llength $rows] \
        [microns [expr {[tcl::mathfunc::min {*}$columns] * $tile}]] [microns [expr {([tcl::mathfunc::max {*}$columns] + 1) * $tile}]] \
        [microns [expr {[tcl::mathfunc::min {*}$rows] * $tile}]] [microns [expr {([tcl::mathfunc::max {*}$rows] + 1) * $tile}]] \
        [tcl::mathop::+ {*}[dict values $masters]] $area]
    puts "spares $region cells: [join [lmap {name count} $masters {expr {"$name $count"}}] {, }]"
    incr total_groups $groups
    set total_area [expr {$total_area + $area}]
}
close $list_file
puts [format "spares total: %d groups, %d cells, %.2f um2, no cell over %.1f um from its group's site" \
    $total_groups [tcl::mathop::+ {*}[dict values $total_masters]] $total_area $worst_shift]
puts "spares total cells: [join [lmap {name count} $total_masters {expr {"$name $count"}}] {, }]"

save_stage 8_spares
