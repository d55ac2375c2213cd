# ==============================================================================
# tree_inverter.tcl : seven-stage dsp_clk tree of clock inverters
# ==============================================================================

# Sourced after tree.tcl and tree_repeat.tcl when MONDEGO_TREE is "inverter".
# The stages are those of the repeater tree (specification 6.6): gate, branch,
# repeater, head, top, mid and leaf below the test mux. Every stage but the
# gate is a clock inverter, so that each sink has six inversions below its
# gate and sees the polarity that it saw on the buffer tree. An ungated
# branch has a non-inverting clock buffer in its gate's place. Each stage's
# load is bounded so that a clkinv_16 takes about 0.3 ns at ss and keeps the
# clock slew under 150 ps at tt.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The defaults are those of the best judged trial (run 19, trial Q)

set ::tree_cell          sky130_fd_sc_hd__clkinv_16
set ::tree_branch_cell   sky130_fd_sc_hd__clkinv_16
set ::tree_head_cell     sky130_fd_sc_hd__clkinv_16
set ::tree_top_cell      sky130_fd_sc_hd__clkinv_16
set ::tree_mid_cell      sky130_fd_sc_hd__clkinv_16
set ::tree_leaf_cell     sky130_fd_sc_hd__clkinv_16
set ::tree_bank_cell     sky130_fd_sc_hd__clkinv_16
set ::tree_macro_cell    sky130_fd_sc_hd__clkinv_8

# Group sizes and spans (um)
set ::tree_leaf_size     20
set ::tree_leaf_span     300.0
set ::tree_mid_size      5
set ::tree_mid_span      450.0
set ::tree_mid_avoid     1
set ::tree_top_size      4
set ::tree_top_span      100000.0
set ::tree_top_avoid     0
set ::tree_bank_size     24
set ::tree_bank_span     500.0
set ::tree_bank_avoid    1
set ::tree_free_size     700
set ::tree_reach         700.0

# Bank leaves further than this from the macro's clock pin, or across a macro
# from it, join the ordinary mids, so that no bank mid net is routed round
# its macro (um)
set ::tree_bank_mid_span 400.0

# What the balance by level aligns: the mean or the latest register arrival
# below each inverter
set ::tree_level_measure mean

# Passes of the balance by level within each branch
set ::tree_level_balance 0

# Where the repeater stands on the way from the root to the heads, so that
# its own net to the heads stays short
set ::tree_repeat_fraction 0.75

# Heads of a branch, at most this many tops each, all driven by the
# repeater (0: one head)
set ::tree_head_size     3

# Sub-heads between the head and the tops, at most this many tops each, in
# place of the repeater (0: none)
set ::tree_subhead_size  0

# Inverters below the gate: 6 (branch, repeater, head, top, mid, leaf) or 4,
# where the head stands beside the gate and drives the tops over the
# distance itself
set ::tree_levels        6
set ::tree_head_cells    {clkinv_16 clkinv_8}

# Balance: the gate's place in an ungated branch stays non-inverting, the
# repeater stays an inverter
set ::tree_gate_cell     sky130_fd_sc_hd__clkbuf_8
set ::tree_gate_cells    {clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::tree_repeat_cells  {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1}
set ::tree_input_cells   {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1}
set ::tree_repeat_choice all
set ::tree_slew_limit    0.6
set ::tree_input_lead    0.0

# Delay cells before the gates of early branches
set ::tree_pad_gap       0.15
set ::tree_pad_rounds    3
set ::tree_pad_index     0

# Levels bounded by load (pF), with the clock wire's 0.21 fF/um
set ::tree_cap_mode      0
set ::tree_wire_cap      0.00021
set ::tree_leaf_load     0.10
set ::tree_level_load    0.22
set ::tree_pin_caps      {clkinv_16 0.0384 clkinv_8 0.0204 clkinv_4 0.0103 clkinv_2 0.0052 clkinv_1 0.0036}

# Knobs of a trial, read from the environment when set (MONDEGO_TREE_KNOBS is
# a list of variable and value pairs, such as "tree_mid_size 5")
if {[info exists ::env(MONDEGO_TREE_KNOBS)]} {
    foreach {name value} $::env(MONDEGO_TREE_KNOBS) {
        set ::$name $value
        puts "knob     $name = $value"
    }
}

# With four levels the repeater's choice is the head's, which drives the
# distance and the tops
if {$::tree_levels == 4} { set ::tree_repeat_cells $::tree_head_cells }

# ------------------------------------------------------------------------------
# Clock inverters of the flow
# ------------------------------------------------------------------------------

# The flow clones every clock inverter beside each of its register loads
# right after this hook, which would take the tree's own inverters apart. The
# falling-edge registers' inverters are cloned now, as the flow would have
# done, and the flow's later call does nothing.
repair_clock_inverters
rename ::repair_clock_inverters ::flow_repair_clock_inverters
proc ::repair_clock_inverters {args} {
    puts "clock inverters cloned before the tree was built"
}

# ------------------------------------------------------------------------------
# Cells and pins
# ------------------------------------------------------------------------------

proc output_iterm {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock output"
}

# Tree cells: the clock buffers, delay cells and gates, and the clock
# inverters that this script places (their names end in _buffer). The clock
# inverters of the falling-edge registers come from synthesis and stay sinks.
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkdlybuf|sdlclkp)} $master]} { return 1 }
    return [expr {[regexp {__clkinv_} $master] && [string match *_buffer [$inst getName]]}]
}

proc drive_groups {prefix groups {cell ""}} {
    if {$cell eq ""} { set cell $::tree_cell }
    set buffers {}
    set index 0
    foreach group $groups {
        lassign [middle $group] x y
        set name ${prefix}_$index
        set inst [new_buffer ${name}_buffer $cell $x $y]
        set net  [new_net $name]
        [output_iterm $inst] connect $net
        foreach point $group {
            set load [lindex $point 2]
            if {[string match *dbITerm* $load]} {
                connect_pin $load $net
            } else {
                connect_pin [input_pin $load] $net
            }
        }
        lappend buffers $inst
        incr index
    }
    return $buffers
}

# ------------------------------------------------------------------------------
# Levels of a branch
# ------------------------------------------------------------------------------

proc build_levels {name sinks banks} {
    set leaves {}
    set mids   {}
    set ::tree_far_bank_leaves {}

    # Bank mids: the macro's clock pin on a leaf of its own at the pin, the
    # port's input and read-data registers on leaves beside it
    set index 0
    foreach bank $banks {
        set clock [dict get $bank clock]
        set macro [dict get $bank macro]
        lassign [pin_point $clock] pin_x pin_y
        set box [$macro getBBox]
        set edge_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]

        set macro_leaf [new_buffer ${name}_macro_${index}_buffer $::tree_macro_cell $pin_x $edge_y]
        set macro_net  [new_net ${name}_macro_$index]
        [output_iterm $macro_leaf] connect $macro_net
        connect_pin $clock $macro_net
        lappend leaves $macro_net
        set bank_leaves [list $macro_leaf]

        foreach kind {input read} list {inputs reads} {
            set points [register_points [dict get $bank $list]]
            if {![llength $points]} continue
            set groups [split_points $points $::tree_bank_size [dbu $::tree_bank_span] $::tree_bank_avoid]
            foreach inst [drive_groups ${name}_${kind}_$index $groups $::tree_leaf_cell] {
                lappend leaves [driven_net $inst]
                lappend bank_leaves $inst
            }
        }

        set near [list $macro_leaf]
        foreach inst [lrange $bank_leaves 1 end] {
            lassign [$inst getLocation] x y
            set x0 [expr {min($x, $pin_x)}]
            set x1 [expr {max($x, $pin_x)}]
            set y0 [expr {min($y, $edge_y)}]
            set y1 [expr {max($y, $edge_y)}]
            if {$x1 - $x0 + $y1 - $y0 > [dbu $::tree_bank_mid_span] || [straddles $x0 $y0 $x1 $y1]} {
                lappend ::tree_far_bank_leaves $inst
            } else {
                lappend near $inst
            }
        }
        set bank_leaves $near

        lassign [middle [lmap inst $bank_leaves {inst_point $inst}]] x y
        set bank_mid [new_buffer ${name}_bank_${index}_buffer $::tree_bank_cell $x $y]
        set bank_net [new_net ${name}_bank_$index]
        [output_iterm $bank_mid] connect $bank_net
        foreach inst $bank_leaves { connect_pin [input_pin $inst] $bank_net }
        lappend mids $bank_mid
        incr index
    }

    # Ordinary leaves and mids, with the bank leaves far from their pins
    set leaf_buffers {}
    if {[llength $sinks]} {
        set groups [split_points [lmap iterm $sinks {pin_point $iterm}] $::tree_leaf_size [dbu $::tree_leaf_span]]
        set leaf_buffers [drive_groups ${name}_leaf $groups $::tree_leaf_cell]
        foreach inst $leaf_buffers { lappend leaves [driven_net $inst] }
    }
    lappend leaf_buffers {*}$::tree_far_bank_leaves
    if {[llength $leaf_buffers]} {
        set groups [split_points [lmap inst $leaf_buffers {inst_point $inst}] $::tree_mid_size [dbu $::tree_mid_span] $::tree_mid_avoid]
        lappend mids {*}[drive_groups ${name}_mid $groups $::tree_mid_cell]
    }

    # Tops, sub-heads where set, and the head
    set groups [split_points [lmap inst $mids {inst_point $inst}] $::tree_top_size [dbu $::tree_top_span] $::tree_top_avoid]
    set tops [drive_groups ${name}_top $groups $::tree_top_cell]
    set below $tops
    if {$::tree_subhead_size} {
        set groups [split_points [lmap inst $tops {inst_point $inst}] $::tree_subhead_size [dbu 100000] 0]
        set below [drive_groups ${name}_sub $groups $::tree_top_cell]
    }
    if {$::tree_head_size} {
        set groups [split_points [lmap inst $below {inst_point $inst}] $::tree_head_size [dbu 100000] 0]
    } else {
        set groups [list [lmap inst $below {inst_point $inst}]]
    }
    set heads [drive_groups ${name}_head $groups $::tree_head_cell]
    set head  [lindex $heads 0]
    set ::tree_heads $heads

    puts [format "levels   %-16s %4d sinks %d bank ports: %2d tops, %2d mids, %3d leaves, %d bank leaves on ordinary mids" $name \
        [llength $sinks] [llength $banks] [llength $tops] [llength $mids] [llength $leaves] [llength $::tree_far_bank_leaves]]
    return [dict create head $head leaves $leaves]
}

# ------------------------------------------------------------------------------
# Gate, branch inverter and repeater
# ------------------------------------------------------------------------------

proc build_upper {name gate index slot root head} {
    set db [ord::get_db]
    lassign [[$root getInst] getLocation] root_x root_y
    set x [expr {$root_x + [dbu 14] * $slot}]

    if {$gate eq ""} {
        set gate [new_buffer ${name}_gate_buffer $::tree_gate_cell $x [expr {$root_y + [dbu 2.72]}]]
        set gate_net [new_net ${name}_gate]
        [output_iterm $gate] connect $gate_net
        [$gate findITerm A] connect [$root getNet]
    } else {
        $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
        lassign [legal_point $x [expr {$root_y + [dbu 2.72]}]] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set gate_net [[$gate findITerm GCLK] getNet]
    }

    # Four levels: the head beside the gate drives the tops
    if {$::tree_levels == 4} {
        lassign [$head getLocation] head_x head_y
        set distance [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
        lassign [legal_point $x [expr {$root_y + [dbu 5.44]}]] new_x new_y
        $head setLocation $new_x $new_y
        connect_pin [$head findITerm A] $gate_net
        [driven_net $head] rename dsp_clk_branch_$index
        puts [format "upper    %-16s tops' middle %4.0f um from the root, head beside the gate" $name \
            [ord::dbu_to_microns $distance]]
        return [dict create trunk $gate gate $gate branch_buffer $head repeater $head head $head short 1]
    }

    set branch_buffer [new_buffer ${name}_branch_buffer $::tree_branch_cell $x [expr {$root_y + [dbu 5.44]}]]
    set branch_net [new_net dsp_clk_branch_$index]
    [$branch_buffer findITerm A] connect $gate_net
    [output_iterm $branch_buffer] connect $branch_net

    # With sub-heads the branch inverter drives the head over the distance
    if {$::tree_subhead_size} {
        lassign [$head getLocation] head_x head_y
        set distance [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
        connect_pin [$head findITerm A] $branch_net
        puts [format "upper    %-16s head %4.0f um from the root, driven by the branch inverter" $name \
            [ord::dbu_to_microns $distance]]
        return [dict create trunk $gate gate $gate branch_buffer $branch_buffer repeater $branch_buffer head $head short 1]
    }

    lassign [middle [lmap inst $::tree_heads {inst_point $inst}]] head_x head_y
    set distance [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    if {$distance > [dbu $::tree_reach]} {
        lassign [path_point $root_x $root_y $head_x $head_y $::tree_repeat_fraction] repeat_x repeat_y
        set short 0
    } else {
        lassign [list $x [expr {$root_y + [dbu 8.16]}]] repeat_x repeat_y
        set short 1
    }
    set repeater [new_buffer ${name}_repeat_buffer $::tree_cell $repeat_x $repeat_y]
    set repeat_net [new_net dsp_clk_repeat_$index]
    [$repeater findITerm A] connect $branch_net
    [output_iterm $repeater] connect $repeat_net
    foreach inst $::tree_heads { connect_pin [$inst findITerm A] $repeat_net }

    lassign [$repeater getLocation] repeat_x repeat_y
    puts [format "upper    %-16s head %4.0f um from the root, repeater at %4.0f %4.0f%s" $name \
        [ord::dbu_to_microns $distance] [ord::dbu_to_microns $repeat_x] [ord::dbu_to_microns $repeat_y] \
        [expr {$short ? ", beside the branch inverter" : ""}]]
    return [dict create trunk $gate gate $gate branch_buffer $branch_buffer repeater $repeater head $head short $short]
}

# ------------------------------------------------------------------------------
# Levels bounded by load
# ------------------------------------------------------------------------------

# With tree_cap_mode each group of loads is split at the median of its longer
# side until its estimated load (pins and wire) is within the limit of its
# level, and levels are added over a branch until one inverter remains. The
# depth may then differ between branches, and the inverters above the head
# make each branch's count even.

proc load_point {item} {
    if {[string match *dbITerm* $item]} {
        lassign [pin_point $item] x y
        set cap [expr {[[$item getInst] isBlock] ? 0.007 : 0.0018}]
    } else {
        lassign [$item getLocation] x y
        set cap [dict get $::tree_pin_caps [regsub {^sky130_fd_sc_hd__} [[$item getMaster] getName] ""]]
    }
    return [list $x $y $item $cap]
}

proc group_load {points} {
    lassign [middle $points] mx my
    set star 0
    set pins 0.0
    set xs {}
    set ys {}
    foreach point $points {
        lassign $point x y item cap
        set star [expr {$star + abs($x - $mx) + abs($y - $my)}]
        set pins [expr {$pins + $cap}]
        lappend xs $x
        lappend ys $y
    }
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [ord::dbu_to_microns [expr {int(max($box, 0.75 * $star))}]]
    return [expr {$pins + $length * $::tree_wire_cap}]
}

proc split_load {points limit avoid} {
    if {![llength $points]} { return {} }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {[llength $points] <= 1 || ([group_load $points] <= $limit && !($avoid && [straddles $x0 $y0 $x1 $y1]))} {
        return [list $points]
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [split_load [lrange $sorted 0 [expr {$half - 1}]] $limit $avoid] \
                   [split_load [lrange $sorted $half end] $limit $avoid]]
}

proc build_levels_cap {name sinks banks} {
    set leaves {}
    set level  {}
    set spare  {}

    # Bank mids
    set index 0
    foreach bank $banks {
        set clock [dict get $bank clock]
        set macro [dict get $bank macro]
        lassign [pin_point $clock] pin_x pin_y
        set box [$macro getBBox]
        set edge_y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]

        set macro_leaf [new_buffer ${name}_macro_${index}_buffer $::tree_macro_cell $pin_x $edge_y]
        set macro_net  [new_net ${name}_macro_$index]
        [output_iterm $macro_leaf] connect $macro_net
        connect_pin $clock $macro_net
        lappend leaves $macro_net
        set near [list $macro_leaf]

        foreach kind {input read} list {inputs reads} {
            set points [lmap inst [dict get $bank $list] {load_point [clock_iterm $inst]}]
            if {![llength $points]} continue
            foreach inst [drive_groups ${name}_${kind}_$index [split_load $points $::tree_leaf_load 1] $::tree_leaf_cell] {
                lappend leaves [driven_net $inst]
                lassign [$inst getLocation] x y
                set x0 [expr {min($x, $pin_x)}]
                set x1 [expr {max($x, $pin_x)}]
                set y0 [expr {min($y, $edge_y)}]
                set y1 [expr {max($y, $edge_y)}]
                if {$x1 - $x0 + $y1 - $y0 > [dbu $::tree_bank_mid_span] || [straddles $x0 $y0 $x1 $y1]} {
                    lappend spare $inst
                } else {
                    lappend near $inst
                }
            }
        }

        lassign [middle [lmap inst $near {inst_point $inst}]] x y
        set bank_mid [new_buffer ${name}_bank_${index}_buffer $::tree_bank_cell $x $y]
        set bank_net [new_net ${name}_bank_$index]
        [output_iterm $bank_mid] connect $bank_net
        foreach inst $near { connect_pin [input_pin $inst] $bank_net }
        lappend level $bank_mid
        incr index
    }

    # Ordinary leaves, and mids over them and the far bank leaves
    if {[llength $sinks]} {
        set groups [split_load [lmap iterm $sinks {load_point $iterm}] $::tree_leaf_load 1]
        foreach inst [drive_groups ${name}_leaf $groups $::tree_leaf_cell] {
            lappend leaves [driven_net $inst]
            lappend spare $inst
        }
    }
    if {[llength $spare]} {
        set groups [split_load [lmap inst $spare {load_point $inst}] $::tree_level_load 1]
        lappend level {*}[drive_groups ${name}_mid $groups $::tree_mid_cell]
    }
    set depth 2

    # Upper levels until one inverter drives the branch
    set counts [list [llength $leaves] [llength $level]]
    while {[llength $level] > 1} {
        incr depth
        set groups [split_load [lmap inst $level {load_point $inst}] $::tree_level_load 0]
        if {[llength $groups] == [llength $level]} {
            # No two loads fit one inverter: pair them by location
            set groups [split_points [lmap inst $level {inst_point $inst}] 2 [dbu 100000] 0]
        }
        set level [drive_groups ${name}_up${depth} $groups $::tree_top_cell]
        lappend counts [llength $level]
    }
    set head [lindex $level 0]
    puts [format "levels   %-16s %4d sinks %d bank ports, depth %d, drivers by level %s, %d bank leaves on mids" $name \
        [llength $sinks] [llength $banks] $depth [join $counts /] \
        [llength [lmap inst $spare {expr {[string match *_leaf_* [$inst getName]] ? [continue] : $inst}}]]]
    return [dict create head $head leaves $leaves depth $depth]
}

# Inverters between the gate and the head: at least one per tree_reach of
# distance, and as many more as make the branch's count of inverters even
set ::tree_repeat_index 0
proc build_upper_cap {name gate index slot root head depth} {
    set db [ord::get_db]
    lassign [[$root getInst] getLocation] root_x root_y
    set x [expr {$root_x + [dbu 14] * $slot}]

    if {$gate eq ""} {
        set gate [new_buffer ${name}_gate_buffer $::tree_gate_cell $x [expr {$root_y + [dbu 2.72]}]]
        set gate_net [new_net ${name}_gate]
        [output_iterm $gate] connect $gate_net
        [$gate findITerm A] connect [$root getNet]
    } else {
        $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
        lassign [legal_point $x [expr {$root_y + [dbu 2.72]}]] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set gate_net [[$gate findITerm GCLK] getNet]
    }

    lassign [$head getLocation] head_x head_y
    set distance [expr {abs($head_x - $root_x) + abs($head_y - $root_y)}]
    set count [expr {max(1, int(ceil($distance / double([dbu $::tree_reach]))))}]
    if {($count + $depth) % 2} { incr count }

    # The first beside the gate, the others evenly along the path to the head
    set input $gate_net
    set uppers {}
    for {set step 0} {$step < $count} {incr step} {
        if {$step == 0} {
            lassign [list $x [expr {$root_y + [dbu 5.44]}]] px py
        } else {
            lassign [path_point $root_x $root_y $head_x $head_y [expr {double($step) / $count}]] px py
        }
        set inst [new_buffer ${name}_upper_${step}_buffer $::tree_branch_cell $px $py]
        set net  [new_net [expr {$step == 0 ? "dsp_clk_branch_$index" : "dsp_clk_repeat_[incr ::tree_repeat_index]"}]]
        [$inst findITerm A] connect $input
        [output_iterm $inst] connect $net
        lappend uppers $inst
        set input $net
    }
    connect_pin [$head findITerm A] $input

    puts [format "upper    %-16s head %4.0f um from the root, %d inverters above it, %d below" $name \
        [ord::dbu_to_microns $distance] $count $depth]
    return [dict create trunk $gate gate $gate branch_buffer [lindex $uppers 0] repeater [lindex $uppers end] \
        uppers $uppers head $head short [expr {$count == 1}]]
}

# A point at fraction f along the straight line or either L from the root to
# the head, whichever a macro or the notch moves least
proc path_point {root_x root_y x y fraction} {
    set dx [expr {abs($x - $root_x)}]
    set dy [expr {abs($y - $root_y)}]
    set along [expr {($dx + $dy) * $fraction}]
    set sx [expr {$x >= $root_x ? 1 : -1}]
    set sy [expr {$y >= $root_y ? 1 : -1}]
    set candidates [list [list [expr {round($root_x + ($x - $root_x) * $fraction)}] [expr {round($root_y + ($y - $root_y) * $fraction)}]]]
    if {$along <= $dx} {
        lappend candidates [list [expr {round($root_x + $sx * $along)}] $root_y]
    } else {
        lappend candidates [list $x [expr {round($root_y + $sy * ($along - $dx))}]]
    }
    if {$along <= $dy} {
        lappend candidates [list $root_x [expr {round($root_y + $sy * $along)}]]
    } else {
        lappend candidates [list [expr {round($root_x + $sx * ($along - $dy))}] $y]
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

source $::env(MONDEGO_FLOW)/polarity.tcl

rename build_levels fixed_build_levels
proc build_levels {name sinks banks} {
    if {$::tree_cap_mode} {
        set levels [build_levels_cap $name $sinks $banks]
        set ::tree_depth [dict get $levels depth]
        return $levels
    }
    return [fixed_build_levels $name $sinks $banks]
}

rename build_upper fixed_build_upper
proc build_upper {name gate index slot root head} {
    if {$::tree_cap_mode} {
        return [build_upper_cap $name $gate $index $slot $root $head $::tree_depth]
    }
    return [fixed_build_upper $name $gate $index $slot $root $head]
}

rename build_dsp_tree repeat_build_dsp_tree
proc build_dsp_tree {root} {
    set tree [repeat_build_dsp_tree $root]
    check_polarity $root
    return $tree
}

# ------------------------------------------------------------------------------
# Level balance
# ------------------------------------------------------------------------------

# Slew at the loads of an inverter
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [[driven_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        if {$value ne "INF"} { set slew [expr {max($slew, $value)}] }
    }
    return $slew
}

# Latest register arrival below a net
proc sink_last {net} {
    set latest -1e9
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                set below [driven_net $inst]
                if {$below ne ""} { lappend queue $below }
                continue
            }
            set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {$value eq "-INF" || $value eq "INF"} continue
            set latest [expr {max($latest, $value)}]
        }
    }
    return $latest
}

proc level_measure {inst} {
    if {$::tree_level_measure eq "latest"} { return [sink_last [driven_net $inst]] }
    return [sink_mean [driven_net $inst]]
}

# Within each branch, top-down, each top, mid and ordinary leaf takes the
# inverter that brings the mean arrival of its sinks closest to the latest
# such mean among its level in the branch, within the slew limits (0.24 ns at
# register pins at ss, which stays under 150 ps at tt, and tree_slew_limit
# elsewhere). The macro and input leaves keep the SRAM order's cells.
proc balance_levels {tree} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach branch [dict get $tree branches] {
        set name [dict get $branch name]
        set groups {}
        for {set depth 12} {$depth >= 3} {incr depth -1} { lappend groups up$depth }
        foreach kinds [concat $groups head sub top {{mid bank} {leaf read}}] {
            set insts {}
            foreach inst [$block getInsts] {
                if {[regexp "^${name}_([join $kinds |])_\\d+(_\\d+)?_buffer\$" [$inst getName]]} { lappend insts $inst }
            }
            if {[llength $insts] < 2} continue

            # A net estimated again after a swap can differ from the whole
            # estimate, so each level starts from a whole one
            estimate_parasitics [expr {$::tree_balance_route ? "-global_routing" : "-placement"}]
            set means [lmap inst $insts {level_measure $inst}]
            set target [tcl::mathfunc::max {*}$means]
            set limit [expr {[lindex $kinds 0] eq "leaf" ? 0.24 : $::tree_slew_limit}]
            set changed 0
            foreach inst $insts mean $means {
                if {$target - $mean < 0.02} continue
                set current [[$inst getMaster] getName]
                set best [list [expr {$target - $mean}] $current]
                foreach cell {clkinv_16 clkinv_8 clkinv_4 clkinv_2 clkinv_1} {
                    swap_master $inst sky130_fd_sc_hd__$cell
                    set value [level_measure $inst]
                    if {[load_slew $inst] > $limit} continue
                    if {$::tree_level_measure eq "latest" && $value > $target} continue
                    if {abs($target - $value) < [lindex $best 0]} {
                        set best [list [expr {abs($target - $value)}] sky130_fd_sc_hd__$cell]
                    }
                }
                swap_master $inst [lindex $best 1]
                if {[lindex $best 1] ne $current} { incr changed }
            }
            set means [lmap inst $insts {level_measure $inst}]
            puts [format "level    %-16s %-10s %2d of %2d resized, means %6.3f to %6.3f ns, target %6.3f ns" $name \
                [join $kinds /] $changed [llength $insts] [expr {[tcl::mathfunc::min {*}$means] - $::root_arrival}] \
                [expr {[tcl::mathfunc::max {*}$means] - $::root_arrival}] [expr {$target - $::root_arrival}]]
        }
    }
}

# A branch still early by more than tree_pad_gap after the balance gets a
# delay cell between the root and its gate (or the cell in the gate's place),
# and the balance is made again, up to tree_pad_rounds times. A gate's clock
# may come late, because its enable is launched from the tree's leaves.
proc pad_branches {tree} {
    set block [ord::get_db_block]
    set means [lmap branch [dict get $tree branches] {sink_mean [driven_net [dict get $branch gate]]}]
    set target [tcl::mathfunc::max {*}$means]
    set padded 0
    foreach branch [dict get $tree branches] mean $means {
        if {$target - $mean < $::tree_pad_gap} continue
        set gate [dict get $branch gate]
        set pin [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
        set net [$pin getNet]
        lassign [$gate getLocation] x y
        set name [dict get $branch name]_pad_[incr ::tree_pad_index]
        set gap [expr {$target - $mean}]
        set cell [expr {$gap < 0.5 ? "clkbuf_2" : ($gap < 0.85 ? "clkdlybuf4s25_1" : "clkdlybuf4s50_1")}]
        set pad [new_buffer ${name}_buffer sky130_fd_sc_hd__$cell $x [expr {$y - [dbu 2.72]}]]
        set pad_net [new_net $name]
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $pad_net
        connect_pin $pin $pad_net
        foreach item [list $net $pad_net] { est::estimate_parasitic_net [sta::find_net [$item getName]] }
        puts [format "pad      %-16s %6.3f ns early, %s before its gate" [dict get $branch name] $gap $cell]
        incr padded
    }
    return $padded
}

# Branches are balanced, then the levels within each branch, then the
# branches again on the same parasitics, with delay cells for early branches
rename balance_branches repeat_balance_branches
proc balance_branches {tree} {
    repeat_balance_branches $tree
    # A second pass corrects a level whose loads changed below it
    for {set pass 0} {$pass < $::tree_level_balance} {incr pass} {
        balance_levels $tree
    }
    if {$::tree_level_balance} { repeat_balance_branches $tree }
    for {set round 0} {$round < $::tree_pad_rounds} {incr round} {
        if {![pad_branches $tree]} break
        repeat_balance_branches $tree
    }
}

# ------------------------------------------------------------------------------
# SRAM input order
# ------------------------------------------------------------------------------

# As tree.tcl's order_inputs, over inverter cells: each input leaf takes the
# strongest inverter that clocks its earliest register at least
# tree_input_lead after the macro pin at ss, within 0.24 ns of slew.
proc tree_order_inputs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^(.+)_macro_(\d+)_buffer$} [$inst getName] -> branch index]} continue
        set pin_arrival [lindex [sink_latest [driven_net $inst]] 0]
        foreach leaf [$block getInsts] {
            if {![regexp "^${branch}_input_${index}_\\d+_buffer\$" [$leaf getName]]} continue
            set net [driven_net $leaf]
            set chosen ""
            foreach cell $::tree_input_cells {
                swap_master $leaf sky130_fd_sc_hd__$cell
                lassign [sink_earliest $net] earliest slew
                if {$slew > 0.24} break
                set chosen $cell
                if {$earliest >= $pin_arrival + $::tree_input_lead} break
            }
            if {$chosen eq ""} { set chosen [lindex $::tree_input_cells 0] }
            swap_master $leaf sky130_fd_sc_hd__$chosen
            lassign [sink_earliest $net] earliest slew
            puts [format "order    %-32s %-10s %6.3f ns after the pin, slew %5.3f" [$leaf getName] $chosen \
                [expr {$earliest - $pin_arrival}] $slew]
        }
    }
}
