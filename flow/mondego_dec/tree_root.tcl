# ==============================================================================
# tree_root.tcl : dsp_clk tree trial with the gates at the root
# ==============================================================================

# Sourced after tree.tcl when MONDEGO_TREE is "root". Each clock gate and its
# head buffer stand beside their trunk buffer at the root, so that the head,
# not the gate, drives the long wire to the branch. The input leaves of an
# SRAM port hang on mids of their own, level with the macro leaf, one stage
# higher than in tree.tcl. Judged on the placed database in run 14.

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

        # Macro pin on a leaf at the pin, on a bank mid of its own
        set macro_leaf [new_buffer ${name}_macro_${index}_buffer $::tree_cell $pin_x $edge_y]
        set macro_net  [new_net ${name}_macro_$index]
        [$macro_leaf findITerm X] connect $macro_net
        connect_pin $clock $macro_net
        lappend leaves $macro_net
        set bank_loads [list [inst_point $macro_leaf]]

        set inputs [lmap inst [dict get $bank inputs] {list {*}[lrange [pin_point [clock_iterm $inst]] 0 1] $inst}]
        set input_index 0
        set input_leaves {}
        foreach group [split_points $inputs $::tree_input_size [dbu $::tree_input_span]] {
            lassign [middle $group] x y
            set leaf [new_buffer ${name}_input_${index}_${input_index}_buffer $::tree_input_cell $x $y]
            set net  [new_net ${name}_input_${index}_$input_index]
            [$leaf findITerm X] connect $net
            foreach point $group { connect_pin [clock_iterm [lindex $point 2]] $net }
            lappend leaves $net
            lappend input_leaves $leaf
            incr input_index
        }

        # Input leaves on mids of their own, level with the macro leaf, so
        # that no bank net runs along the macro's edges
        set groups [split_points [lmap inst $input_leaves {inst_point $inst}] $::tree_mid_size [dbu $::tree_mid_span]]
        lappend mids {*}[drive_groups ${name}_inputs_$index $groups]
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
        lassign [[[$head_input getFirstOutput] getInst] getLocation] x y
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
