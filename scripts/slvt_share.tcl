# ==============================================================================
# slvt_share.tcl    Share of SLVT cells in a database
# ==============================================================================
#
# CHECK_DATABASE=X.odb [CHECK_EDIT=case.tcl] openroad -exit -no_init scripts/slvt_share.tcl

proc finish {verdict message} {
    puts "slvt_share: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set limit 28.0

if {[catch {
    if {![info exists ::env(CHECK_DATABASE)] || ![file readable $::env(CHECK_DATABASE)]} {
        error "no readable database in CHECK_DATABASE"
    }
    read_db $::env(CHECK_DATABASE)
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    set block [ord::get_db_block]

    # Fill, decap and tap cells carry no logic and are left out of the count
    set counts [dict create L 0 R 0 SL 0]
    set other 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            incr other
        }
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
    if {$total == 0} {
        error "the database has no standard cells"
    }
} message]} {
    finish FAIL "cannot count: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / $total}]
set figures [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d, other %d), limit %g%%" $share $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other $limit]
if {$share > $limit} {
    finish FAIL $figures
}
finish PASS $figures
