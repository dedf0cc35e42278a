# ==============================================================================
# gearbox_reset_proof.tcl    Gearbox ports against a changed copy, by PDR
# ==============================================================================
#
# tclsh scripts/gearbox_reset_proof.tcl
# CHECK_PATCH=FILE is the change (-p1, on rtl/iqmc_gearbox.sv) to prove.
# CHECK_MODE=func|scan holds test_mode at 0 or 1, func by default.
# CHECK_WORK=DIR puts the work folder under DIR instead of build/checks/gearbox_reset_proof.

set patch      [expr {[info exists ::env(CHECK_PATCH)] ? $::env(CHECK_PATCH) : "tests/cases/gearbox_reset/arm_q_reset.patch"}]
set mode       [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set run        [file rootname [file tail $patch]]
set work       [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/gearbox_reset_proof"}]/${run}_$mode
set time_limit 1800

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc finish {verdict message} {
    puts "gearbox_reset_proof: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![dict exists {func 0 scan 1} $mode]} {
    finish FAIL "cannot run: CHECK_MODE is $mode, not func or scan"
}
set test_mode [dict get {func 0 scan 1} $mode]

if {[catch {
    file delete -force $work
    file mkdir $work/copy/rtl

    # --------------------------------------------------------------------------
    # Changed copy
    # --------------------------------------------------------------------------

    file copy rtl/iqmc_gearbox.sv $work/copy/rtl/iqmc_gearbox.sv
    exec patch -p1 -s -d $work/copy -i [file normalize $patch]
    set text [read_text $work/copy/rtl/iqmc_gearbox.sv]
    if {[regsub {module iqmc_gearbox \(} $text {module iqmc_gearbox_changed (} text] != 1} {
        finish FAIL "no gearbox module in the changed copy ($run, $mode mode)"
    }
    write_text $work/iqmc_gearbox_changed.sv $text
    if {[read_text $work/iqmc_gearbox_changed.sv] eq [string map {iqmc_gearbox_changed iqmc_gearbox} [read_text rtl/iqmc_gearbox.sv]]} {
        finish FAIL "the patch changes nothing ($run, $mode mode)"
    }

    # --------------------------------------------------------------------------
    # Proof task
    # --------------------------------------------------------------------------

    # The RTL is read without its assertions, as sign-off's mutants are, so
    # that only the harness's equality is proved. Multiclock mode keeps the
    # divided clocks and the synchronizers' asynchronous reset as they are.
    # Every register starts at 0 in both copies, since a register without
    # reset would otherwise start apart in the two. The harness cannot set a
    # parameter of a module read before it, so the register file takes the
    # block's NUM_TAPS of 3 here, where it is a top.
    set root  [pwd]
    set cells $root/tb/iqmc_proof_cells.sv
    set rtl   [lmap name {cells/iqmc_sync_bit.sv cells/iqmc_clock_mux.sv cells/iqmc_clock_gate.sv iqmc_clkgen.sv
                          iqmc_rstgen.sv iqmc_regs.sv iqmc_ring_node.sv iqmc_sequencer.sv iqmc_gearbox.sv} {
        string cat $root/rtl/$name
    }]
    lappend rtl [file normalize $work/iqmc_gearbox_changed.sv]
    set harness $root/tb/iqmc_gearbox_reset_proof.sv
    write_text $work/proof.sby [join [list \
        {[options]} \
        {mode prove} \
        {multiclock on} \
        "timeout $time_limit" \
        {} \
        {[engines]} \
        {abc pdr} \
        {} \
        {[script]} \
        "read_slang $cells" \
        "read_slang --ignore-assertions -G NUM_TAPS=3 [join $rtl]" \
        "read_slang -G TEST_MODE=$test_mode $harness" \
        {prep -top iqmc_gearbox_reset_proof} \
        {setundef -zero -init} \
        {} ] "\n"]

    set log $work/proof.log
    catch {exec sby -f -d $work/proof $work/proof.sby > $log 2>@1}
} message]} {
    finish FAIL "cannot run: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set text [read_text $log]
if {![regexp {DONE \((\w+), rc=(\d+)\)} $text -> status code]} {
    finish FAIL "the proof ended without a verdict ($run, $mode mode, $log)"
}

# The model is checked ahead of the verdict, so that a refutation too is one
# of the harness's own equality in the mode asked for.
set model ""
catch {set model [read_text $work/proof/model/design_prep.il]}
if {$model eq ""} {
    finish FAIL "the proof did not finish: no model ($run, $mode mode, $log)"
}
set assertions  [regexp -all {cell \$assert } $model]
set assumptions [regexp -all {cell \$assume } $model]
if {$assertions != 1 || $assumptions != 0} {
    finish FAIL "cannot judge: $assertions assertions and $assumptions assumptions in the model, the harness has 1 and 0 ($run, $mode mode, $log)"
}
set harness_model ""
regexp {\nmodule \\iqmc_gearbox_reset_proof\n(.*?)\nend\n} $model -> harness_model
if {[string first "  connect \\test_mode 1'$test_mode\n" $harness_model] < 0} {
    finish FAIL "cannot judge: test_mode is not held at $test_mode in the model ($run, $mode mode, $log)"
}

# A refutation must come with its trace. A time-out or an engine error
# decides nothing, so a bad input that ends so does not count as refuted.
if {$status eq "FAIL"} {
    if {![regexp {counterexample trace: (\S+)} $text -> trace]} {
        finish FAIL "the proof did not finish: FAIL without a counterexample ($run, $mode mode, $log)"
    }
    finish FAIL "outputs not proved equal: refuted ($run, $mode mode, counterexample $trace, $log)"
}
if {$status ne "PASS" || $code != 0} {
    finish FAIL "the proof did not finish: $status, rc $code ($run, $mode mode, $log)"
}
finish PASS "outputs of iqmc_gearbox and the copy changed by $run proved equal in $mode mode in every cycle from a start of zeros ($log)"
