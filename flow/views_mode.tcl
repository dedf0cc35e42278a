# ==============================================================================
# views_mode.tcl    Hand-off constraints of iqmc in one mode
# ==============================================================================

source flow/setup.tcl

if {[info exists ::env(IQMC_THREADS)]} {
    set_thread_count $::env(IQMC_THREADS)
}

set mode  $::env(IQMC_MODE)
set views [expr {[info exists ::env(IQMC_VIEWS)] ? $::env(IQMC_VIEWS) : "build/views"}]
file mkdir $views

read_db $build/6_final.odb

# The extraction reaches timing only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/iqmc_$mode.mode.spef
read_spef $views/iqmc_$mode.mode.spef
file delete $views/iqmc_$mode.mode.spef

# The port budgets resolve to the register nearest the mean clock arrival, so
# the written constraints name that register's clock pin
set ::clock_tree_built 1
read_sdc constraints/iqmc_$mode.sdc
set_propagated_clock [all_clocks]

set constraints $views/iqmc_$mode.sdc
write_sdc -no_timestamp $constraints.new

# write_sdc lists the derates of the lib cells in no fixed order, so each run of
# them is sorted to keep the committed copy equal to every rebuild. The pattern
# is braced: in a quoted one the bracket opened a character class, nothing
# matched, and r17's rebuild listed the derates in another order than r16's.
set file [open $constraints.new]
set lines [split [read $file] "\n"]
close $file
file delete $constraints.new

set text    ""
set derates {}
set count   0
foreach line $lines {
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
        lappend derates $line
        incr count
        continue
    }
    foreach derate [lsort $derates] {
        append text $derate "\n"
    }
    set derates {}
    append text $line "\n"
}

# The SDC sets SRAM derates, so a run without one means the pattern missed
if {[llength $derates] || !$count} {
    error "views_mode: $count lib cell derates sorted, [llength $derates] left at the end"
}

set file [open $constraints w]
puts $file "# Written by flow/views_mode.tcl from the final layout of iqmc, $mode mode"
puts -nonewline $file [string range $text 0 end-1]
close $file
