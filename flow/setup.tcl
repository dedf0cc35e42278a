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

# Cells at SS and FF; the SRAMs have one typical view, so it serves both corners
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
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

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
}

proc read_constraints {} {
    global platform
    read_sdc constraints/iqmc_func.sdc

    # scan_en is left free in the flow, so that its tree is repaired like any other net
    unset_case_analysis [get_ports scan_en]
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
