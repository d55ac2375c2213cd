# ==============================================================================
# checks.tcl : constraint, macro and supply checks on the placed design
# ==============================================================================

set results $::env(MONDEGO_RESULTS)
set reports $::env(MONDEGO_REPORTS)
set mode    $::env(MONDEGO_MODE)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

read_db $results/3_place.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(MONDEGO_SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every name in the SDC must match, and every endpoint must be timed
set sdc_file [expr {[info exists ::env(MONDEGO_SDC_FILE)] ? $::env(MONDEGO_SDC_FILE) : "constraints/mondego_dec_$mode.sdc"}]
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$sdc_status} {
    fail "[file tail $sdc_file]: $sdc_error"
}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
        fail "[file tail $sdc_file]: $line"
    }
}

estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
foreach line [split $setup_messages "\n"] {
    if {[string match Warning* $line]} {
        fail "$mode: $line"
    }
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $reports/timing_$mode.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $reports/timing_$mode.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $reports/timing_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$mode.rpt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set summary [format "%-6s setup WNS %7.3f ns  TNS %9.2f ns  hold WNS %7.3f ns" \
    $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
puts $summary
set channel [open $reports/timing_summary_$mode.txt w]
puts $channel $summary
close $channel

# ------------------------------------------------------------------------------
# Macros and supplies, once
# ------------------------------------------------------------------------------

# A box lies inside the die polygon when its corners do and no corner of the
# polygon lies inside it. The die box alone would pass a macro in the notch.
proc polygon_points {} {
    set points {}
    set vector [[ord::get_db_block] getDieAreaPolygon]
    set vector [$vector getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        lappend points [[$vector get $i] getX] [[$vector get $i] getY]
    }
    return $points
}

proc point_inside {points x y} {
    set inside 0
    foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

proc box_inside_die {box} {
    set points [polygon_points]
    set x0 [expr {[$box xMin] + 1}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] - 1}]
    set y1 [expr {[$box yMax] - 1}]
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        if {![point_inside $points $x $y]} { return 0 }
    }
    foreach {x y} $points {
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

if {$mode eq "flow"} {
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "macro $name lies outside the die"
        } elseif {![box_inside_die $box]} {
            fail "macro $name lies outside the die outline (in the notch)"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] == 0} {
        fail "no macro found"
    }

    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                if {$unconnected < 20} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        fail "$unconnected supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "check_power_grid $net: $message"
        }
    }

    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # Congestion, by a global route with the flow's own layer settings. A
    # placement without the timing-driven passes (CI) is not routed, since
    # its congestion says nothing of the flow's and the route takes 3 minutes.
    if {$::env(MONDEGO_CONGESTION)} {
        source $::env(MONDEGO_FLOW)/route.tcl
        if {[catch {global_route -verbose -congestion_report_file $reports/congestion.rpt} message]} {
            fail "global route overflows: $message"
        }
    } else {
        puts "congestion route skipped: placement without timing-driven passes"
    }

    write_def $reports/3_place.def
}

if {[llength $failures] > 0} {
    puts "CHECKS FAILED ($mode): [llength $failures]"
    exit 1
}
puts "CHECKS PASSED ($mode)"
