# ==============================================================================
# reroute.tcl    Detailed route of the ECO's result in a new session
# ==============================================================================

source flow/setup.tcl
source flow/route_report.tcl
source flow/route_common.tcl
set ::clock_tree_built 1
load_stage 12_eco

set reports $build/reports

# Where the ECO's route stopped on a pin without an access point, it started
# again in the same session, and that second route passed over its markers
# without working them (r15: 244 markers, mostly clock wires against the
# rails, for 60 passes). A route in a new session takes them up again.
set markers ""
set channel [open $reports/12_eco.txt]
foreach line [split [read $channel] "\n"] {
    regexp {^drc_markers\s+(\d+)$} $line -> markers
}
close $channel
if {$markers eq ""} {
    error "reroute: no drc_markers figure in $reports/12_eco.txt"
}
puts "reroute: the ECO left $markers markers"

if {$markers == 0} {
    save_stage 12_reroute
    file copy -force $build/12_eco.spef $build/12_reroute.spef
    file copy -force $reports/12_eco.txt $reports/12_reroute.txt
    exit
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set figures [route_detail 12_reroute]
save_stage 12_reroute

# ------------------------------------------------------------------------------
# Figures on extracted parasitics
# ------------------------------------------------------------------------------

extract_stage 12_reroute
report_route_stage 12_reroute $figures
route_warning 12_reroute $figures
