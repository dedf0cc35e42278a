# ==============================================================================
# scan_shift_sim.tcl    Scan shift simulation of every chain of a netlist
# ==============================================================================
#
# CHECK_DATABASE=X.odb [CHECK_CHAINS=report.txt] [CHECK_EDIT=case.tcl]
#     openroad -exit -no_init -threads 2 scripts/scan_shift_sim.tcl
# The chain report written at scan stitching gives each chain's domain and length.

proc finish {verdict message} {
    puts "scan_shift_sim: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set kit_models  $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set bench       scripts/scan_shift_sim.sv
set chain_count 16
set domains     {core half qtr ring}
set time_limit  3600
set database    [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set chain_file  [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/iqmc/scan_chains.txt"}]
set edit        [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
set run         [file rootname [file tail [expr {$edit eq "" ? $database : $edit}]]]
if {$run eq ""} { set run netlist }
set work        build/checks/scan/$run

# Escaped Verilog name of a database object
proc verilog_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
    return "\\$name "
}

if {[catch {
    file delete -force $work
    file mkdir $work/cells

    # --------------------------------------------------------------------------
    # Chain report
    # --------------------------------------------------------------------------

    set lengths {}
    set chain_domains {}
    set report [open $chain_file]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^\s*(\d+)\s+(\w+)\s+(\d+)\s} $line -> chain domain length]} continue
        if {$domain ni $domains} { error "chain $chain has an unknown domain $domain" }
        dict set lengths $chain $length
        dict set chain_domains $chain [lsearch $domains $domain]
    }
    close $report
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![dict exists $lengths $chain]} { error "$chain_file lists no chain $chain" }
    }
    if {[dict size $lengths] != $chain_count} {
        error "$chain_file lists [dict size $lengths] chains, not $chain_count"
    }

    # Chains of one domain are balanced to within one flop
    set findings {}
    foreach domain $domains {
        set members [lmap {chain length} $lengths {
            expr {[dict get $chain_domains $chain] == [lsearch $domains $domain] ? $length : [continue]}
        }]
        if {[llength $members] == 0} {
            lappend findings "no chain of the $domain domain"
        } elseif {[tcl::mathfunc::max {*}$members] - [tcl::mathfunc::min {*}$members] > 1} {
            lappend findings "$domain chains are unbalanced: [lsort -integer $members]"
        }
    }

    # --------------------------------------------------------------------------
    # Netlist
    # --------------------------------------------------------------------------

    if {![file readable $database]} {
        error "no readable database in CHECK_DATABASE"
    }
    read_db $database
    if {$edit ne ""} {
        source $edit
    }
    set block [ord::get_db_block]

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set listed [tcl::mathop::+ {*}[dict values $lengths]]
    if {$scan_flops != $listed} {
        error "the netlist has $scan_flops scan flops and the chain report $listed"
    }

    # The root of each tree is the output of its clock mux
    set roots {}
    foreach domain $domains {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match "u_clkgen.u_mux_${domain}.*" [$inst getName]] &&
                [string match AO22* [[$inst getMaster] getName]]} {
                lappend found [[$inst findITerm Y] getNet]
            }
        }
        if {[llength $found] != 1} {
            error "[llength $found] clock mux outputs found for the $domain tree"
        }
        lappend roots [verilog_name [[lindex $found 0] getName]]
    }

    write_verilog $work/netlist.v
    set netlist [open $work/netlist.v]
    set text [read $netlist]
    close $netlist
    foreach root $roots {
        if {[string first $root $text] < 0} { error "net $root is not in the written netlist" }
    }

    # --------------------------------------------------------------------------
    # Bench include
    # --------------------------------------------------------------------------

    set include [open $work/chains.svh w]
    puts $include "localparam int CHAIN_COUNT  = $chain_count;"
    puts $include "localparam int DOMAIN_COUNT = [llength $domains];\n"
    puts $include "function automatic int chain_length(input int chain);"
    puts $include "  case (chain)"
    dict for {chain length} $lengths { puts $include "    $chain: return $length;" }
    puts $include "    default: return 0;\n  endcase\nendfunction\n"
    puts $include "function automatic int chain_domain(input int chain);"
    puts $include "  case (chain)"
    dict for {chain domain} $chain_domains { puts $include "    $chain: return $domain;" }
    puts $include "    default: return -2;\n  endcase\nendfunction\n"
    puts $include "function automatic int max_length();"
    puts $include "  return [tcl::mathfunc::max {*}[dict values $lengths]];\nendfunction\n"
    puts $include "function automatic string domain_name(input int domain);"
    puts $include "  case (domain)"
    foreach domain $domains { puts $include "    [lsearch $domains $domain]: return \"$domain\";" }
    puts $include "    default: return \"none\";\n  endcase\nendfunction\n"
    puts $include "task automatic hold_trees(input int active);"
    foreach domain $domains root $roots {
        set index [lsearch $domains $domain]
        puts $include "  if (active < 0 || active == $index) release dut.$root;"
        puts $include "  else force dut.$root = 1'b0;"
    }
    puts $include "endtask"
    close $include

    # --------------------------------------------------------------------------
    # Kit cells
    # --------------------------------------------------------------------------

    # The kit ships RVT models only, so LVT and SLVT copies are made by renaming.
    # Flop outputs get 10 ps, so that a flop behind a deeper clock buffer never
    # sees the new value of one behind a shallower buffer.
    set cell_files {}
    foreach model [glob $kit_models/asap7sc7p5t_*_RVT_TT_*.v] {
        set file [open $model]
        set text [read $file]
        close $file
        regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text
        foreach vt {R L SL} {
            set copy $work/cells/[string map [list RVT ${vt}VT] [file tail $model]]
            set file [open $copy w]
            puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
            close $file
            lappend cell_files $copy
        }
    }

    # Physical cells carry no function
    set physical [open $work/cells/physical.v w]
    foreach vt {R L SL} {
        foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10} {
            puts $physical "module ${cell}_ASAP7_75t_$vt;\nendmodule"
        }
    }
    close $physical
    lappend cell_files $work/cells/physical.v

    # --------------------------------------------------------------------------
    # Compile and run
    # --------------------------------------------------------------------------

    set compile_log $work/compile.log
    set sim_log     $work/sim.log
    if {[catch {exec iverilog -g2012 -s scan_shift_sim -I $work -o $work/bench.vvp $bench $work/netlist.v \
                 {*}[lsort [glob rtl/models/*.sv]] {*}$cell_files > $compile_log 2>@1}]} {
        set file [open $compile_log]
        set first [lsearch -inline -regexp [split [read $file] "\n"] {error|syntax|give up}]
        close $file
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

set file [open $sim_log]
set lines [lsearch -all -inline -not -glob [split [string trim [read $file]] "\n"] {*$finish called*}]
close $file
foreach finding $findings { puts "FAIL $finding" }
foreach line [lsearch -all -inline -glob $lines "FAIL *"] { puts $line }
if {[lsearch -glob $lines "BENCH *"] < 0} {
    finish FAIL "the simulation ended without a verdict$simulator ($run, $sim_log)"
}
set figures "$chain_count chains, $scan_flops flops ($run)"
set failed [lsort -integer -unique [lmap line [lsearch -all -inline -glob $lines "FAIL chain *"] { lindex $line 2 }]]
if {[lindex $lines end] ne "BENCH PASS" || [llength $findings]} {
    if {[llength $failed]} { append figures ", failing chains [join $failed {, }]" }
    if {[llength $findings]} { append figures ", [lindex $findings 0]" }
    finish FAIL "$figures, see $sim_log"
}
finish PASS $figures
