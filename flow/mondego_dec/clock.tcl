# ==============================================================================
# clock.tcl : dsp_clk tree branches, bb_clk tap and timing repair
# ==============================================================================

# The flow sources this file before and after the tree builder. The first pass
# sets up the branches and leaves a mark for the second.
global mondego_branches

set block [ord::get_db_block]
set root  [[$block findInst u_test_mux/u_combine] findITerm Y]
set port_buffer [[[$block findBTerm bb_clk] getNet] getFirstOutput]

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

if {![info exists mondego_branches]} {
    source $::env(MONDEGO_FLOW)/legalize.tcl

    # --------------------------------------------------------------------------
    # First level at the root
    # --------------------------------------------------------------------------

    # Port buffering put a delay cell on the root net at the far edge. It is
    # taken off for the tree builder and tapped from a leaf afterwards.
    set port_inst [$port_buffer getInst]
    [$port_inst findITerm A] disconnect
    $port_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]

    # The clock gates hang on the root net, so that each gated tree starts at
    # the first level instead of below a leaf of the ungated tree. The builder
    # moves each gate to the middle of its sinks.
    set root_x [lindex [[$root getInst] getLocation] 0]
    set root_y [lindex [[$root getInst] getLocation] 1]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set column 0
    foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        $gate setLocation [expr {$root_x - [dbu 12] * $column}] [expr {$root_y + [dbu 8.16]}]
        $gate setPlacementStatus PLACED
        incr column
    }

    # Ungated branch
    set root_net [$root getNet]
    set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] dsp_clk_free_root]
    set free_net [odb::dbNet_create $block dsp_clk_free]
    $free_net setSigType CLOCK
    $free_buffer setLocation $root_x [expr {$root_y + [dbu 13.6]}]
    $free_buffer setPlacementStatus PLACED
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch $gates [$iterm getInst]] >= 0} continue
        $iterm disconnect
        $iterm connect $free_net
    }
    [$free_buffer findITerm A] connect $root_net
    [$free_buffer findITerm X] connect $free_net
    global_connect

    # --------------------------------------------------------------------------
    # Nets for the tree builder
    # --------------------------------------------------------------------------

    # The builder gets the branch nets by name, so that the short root net
    # stays as it is. ring_clk must be listed too, or it gets no tree.
    set mondego_branches [list $free_net]
    foreach gate $gates {
        lappend mondego_branches [[$gate findITerm GCLK] getNet]
    }
    set clock_nets [lmap net $mondego_branches {$net getName}]
    lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_nets]]
    return
}

# ------------------------------------------------------------------------------
# Constraints once the tree stands
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, and bb_clk gets its copies
# of dsp_clk only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MONDEGO_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch latencies
# ------------------------------------------------------------------------------

# Latencies count from the root pin. With every mode in the session the
# arrival is the latest of the three, and the root carries the same offset.
proc latency {pin} {
    return [expr {[get_property $pin arrival_max_rise] - $::root_arrival}]
}

proc tree_walk {net} {
    set sinks   {}
    set leaves  {}
    set queue   [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            if {[regexp {clkbuf|clkdlybuf|clkinv|sdlclkp} [[$inst getMaster] getName]] && [llength $outputs]} {
                lappend queue {*}$outputs
            } elseif {[llength $outputs] == 0 && [regexp {clkbuf|clkdlybuf|clkinv} [[$inst getMaster] getName]]} {
                continue
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return [list $sinks $leaves]
}

proc branch_span {net} {
    set first  1e9
    set last  -1e9
    foreach name [lindex [tree_walk $net] 0] {
        set pin [get_pins $name]
        if {[get_property $pin arrival_max_rise] eq "-INF"} continue
        set value [latency $pin]
        set first [expr {min($first, $value)}]
        set last  [expr {max($last, $value)}]
    }
    return [list $first $last]
}

proc report_branches {label} {
    global mondego_branches
    foreach net $mondego_branches {
        lassign [branch_span $net] first last
        puts [format "%-8s %-32s %6.3f to %6.3f ns" $label [$net getName] $first $last]
    }
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc connect_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# SRAM leaves
# ------------------------------------------------------------------------------

# Each macro gets its own leaves two levels above the old leaf that held most
# of its read-data registers: two for those registers, split by height, one for
# its two clock pins and one for its input registers. Their cells are chosen so
# that the read data is taken before the macro's clock edge and the inputs
# change after it, which the macro's Liberty does not time. Hanging a level up
# puts the bank's middle near the other leaves, since the three come one after
# another.
proc input_register {iterm} {
    while {1} {
        set source [[$iterm getNet] getFirstOutput]
        if {$source eq "NULL"} { error "[[$iterm getInst] getName] input without a driver" }
        set inst [$source getInst]
        if {![regexp {__(buf|clkbuf|dlygate|inv)} [[$inst getMaster] getName]]} { return $inst }
        set iterm [$inst findITerm A]
    }
}

proc read_registers {net} {
    set found {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst isBlock] || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
                continue
            }
            set below [driven_net $inst]
            if {$below ne ""} {
                lappend queue $below
            }
        }
    }
    return $found
}

proc new_leaf {name input loads} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        connect_pin $iterm $net
    }
    return $buffer
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc span {pins} {
    set first  1e9
    set last  -1e9
    foreach pin $pins {
        set value [get_property [get_pins $pin] arrival_max_rise]
        set first [expr {min($first, $value)}]
        set last  [expr {max($last, $value)}]
    }
    return [list $first $last]
}

set db [ord::get_db]
set banks {}
set index 0
foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set inputs {}
    set reads  {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match clk* $pin]} continue
        if {[$iterm isInputSignal]} {
            lappend inputs [input_register $iterm]
        } else {
            lappend reads {*}[read_registers [$iterm getNet]]
        }
    }
    set inputs [lsort -unique $inputs]
    set reads  [lsort -unique $reads]

    set counts {}
    foreach inst $reads {
        dict incr counts [[$inst findITerm CLK] getNet]
    }
    set leaf  [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    set upper [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]

    set read_pins  [lmap inst $reads {$inst findITerm CLK}]
    set input_pins [lmap inst $inputs {$inst findITerm CLK}]
    set macro_pins [list [$macro findITerm clk0] [$macro findITerm clk1]]
    set ordered [lsort -integer -index 0 [lmap pin $read_pins {list [lindex [$pin getAvgXY] 1] $pin}]]
    set half [expr {[llength $ordered] / 2}]
    new_leaf sram_read_clk_$index $upper [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 1}]
    new_leaf sram_read_clk_${index}_upper $upper [lmap entry [lrange $ordered $half end] {lindex $entry 1}]
    lappend banks [list [lmap pin $read_pins {pin_name $pin}] \
        [new_leaf sram_macro_clk_$index $upper $macro_pins] [lmap pin $macro_pins {pin_name $pin}] \
        [new_leaf sram_input_clk_$index $upper $input_pins] [lmap pin $input_pins {pin_name $pin}]]
    puts [format "sram     %-40s %3d read and %3d input registers below %s" \
        [$macro getName] [llength $reads] [llength $inputs] [$upper getName]]
    incr index
}
estimate_parasitics -placement

# Buffers left without loads go, from the leaves up. A dummy load of the
# builder is a clock buffer that drives nothing.
proc dummy {inst} {
    return [expr {[regexp {__(clkbuf|clkdlybuf|clkinv)} [[$inst getMaster] getName]] && [driven_net $inst] eq ""}]
}

set removed 0
while {1} {
    set doomed {}
    foreach inst [$block getInsts] {
        if {![regexp {__(clkbuf|clkdlybuf|clkinv)} [[$inst getMaster] getName]]} continue
        set net [driven_net $inst]
        if {$net eq "" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dummy [$iterm getInst]]} {
                incr loads
            }
        }
        if {$loads == 0} {
            lappend doomed $inst
        }
    }
    if {![llength $doomed]} break
    foreach inst $doomed {
        set net [driven_net $inst]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "removed  $removed clock buffers without loads"

# ------------------------------------------------------------------------------
# Sink depth
# ------------------------------------------------------------------------------

# The builder hangs some registers on a net that also drives the next level's
# buffers, which clocks them a level early. They move to a leaf of their own on
# that net.
proc clock_buffer {inst} {
    return [expr {[regexp {__(clkbuf|clkdlybuf|clkinv|sdlclkp)} [[$inst getMaster] getName]] && [driven_net $inst] ne ""}]
}

set moved 0
set index 0
foreach branch $mondego_branches {
    set queue [list $branch]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers {}
        set sinks   {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dummy [$iterm getInst]]} continue
            if {[clock_buffer [$iterm getInst]]} {
                lappend buffers [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        foreach inst $buffers {
            lappend queue [driven_net $inst]
        }
        if {[llength $buffers] && [llength $sinks]} {
            new_leaf dsp_clk_depth_$index $net $sinks
            incr moved [llength $sinks]
            incr index
        }
    }
}
puts "depth    $moved sinks moved onto $index leaves of their own"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gate outputs
# ------------------------------------------------------------------------------

# The builder puts a buffer of fanout one between each gate and its tree, which
# only adds delay. Its loads move to the gate.
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match *clkbuf* [[$buffer getMaster] getName]]} continue
    set buffer_net [driven_net $buffer]
    foreach iterm [$buffer_net getITerms] {
        if {[$iterm isInputSignal]} {
            connect_pin $iterm $gate_net
        }
    }
    puts "removed  [$buffer getName] after [$inst getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The builder moved each gate and the ungated root buffer to the middle of its
# own sinks, which left the test mux to drive every trunk wire. The root buffer
# goes back beside the test mux, and each gate gets a trunk buffer there.
set root_net [$root getNet]
lassign [[$root getInst] getLocation] root_x root_y
set trunk_drivers {}
set index 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set x [expr {$root_x - [dbu 10] * $index}]
    set y [expr {$root_y + [dbu 2.72]}]
    incr index
    if {![string match *sdlclkp* [[$load getMaster] getName]]} {
        $load setLocation $x $y
        lappend trunk_drivers [list $load [driven_net $load]]
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] dsp_clk_trunk_buffer_$index]
    set net [odb::dbNet_create $block dsp_clk_trunk_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    connect_pin $iterm $net
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    lappend trunk_drivers [list $buffer [driven_net $load]]
}
global_connect
estimate_parasitics -placement

set ::root_arrival [get_property [get_pins u_test_mux/u_combine/Y] arrival_max_rise]
report_branches trunk

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Each trunk driver takes the cell that brings its branch's middle closest to
# the latest branch's middle. Only the driver's cell changes, so the wire and
# the tree below stay as built.
set trunk_cells {clkbuf_16 clkbuf_8 clkbuf_4 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2}
set middles {}
foreach net $mondego_branches {
    lassign [branch_span $net] first last
    lappend middles [expr {($first + $last) / 2.0}]
}
set target [tcl::mathfunc::max {*}$middles]
foreach entry $trunk_drivers {
    lassign $entry driver net
    set best ""
    foreach cell $trunk_cells {
        $driver swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
        lassign [branch_span $net] first last
        set error [expr {abs(($first + $last) / 2.0 - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $cell]
        }
    }
    $driver swapMaster [$db findMaster sky130_fd_sc_hd__[lindex $best 1]]
    puts [format "balance  %-32s %s" [$net getName] [lindex $best 1]]
}
report_branches balanced

# ------------------------------------------------------------------------------
# SRAM leaf cells
# ------------------------------------------------------------------------------

# The macro leaf must come at least 0.12 ns after the last read-data register
# and the input leaf as long after the macro leaf, which covers the derates
# where their clock paths part. Weaker cells would cost the clock's phase.
set macro_cells {clkbuf_16 clkbuf_8 clkbuf_4}
set input_cells {clkbuf_16 clkbuf_8}
foreach bank $banks {
    lassign $bank read_pins macro_buffer macro_pins input_buffer input_pins
    set best ""
    foreach macro_cell $macro_cells {
        $macro_buffer swapMaster [$db findMaster sky130_fd_sc_hd__$macro_cell]
        foreach input_cell $input_cells {
            $input_buffer swapMaster [$db findMaster sky130_fd_sc_hd__$input_cell]
            lassign [span $read_pins]  read_first  read_last
            lassign [span $macro_pins] macro_first macro_last
            lassign [span $input_pins] input_first input_last
            set order [expr {min($macro_first - $read_last, $input_first - $macro_last)}]
            set spread [expr {$input_last - $read_first}]
            set score [expr {$order >= 0.12 ? $spread : 100 - $order}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $macro_cell $input_cell $order $spread]
            }
        }
    }
    lassign $best score macro_cell input_cell order spread
    $macro_buffer swapMaster [$db findMaster sky130_fd_sc_hd__$macro_cell]
    $input_buffer swapMaster [$db findMaster sky130_fd_sc_hd__$input_cell]
    puts [format "sram     %-20s macro %-9s input %-9s order %6.3f ns  spread %6.3f ns" \
        [$macro_buffer getName] $macro_cell $input_cell $order $spread]
}
report_branches sram

# ------------------------------------------------------------------------------
# bb_clk tap
# ------------------------------------------------------------------------------

# The port buffer takes the place of the leaf buffer nearest the port, so that
# bb_clk sits at the depth of the registers. Of that buffer's input and output
# nets, the one that brings bb_clk nearer the tree's middle is kept.
lassign [tree_walk [lindex $mondego_branches 0]] free_sinks free_leaves
lassign [[$port_buffer getInst] getLocation] port_x port_y
set nearest ""
foreach net $free_leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $driver]
    }
}
set leaf_buffer [lindex $nearest 1]

set port_input [[$port_buffer getInst] findITerm A]
set port_output [get_pins [[$port_buffer getInst] getName]/X]
set best ""
foreach net [list [[$leaf_buffer findITerm A] getNet] [[$leaf_buffer findITerm X] getNet]] {
    $port_input connect $net
    estimate_parasitics -placement
    set value [latency $port_output]
    puts [format "bb_clk tap %-32s %6.3f ns against %6.3f ns" [$net getName] $value $target]
    if {$best eq "" || abs($value - $target) < [lindex $best 0]} {
        set best [list [expr {abs($value - $target)}] $net]
    }
    $port_input disconnect
}
$port_input connect [lindex $best 1]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement
