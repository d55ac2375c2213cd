# ==============================================================================
# tree.tcl : dsp_clk tree levels built by location
# ==============================================================================

# Sizes of the plan in specification 6.6
set ::tree_leaf_size   20
set ::tree_leaf_span   300.0
set ::tree_mid_size    5
set ::tree_mid_span    450.0
set ::tree_top_size    3
set ::tree_free_size   700
set ::tree_read_size   16
set ::tree_input_size  23
set ::tree_input_cell  sky130_fd_sc_hd__clkbuf_16
set ::tree_cell        sky130_fd_sc_hd__clkbuf_16
set ::tree_read_cell   sky130_fd_sc_hd__clkbuf_16
set ::tree_top_span    450.0
set ::tree_input_span  150.0
set ::tree_input_lead  0.25

proc new_buffer {name cell x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [legal_point $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer in front of every load of a net
proc insert_clock_buffer {net buffer_name net_name cell x y} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [new_buffer $buffer_name sky130_fd_sc_hd__[string map {sky130_fd_sc_hd__ ""} $cell] $x $y]
    set output [new_net $net_name]
    foreach iterm $loads {
        connect_pin $iterm $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    return $inst
}

# ------------------------------------------------------------------------------
# Locations
# ------------------------------------------------------------------------------

# Buffers go to the middle of their loads, pushed out of the macros and the
# notch, so that legalization moves them little.
proc legal_point {x y} {
    if {![info exists ::tree_keepouts]} { set ::tree_keepouts [keepouts] }
    set margin [dbu 6]
    foreach box $::tree_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
                        [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
                        [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set x [expr {min(max($x, [dbu 12]), [dbu 2286])}]
    set y [expr {min(max($y, [dbu 12]), [dbu 2236])}]
    if {$x > [dbu 1086] && $y < [dbu 1116]} {
        if {[dbu 1116] - $y < $x - [dbu 1086]} { set y [dbu 1116] } else { set x [dbu 1086] }
    }
    return [list $x $y]
}

proc keepouts {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc middle {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y $iterm]
}

proc inst_point {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# A group whose box overlaps a macro has members on two sides of it, and its
# net would be routed round the macro
proc straddles {x0 y0 x1 y1} {
    if {![info exists ::tree_keepouts]} { set ::tree_keepouts [keepouts] }
    foreach box $::tree_keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} { return 1 }
    }
    return 0
}

# Points {x y item} split at the median of the longer side until each group
# holds at most size points within a half perimeter of span (dbu)
proc split_points {points size span {avoid 1}} {
    if {![llength $points]} { return {} }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {[llength $points] <= 1 || ([llength $points] <= $size && $width + $height <= $span && \
            !($avoid && [straddles $x0 $y0 $x1 $y1]))} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {int(ceil([llength $points] / double($size)))}]
    set half [expr {$groups > 1 ? $size * ($groups / 2) : [llength $points] / 2}]
    if {$half >= [llength $points]} { set half [expr {[llength $points] / 2}] }
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span $avoid] \
                   [split_points [lrange $sorted $half end] $size $span $avoid]]
}

# One buffer for each group of loads, at the group's middle, driving them on a
# net of its own. Returns the buffers.
proc drive_groups {prefix groups} {
    set buffers {}
    set index 0
    foreach group $groups {
        lassign [middle $group] x y
        set name ${prefix}_$index
        set inst [new_buffer ${name}_buffer $::tree_cell $x $y]
        set net  [new_net $name]
        [$inst findITerm X] connect $net
        foreach point $group {
            set load [lindex $point 2]
            if {[string match *dbITerm* $load]} {
                connect_pin $load $net
            } else {
                connect_pin [$load findITerm A] $net
            }
        }
        lappend buffers $inst
        incr index
    }
    return $buffers
}

proc input_pin {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc hang {loads net} {
    foreach load $loads {
        connect_pin [clock_iterm $load] $net
    }
}

# ------------------------------------------------------------------------------
# SRAM banks
# ------------------------------------------------------------------------------

# Registers on the macro side of buffers and inverters, or behind any logic on
# the read side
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

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
    }
    foreach name {CLK CLK_N GATE} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock pin"
}

# Each port of each macro: its clock pin, its input registers and its read
# registers
proc bank_ports {} {
    set ports {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![$macro isBlock]} continue
        foreach port {0 1} {
            set inputs {}
            set reads  {}
            foreach iterm [$macro getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                if {![regexp "^\[a-z\]+${port}" $pin] || [string match clk* $pin]} continue
                if {[$iterm isInputSignal]} {
                    lappend inputs [input_register $iterm]
                } else {
                    lappend reads {*}[read_registers [$iterm getNet]]
                }
            }
            puts [format "bank     %-44s port %d  %2d input and %2d read registers" [$macro getName] $port \
                [llength [lsort -unique $inputs]] [llength [lsort -unique $reads]]]
            lappend ports [dict create macro $macro port $port clock [$macro findITerm clk$port] \
                inputs [lsort -unique $inputs] reads [lsort -unique $reads]]
        }
    }
    return $ports
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# A branch: head (a clock gate or a buffer) at the middle of its loads, upper
# buffers beside the head, mid buffers and leaf buffers over the sinks. The
# read registers of a macro port hang on mid buffers of their own, so that they
# are clocked one leaf stage ahead of the macro, whose clock pin and input
# registers share a leaf buffer at the pin.
proc build_branch {name head_input head sinks banks} {
    set leaves {}
    set mids   {}

    # Bank leaves and read mids
    set index 0
    foreach bank $banks {
        set clock  [dict get $bank clock]
        set macro  [dict get $bank macro]
        lassign [pin_point $clock] pin_x pin_y
        set box [$macro getBBox]
        set outside [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? -1 : 1}]
        set edge_y [expr {$outside < 0 ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]

        # Macro pin on a leaf at the pin, input registers on leaves by macro
        # edge below it, so that they are clocked a stage after the pin
        set macro_leaf [new_buffer ${name}_macro_${index}_buffer $::tree_cell $pin_x $edge_y]
        set macro_net  [new_net ${name}_macro_$index]
        [$macro_leaf findITerm X] connect $macro_net
        connect_pin $clock $macro_net
        lappend leaves $macro_net
        set bank_loads [list [inst_point $macro_leaf]]

        set inputs [lmap inst [dict get $bank inputs] {list {*}[lrange [pin_point [clock_iterm $inst]] 0 1] $inst}]
        set input_index 0
        foreach group [split_points $inputs $::tree_input_size [dbu $::tree_input_span]] {
            # Halfway between the macro leaf and the group, so that the long
            # hop is shared by the two nets
            lassign [middle $group] x y
            set x [expr {($x + $pin_x) / 2}]
            set y [expr {($y + $edge_y) / 2}]
            set leaf [new_buffer ${name}_input_${index}_${input_index}_buffer $::tree_input_cell $x $y]
            set net  [new_net ${name}_input_${index}_$input_index]
            [$leaf findITerm X] connect $net
            foreach point $group { connect_pin [clock_iterm [lindex $point 2]] $net }
            lappend leaves $net
            connect_pin [$leaf findITerm A] $macro_net
            incr input_index
        }

        # The macro leaf on a mid of its own
        lassign [middle $bank_loads] x y
        set bank_mid [new_buffer ${name}_bank_${index}_buffer $::tree_cell $x $y]
        set bank_net [new_net ${name}_bank_$index]
        [$bank_mid findITerm X] connect $bank_net
        foreach point $bank_loads { connect_pin [[lindex $point 2] findITerm A] $bank_net }
        lappend mids $bank_mid

        # Read registers straight on mid nets of their own, a leaf stage ahead
        # of the macro pin
        set reads [lmap inst [dict get $bank reads] {list {*}[lrange [pin_point [clock_iterm $inst]] 0 1] $inst}]
        set read_index 0
        foreach group [split_points $reads $::tree_read_size [dbu 100000]] {
            lassign [middle $group] x y
            set mid [new_buffer ${name}_read_${index}_${read_index}_buffer $::tree_read_cell $x $y]
            set mid_net [new_net ${name}_read_${index}_$read_index]
            [$mid findITerm X] connect $mid_net
            foreach point $group { connect_pin [clock_iterm [lindex $point 2]] $mid_net }
            lappend leaves $mid_net
            lappend mids $mid
            incr read_index
        }
        incr index
    }

    # Ordinary leaves and mids
    set points [lmap iterm $sinks {pin_point $iterm}]
    set leaf_buffers {}
    if {[llength $points]} {
        set groups [split_points $points $::tree_leaf_size [dbu $::tree_leaf_span]]
        set leaf_buffers [drive_groups ${name}_leaf $groups]
    }
    foreach inst $leaf_buffers { lappend leaves [driven_net $inst] }
    if {[llength $leaf_buffers]} {
        set groups [split_points [lmap inst $leaf_buffers {inst_point $inst}] $::tree_mid_size [dbu $::tree_mid_span]]
        lappend mids {*}[drive_groups ${name}_mid $groups]
    }

    # Top buffers beside the head, each over a group of mids
    set where  [middle [lmap inst $mids {inst_point $inst}]]
    set groups [split_points [lmap inst $mids {inst_point $inst}] $::tree_top_size [dbu $::tree_top_span]]
    set tops {}
    set index 0
    foreach group $groups {
        lassign $where x y
        set inst [new_buffer ${name}_top_${index}_buffer $::tree_cell [expr {$x + [dbu 8] * $index}] [expr {$y + [dbu 2.72]}]]
        set net [new_net ${name}_top_$index]
        [$inst findITerm X] connect $net
        foreach point $group { connect_pin [[lindex $point 2] findITerm A] $net }
        lappend tops $inst
        incr index
    }

    # A clock gate heads its branch beside the top buffers. An ungated branch
    # starts at its top buffers.
    if {$head eq ""} {
        lassign $where x y
        set head [new_buffer ${name}_head_buffer $::tree_cell $x [expr {$y + [dbu 5.44]}]]
        set head_net [new_net ${name}_head]
        [$head findITerm X] connect $head_net
        foreach inst $tops { connect_pin [$inst findITerm A] $head_net }
        connect_pin [$head findITerm A] $head_input
    } else {
        # The clock gate drives one head buffer beside it, which drives the
        # tops, so that the gate's own output stays fast
        lassign $where x y
        set buffer [new_buffer ${name}_head_buffer $::tree_cell $x [expr {$y + [dbu 5.44]}]]
        set buffer_net [new_net ${name}_head]
        [$buffer findITerm X] connect $buffer_net
        foreach inst $tops { connect_pin [$inst findITerm A] $buffer_net }
        lassign [legal_point $x [expr {$y + [dbu 8.16]}]] x y
        $head setLocation $x $y
        $head setPlacementStatus PLACED
        connect_pin [$buffer findITerm A] [[$head findITerm GCLK] getNet]
        connect_pin [input_pin $head] $head_input
    }
    return [dict create name $name head $head leaves $leaves sinks [llength $sinks] banks [llength $banks]]
}

# The whole tree below the test mux
proc build_dsp_tree {root} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign [[$root getInst] getLocation] root_x root_y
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

    # Bank ports by the clock gate above their macro
    set banks {}
    set bank_registers {}
    foreach bank [bank_ports] {
        set gate [[[[dict get $bank clock] getNet] getFirstOutput] getInst]
        dict lappend banks [$gate getName] $bank
        foreach inst [concat [dict get $bank inputs] [dict get $bank reads]] {
            dict set bank_registers [[clock_iterm $inst] getNet] [$inst getName] 1
        }
    }

    set branches {}
    set index 0
    foreach gate $gates {
        $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
        set gate_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gate_net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
            if {[dict exists $bank_registers $gate_net [[$iterm getInst] getName]]} continue
            lappend sinks $iterm
        }
        set gate_banks [expr {[dict exists $banks [$gate getName]] ? [dict get $banks [$gate getName]] : {}}]
        set trunk [new_buffer dsp_clk_trunk_${index}_buffer $::tree_cell [expr {$root_x - [dbu 10] * $index}] [expr {$root_y + [dbu 2.72]}]]
        set trunk_net [new_net dsp_clk_trunk_$index]
        [$trunk findITerm X] connect $trunk_net
        [$trunk findITerm A] connect $root_net
        set name [string map {{\[} "" {\]} "" . _ /u_cell "" u_ ""} [$gate getName]]
        set branch [build_branch $name $trunk_net $gate $sinks $gate_banks]
        dict set branch trunk $trunk
        lappend branches $branch
        incr index
    }

    # Ungated sinks in groups by location
    set free_leaves {}
    set groups [split_points [lmap iterm $free {pin_point $iterm}] $::tree_free_size [dbu 100000] 0]
    set group_index 0
    foreach group $groups {
        set trunk [new_buffer dsp_clk_trunk_${index}_buffer $::tree_cell [expr {$root_x - [dbu 10] * $index}] [expr {$root_y + [dbu 2.72]}]]
        set trunk_net [new_net dsp_clk_trunk_$index]
        [$trunk findITerm X] connect $trunk_net
        [$trunk findITerm A] connect $root_net
        set branch [build_branch free_$group_index $trunk_net "" [lmap point $group {lindex $point 2}] {}]
        dict set branch trunk $trunk
        lappend branches $branch
        lappend free_leaves {*}[dict get $branch leaves]
        incr index
        incr group_index
    }
    global_connect
    foreach branch $branches {
        puts [format "tree     %-16s %4d sinks %d bank ports, %3d leaves" [dict get $branch name] \
            [dict get $branch sinks] [dict get $branch banks] [llength [dict get $branch leaves]]]
    }
    return [dict create branches $branches free_leaves $free_leaves]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Clock inverters in front of falling-edge registers count as sinks
proc tree_cell {inst} {
    return [regexp {__(clkbuf|clkdlybuf|sdlclkp)} [[$inst getMaster] getName]]
}

# Latencies count from the root pin. With every mode in the session the
# arrival is the latest of the three, and the root carries the same offset.
proc leaf_span {nets} {
    set first  1e9
    set last  -1e9
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} continue
            foreach pin [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] {
                set value [get_property $pin arrival_max_rise]
                if {$value eq "-INF" || $value eq "INF"} continue
                set value [expr {$value - $::root_arrival}]
                set first [expr {min($first, $value)}]
                set last  [expr {max($last, $value)}]
            }
        }
    }
    return [list $first $last]
}

proc read_nets {branch} {
    set nets {}
    set queue [list [driven_net [dict get $branch trunk]]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                set below [driven_net $inst]
                if {$below ne ""} { lappend queue $below }
            } elseif {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc report_branches {tree label} {
    foreach branch [dict get $tree branches] {
        lassign [leaf_span [read_nets $branch]] first last
        puts [format "%-8s %-16s %6.3f to %6.3f ns" $label [dict get $branch name] $first $last]
    }
}

proc tree_middle {tree} {
    set first  1e9
    set last  -1e9
    foreach branch [dict get $tree branches] {
        lassign [leaf_span [read_nets $branch]] low high
        set first [expr {min($first, $low)}]
        set last  [expr {max($last, $high)}]
    }
    return [expr {($first + $last) / 2.0}]
}

# A branch that comes early by more than a buffer's delay gets buffers in
# series after its trunk buffer. Then each trunk buffer takes the cell that
# brings its branch's middle closest to the latest branch's middle. Only the
# drivers change, so the wires and the levels below stay as built.
proc branch_middle {branch} {
    lassign [leaf_span [read_nets $branch]] first last
    return [expr {($first + $last) / 2.0}]
}

proc balance_branches {tree} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set middles [lmap branch [dict get $tree branches] {branch_middle $branch}]
    set target [tcl::mathfunc::max {*}$middles]
    foreach branch [dict get $tree branches] middle $middles {
        set pads [expr {int(floor(($target - $middle) / 0.3))}]
        set trunk [dict get $branch trunk]
        lassign [$trunk getLocation] x y
        for {set index 0} {$index < $pads} {incr index} {
            set name [dict get $branch name]_pad_$index
            set net [driven_net $trunk]
            insert_clock_buffer $net ${name}_buffer $name clkbuf_16 $x [expr {$y + [dbu 2.72] * ($index + 1)}]
        }
        if {$pads} {
            puts [format "pads     %-16s %d buffers after the trunk" [dict get $branch name] $pads]
        }
    }
    global_connect
    estimate_parasitics -placement

    set cells {clkbuf_16 clkbuf_8 clkbuf_4}
    foreach branch [dict get $tree branches] {
        set driver [dict get $branch trunk]
        set nets [read_nets $branch]
        set best ""
        foreach cell $cells {
            $driver swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
            lassign [leaf_span $nets] first last
            set error [expr {abs(($first + $last) / 2.0 - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $cell]
            }
        }
        $driver swapMaster [$db findMaster sky130_fd_sc_hd__[lindex $best 1]]
        puts [format "balance  %-16s %s" [dict get $branch name] [lindex $best 1]]
    }
    estimate_parasitics -placement
}

# Within a branch, each ordinary leaf takes the weakest cell that keeps its
# latest register at or before the branch's latest and its slew within
# 0.24 ns at ss, which stays under 150 ps at tt. The bank leaves keep their
# cells, whose order is structural.
proc sink_mean {net} {
    set sum 0.0
    set count 0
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
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : -1e9}]
}

proc sink_latest {net} {
    set latest -1e9
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set value [get_property $pin arrival_max_rise]
        if {$value eq "-INF" || $value eq "INF"} continue
        set latest [expr {max($latest, $value)}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $latest $slew]
}

proc balance_leaves {tree} {
    set db [ord::get_db]
    foreach branch [dict get $tree branches] {
        set name [dict get $branch name]
        set leaves {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp "^${name}_leaf_\\d+_buffer\$" [$inst getName]]} { lappend leaves $inst }
        }
        if {[llength $leaves] < 2} continue
        foreach pass {1 2} {
            set latest [lmap inst $leaves {lindex [sink_latest [driven_net $inst]] 0}]
            set target [tcl::mathfunc::max {*}$latest]
            set changed 0
            foreach inst $leaves value $latest {
                if {$value > $target - 0.03} continue
                set current [[$inst getMaster] getName]
                set best [list [expr {$target - $value}] $current]
                foreach cell {clkbuf_16 clkbuf_8 clkbuf_4} {
                    $inst swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
                    lassign [sink_latest [driven_net $inst]] arrival slew
                    if {$arrival <= $target && $slew <= 0.24 && $target - $arrival < [lindex $best 0]} {
                        set best [list [expr {$target - $arrival}] sky130_fd_sc_hd__$cell]
                    }
                }
                $inst swapMaster [$db findMaster [lindex $best 1]]
                if {[lindex $best 1] ne $current} { incr changed }
            }
            puts [format "leaves   %-16s pass %d, %2d of %2d resized, target %6.3f ns" $name $pass $changed [llength $leaves] $target]
        }
    }
}


# ------------------------------------------------------------------------------
# SRAM input order
# ------------------------------------------------------------------------------

# Input leaves split by macro edge carry few registers and come early. Each
# takes the strongest cell that clocks its earliest register at least
# tree_input_lead after the macro pin at ss (0.1 ns at ff then), within the
# slew of 0.24 ns at ss.
proc sink_earliest {net} {
    set earliest 1e9
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set value [get_property $pin arrival_max_rise]
        if {$value eq "-INF" || $value eq "INF"} continue
        set earliest [expr {min($earliest, $value)}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $earliest $slew]
}

proc order_inputs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^(.+)_macro_(\d+)_buffer$} [$inst getName]]} continue
        regexp {^(.+)_macro_(\d+)_buffer$} [$inst getName] -> branch index
        set macro_net [driven_net $inst]
        set pin_arrival [lindex [sink_latest $macro_net] 0]
        foreach leaf [$block getInsts] {
            if {![regexp "^${branch}_input_${index}_\\d+_buffer\$" [$leaf getName]]} continue
            set net [driven_net $leaf]
            set chosen ""
            foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2} {
                $leaf swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
                lassign [sink_earliest $net] earliest slew
                if {$slew > 0.24} break
                set chosen $cell
                if {$earliest >= $pin_arrival + $::tree_input_lead} break
            }
            if {$chosen eq ""} { set chosen clkbuf_16 }
            $leaf swapMaster [$db findMaster sky130_fd_sc_hd__$chosen]
            lassign [sink_earliest $net] earliest slew
            puts [format "order    %-32s %-10s %6.3f ns after the pin, slew %5.3f" [$leaf getName] $chosen \
                [expr {$earliest - $pin_arrival}] $slew]
        }
    }
}
