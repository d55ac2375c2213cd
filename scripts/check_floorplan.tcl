# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# Usage: CHECK_DATABASE=X.odb CHECK_CONFIG=config.mk openroad -exit scripts/check_floorplan.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set config   [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : ""}]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# Targets
set outline       {0 0 1100 0 1100 1100 2300 1100 2300 2250 0 2250}
set notch         {1100 0 2300 1100}
set utilization   {40.0 52.0}
set channel_min   60.0
set mac_channel   200.0
set strap_pitch   60.0
set top_edge_step 6.9
set top_edge_lift 0.8

if {![file exists $database] || ![file exists $config]} {
    puts "FAIL  cannot read $database or $config"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Outline and utilization over the L
# ------------------------------------------------------------------------------

proc polygon_points {polygon} {
    set points {}
    set vector [$polygon getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    return $points
}

set die_points [polygon_points [$block getDieAreaPolygon]]
set expected_points {}
foreach {x y} $outline {
    lappend expected_points [list [expr {double($x)}] [expr {double($y)}]]
}
check {[lsort -unique $die_points] eq [lsort -unique $expected_points]} "die outline is the L $outline"

set core_area 0.0
set core_points [polygon_points [$block getCoreAreaPolygon]]
set count [llength $core_points]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $core_points $i] ax ay
    lassign [lindex $core_points [expr {($i + 1) % $count}]] bx by
    set core_area [expr {$core_area + $ax * $by - $bx * $ay}]
}
set core_area [expr {abs($core_area) / 2.0}]

set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
    if {[$master getType] ni {CORE_SPACER}} {
        set used [expr {$used + $area}]
    }
}
set percent [expr {100.0 * $used / $core_area}]
puts [format "      core L %.0f um2, macros %.0f um2, cells, taps and macros %.0f um2" $core_area $macro_area $used]
check {$percent >= [lindex $utilization 0] && $percent <= [lindex $utilization 1]} \
    [format "utilization over the L %.1f%% within %s%%" $percent $utilization]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

lassign [lmap value $notch {expr {$value * 1000}}] notch_x0 notch_y0 notch_x1 notch_y1
proc in_notch {box} {
    global notch_x0 notch_y0 notch_x1 notch_y1
    return [expr {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { lappend intruders [$row getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[in_notch $wire]} { lappend intruders "[$net getName] strap" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [in_notch $box]} { lappend intruders "[$net getName] wire" }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} { lappend intruders [$bterm getName] }
        }
    }
}
check {[llength $intruders] == 0} "notch holds no cell, row, wire, strap or pin [lrange [lsort -unique $intruders] 0 4]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group: patterns, edge (x or y and its value), range along the edge
set pin_groups {
    modulator_in  {clk_a clk_b mod_data*}            x 1100 {800 1100}
    modulator_out {mod_tune*}                        y 1100 {1100 1400}
    baseband      {bb_clk bb_i* bb_q* bb_valid}      x 0    {900 1300}
    ring          {ring_*}                           y 2250 {0 260}
    scan          {scan_* dsp_rst_n}                 y 2250 {750 1100}
}
set placed_pins {}
foreach {group patterns axis edge range} $pin_groups {
    set misplaced {}
    set found 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        incr found
        lappend placed_pins $name
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
            lappend misplaced $name
            continue
        }
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        if {$axis eq "x"} {
            set on_edge [expr {[um [$box xMin]] <= $edge && [um [$box xMax]] >= $edge}]
            set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set wanted met3
        } else {
            set on_edge [expr {[um [$box yMin]] <= $edge && [um [$box yMax]] >= $edge}]
            set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set wanted met2
        }
        if {!$on_edge || $along < [lindex $range 0] || $along > [lindex $range 1] || $layer ne $wanted} {
            lappend misplaced $name
        }
    }
    check {$found > 0 && [llength $misplaced] == 0} "$group pins ($found) on $axis = $edge within $range [lrange $misplaced 0 4]"
}
check {[llength $placed_pins] == [llength [$block getBTerms]] - 2} "every signal pin belongs to a group"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set columns {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {lanes\\?\[([0-9]+)\\?\]\.u_lane/u_(delay|coef)_bank/u_macro} $name -> lane bank]} {
        check 0 "macro $name belongs to a lane bank"
        continue
    }
    set wanted [expr {$bank eq "delay" ? "R0" : "MX"}]
    check {[$inst getOrient] eq $wanted} "lane $lane $bank bank is $wanted"
    set top [um [$box yMax]]
    set lift [expr {fmod($top - $top_edge_lift, $top_edge_step)}]
    check {$lift < 0.01 || $lift > $top_edge_step - 0.01} [format "lane %s %s bank top edge %.2f is %.1f um above a multiple of %.1f um" $lane $bank $top $top_edge_lift $top_edge_step]
    dict set columns $lane $bank $box
}
dict for {lane banks} $columns {
    set delay [dict get $banks delay]
    set coef  [dict get $banks coef]
    check {[$delay xMin] == [$coef xMin]} "lane $lane banks share one column"
    set channel [um [expr {[$coef yMin] - [$delay yMax]}]]
    check {$channel >= $mac_channel} [format "lane %s MAC channel %.1f um, at least %.0f" $lane $channel $mac_channel]
}

# Gaps between SRAMs, and to the outline and notch edges
proc gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [um [expr {max($dx, $dy)}]]
}
set narrowest 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set narrowest [expr {min($narrowest, [gap $box [[lindex $macros $j] getBBox]])}]
    }
    set to_outline [expr {min([um [$box xMin]], [um [$box yMin]], 2300.0 - [um [$box xMax]], 2250.0 - [um [$box yMax]])}]
    if {[um [$box xMax]] > 1100.0} {
        set to_outline [expr {min($to_outline, [um [$box yMin]] - 1100.0)}]
    }
    if {[um [$box yMin]] < 1100.0} {
        set to_outline [expr {min($to_outline, 1100.0 - [um [$box xMax]])}]
    }
    set narrowest [expr {min($narrowest, $to_outline)}]
}
check {[llength $macros] > 0 && $narrowest >= $channel_min} [format "narrowest SRAM channel %.1f um, at least %.0f" $narrowest $channel_min]

# A met5 strap of each supply must cross every channel above and below the banks
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
                dict lappend straps $net [list [um [$wire yMin]] [um [$wire yMax]]]
            }
        }
    }
}
dict for {lane banks} $columns {
    set delay [dict get $banks delay]
    set coef  [dict get $banks coef]
    set bottom [expr {[um [$delay xMax]] > 1100.0 ? 1100.0 : 0.0}]
    foreach {low high} [list [um [$delay yMax]] [um [$coef yMin]] [um [$coef yMax]] 2250.0] {
        foreach net {VDD VSS} {
            set crossing 0
            foreach strap [dict get $straps $net] {
                if {[lindex $strap 0] >= $low && [lindex $strap 1] <= $high} { set crossing 1 }
            }
            check $crossing [format "a %s met5 strap crosses lane %s channel %.1f to %.1f" $net $lane $low $high]
        }
    }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set unscanned_patterns {u_capture/* u_lms/mod_tune* u_rate_mux/* u_test_mux/* */meta$* */g_async_assert.meta_n$*}
set plain {}
set wrongly_scanned {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set excluded 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        if {$excluded} { lappend wrongly_scanned $name }
        lappend scan_flops $inst
    } elseif {[regexp {^sky130_fd_sc_hd__df[a-z]*p_[0-9]$} $master] && !$excluded} {
        set inverted 0
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match *inv* [[[$iterm getInst] getMaster] getName]]} { set inverted 1 }
        }
        if {!$inverted} { lappend plain $name }
    }
}
check {[llength $scan_flops] > 0 && [llength $plain] == 0} "every rising-edge flop outside the exclusions is a scan flop ([llength $scan_flops]) [lrange $plain 0 4]"
check {[llength $wrongly_scanned] == 0} "no capture, mod_tune, clock mux or first synchronizer stage flop is scanned [lrange $wrongly_scanned 0 4]"

# Chains from scan_in[k] to scan_out[k], from each Q to the next SCD through
# buffers only
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *__buf_* $master] || [string match *__clkbuf_* $master] || [string match *__dly* $master]}]
}

proc chain_successor {net port} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[is_buffer $inst]} { lappend queue [[$inst findITerm X] getNet] }
        }
    }
    return ""
}

set chained {}
for {set chain 0} {$chain < 9} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {1} {
        set next [chain_successor $net $port]
        if {$next eq "port"} {
            set ended 1
            break
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} break
        dict set chained [$next getName] $chain
        incr length
        set net [[$next findITerm Q] getNet]
    }
    check {$ended && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
}
check {[dict size $chained] == [llength $scan_flops]} "every scan flop is in one chain ([dict size $chained] of [llength $scan_flops])"

# ------------------------------------------------------------------------------
# Far-lane sample registers
# ------------------------------------------------------------------------------

# Each far-lane register of the sample broadcast stands halfway between its
# fan-in and its loads in lane 2: neither side may carry more than 60% of
# the distance. Buffers on either side are traced through.
proc is_repeater {inst} {
    return [expr {[is_buffer $inst] || [string match *__inv_* [[$inst getMaster] getName]]}]
}

proc far_source {net} {
    while {1} {
        set source [$net getFirstOutput]
        if {$source eq "NULL"} { return "" }
        set inst [$source getInst]
        if {![is_repeater $inst]} { return $source }
        set net [[$inst findITerm A] getNet]
    }
}

proc far_loads {net skip} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
            set inst [$iterm getInst]
            if {$inst in $skip} continue
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set far_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_fir_control/far_(data|address|write)} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend far_registers $inst
    }
}
set far_bad {}
set far_worst 0.0
foreach register $far_registers {
    set cone [list $register]
    set sources {}
    set queue [list $register]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_inst [$driver getInst]
            if {$driver_inst in $cone} continue
            set private [expr {![[$driver_inst getMaster] isSequential]}]
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ni $cone} { set private 0 }
            }
            if {$private && [llength $cone] < 6} {
                lappend cone $driver_inst
                lappend queue $driver_inst
            } else {
                set source [far_source $net]
                if {$source ne ""} { lappend sources $source }
            }
        }
    }
    set loads [far_loads [[$register findITerm Q] getNet] $cone]
    if {![llength $sources] || ![llength $loads]} {
        lappend far_bad "[$register getName] (no fan-in or loads)"
        continue
    }
    lassign [center $sources] sx sy
    lassign [center $loads] tx ty
    lassign [center [list [$register findITerm Q]]] rx ry
    set near [expr {abs($rx - $sx) + abs($ry - $sy)}]
    set far  [expr {abs($tx - $rx) + abs($ty - $ry)}]
    set share [expr {max($near, $far) / double($near + $far)}]
    set far_worst [expr {max($far_worst, $share)}]
    if {$share > 0.6} {
        lappend far_bad [format "%s (%.0f um from fan-in, %.0f um to loads)" [$register getName] [um $near] [um $far]]
    }
}
check {[llength $far_registers] == 41} "far-lane sample registers found ([llength $far_registers] of 41)"
check {[llength $far_bad] == 0} [format "far-lane registers halfway to lane 2 (largest side %.0f%% of the distance, at most 60%%) %s" \
    [expr {100.0 * $far_worst}] [lrange $far_bad 0 2]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set settings [read [open $config]]
check {[regexp -line {^export MIN_ROUTING_LAYER\s*=\s*met1\s*$} $settings]} "flow routes signals from met1"
check {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*met4\s*$} $settings]} "flow routes signals up to met4"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} { lappend high_wires [$net getName] }
    }
}
check {[llength $high_wires] == 0} "no signal wire on met5 [lrange [lsort -unique $high_wires] 0 4]"

puts ""
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
