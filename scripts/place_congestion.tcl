# ==============================================================================
# place_congestion.tcl    Trial global route of a placed database
# ==============================================================================
#
# CHECK_DATABASE=X.odb CHECK_REPORT=congestion.rpt openroad -exit -no_init scripts/place_congestion.tcl
#
# The route takes the flow's layers and adjustment but no clock tree, so that a
# floorplan can be judged before the clock-tree stage. It changes no database.

source flow/setup.tcl

proc finish {verdict message} {
    puts "place_congestion: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    foreach name {CHECK_DATABASE CHECK_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    read_db $::env(CHECK_DATABASE)
    read_constraints func

    source flow/route_common.tcl
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers 0.25

    pin_access
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $::env(CHECK_REPORT)

} message]} {
    finish FAIL $message
}
finish PASS "routed; the log gives the overflow per layer"
