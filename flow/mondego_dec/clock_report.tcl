# ==============================================================================
# clock_report.tcl : dsp_clk insertion, skew and phase by mode
# ==============================================================================

set database $::env(MONDEGO_DATABASE)
# One mode a session, because a second read_sdc adds to the first
set modes    [list $::env(MONDEGO_MODE)]

set insertion_limit 3.5
set skew_limit      0.6
set phase_limit     6.0

read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(MONDEGO_SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks below the test mux
# ------------------------------------------------------------------------------

# The walk passes buffers, inverters and clock gates and stops at register and
# macro clock pins and at the bb_clk port. Antenna diodes are no sinks. The mux
# flops hang on the source clocks above the test mux, so they never enter it.
set sinks    {}
set inverted {}
set cells    0
set queue    [list [list [[$block findInst u_test_mux/u_combine] findITerm Y] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver parity
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set cell   [$master getName]
        set name   [$inst getName]/[[$iterm getMTerm] getName]
        if {[regexp {__diode} $cell]} continue
        if {[$master isBlock] || [regexp {__(df|dl|sdf|edf)} $cell] && ![regexp {clkp} $cell]} {
            lappend sinks [list pin $name $parity]
        } elseif {[regexp {__(clkbuf|buf|clkdlybuf|dlygate|dlymetal|clkinv|inv|sdlclkp|dlclkp)} $cell]} {
            set next [expr {[regexp {inv} $cell] ? 1 - $parity : $parity}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr cells
                    lappend queue [list $output $next]
                }
            }
        } else {
            lappend sinks [list pin $name $parity]
        }
    }
}
puts [format "Tree: %d sinks, %d buffers, inverters and gates" [llength $sinks] $cells]

# ------------------------------------------------------------------------------
# Figures by mode
# ------------------------------------------------------------------------------

set failures 0
foreach mode $modes {
    set ::clock_tree_built 1
    read_sdc constraints/mondego_dec_$mode.sdc
    if {[info exists ::env(MONDEGO_SPEF)]} {
        read_spef $::env(MONDEGO_SPEF)
    } elseif {[info exists ::env(MONDEGO_GLOBAL_ROUTE)]} {
        # A tree judged on the clock stage's database with global-route
        # parasitics, under the routing stage's layer settings and rules
        source $::env(MONDEGO_FLOW)/route.tcl
        global_route
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set period [get_property [get_clocks dsp_clk] period]

    set first {}
    set last  {}
    set phase {}
    foreach sink $sinks {
        lassign $sink kind name parity
        if {$kind eq "port"} {
            set object [sta::find_pin $name]
        } else {
            set object [get_pins $name]
        }
        set rise [get_property $object arrival_max_rise]
        set fall [get_property $object arrival_max_fall]

        # An inverted sink sees the rising edge of dsp_clk as its falling edge
        if {$parity} {
            lassign [list $fall $rise] rise fall
        }
        set high [expr {$fall - $rise}]
        set low  [expr {$period - $high}]
        set short [expr {min($high, $low)}]
        if {$first eq "" || $rise < [lindex $first 0]} { set first [list $rise $name] }
        if {$last eq ""  || $rise > [lindex $last 0]}  { set last  [list $rise $name] }
        if {$phase eq "" || $short < [lindex $phase 0]} { set phase [list $short $name] }
    }
    # Spread of the register and macro sinks, and the clock pins whose slew
    # at ss passes 0.24 ns (about 150 ps at tt)
    set values {}
    foreach sink $sinks {
        lassign $sink kind name parity
        if {$kind eq "port" || $parity} continue
        lappend values [get_property [get_pins $name] arrival_max_rise]
    }
    set values [lsort -real $values]
    set count  [llength $values]
    if {!$count} {
        puts "FAIL: $mode has no register sink below the test mux"
        exit 1
    }
    set mean   [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / $count}]
    set beyond 0
    foreach value $values { if {abs($value - $mean) > 0.5} { incr beyond } }
    puts [format "spread  mean %.3f ns, 1%% %.3f, 50%% %.3f, 99%% %.3f; %d of %d sinks beyond 0.5 ns of the mean" \
        $mean [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count * 99 / 100}]] $beyond $count]
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {__diode} [[[$iterm getInst] getMaster] getName]]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
            if {$slew ne "INF" && $slew > 0.24} { lappend slow [list $slew [[$iterm getInst] getName] [$net getName]] }
        }
    }
    puts [format "slew    %d clock pins over 0.24 ns at ss" [llength $slow]]
    foreach item [lrange [lsort -real -decreasing -index 0 $slow] 0 4] {
        puts [format "        %.3f ns at %s on %s" {*}$item]
    }

    set insertion [lindex $last 0]
    set skew      [expr {[lindex $last 0] - [lindex $first 0]}]

    puts [format "%-7s insertion %6.3f ns  skew %6.3f ns  shortest phase %6.3f ns" $mode $insertion $skew [lindex $phase 0]]
    puts [format "        earliest %6.3f at %s" {*}$first]
    puts [format "        latest   %6.3f at %s" {*}$last]
    puts [format "        phase    %6.3f at %s" {*}$phase]
    set bb [lsearch -index 1 -inline $sinks bb_clk]
    if {$bb ne ""} {
        puts [format "        bb_clk   %6.3f" [get_property [sta::find_pin bb_clk] arrival_max_rise]]
    }

    # The stages of the latest and the earliest sink's clock path, from the
    # sink back to the clock port: each driving cell with the arrival at its
    # output of the edge that becomes the sink's rising edge, and the delay of
    # its stage (wire and cell)
    foreach {label sink} [list latest [lindex $last 1] earliest [lindex $first 1]] {
        # A port sink (bb_clk) starts from its port's net, a pin from its pin's
        if {[string first / $sink] < 0 && [$block findBTerm $sink] ne "NULL"} {
            set net [[$block findBTerm $sink] getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins $sink]] getNet]
        }
        set stages {}
        set edge   rise
        while {$net ne "NULL" && [llength $stages] < 20} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set bterms [$net getBTerms]
                if {[llength $bterms]} { lappend stages [list port [[lindex $bterms 0] getName] 0.0] }
                break
            }
            set inst [$driver getInst]
            set out  [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            lappend stages [list [[$inst getMaster] getName] [$inst getName] [get_property $out arrival_max_$edge]]
            # Behind an inverting cell the sink's rising edge is a falling one
            if {[regexp {__(nand|nor|inv|clkinv)} [[$inst getMaster] getName]]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
            # On to the clock input of the driving cell
            set next "NULL"
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set type [[$input getNet] getSigType]
                if {$type eq "CLOCK" || [lsearch {A CLK A0 A1 B} [[$input getMTerm] getName]] >= 0} {
                    if {$type eq "CLOCK"} { set next $input; break }
                    if {$next eq "NULL"} { set next $input }
                }
            }
            if {$next eq "NULL"} break
            set net [$next getNet]
        }
        puts "        stages to the $label sink, from the port:"
        set previous 0.0
        foreach stage [lreverse $stages] {
            lassign $stage cell name arrival
            puts [format "          %-32s %-48s %6.3f ns  %+6.3f" [regsub {^sky130_fd_sc_hd__} $cell ""] $name $arrival [expr {$arrival - $previous}]]
            set previous $arrival
        }
        puts [format "          %-32s %-48s %6.3f ns  %+6.3f" sink $sink [lindex [expr {$label eq "latest" ? $last : $first}] 0] \
            [expr {[lindex [expr {$label eq "latest" ? $last : $first}] 0] - $previous}]]
    }

    # Shift mode insertion is reported and not bound
    if {$mode ne "shift" && $insertion > $insertion_limit} {
        puts "FAIL: $mode insertion [format %.3f $insertion] ns over $insertion_limit ns"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "FAIL: $mode skew [format %.3f $skew] ns over $skew_limit ns"
        incr failures
    }
    if {[lindex $phase 0] < $phase_limit} {
        puts "FAIL: $mode shortest phase [format %.3f [lindex $phase 0]] ns under $phase_limit ns"
        incr failures
    }

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

if {$failures} {
    puts "Clock report: $failures failures"
    exit 1
}
puts "Clock report: pass"
