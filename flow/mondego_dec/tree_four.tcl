# ==============================================================================
# tree_four.tcl : four-stage dsp_clk tree trial (trunk, head, clone, leaf)
# ==============================================================================

# Sourced after tree.tcl when MONDEGO_TREE is "four". Judged on the placed
# database in run 14, where it missed the insertion bound.
set ::tree_leaf_span    400.0
set ::tree_free_size    320
set ::tree_clone_size   4
set ::tree_clone_span   600.0
set ::tree_port_size    5
set ::tree_head_size    6
set ::tree_head_span    1200.0
set ::tree_clone_buffer sky130_fd_sc_hd__clkbuf_4

# A branch: leaves over its registers, gate clones (or clock buffers in an
# ungated branch) each over a few leaves, and heads each over a few clones,
# all driven by the branch's trunk. Each SRAM port has a clone of its own,
# with a leaf that drives only the macro's clock pin and leaves over the
# port's input and read-data registers.
proc new_clone {name gate x y} {
    if {$gate eq ""} {
        return [new_buffer ${name}_buffer $::tree_clone_buffer $x $y]
    }
    set block [ord::get_db_block]
    if {![info exists ::tree_clone_used($gate)]} {
        set ::tree_clone_used($gate) 1
        set clone $gate
        set ::tree_old_net($gate) [[$clone findITerm GCLK] getNet]
        [$clone findITerm GCLK] disconnect
        lassign [legal_point $x $y] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
    } else {
        set clone [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4] ${name}_gate]
        lassign [legal_point $x $y] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
    }
    return $clone
}

proc clone_output {clone} {
    set pin [$clone findITerm GCLK]
    if {$pin eq "NULL"} { set pin [$clone findITerm X] }
    return $pin
}

proc clone_input {clone} {
    set pin [$clone findITerm CLK]
    if {$pin eq "NULL"} { set pin [$clone findITerm A] }
    return $pin
}

proc drive_leaves {name gate leaves index_name} {
    upvar $index_name index
    lassign [middle [lmap inst $leaves {inst_point $inst}]] x y
    set clone [new_clone ${name}_clone_$index $gate $x $y]
    set net [new_net ${name}_clone_$index]
    [clone_output $clone] connect $net
    foreach leaf $leaves { connect_pin [$leaf findITerm A] $net }
    incr index
    return $clone
}

proc build_branch {name head_input head sinks banks} {
    set leaves {}
    set clones {}
    set clone_index 0

    # SRAM ports: a pin leaf at the pin, register leaves, one clone
    set index 0
    foreach bank $banks {
        set clock  [dict get $bank clock]
        set macro  [dict get $bank macro]
        lassign [pin_point $clock] pin_x pin_y
        set box [$macro getBBox]
        set outside [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? -1 : 1}]
        set edge_y [expr {$outside < 0 ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]
        set pin_leaf [new_buffer ${name}_pin_${index}_buffer $::tree_cell $pin_x $edge_y]
        set pin_net  [new_net ${name}_pin_$index]
        [$pin_leaf findITerm X] connect $pin_net
        connect_pin $clock $pin_net
        lappend leaves $pin_net

        set registers [concat [dict get $bank inputs] [dict get $bank reads]]
        set points [lmap inst [lsort -unique $registers] {list {*}[lrange [pin_point [clock_iterm $inst]] 0 1] $inst}]
        set port_leaves [list $pin_leaf]
        foreach group [split_points $points $::tree_leaf_size [dbu $::tree_leaf_span]] {
            set port_index [llength $port_leaves]
            lassign [middle $group] x y
            set leaf [new_buffer ${name}_port_${index}_${port_index}_buffer $::tree_cell $x $y]
            set net  [new_net ${name}_port_${index}_$port_index]
            [$leaf findITerm X] connect $net
            foreach point $group { connect_pin [clock_iterm [lindex $point 2]] $net }
            lappend leaves $net
            lappend port_leaves $leaf
        }
        foreach group [split_points [lmap inst $port_leaves {inst_point $inst}] $::tree_port_size [dbu 100000] 0] {
            lappend clones [drive_leaves $name $head [lmap point $group {lindex $point 2}] clone_index]
        }
        incr index
    }

    # Ordinary leaves, clones over at most tree_clone_size of them
    set points [lmap iterm $sinks {pin_point $iterm}]
    if {[llength $points]} {
        set leaf_buffers [drive_groups ${name}_leaf [split_points $points $::tree_leaf_size [dbu $::tree_leaf_span]]]
        foreach inst $leaf_buffers { lappend leaves [driven_net $inst] }
        foreach group [split_points [lmap inst $leaf_buffers {inst_point $inst}] $::tree_clone_size [dbu $::tree_clone_span] 0] {
            lappend clones [drive_leaves $name $head [lmap point $group {lindex $point 2}] clone_index]
        }
    }

    # Heads over the clones, driven by the trunk
    set heads {}
    set head_index 0
    foreach group [split_points [lmap inst $clones {inst_point $inst}] $::tree_head_size [dbu $::tree_head_span] 0] {
        lassign [middle $group] x y
        set inst [new_buffer ${name}_head_${head_index}_buffer $::tree_cell $x $y]
        set net [new_net ${name}_head_$head_index]
        [$inst findITerm X] connect $net
        foreach point $group { connect_pin [clone_input [lindex $point 2]] $net }
        connect_pin [$inst findITerm A] $head_input
        lappend heads $inst
        incr head_index
    }

    # The gate's old output net has lost its loads. Any that stay join the
    # first clone.
    if {$head ne "" && [info exists ::tree_old_net($head)]} {
        set old $::tree_old_net($head)
        set left [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $left { connect_pin $iterm [[clone_output [lindex $clones 0]] getNet] }
        if {[llength $left]} { puts "branch   $name: [llength $left] loads left on the gate's net join the first clone" }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    puts [format "branch   %-16s %4d sinks, %d bank ports, %3d leaves, %2d clones, %d heads" $name [llength $sinks] \
        [llength $banks] [llength $leaves] [llength $clones] [llength $heads]]
    return [dict create name $name head $head leaves $leaves sinks [llength $sinks] banks [llength $banks]]
}
