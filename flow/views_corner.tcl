# ==============================================================================
# views_corner.tcl    Liberty model and SPEF of iqmc at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(IQMC_BUILD)] ? $::env(IQMC_BUILD) : "build/iqmc"}]
set views    [expr {[info exists ::env(IQMC_VIEWS)] ? $::env(IQMC_VIEWS) : "build/views"}]
set corner   $::env(IQMC_CORNER)
file mkdir $views

if {[info exists ::env(IQMC_THREADS)]} {
    set_thread_count $::env(IQMC_THREADS)
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Only this corner's cells are read, so that every arc of the model is its own.
# The SRAMs have one typical view, which serves every corner.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so the SPEF is the same at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/iqmc_$corner.spef
read_spef $views/iqmc_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, which would
# hide hold at the top level, so the ports are left undriven here. The port
# budgets, loads and derates are held back too: with them in the session the
# clock-to-output arcs came out 15 to 17 ps above the block's own timing at SS
# (r12).
set held {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
foreach command $held {
    rename $command ::held_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/iqmc_func.sdc
set_propagated_clock [all_clocks]
foreach command $held {
    rename $command ""
    rename ::held_$command $command
}

set model $views/iqmc_$corner.lib
write_timing_model -library_name iqmc_$corner -cell_name iqmc $model.new

# write_timing_model puts a pin's timing groups in no fixed order (rst_core_n
# has one for each clock), so they are sorted to keep the committed copy equal
# to every rebuild
set file [open $model.new]
set lines [split [read $file] "\n"]
close $file
file delete $model.new

set text   ""
set groups {}
set group  {}
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        if {$line eq "      \}"} {
            lappend groups [join $group "\n"]
            set group {}
        }
    } elseif {$line eq "      timing() \{"} {
        set group [list $line]
    } else {
        foreach timing [lsort $groups] {
            append text $timing "\n"
        }
        set groups {}
        append text $line "\n"
    }
}

set file [open $model w]
puts $file "/* Written by flow/views_corner.tcl from the final layout of iqmc, $corner corner, func mode */"
puts -nonewline $file [string range $text 0 end-1]
close $file
