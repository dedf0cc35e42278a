# ==============================================================================
# worst_paths.tcl    Worst setup and hold path of each clock
# ==============================================================================
#
# CHECK_MODE=func|shift CHECK_CORNER=SS|FF|TT CHECK_DATABASE=X.odb CHECK_SPEF=X.spef
#     [CHECK_OUTPUT=folder] [CHECK_EDIT=case.tcl] openroad -exit -no_init -threads 2 scripts/worst_paths.tcl

package require json

proc finish {verdict message} {
    global mode corner
    puts "worst_paths: $verdict $mode $corner: $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set output [expr {[info exists ::env(CHECK_OUTPUT)] ? $::env(CHECK_OUTPUT) : "build/iqmc/reports"}]

# Setup is judged at SS and hold at FF; TT gives both for reference
set checks [dict create SS {setup} FF {hold} TT {setup hold}]
set expected [dict create func {clk_core clk_half clk_qtr clk_ring} shift {scan_clk}]

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

proc unit_of {pin} {
    if {[string first / $pin] < 0} { return port }
    regexp {^([^./]+)} $pin -> unit
    return $unit
}

proc path_class {start end launch capture} {
    set from [unit_of $start]
    set to   [unit_of $end]
    if {$from eq "port" || $to eq "port"} { return port }
    if {$launch ne $capture && "u_gearbox" in [list $from $to]} { return "gearbox crossing" }
    if {$to eq "u_filter" && $from in {u_filter u_tap_ctrl}} { return "filter tap sum" }
    if {$to eq "u_tap_ctrl" || ($from eq "u_tap_ctrl" && $to ne "u_filter")
        || [string match u_merge.shadow_* $start]} { return "tap load" }
    return other
}

# ------------------------------------------------------------------------------
# One path
# ------------------------------------------------------------------------------

# The text report gives the edges, uncertainty and pessimism. The path's points
# give each pin's arrival, so cell and wire delay are told apart, and the JSON
# report gives the launch clock latency. The parts must add up to the text
# report's arrival and required time.
proc measure_path {clock check report} {
    global mode corner
    set delay [expr {$check eq "setup" ? "max" : "min"}]

    sta::redirect_string_begin
    report_checks -path_delay $delay -path_group $clock -group_path_count 1 -format json
    set data [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -path_delay $delay -path_group $clock -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 2
    set text [sta::redirect_string_end]
    puts $report "# $mode $corner $check $clock"
    puts $report $text

    set paths [dict get [json::json2dict $data] checks]
    if {[llength $paths] == 0} { return {} }
    set path [lindex $paths 0]

    # Text report sections
    set edges {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $line -> step time]} {
            lappend edges $time
        }
        foreach {key pattern} {
            uncertainty {clock uncertainty}
            pessimism   {clock reconvergence pessimism}
            library     {library (?:setup|hold) time}
            external    {output external delay}
            arrival     {data arrival time}
            required    {data required time}
            slack       {slack \((?:MET|VIOLATED)\)}
        } {
            if {[regexp "^\\s*(-?\[\\d.\]+)\\s+(?:-?\[\\d.\]+\\s+)?$pattern\$" $line -> value]} {
                if {![info exists found($key)]} { set found($key) $value }
            }
        }
    }
    foreach key {uncertainty pessimism arrival required slack} {
        if {![info exists found($key)]} { error "$clock $check report has no '$key' line" }
    }
    if {![info exists found(library)] && ![info exists found(external)]} {
        error "$clock $check report has neither a library check time nor an output delay"
    }
    if {[llength $edges] != 2} { error "$clock $check report shows [llength $edges] clock edges, not 2" }
    lassign $edges launch_edge capture_edge

    # Launch side
    set clock_points [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set launch_latency [expr {[llength $clock_points] ? [dict get [lindex $clock_points end] arrival] * 1e12 : 0.0}]
    set end_path [lindex [sta::find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
    set points {}
    foreach point [get_property $end_path points] {
        set pin [get_full_name [get_property $point pin]]
        set instance [expr {[string first / $pin] < 0 ? "" : [regsub {/[^/]+$} $pin {}]}]
        lappend points [list $instance [get_property $point arrival]]
    }
    # The points count from the launch clock's waveform edge, not from the
    # cycle that the text report names, so they are moved onto that cycle
    set shift [expr {$found(arrival) - [lindex $points end 1]}]
    set start [dict get $path startpoint]
    set start_offset [expr {[lindex $points 0 1] + $shift - $launch_edge - $launch_latency}]
    set cell 0.0
    set wire 0.0
    set input 0.0
    if {[unit_of $start] eq "port"} {
        set input $start_offset
    } else {
        set cell $start_offset
    }
    set stages 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] previous_instance previous_arrival
        lassign [lindex $points $index] instance arrival
        set step [expr {$arrival - $previous_arrival}]
        if {$instance ne "" && $instance eq $previous_instance} {
            set cell [expr {$cell + $step}]
            incr stages
        } else {
            set wire [expr {$wire + $step}]
        }
    }

    # Capture side
    set capture_latency [expr {[$end_path target_clk_delay] * 1e12}]
    set library  [expr {[info exists found(library)] ? $found(library) : 0.0}]
    set external [expr {[info exists found(external)] ? $found(external) : 0.0}]

    set arrival  [expr {$launch_edge + $launch_latency + $input + $cell + $wire}]
    set required [expr {$capture_edge + $capture_latency + $found(pessimism) + $found(uncertainty) + $library + $external}]
    if {abs($arrival - $found(arrival)) > 0.1 || abs($required - $found(required)) > 0.1} {
        error [format "%s %s split does not add up: arrival %.2f against %.2f, required %.2f against %.2f ps" \
            $clock $check $arrival $found(arrival) $required $found(required)]
    }

    set end [dict get $path endpoint]
    set launch_clock [dict get $path source_clock]
    set capture_clock [dict get $path target_clock]
    set start_name [expr {[unit_of $start] eq "port" ? $start : [regsub {/[^/]+$} $start {}]}]
    set end_name   [expr {[unit_of $end] eq "port" ? $end : [regsub {/[^/]+$} $end {}]}]
    return [dict create \
        slack $found(slack) start $start_name end $end_name \
        launch_clock $launch_clock capture_clock $capture_clock \
        launch $launch_latency input $input cell $cell wire $wire stages $stages \
        capture $capture_latency margin [expr {abs($library)}] output [expr {abs($external)}] \
        uncertainty [expr {abs($found(uncertainty))}] pessimism [expr {abs($found(pessimism))}] \
        class [path_class $start $end $launch_clock $capture_clock]]
}

# The kit's clock gates carry a when condition on one CLK to GCLK arc. With
# it, the shift-mode hold at FF missed the worst path behind a clock gate, so
# the condition is taken out of a run-time copy of each sequential library.
proc sequential_library {path} {
    global output mode corner
    set channel [open $path]
    set text [read $channel]
    close $channel
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$removed == 0} { error "no clock gate condition in [file tail $path]" }
    file mkdir $output/liberty/${mode}_$corner
    set copy $output/liberty/${mode}_$corner/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

if {[catch {

    # --------------------------------------------------------------------------
    # Libraries of one corner
    # --------------------------------------------------------------------------

    if {![dict exists $expected $mode]} { error "CHECK_MODE must be func or shift, not '$mode'" }
    if {![dict exists $checks $corner]} { error "CHECK_CORNER must be SS, FF or TT, not '$corner'" }
    foreach name {CHECK_DATABASE CHECK_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "no readable file in $name"
        }
    }

    # Several corners in one session would give a divided clock the slow
    # corner's latency up to its divider, so each session holds one corner
    set platform $::env(FLOW_HOME)/platforms/asap7
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        read_liberty [sequential_library $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    set_cmd_units -time ps

    # --------------------------------------------------------------------------
    # Layout, parasitics and mode
    # --------------------------------------------------------------------------

    read_db $::env(CHECK_DATABASE)

    # The SPEF is read before the SDC, so that the port budgets count from the
    # extracted clock arrival, and again after it, because the SDC's set_load
    # comes after the arrival was first asked for
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/iqmc_$mode.sdc
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(CHECK_SPEF)

    # --------------------------------------------------------------------------
    # Worst path of each clock
    # --------------------------------------------------------------------------

    file mkdir $output
    set report_file $output/worst_paths_${mode}_$corner.rpt
    set report [open $report_file w]
    set defined [lmap clock [all_clocks] { get_name $clock }]
    set results {}
    set missing {}
    set idle {}
    foreach check [dict get $checks $corner] {
        foreach clock [lsort -unique [concat [dict get $expected $mode] $defined]] {
            if {$clock ni $defined} {
                lappend missing "$clock is not defined"
                continue
            }
            set result [measure_path $clock $check $report]
            if {![dict size $result]} {
                if {$clock in [dict get $expected $mode]} {
                    lappend missing "$clock has no $check path"
                } else {
                    lappend idle "$clock ($check)"
                }
                continue
            }
            lappend results [list $check $clock $result]
        }
    }
    close $report
} message]} {
    finish FAIL "cannot report: $message"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary_file $output/worst_paths_${mode}_$corner.txt
set summary [open $summary_file w]
set header [format "%-5s %-6s %-5s %-8s %8s %7s %7s %7s %6s %7s %7s %7s %6s %6s %6s  %-16s %s" \
    mode corner check clock slack launch input cell wire stages capture margin output uncert crpr class \
    "startpoint -> endpoint"]
puts $header
puts $summary $header
set worst {}
foreach entry $results {
    lassign $entry check clock result
    set values [lmap key {slack launch input cell wire stages capture margin output uncertainty pessimism class start end} {
        dict get $result $key
    }]
    set line [format "%-5s %-6s %-5s %-8s %8.1f %7.1f %7.1f %7.1f %6.1f %7d %7.1f %7.1f %6.1f %6.1f %6.1f  %-16s %s -> %s" \
        $mode $corner $check $clock {*}$values]
    puts $line
    puts $summary $line
    lappend worst [format "%s %s %+.1f" $check $clock [dict get $result slack]]
}
if {[llength $idle]} {
    set note "note: no path in $mode: [join $idle {, }]"
    puts $note
    puts $summary $note
}
close $summary

if {[llength $missing]} {
    foreach failure $missing { puts "FAIL $mode $corner: $failure" }
    finish FAIL "[join $missing {; }]; report $report_file"
}
finish PASS "[join $worst {, }] ps; report $report_file"
