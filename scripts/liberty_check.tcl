# ==============================================================================
# liberty_check.tcl    Liberty models of iqmc against its own timing
# ==============================================================================
#
# CHECK_DATABASE=X.odb CHECK_SPEF=X.spef CHECK_MODELS=DIR [CHECK_EDIT=case.tcl] tclsh scripts/liberty_check.tcl
# CHECK_EDIT is sourced for each model with its text in model_text, its corner
# in corner and max or min in bound.
# CHECK_WORK (build/checks/liberty_check) holds the sessions' logs.

# Inputs agree with the block to rounding. The clock-to-output tables are the
# block's own arrivals at each load of their axis (flow/views_corner.tcl), and
# are compared here at the SDC's 5 fF, between two points of the axis, so that
# the interpolation is checked too. Tables built from the output driver's own
# table, as write_timing_model gives them, missed by up to 3.6 ps at SS where
# a long wire joins the driver to the pin (r16). The margin stays far below the
# 15 ps that the port budgets put into every output arc when they stood in the
# model's session. The min model of each corner is held to the block's earliest
# arrivals in the same way, and its input arcs to the same figures as the
# latest model's.
set corners   {slow typical fast}
set margin_ps 3.0
set load_ff   5.0
set threads   [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set edit      [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
set run       [expr {$edit ne "" ? [file rootname [file tail $edit]] : "final"}]
set work      [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/liberty_check"}]/$run

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc finish {verdict message} {
    global session
    puts "$session: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# All corners
# ------------------------------------------------------------------------------

# Each corner is timed in a session of its own, as the models were written
if {![info exists ::env(CHECK_CORNER)]} {
    set session liberty_check
    file mkdir $work
    set results {}
    set failures {}
    foreach corner $corners {
        set log $work/$corner.log
        set ::env(CHECK_CORNER) $corner
        catch {exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1}
        set line [lindex [regexp -all -inline -line {^liberty_corner: .*$} [read_text $log]] end]
        if {![regexp {^liberty_corner: (PASS|FAIL) (.*)$} $line -> verdict message]} {
            finish FAIL "cannot check: the $corner session ended without a verdict, see $log"
        }
        if {$verdict eq "PASS"} {
            lappend results "$corner $message"
        } else {
            lappend failures "$corner $message"
        }
    }
    if {[llength $failures]} {
        finish FAIL "[join $failures {; }]"
    }
    finish PASS "margin $margin_ps ps; [join $results {; }]"
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

set session liberty_corner
set corner  $::env(CHECK_CORNER)
set ports {
    tx_in_*    input  clk_core
    obs_in_*   input  clk_core
    ring_in_*  input  clk_ring
    tx_out_*   output clk_core
    ring_out_* output clk_ring
}

if {[catch {
    foreach name {CHECK_DATABASE CHECK_SPEF CHECK_MODELS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach path [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF)] {
        if {![file readable $path]} {
            error "$path is not readable"
        }
    }
    file mkdir $work
    foreach bound {max min} {
        set model $::env(CHECK_MODELS)/iqmc_$corner[dict get {max "" min _min} $bound].lib
        if {![file readable $model]} {
            error "no model $model"
        }
        set model_text [read_text $model]
        if {$edit ne ""} {
            source $edit
        }
        dict set texts $bound $model_text
        set copy $work/[file tail $model]
        set file [open $copy w]
        puts -nonewline $file $model_text
        close $file
        read_liberty $copy
    }
} message]} {
    finish FAIL "cannot read the $corner models: $message"
}

# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

# {bound port type table} -> {related_pin loads values}, times in ps and loads in fF
set arcs {}
dict for {bound model_text} $texts {
    if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} $model_text] ||
        ![regexp -line {^\s*capacitive_load_unit\s*\(1,\s*fF\)\s*;} $model_text]} {
        finish FAIL "cannot check: the $corner $bound model is not in ps and fF"
    }
    set pin ""
    set count 0
    foreach line [split $model_text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set table ""
            set loads {}
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set loads {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
            set loads [lmap value [split $list ,] {string trim $value}]
        } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> list]} {
            dict set arcs [list $bound $pin $type $table] \
                [list $related $loads [lmap value [split $list ,] {string trim $value}]]
            incr count
        }
    }
    if {!$count} {
        finish FAIL "cannot check: no arc in the $corner $bound model"
    }
}

# The clock-to-output tables are read at load_ff, the load that the SDC puts on
# every output, and the block's outputs get the same load
proc at_load {loads values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $loads] - 2 && $load > [lindex $loads [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $loads $i [expr {$i + 1}]] x1 x2
    lassign [lrange $values $i [expr {$i + 1}]] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# ------------------------------------------------------------------------------
# Block at this corner
# ------------------------------------------------------------------------------

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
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
    read_db $::env(CHECK_DATABASE)
    read_spef $::env(CHECK_SPEF)

    # The block is timed as write_timing_model sees it: undriven ports, no port
    # budgets and no derating. Each checked port then gets a zero delay against
    # its own clock.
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
    foreach {pattern direction clock} $ports {
        set objects [get_ports $pattern]
        if {![llength $objects]} {
            error "no port matches $pattern"
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $objects
        } else {
            set_output_delay 0 -clock $clock $objects
            set_load $load_ff $objects
        }
    }
} message]} {
    finish FAIL "cannot time the block at $corner: $message"
}

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    return [lindex $ends 0]
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Each model's input arcs are held to the same figures: setup to the latest
# arrival at the register, hold to the earliest. Its clock-to-output arcs are
# held to the latest arrival at the port in the model and to the earliest in
# the min model.
set failures {}
set compared 0
set worst    [dict create input {0.0 none} max {0.0 none} min {0.0 none}]
foreach bound {max min} {
    foreach {pattern direction clock} $ports {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$direction eq "input"} {
                set checks {
                    setup_rising rise_constraint max rise
                    setup_rising fall_constraint max fall
                    hold_rising  rise_constraint min rise
                    hold_rising  fall_constraint min fall
                }
            } else {
                set checks [list \
                    rising_edge cell_rise $bound rise \
                    rising_edge cell_fall $bound fall]
            }
            foreach {type table side edge} $checks {
                set label "$bound model, $name $type $edge"
                if {![dict exists $arcs [list $bound $name $type $table]]} {
                    lappend failures "no $type $edge arc for $name in the $bound model"
                    continue
                }
                lassign [dict get $arcs [list $bound $name $type $table]] related loads values
                if {$related ne $clock} {
                    lappend failures "$label is related to $related, not $clock"
                    continue
                }

                if {$direction eq "input"} {
                    set path [worst_path -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
                } else {
                    set path [worst_path -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
                }
                if {$path eq ""} {
                    lappend failures "no timed path for $label"
                    continue
                }
                set arrival [$path data_arrival_time]
                if {$direction eq "output"} {
                    set block [expr {$arrival * 1e12}]
                    set model [at_load $loads $values $load_ff]
                } elseif {$side eq "max"} {
                    set block [expr {($arrival - [$path target_clk_delay] + [$path margin]) * 1e12}]
                    set model [lindex $values 0]
                } else {
                    set block [expr {([$path target_clk_delay] - $arrival + [$path margin]) * 1e12}]
                    set model [lindex $values 0]
                }

                incr compared
                set difference [expr {$model - $block}]
                set group [expr {$direction eq "input" ? "input" : $bound}]
                if {abs($difference) > abs([lindex [dict get $worst $group] 0])} {
                    dict set worst $group [list $difference $label]
                }
                if {abs($difference) > $margin_ps} {
                    lappend failures [format "%s: model %.1f ps, block %.1f ps" $label $model $block]
                }
            }
        }
    }
}

set summary [format "%d arcs, worst %+.2f ps at inputs (%s), %+.2f ps at latest outputs (%s),\
    %+.2f ps at earliest outputs (%s)" $compared \
    {*}[dict get $worst input] {*}[dict get $worst max] {*}[dict get $worst min]]
if {[llength $failures]} {
    finish FAIL "[llength $failures] over $margin_ps ps or missing, such as [lindex $failures 0]; $summary"
}
if {!$compared} {
    finish FAIL "no arc compared"
}
finish PASS $summary
