# ==============================================================================
# bad_inputs.tcl : one faulty copy of the placed database
# ==============================================================================

set kind $::env(BAD_KIND)
read_db $::env(BAD_DATABASE)
set block [ord::get_db_block]

switch $kind {
    macro {
        # Lane 2's delay bank moved into the notch, fixed and on the grid
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match {lanes\\\[2\\\]*delay_bank*} [$inst getName]]} { set macro $inst }
        }
        if {$macro eq ""} { puts "FAIL: no lane 2 delay bank"; exit 1 }
        $macro setPlacementStatus PLACED
        $macro setLocation [ord::microns_to_dbu 1500.0] [ord::microns_to_dbu 300.0]
        $macro setPlacementStatus FIRM
        puts "bad input: [$macro getName] moved to (1500, 300) um, in the notch"
    }
    supply {
        # One logic cell's VPWR left unconnected
        foreach inst [$block getInsts] {
            if {[string match *u_lms/* [$inst getName]] && ![[$inst getMaster] isBlock]} break
        }
        [$inst findITerm VPWR] disconnect
        puts "bad input: [$inst getName]/VPWR disconnected"
    }
    taps {
        # Every tap cell of the left leg below the ring removed
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            if {$x < [ord::microns_to_dbu 600] && $y < [ord::microns_to_dbu 900]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "bad input: $removed tap cells removed below (600, 900) um"
    }
    chain {
        # The tenth flop of chain 4 taken out of the chain: its scan input is
        # tied to its own output, and its successor takes its scan input
        proc scan_load {net} {
            while {1} {
                set buffer ""
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
                    if {[string match *__buf_* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
                }
                if {$buffer eq ""} { return "" }
                set net [[$buffer findITerm X] getNet]
            }
        }
        set net [[$block findBTerm "scan_in\[4\]"] getNet]
        for {set i 0} {$i < 10} {incr i} {
            set scan_input [scan_load $net]
            if {$scan_input eq ""} { puts "FAIL: chain 4 ends at flop $i"; exit 1 }
            set flop [$scan_input getInst]
            set previous [$scan_input getNet]
            set net [[$flop findITerm Q] getNet]
        }
        set successor [scan_load $net]
        if {$successor eq ""} { puts "FAIL: no successor of [$flop getName]"; exit 1 }
        $successor disconnect
        $successor connect $previous
        $scan_input disconnect
        $scan_input connect [[$flop findITerm Q] getNet]
        puts "bad input: [$flop getName] taken out of chain 4"
    }
    default {
        puts "FAIL: unknown kind $kind"
        exit 1
    }
}
write_db $::env(BAD_OUTPUT)
