# ==============================================================================
# clock_branches.tcl    Register clock pins on a branch of a tree
# ==============================================================================

# A branch net feeds the input of a clock buffer or inverter whose own net has
# loads; the builder's dummy loads drive nothing. Clock gates stand at the root
# of their gated trees and are no registers here.
proc feeds_clock_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getITermCount] > 1} {
            return 1
        }
    }
    return 0
}

proc clock_branch_sinks {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![feeds_clock_buffer $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found [list $iterm $net]
            }
        }
    }
    return $found
}
