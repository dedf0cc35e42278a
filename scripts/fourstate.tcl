# ==============================================================================
# fourstate.tcl    Four-state Icarus run of the RTL from unknown state
# ==============================================================================
#
# tclsh scripts/fourstate.tcl
# CHECK_PATCH="a.patch b.patch" applies patches (-p1) to a copy of the RTL first.
# CHECK_BENCH=tb/NAME.sv runs another bench, whose top module is NAME.
# CHECK_WORK=DIR puts the work folder under DIR instead of build/checks/fourstate.

package require json

set kit_models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set bench      [expr {[info exists ::env(CHECK_BENCH)] ? $::env(CHECK_BENCH) : "tb/fourstate/iqmc_fourstate_tb.sv"}]
set top        [file rootname [file tail $bench]]
set time_limit 1800
set patches    [expr {[info exists ::env(CHECK_PATCH)] ? $::env(CHECK_PATCH) : ""}]
set run        [expr {[llength $patches] ? [file rootname [file tail [lindex $patches end]]] : "rtl"}]
if {$top ne "iqmc_fourstate_tb"} {
    set run ${top}_$run
}
set work       [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/fourstate"}]/$run

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc finish {verdict message} {
    puts "fourstate: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    file delete -force $work
    file mkdir $work/source $work/cells

    # --------------------------------------------------------------------------
    # Sources
    # --------------------------------------------------------------------------

    set design [json::json2dict [read_text design.json]]
    set sources [concat [dict get $design files] [lsort [glob rtl/models/*.sv]]]
    foreach source $sources {
        file mkdir [file dirname $work/source/$source]
        file copy $source $work/source/$source
    }
    foreach patch $patches {
        exec patch -p1 -s -d $work/source -i [file normalize $patch]
    }

    # --------------------------------------------------------------------------
    # Kit cells
    # --------------------------------------------------------------------------

    # The kit ships RVT models only, so LVT and SLVT copies are made by renaming.
    # Flop outputs get 10 ps, so that a register behind a deeper clock buffer
    # never sees the new value of one behind a shallower buffer.
    set cell_files {}
    foreach model [glob $kit_models/asap7sc7p5t_*_RVT_TT_*.v] {
        set text [read_text $model]
        regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text
        foreach vt {R L SL} {
            set copy $work/cells/[string map [list RVT ${vt}VT] [file tail $model]]
            set file [open $copy w]
            puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
            close $file
            lappend cell_files $copy
        }
    }

    # --------------------------------------------------------------------------
    # Compile and run
    # --------------------------------------------------------------------------

    # Icarus has no concurrent assertions, which the sign-off bench checks anyway
    set compile_log $work/compile.log
    set sim_log     $work/sim.log
    if {[catch {exec iverilog -g2012 -gsupported-assertions -s $top -o $work/bench.vvp \
                 {*}[lmap source $sources { string cat $work/source/$source }] \
                 $bench {*}$cell_files > $compile_log 2>@1} message]} {
        set first [lsearch -inline -regexp [split [read_text $compile_log] "\n"] {error|syntax|give up}]
        finish FAIL "compilation failed ([string trim $first]), see $compile_log"
    }
    set simulator ""
    if {[catch {exec timeout $time_limit vvp -n $work/bench.vvp > $sim_log 2>@1} message]} {
        set simulator " ($message)"
    }
} message]} {
    finish FAIL "cannot run: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set lines [lsearch -all -inline -not -glob [split [string trim [read_text $sim_log]] "\n"] {*$finish called*}]
foreach line [lsearch -all -inline -regexp $lines {^(UNKNOWN|ERROR)}] { puts $line }
set counts [lsearch -inline -glob $lines "fourstate: *"]
if {$counts eq ""} {
    finish FAIL "the simulation ended without a verdict$simulator ($run, $sim_log)"
}
set figures "[string range $counts 11 end] ($run)"
if {[lindex $lines end] ne "BENCH PASS"} {
    finish FAIL "$figures, see $sim_log"
}
finish PASS $figures
