# ==============================================================================
# clock.tcl : hand-built dsp_clk tree, port buffers and timing repair
# ==============================================================================

# The flow sources this file before and after the tree builder. The first pass
# builds the dsp_clk tree of specification 6.6 and leaves only ring_clk to the
# builder. The second balances the branches and repairs timing.
global mondego_tree

set block [ord::get_db_block]
set db    [ord::get_db]
set root  [[$block findInst u_test_mux/u_combine] findITerm Y]
set port_buffer [[[$block findBTerm bb_clk] getNet] getFirstOutput]

proc dbu {value} {
    return [ord::microns_to_dbu $value]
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

proc clock_cell {inst} {
    return [regexp {__(clkbuf|clkdlybuf|clkinv|sdlclkp)} [[$inst getMaster] getName]]
}

if {![info exists mondego_tree]} {
    source $::env(MONDEGO_FLOW)/legalize.tcl
    source $::env(MONDEGO_FLOW)/tree.tcl
    if {[info exists ::env(MONDEGO_TREE)] && $::env(MONDEGO_TREE) in {four root repeat}} {
        source $::env(MONDEGO_FLOW)/tree_$::env(MONDEGO_TREE).tcl
    }
    # The inverter tree has the repeater tree's stages and builder
    if {[info exists ::env(MONDEGO_TREE)] && $::env(MONDEGO_TREE) eq "inverter"} {
        source $::env(MONDEGO_FLOW)/tree_repeat.tcl
        source $::env(MONDEGO_FLOW)/tree_inverter.tcl
    }

    # --------------------------------------------------------------------------
    # Port buffers
    # --------------------------------------------------------------------------

    # Each clock port drives one buffer at its pin, so that no mux gate or
    # flop hangs on a port net. scan_clk enters 1.1 mm from the test mux and
    # gets a second buffer beside the mux.
    foreach port {clk_a clk_b scan_clk ring_clk} {
        set bterm [$block findBTerm $port]
        set box   [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [dbu 12]), [dbu 2288])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [dbu 12]), [dbu 2236])}]
        if {$port in {clk_a clk_b}} { set x [dbu 1086] }
        insert_clock_buffer [$bterm getNet] ${port}_buffer ${port}_root clkbuf_16 $x $y
    }
    lassign [[$block findInst u_test_mux/u_gate_scan] getLocation] mux_x mux_y
    insert_clock_buffer [$block findNet scan_clk_root] scan_clk_mux_buffer scan_clk_mux clkbuf_8 \
        $mux_x [expr {$mux_y - [dbu 8]}]

    # --------------------------------------------------------------------------
    # dsp_clk tree
    # --------------------------------------------------------------------------

    # Port buffering put a delay cell on the root net at the far edge. It is
    # taken off here and tapped from a leaf once the tree stands.
    set port_inst [$port_buffer getInst]
    [$port_inst findITerm A] disconnect
    $port_inst swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_8]

    set mondego_tree [build_dsp_tree $root]

    set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 100 \
        -repair_clock_nets -clk_nets ring_clk_root]
    return
}

# ------------------------------------------------------------------------------
# Constraints once the tree stands
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, and the narrow and shift
# copies of dsp_clk join only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MONDEGO_SDC)
estimate_parasitics -placement

# Dummy loads of the builder drive nothing
set removed 0
foreach inst [$block getInsts] {
    if {[clock_cell $inst] && [driven_net $inst] eq ""} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed  $removed clock cells without loads"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

set ::root_arrival [get_property [get_pins u_test_mux/u_combine/Y] arrival_max_rise]
report_branches $mondego_tree built
balance_branches $mondego_tree
report_branches $mondego_tree balanced
order_inputs

# ------------------------------------------------------------------------------
# bb_clk tap
# ------------------------------------------------------------------------------

# The port buffer takes its input from the ungated leaf nearest the port, from
# that leaf's input or output net, whichever brings bb_clk nearer the middle of
# the tree.
lassign [[$port_buffer getInst] getLocation] port_x port_y
set nearest ""
foreach net [dict get $mondego_tree free_leaves] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
    }
}
set leaf_net    [lindex $nearest 1]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set target      [tree_middle $mondego_tree]
set port_input  [[$port_buffer getInst] findITerm A]
set port_output [get_pins [[$port_buffer getInst] getName]/X]
set best ""
set candidates [list [[$leaf_buffer findITerm A] getNet] $leaf_net]
# On the inverter tree the leaf's input net has the opposite polarity: the
# candidates are the leaf's net and the net two stages above it
if {[info commands check_polarity] ne ""} {
    set mid_input [[[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst] findITerm A]
    set candidates [list [$mid_input getNet] $leaf_net]
}
foreach net $candidates {
    $port_input connect $net
    estimate_parasitics -placement
    set value [expr {[get_property $port_output arrival_max_rise] - $::root_arrival}]
    puts [format "bb_clk tap %-32s %6.3f ns against %6.3f ns" [$net getName] $value $target]
    if {$best eq "" || abs($value - $target) < [lindex $best 0]} {
        set best [list [expr {abs($value - $target)}] $net]
    }
    $port_input disconnect
}
$port_input connect [lindex $best 1]
estimate_parasitics -placement
if {[info commands check_polarity] ne ""} { check_polarity $root }

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

if {![info exists ::env(MONDEGO_TREE_ONLY)]} {
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
}
