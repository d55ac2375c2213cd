# ==============================================================================
# tree_repeat.tcl : seven-stage dsp_clk tree with repeaters
# ==============================================================================

# Sourced after tree.tcl when MONDEGO_TREE is "repeat". Every sink has the
# same seven stages below the test mux: gate, branch buffer, repeater, head,
# top, mid and leaf. Each branch has one head. The spans of the leaves, mids
# and tops are wider than the plan's 150, 300 and 450 um, and a lane's head
# still drives 9 to 11 tops, more than the plan's four.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Group sizes and spans (um)
set ::tree_leaf_size     20
set ::tree_leaf_span     300.0
set ::tree_mid_size      5
set ::tree_mid_span      100000.0
set ::tree_mid_avoid     0
set ::tree_top_size      5
set ::tree_top_span      100000.0
set ::tree_top_avoid     1
set ::tree_bank_size     20
set ::tree_bank_span     500.0
set ::tree_bank_avoid    1
set ::tree_free_size     700

# A branch whose head lies within reach has its repeater beside the branch
# buffer
set ::tree_reach         700.0

# Balance
set ::tree_gate_cell     sky130_fd_sc_hd__clkbuf_8
set ::tree_gate_cells    {clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::tree_repeat_cells  {clkbuf_16 clkbuf_8 clkbuf_4 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::tree_repeat_choice all
set ::tree_slew_limit    0.6
set ::tree_balance_route 1

# The macro leaf comes first among its siblings, so the input leaves keep
# their cells unless one clocks a register ahead of the pin
set ::tree_input_lead    0.0

# ------------------------------------------------------------------------------
# Levels of a branch
# ------------------------------------------------------------------------------

proc register_points {insts} {
    return [lmap inst $insts {pin_point [clock_iterm $inst]}]
}

# Leaves, mids, tops and the head of one branch, each buffer at the middle of
# its loads. Each SRAM port gets a bank mid over the leaf of the macro's clock
# pin and the leaves of the port's input and read-data registers.
proc build_levels {name sinks banks} {
    set leaves {}
    set mids   {}

    # Bank mids
    set index 0
    foreach bank $banks {
        set clock [dict get $bank clock]
        set macro [dict get $bank macro]
        lassign [pin_point $clock] pin_x pin_y
        set box [$macro getBBox]
        set edge_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]

        set macro_leaf [new_buffer ${name}_macro_${index}_buffer $::tree_cell $pin_x $edge_y]
        set macro_net  [new_net ${name}_macro_$index]
        [$macro_leaf findITerm X] connect $macro_net
        connect_pin $clock $macro_net
        lappend leaves $macro_net
        set bank_leaves [list $macro_leaf]

        foreach kind {input read} list {inputs reads} {
            set points [register_points [dict get $bank $list]]
            if {![llength $points]} continue
            set groups [split_points $points $::tree_bank_size [dbu $::tree_bank_span] $::tree_bank_avoid]
            foreach inst [drive_groups ${name}_${kind}_$index $groups] {
                lappend leaves [driven_net $inst]
                lappend bank_leaves $inst
            }
        }

        lassign [middle [lmap inst $bank_leaves {inst_point $inst}]] x y
        set bank_mid [new_buffer ${name}_bank_${index}_buffer $::tree_cell $x $y]
        set bank_net [new_net ${name}_bank_$index]
        [$bank_mid findITerm X] connect $bank_net
        foreach inst $bank_leaves { connect_pin [$inst findITerm A] $bank_net }
        lappend mids $bank_mid
        incr index
    }

    # Ordinary leaves and mids
    if {[llength $sinks]} {
        set groups [split_points [lmap iterm $sinks {pin_point $iterm}] $::tree_leaf_size [dbu $::tree_leaf_span]]
        set leaf_buffers [drive_groups ${name}_leaf $groups]
        foreach inst $leaf_buffers { lappend leaves [driven_net $inst] }
        set groups [split_points [lmap inst $leaf_buffers {inst_point $inst}] $::tree_mid_size [dbu $::tree_mid_span] $::tree_mid_avoid]
        lappend mids {*}[drive_groups ${name}_mid $groups]
    }

    # Tops and the head
    set groups [split_points [lmap inst $mids {inst_point $inst}] $::tree_top_size [dbu $::tree_top_span] $::tree_top_avoid]
    set tops [drive_groups ${name}_top $groups]
    set head [lindex [drive_groups ${name}_head [list [lmap inst $tops {inst_point $inst}]]] 0]

    puts [format "levels   %-16s %4d sinks %d bank ports: %2d tops, %2d mids, %3d leaves" $name \
        [llength $sinks] [llength $banks] [llength $tops] [llength $mids] [llength $leaves]]
    return [dict create head $head leaves $leaves]
}

# ------------------------------------------------------------------------------
# Repeater place
# ------------------------------------------------------------------------------

# Halfway along the straight line or along either L from the root to the
# head, whichever a macro or the notch moves least
proc repeater_point {root_x root_y x y} {
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set half   [expr {$length / 2}]
    set dx [expr {abs($x - $root_x)}]
    set sx [expr {$x >= $root_x ? 1 : -1}]
    set sy [expr {$y >= $root_y ? 1 : -1}]
    set candidates [list [list [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}]]]
    if {$half <= $dx} {
        lappend candidates [list [expr {$root_x + $sx * $half}] $root_y]
    } else {
        lappend candidates [list $x [expr {$root_y + $sy * ($half - $dx)}]]
    }
    set dy [expr {abs($y - $root_y)}]
    if {$half <= $dy} {
        lappend candidates [list $root_x [expr {$root_y + $sy * $half}]]
    } else {
        lappend candidates [list [expr {$root_x + $sx * ($half - $dy)}] $y]
    }
    set best ""
    foreach point $candidates {
        lassign $point px py
        lassign [legal_point $px $py] lx ly
        set moved [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $moved < [lindex $best 0]} {
            set best [list $moved $px $py]
        }
    }
    return [lrange $best 1 2]
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Gate (or its clock buffer), branch buffer and repeater of one branch. The
# gate and the branch buffer stand beside the test mux. The repeater stands
# halfway to the head, or beside the branch buffer in a branch within reach.
proc build_upper {name gate index slot root head} {
    set db [ord::get_db]
    lassign [[$root getInst] getLocation] root_x root_y
    set x [expr {$root_x + [dbu 14] * $slot}]

    if {$gate eq ""} {
        set gate [new_buffer ${name}_gate_buffer $::tree_gate_cell $x [expr {$root_y + [dbu 2.72]}]]
        set gate_net [new_net ${name}_gate]
        [$gate findITerm X] connect $gate_net
        [$gate findITerm A] connect [$root getNet]
    } else {
        $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
        lassign [legal_point $x [expr {$root_y + [dbu 2.72]}]] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set gate_net [[$gate findITerm GCLK] getNet]
    }

    set branch_buffer [new_buffer ${name}_branch_buffer $::tree_cell $x [expr {$root_y + [dbu 5.44]}]]
    set branch_net [new_net dsp_clk_branch_$index]
    [$branch_buffer findITerm A] connect $gate_net
    [$branch_buffer findITerm X] connect $branch_net

    lassign [$head getLocation] head_x head_y
    set distance [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    if {$distance > [dbu $::tree_reach]} {
        lassign [repeater_point $root_x $root_y $head_x $head_y] repeat_x repeat_y
        set short 0
    } else {
        lassign [list $x [expr {$root_y + [dbu 8.16]}]] repeat_x repeat_y
        set short 1
    }
    set repeater [new_buffer ${name}_repeat_buffer $::tree_cell $repeat_x $repeat_y]
    set repeat_net [new_net dsp_clk_repeat_$index]
    [$repeater findITerm A] connect $branch_net
    [$repeater findITerm X] connect $repeat_net
    connect_pin [$head findITerm A] $repeat_net

    lassign [$repeater getLocation] repeat_x repeat_y
    puts [format "upper    %-16s head %4.0f um from the root, repeater at %4.0f %4.0f%s" $name \
        [ord::dbu_to_microns $distance] [ord::dbu_to_microns $repeat_x] [ord::dbu_to_microns $repeat_y] \
        [expr {$short ? ", beside the branch buffer" : ""}]]
    return [dict create trunk $gate gate $gate branch_buffer $branch_buffer repeater $repeater head $head short $short]
}

proc build_dsp_tree {root} {
    set block [ord::get_db_block]
    set root_net [$root getNet]

    set gates {}
    set free  {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        } else {
            lappend free $iterm
        }
    }

    # Bank ports by the clock gate above their macro. A bank register on
    # another clock net stays with the sinks of its own net.
    set banks {}
    set bank_registers {}
    foreach bank [bank_ports] {
        set net [[dict get $bank clock] getNet]
        set gate [[$net getFirstOutput] getInst]
        foreach list {inputs reads} {
            set own [lmap inst [dict get $bank $list] {expr {[[clock_iterm $inst] getNet] eq $net ? $inst : [continue]}}]
            dict set bank $list $own
            foreach inst $own { dict set bank_registers [$inst getName] 1 }
        }
        dict lappend banks [$gate getName] $bank
    }

    # Sinks by branch, read before any net changes
    set plans {}
    foreach gate $gates {
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
            if {[dict exists $bank_registers [[$iterm getInst] getName]]} continue
            lappend sinks $iterm
        }
        set name [string map {{\[} "" {\]} "" . _ /u_cell "" u_ ""} [$gate getName]]
        set gate_banks [expr {[dict exists $banks [$gate getName]] ? [dict get $banks [$gate getName]] : {}}]
        lappend plans [list $name $gate $sinks $gate_banks]
    }
    set groups [split_points [lmap iterm $free {pin_point $iterm}] $::tree_free_size [dbu 100000] 0]
    set index 0
    foreach group $groups {
        lappend plans [list free_$index "" [lmap point $group {lindex $point 2}] {}]
        incr index
    }

    # Branches, with the gates and branch buffers in a row over the test mux
    set branches {}
    set free_leaves {}
    set index 0
    foreach plan $plans {
        lassign $plan name gate sinks gate_banks
        set levels [build_levels $name $sinks $gate_banks]
        set slot   [expr {$index - ([llength $plans] - 1) / 2}]
        set branch [build_upper $name $gate $index $slot $root [dict get $levels head]]
        dict set branch name   $name
        dict set branch leaves [dict get $levels leaves]
        dict set branch sinks  [llength $sinks]
        dict set branch banks  [llength $gate_banks]
        lappend branches $branch
        if {$gate eq ""} { lappend free_leaves {*}[dict get $levels leaves] }
        incr index
    }
    global_connect
    return [dict create branches $branches free_leaves $free_leaves]
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# A swap drops the wire parasitics of the cell's nets, so that timing read
# afterwards sees bare pins (run 19: a head net's 0.9 ns of slew read as
# 0.36 ns). Each swap estimates its nets again.
proc swap_master {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc upper_slew {branch} {
    set slew 0.0
    set pins [list [[dict get $branch branch_buffer] findITerm A] [[dict get $branch repeater] findITerm A] \
        [[dict get $branch head] findITerm A]]
    foreach iterm $pins {
        set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

# Every branch is first timed with its fastest cells, and the latest mean
# sink arrival among them is the target. Then each ungated branch chooses the
# cell in its gate's place, and then its repeater cell, that bring its mean
# closest to the target within the slew limit on the branch and repeater
# nets. With tree_repeat_choice "short" only a branch within reach chooses its
# repeater.
#
# The branches are timed on global-route parasitics, because routing detours
# the nets round the lane 1 macros far more than the placement estimate
# shows. The route here has no wide-wire rule. It adds about 16 minutes to
# the stage on one thread, most of it in timing-driven maze routing.
proc balance_branches {tree} {
    set db [ord::get_db]

    # Layers and capacities of the routing stage
    if {$::tree_balance_route && ![info exists ::tree_routed]} {
        set_global_routing_layer_adjustment met1 0.45
        set_global_routing_layer_adjustment met2 0.35
        set_global_routing_layer_adjustment met3 0.10
        set_global_routing_layer_adjustment met4 0.10
        set_routing_layers -signal met1-met4 -clock met1-met4
        global_route -allow_congestion
        set ::tree_routed 1
    }

    # Fastest cells and the target
    foreach branch [dict get $tree branches] {
        if {[dict get $branch gate] ne "" && ![string match *sdlclkp* [[[dict get $branch gate] getMaster] getName]]} {
            swap_master [dict get $branch gate] $::tree_gate_cell
        }
        swap_master [dict get $branch repeater] $::tree_cell
    }
    estimate_parasitics [expr {$::tree_balance_route ? "-global_routing" : "-placement"}]
    set means [lmap branch [dict get $tree branches] {sink_mean [driven_net [dict get $branch gate]]}]
    set target [tcl::mathfunc::max {*}$means]

    # Cells by branch
    foreach branch [dict get $tree branches] mean $means {
        set gate     [dict get $branch gate]
        set repeater [dict get $branch repeater]
        set net      [driven_net $gate]
        set gate_cells [expr {[string match *sdlclkp* [[$gate getMaster] getName]] ? {{}} : $::tree_gate_cells}]
        set repeat_cells [list [regsub {^sky130_fd_sc_hd__} $::tree_cell ""]]
        if {$::tree_repeat_choice eq "all" || [dict get $branch short]} { set repeat_cells $::tree_repeat_cells }

        # The gate's place first, with the fastest repeater, then the repeater
        set best [list 1e9 [lindex $gate_cells 0] [lindex $repeat_cells 0] $mean]
        foreach choice [list gate repeat] cells [list $gate_cells $repeat_cells] {
            lassign $best error gate_cell repeat_cell
            foreach cell $cells {
                if {$choice eq "gate"} { set gate_cell $cell } else { set repeat_cell $cell }
                if {$gate_cell ne ""} { swap_master $gate sky130_fd_sc_hd__$gate_cell }
                swap_master $repeater sky130_fd_sc_hd__$repeat_cell
                set value [sink_mean $net]
                if {[upper_slew $branch] > $::tree_slew_limit} continue
                set error [expr {abs($value - $target)}]
                if {$error < [lindex $best 0]} {
                    set best [list $error $gate_cell $repeat_cell $value]
                }
            }
        }
        lassign $best error gate_cell repeat_cell value
        if {$gate_cell ne ""} { swap_master $gate sky130_fd_sc_hd__$gate_cell }
        swap_master $repeater sky130_fd_sc_hd__$repeat_cell
        puts [format "balance  %-16s gate %-16s repeater %-16s mean %6.3f ns, target %6.3f ns" [dict get $branch name] \
            [expr {$gate_cell eq "" ? "sdlclkp_4" : $gate_cell}] $repeat_cell \
            [expr {$value - $::root_arrival}] [expr {$target - $::root_arrival}]]
    }
}

# ------------------------------------------------------------------------------
# SRAM clock order
# ------------------------------------------------------------------------------

# Clock arrivals of each port's registers from its macro pin: the earliest
# input register and the latest read-data register
proc bank_offsets {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^(.+)_macro_(\d+)_buffer$} [$inst getName] -> branch index]} continue
        set pin [lindex [sink_latest [driven_net $inst]] 0]
        set input 1e9
        set read -1e9
        foreach leaf [$block getInsts] {
            if {[regexp "^${branch}_input_${index}_\\d+_buffer\$" [$leaf getName]]} {
                set input [expr {min($input, [lindex [sink_earliest [driven_net $leaf]] 0])}]
            }
            if {[regexp "^${branch}_read_${index}_\\d+_buffer\$" [$leaf getName]]} {
                set read [expr {max($read, [lindex [sink_latest [driven_net $leaf]] 0])}]
            }
        }
        puts [format "port     %-16s %d  pin %6.3f ns, earliest input %s, latest read %s" $branch $index \
            [expr {$pin - $::root_arrival}] \
            [expr {$input < 1e9 ? [format "%+6.3f ns" [expr {$input - $pin}]] : "none"}] \
            [expr {$read > -1e9 ? [format "%+6.3f ns" [expr {$read - $pin}]] : "none"}]]
    }
}

rename order_inputs tree_order_inputs
proc order_inputs {} {
    tree_order_inputs
    bank_offsets
}
