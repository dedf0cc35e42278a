# ==============================================================================
# report.tcl    Setup slack per clock at one stage of iqmc
# ==============================================================================

source flow/setup.tcl
set stage $::env(IQMC_STAGE)
load_stage $stage
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set summary [open $reports/$stage.slack.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]

foreach clock {clk_core clk_half clk_qtr clk_ring} {
    set paths [find_timing_paths -path_group $clock -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [$path slack]}] }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : "nan"}]
    puts $summary [format "%-10s %10.1f %12.1f %10d" $clock \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]

    report_checks -path_group $clock -path_delay max -group_path_count 20 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
        > $reports/$stage.$clock.paths.txt
}
close $summary
puts [exec cat $reports/$stage.slack.txt]
