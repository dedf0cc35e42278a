# ==============================================================================
# scan_swap.tcl    Replace functional flops by scan flops
# ==============================================================================

source flow/setup.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# Clock sources and reset synchronizers stay plain flops
set unscanned {u_clkgen.* u_rstgen.*}

proc is_unscanned {name} {
    global unscanned
    foreach pattern $unscanned {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFHxN has the pins of DFFHQNxN plus SE and SI, in the same Vt and drive.
# swapMaster refuses masters whose pins differ, so each flop is rebuilt under its own name.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[is_unscanned $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept: $kept"

save_stage 4_scan
