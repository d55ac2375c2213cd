# ==============================================================================
# polarity.tcl : even inverter count below the dsp_clk root
# ==============================================================================

# Tree cells are the clock buffers, delay cells and gates, and the clock
# inverters of the tree, whose names end in _buffer
proc polarity_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkdlybuf|sdlclkp)} $master]} { return 1 }
    return [expr {[regexp {__clkinv_} $master] && [string match *_buffer [$inst getName]]}]
}

proc polarity_driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Every load below the root that is not a tree cell (a register, a macro
# clock pin, a falling-edge register's own inverter, the bb_clk buffer) must
# have an even number of tree inverters above it, as on the buffer tree.
# Returns the number of loads; stops the stage on the first odd one.
proc check_polarity {root} {
    set queue [list [list [$root getNet] 0]]
    set seen  {}
    set loads 0
    set odd   {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[polarity_tree_cell $inst]} {
                set below [polarity_driven_net $inst]
                if {$below eq ""} continue
                set next [expr {[regexp {__clkinv_} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
                lappend queue [list $below $next]
                # A port on the net below (bb_clk) is a load too
                foreach bterm [$below getBTerms] {
                    incr loads
                    if {$next} { lappend odd "port [$bterm getName]" }
                }
                continue
            }
            incr loads
            if {$parity} { lappend odd "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $odd]} {
        error "polarity: [llength $odd] of $loads loads below an odd number of tree inverters, first [lindex $odd 0]"
    }
    puts "polarity $loads loads below the root, each below an even number of tree inverters"
    return $loads
}
