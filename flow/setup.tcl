# ==============================================================================
# setup.tcl    Libraries, corners and stage I/O for iqmc
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set build       [expr {[info exists ::env(IQMC_BUILD)] ? $::env(IQMC_BUILD) : "build/iqmc"}]
set macros      {fakeram7_256x32 fakeram7_64x256 fakeram_256x64}
set vt_flavours {L R SL}

set_thread_count 8

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Cells at SS and FF; the SRAMs have one typical view, so it serves both corners.
# Hold is repaired in sessions of one corner (IQMC_CORNER): with both loaded, a
# divided clock takes the slow latency up to its divider at FF as well, and the
# repair then mends hold misses that sign-off, one corner a session, never sees.
set corners [expr {[info exists ::env(IQMC_CORNER)] ? $::env(IQMC_CORNER) : {slow fast}}]
define_corners {*}$corners

foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} continue
    foreach vt $vt_flavours {
        set vt_name [expr {$vt eq "L" ? "LVT" : $vt eq "R" ? "RVT" : "SLVT"}]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Stage I/O
# ------------------------------------------------------------------------------

proc read_physical {} {
    global platform macros vt_flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

proc load_stage {name {mode func}} {
    global build
    read_db $build/$name.odb
    read_constraints $mode
}

# The flow reads a mode's constraints as sign-off does, with two changes. scan_en
# is left free, so that its tree is repaired like any other net and no clock gate
# has its test enable held at 1, which in OpenSTA passes no rising edge and
# leaves the gate's registers untimed. In func, the input ports' hold budgets
# are 20 ps tighter: the flow's estimate of port hold was 16 ps better than
# sign-off's extracted figure at FF (r08, tx_in_data[10] -6.9 ps).
proc read_constraints {{mode func}} {
    global platform
    read_sdc constraints/iqmc_$mode.sdc
    unset_case_analysis [get_ports scan_en]
    if {$mode eq "func"} {
        set_input_delay {*}[at_mean_arrival clk_core] -min -20 \
            [get_ports {tx_in_data[*] tx_in_valid obs_in_data[*] obs_in_valid}]
        set_input_delay {*}[at_mean_arrival clk_ring] -min -20 \
            [get_ports {ring_in_data[*] ring_in_valid}]
    } elseif {$mode eq "shift"} {
        # At r11 sign-off read hold -2.8 ps at FF from scan_in[0] to its chain's
        # first flop, where the flow's two-corner session read more than 2 ps
        # of slack: the scan inputs' budgets are 10 ps tighter in the flow
        set_input_delay {*}[at_mean_arrival scan_clk] -min -10 [get_ports {scan_in[*]}]
    }
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
