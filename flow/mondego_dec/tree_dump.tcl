# ==============================================================================
# tree_dump.tcl : clock tree cells by level for pictures
# ==============================================================================

set database $::env(MONDEGO_DATABASE)
set output   $::env(MONDEGO_TREE_OUT)

read_db $database
set block [ord::get_db_block]

proc fail {message} {
    puts stderr "tree_dump: FAIL: $message"
    exit 1
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------------------

# dsp_clk starts at the test mux output. ring_clk has no mux in its path and
# starts at its port.
set root_inst [$block findInst u_test_mux/u_combine]
if {$root_inst eq "NULL"} { fail "no instance u_test_mux/u_combine in $database" }
set root_pin [$root_inst findITerm Y]
if {$root_pin eq "NULL" || [$root_pin getNet] eq "NULL"} { fail "u_test_mux/u_combine/Y drives no net" }
set ring_port [$block findBTerm ring_clk]
if {$ring_port eq "NULL" || [$ring_port getNet] eq "NULL"} { fail "no net on port ring_clk" }

set roots [list \
    [list dsp_clk [$root_inst getName] [[$root_inst getMaster] getName] [centre [$root_inst getBBox]] [$root_pin getNet]] \
    [list ring_clk ring_clk port [centre [$ring_port getBBox]] [$ring_port getNet]]]

# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates are passed. Flop clock pins and macro
# pins are sinks, and so is any other cell or output port that a clock net
# reaches. Antenna diodes are skipped.
set tree_cells {__(clkbuf|clkdlybuf4s[0-9]+|clkinv|inv|buf|bufinv|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|sdlclkp|dlclkp)_}
set rows    {}
set visited [dict create]
set stages  [dict create]

foreach root $roots {
    lassign $root clock root_name root_master root_point root_net
    set queue [list [list $root_net $root_name 0]]
    set clock_rows [list [list $clock 0 $root_name $root_master {*}$root_point -]]
    set driven($root_name) {0 0 0 {}}

    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver level
        if {[dict exists $visited [$net getName]]} {
            fail "$clock net [$net getName] is reached twice, below $driver"
        }
        dict set visited [$net getName] $clock

        set flops  0
        set macros 0
        set others 0
        set points {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr others
                lappend points [centre [$bterm getBBox]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {__diode} $cell]} continue

            if {[regexp $tree_cells $cell] && ($pin in {A CLK})} {
                set next ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set next [$candidate getNet]
                    }
                }
                lappend clock_rows [list $clock [expr {$level + 1}] [$inst getName] $cell \
                    {*}[centre [$inst getBBox]] $driver]

                # Dummy loads of the tree builder drive nothing
                if {$next ne ""} {
                    lappend queue [list $next [$inst getName] [expr {$level + 1}]]
                } elseif {[string match clkload* [$inst getName]]} {
                    set driven([$inst getName]) {0 0 0 {}}
                } else {
                    fail "$clock tree cell [$inst getName] ($cell) below $driver drives no net"
                }
                continue
            }

            if {[$master isBlock]} {
                incr macros
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr flops
            } else {
                incr others
            }
            lappend points [centre [$iterm getBBox]]
        }
        set driven($driver) [list $flops $macros $others $points]
    }

    lappend rows {*}$clock_rows
    dict set stages $clock [expr {[llength $clock_rows] - 1}]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Before the tree is built the root net already holds the lane clock gates
# and the bb_clk port buffer, so a tree needs more than those.
set dsp_buffers 0
set dsp_sinks   0
foreach row $rows {
    lassign $row clock level name cell
    if {$clock ne "dsp_clk"} continue
    if {$level > 0 && [regexp {__(clkbuf|clkinv)_} $cell]} { incr dsp_buffers }
    incr dsp_sinks [expr {[lindex $driven($name) 0] + [lindex $driven($name) 1]}]
}
set root_net [lindex $roots 0 end]
set root_flops [lindex $driven([lindex $roots 0 1]) 0]
if {!$dsp_buffers} {
    fail "no clkbuf or clkinv cell below u_test_mux/u_combine/Y ([$root_net getName]) in $database"
}
if {$root_flops} {
    fail "$root_flops flops hang on the dsp_clk root net [$root_net getName], so no tree stands in $database"
}
if {!$dsp_sinks} {
    fail "no flop or macro below the dsp_clk root in $database"
}

# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------

set file [open $output w]
puts $file "# Written by tree_dump.tcl from $database"
puts $file [format "# %-8s %5s  %-44s %-28s %9s %9s  %-44s %5s %6s %6s %9s %9s" \
    clock level instance master x y driver flops macros others sink_x sink_y]
foreach row $rows {
    lassign $row clock level name cell x y driver
    lassign $driven($name) flops macros others points
    set sink_x -
    set sink_y -
    if {[llength $points]} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set sink_x [format %.2f [expr {$sum_x / [llength $points]}]]
        set sink_y [format %.2f [expr {$sum_y / [llength $points]}]]
    }
    puts $file [format "  %-8s %5d  %-44s %-28s %9s %9s  %-44s %5d %6d %6d %9s %9s" \
        $clock $level $name $cell $x $y $driver $flops $macros $others $sink_x $sink_y]
}
close $file

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

foreach clock [dict keys $stages] {
    set levels [dict create]
    set flops  0
    set macros 0
    foreach row $rows {
        lassign $row row_clock level name
        if {$row_clock ne $clock} continue
        dict incr levels $level
        incr flops  [lindex $driven($name) 0]
        incr macros [lindex $driven($name) 1]
    }
    set counts [lmap level [lsort -integer [dict keys $levels]] {expr {$level ? "$level:[dict get $levels $level]" : [continue]}}]
    puts [format "tree_dump: %-8s %4d cells, %5d flops, %2d macro pins, by level %s" \
        $clock [dict get $stages $clock] $flops $macros [join $counts " "]]
}
puts "tree_dump: done, $output"
