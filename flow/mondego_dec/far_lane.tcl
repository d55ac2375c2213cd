# ==============================================================================
# far_lane.tcl : far-lane sample registers halfway along the L
# ==============================================================================

# The far-lane registers of the sample broadcast (u_fir_control/far_*) carry
# the samples to lane 2 one edge later, so that no net runs the whole L. The
# placer leaves them at their fan-in, which puts the full 1.4 mm on their
# output nets. Each register, with the cells that feed only it (its enable
# mux), is moved to the middle of the path from its fan-in to its loads, the
# path that goes round the notch by the inner corner.
set block [ord::get_db_block]
set far_pattern {^u_fir_control/far_(data|address|write)(\\\[[0-9]+\\\])?\$}
set corner_x [ord::microns_to_dbu 1089.28]
set corner_y [ord::microns_to_dbu 1112.48]

# Scan and clock pins are no fan-in: the chains are stitched afterwards, and
# the clock net is not yet typed as one before the tree
proc far_scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {SCD SCE CLK}}]
}

# Fan-in is traced back through buffers and inverters to the logic that
# drives them, as the floorplan check does
proc far_source {net} {
    while {1} {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        if {![regexp {__(buf_|clkbuf_|inv_|dly)} [[$inst getMaster] getName]]} { return $source }
        set net [[$inst findITerm A] getNet]
    }
}

proc far_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# ------------------------------------------------------------------------------
# Registers and their own fan-in
# ------------------------------------------------------------------------------

set far_registers {}
foreach inst [$block getInsts] {
    if {[regexp $far_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend far_registers $inst
    }
}
if {[llength $far_registers] == 0} {
    utl::error FLW 950 "No far-lane sample register found."
}

set moved 0
set far_rows {}
foreach register $far_registers {
    set cone [list $register]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst $cone {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [far_scan_pin $iterm]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set source [$net getFirstOutput]
                if {$source eq "NULL"} continue
                set driver [$source getInst]
                if {$driver in $cone || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
                set private 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ni $cone} { set private 0 }
                }
                if {$private} {
                    lappend cone $driver
                    set grown 1
                }
            }
        }
    }
    if {[llength $cone] > 4} {
        utl::error FLW 953 "Far-lane register [$register getName] has [llength $cone] cells of its own."
    }

    # Fan-in: drivers of the nets that enter the cone
    set sources {}
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [far_scan_pin $iterm]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set source [$net getFirstOutput]
            if {$source eq "NULL" || [$source getInst] in $cone} continue
            set source [far_source $net]
            if {$source ne ""} { lappend sources $source }
        }
    }

    # Loads of the register output outside the cone
    set loads {}
    foreach iterm [[[$register findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $cone && ![far_scan_pin $iterm]} {
            lappend loads $iterm
        }
    }
    if {[llength $sources] == 0 || [llength $loads] == 0} {
        utl::error FLW 951 "Far-lane register [$register getName] has no fan-in or no load."
    }

    # Halfway along the path, which turns at the inner corner when its ends
    # lie on both sides of the notch
    lassign [far_center $sources] sx sy
    lassign [far_center $loads] tx ty
    if {($sx < $corner_x) != ($tx < $corner_x) && min($sy, $ty) < $corner_y} {
        set turn_y [expr {max(min($sy, $ty), $corner_y)}]
        set points [list $sx $sy $sx $turn_y $tx $turn_y $tx $ty]
    } else {
        set points [list $sx $sy $sx $ty $tx $ty]
    }
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }

    set remaining [expr {$length / 2}]
    set x $sx
    set y $sy
    foreach {x1 y1} [lrange $points 2 end] {
        set step [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$step >= $remaining} {
            if {$x1 != $x} {
                set x [expr {$x + ($x1 > $x ? $remaining : -$remaining)}]
            } else {
                set y [expr {$y + ($y1 > $y ? $remaining : -$remaining)}]
            }
            break
        }
        set remaining [expr {$remaining - $step}]
        set x $x1
        set y $y1
    }

    foreach inst $cone {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    lappend far_rows [format "%-42s cells %d  fan-in (%.0f %.0f)  loads (%.0f %.0f)  path %.0f um  placed at (%.0f %.0f)" \
        [$register getName] [llength $cone] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] \
        [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [ord::dbu_to_microns $length] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach row $far_rows { puts $row }
utl::info FLW 952 "Far-lane registers: [llength $far_registers] registers, $moved cells moved halfway to lane 2."
