# ==============================================================================
# check_flow.tcl    Constraint, macro and supply checks of a placed iqmc
# ==============================================================================

source flow/setup.tcl
read_db $build/$::env(IQMC_STAGE).odb

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A name that matches nothing is only a warning in OpenSTA; flow.mk fails the run
# on it from this log. An endpoint counts as constrained when either mode times
# it: chain heads are bounded only by set_max_delay in func, and OpenSTA passes
# no edge through a clock gate whose SE is held at 1 in shift.
set mode $::env(IQMC_MODE)
read_sdc constraints/iqmc_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend unconstrained {*}[lrange $finding 1 end]
}
set listing $build/logs/unconstrained_$mode.txt
set file [open $listing w]
puts $file [join $unconstrained "\n"]
close $file

if {$mode eq "shift"} {
    set file [open $build/logs/unconstrained_func.txt]
    set in_func [split [read $file] "\n"]
    close $file
    set untimed [lmap pin $unconstrained { expr {$pin in $in_func ? $pin : [continue]} }]
    if {[llength $untimed]} {
        lappend failures "[llength $untimed] endpoints are timed in no mode, such as [lindex $untimed 0]"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend failures "$net grid: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
