# ==============================================================================
# clock_branches.tcl    No register clock pin on a branch of a tree
# ==============================================================================
#
# CHECK_DATABASE=X.odb [CHECK_EDIT=case.tcl] openroad -exit -no_init scripts/clock_branches.tcl
# The clock-tree stage runs the same search (flow/clock_branches.tcl) and stops
# on any pin it finds; this script runs it on a saved database and its cases.

proc finish {verdict message} {
    puts "clock_branches: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
        error "no readable database in CHECK_DATABASE"
    }
    read_db $::env(CHECK_DATABASE)
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    source flow/clock_branches.tcl
    set block [ord::get_db_block]
    set trees 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [feeds_clock_buffer $net]} {
            incr trees
        }
    }
    if {!$trees} {
        error "the database has no clock tree"
    }
    set found [clock_branch_sinks $block]
} message]} {
    finish FAIL "cannot check: $message"
}

foreach item $found {
    lassign $item iterm net
    puts "[[$iterm getInst] getName]/CLK on the branch [$net getName]"
}
if {[llength $found]} {
    finish FAIL "[llength $found] register clock pins on a branch net, of $trees branch nets"
}
finish PASS "no register clock pin on any of $trees branch nets"
