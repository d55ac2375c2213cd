# ==============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ==============================================================================

# Flops that stay out of the chains. The capture flops take mod_data on the
# falling edge, mod_tune must hold while scan_mode is 1, the clock mux flops run
# on the source clocks, and the first stage of a synchronizer must not start or
# end a chain.
set ::scan_excluded {
    u_capture/*
    u_lms/mod_tune*
    u_rate_mux/*
    u_test_mux/*
    */meta$*
    */g_async_assert.meta_n$*
}

set ::scan_twins {
    dfxtp_1 sdfxtp_1
    dfxtp_2 sdfxtp_2
    dfxtp_4 sdfxtp_4
    dfxbp_1 sdfxbp_1
    dfxbp_2 sdfxbp_2
    dfrtp_1 sdfrtp_1
    dfrtp_2 sdfrtp_2
    dfrtp_4 sdfrtp_4
    dfrbp_1 sdfrbp_1
    dfrbp_2 sdfrbp_2
    dfstp_1 sdfstp_1
    dfstp_2 sdfstp_2
    dfstp_4 sdfstp_4
    dfsbp_1 sdfsbp_1
    dfsbp_2 sdfsbp_2
    dfbbp_1 sdfbbp_1
}

set ::scan_dsp_chains 8

proc scan_is_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A flop whose clock comes through an inverter is a falling-edge flop that
# synthesis built from a rising one. It has no scan twin of its own kind.
proc scan_clock_inverted {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match *inv* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set replaced 0
    set kept 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(d[a-z]+_[0-9])$} $master -> kind]} continue
        if {![dict exists $::scan_twins $kind]} {
            if {[string match df* $kind]} { incr kept }
            continue
        }
        set name [$inst getName]
        if {[scan_is_excluded $name] || [scan_clock_inverted $inst]} {
            incr kept
            continue
        }

        set twin [$db findMaster sky130_fd_sc_hd__[dict get $::scan_twins $kind]]
        set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$scan_flop findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr replaced
    }

    utl::info FLW 901 "Scan replacement: $replaced flops replaced, $kept kept out of the chains."
    if {$replaced == 0} {
        utl::error FLW 902 "Scan replacement found no flop to replace."
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The constant that feeds an output port, found back through the port buffers.
# Returns the net, its driver and the load on the way to the port.
proc scan_port_source {bterm} {
    set load $bterm
    set net [$bterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            utl::error FLW 903 "[$bterm getName] has no driver."
        }
        set inst [$driver getInst]
        if {![string match *__buf_* [[$inst getMaster] getName]]} {
            return [list $net $driver $load]
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
}

# Flops in a serpentine over rows of 40 um, bottom row first
proc scan_order {insts} {
    set row_height 40000
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# The root of a flop's clock, traced back through buffers and clock gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver getName] eq "u_test_mux/u_combine"} {
            return dsp_clk
        }
        set master [[$driver getMaster] getName]
        if {[string match *__clkbuf_* $master] || [string match *__buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match *__sdlclkp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [$driver getName]
        }
    }
}

proc scan_stitch_chain {index flops} {
    set block [ord::get_db_block]
    set head [$block findBTerm "scan_in\[$index\]"]
    set tail [$block findBTerm "scan_out\[$index\]"]

    set previous [$head getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]__scan_q"]
            [$flop findITerm Q] connect $previous
        }
    }

    lassign [scan_port_source $tail] tie_net tie_driver load
    set tie [$tie_driver getInst]
    if {![string match *__conb_* [[$tie getMaster] getName]]} {
        utl::error FLW 904 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    $load disconnect
    $load connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set dsp_flops {}
    set ring_flops {}

    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root $inst]
        if {$root eq "ring_clk"} {
            lappend ring_flops $inst
        } elseif {$root eq "dsp_clk"} {
            lappend dsp_flops $inst
        } else {
            utl::error FLW 905 "Scan flop [$inst getName] is clocked from '$root'."
        }
    }

    set dsp_flops [scan_order $dsp_flops]
    set count [llength $dsp_flops]
    for {set chain 0} {$chain < $::scan_dsp_chains} {incr chain} {
        set first [expr {$count * $chain / $::scan_dsp_chains}]
        set last [expr {$count * ($chain + 1) / $::scan_dsp_chains - 1}]
        scan_stitch_chain $chain [lrange $dsp_flops $first $last]
    }
    scan_stitch_chain $::scan_dsp_chains [scan_order $ring_flops]

    utl::info FLW 906 "Scan chains: $count dsp_clk flops in $::scan_dsp_chains chains, [llength $ring_flops] ring_clk flops in one."
}
