# ==============================================================================
# eco_repair.tcl : the ECO round's repair, sourced by eco.tcl
# ==============================================================================

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# ------------------------------------------------------------------------------
# Database and timing
# ------------------------------------------------------------------------------

define_corners ss tt ff
foreach {corner file} $libraries {
    read_liberty -corner $corner $kit/$file
    read_liberty -corner $corner $::env(MONDEGO_SRAM_LIB)
}
read_db $::env(MONDEGO_DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MONDEGO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(MONDEGO_SPEF_[string toupper $corner])
}

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Nets over a slew, capacitance or fanout limit, by name, from a report of
# the violators. Clock nets are left to the tree. The routing stage's
# antenna diodes count as loads: release 1.2's lane 1 delay bank output
# dout1[24] drives one buffer and five diodes, over the SRAM's fanout limit
# of 4, and those diodes go below with the net's old route.
proc electrical_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set report [sta::redirect_string_end]
    puts $report
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
    return $nets
}

# The list is taken here, on the extracted parasitics, since repair_design
# judges every net that it changes by estimate (EST-0027) and so reports a
# resized driver's long net as repaired (the rebuild at 190da1c kept a 1.39 mm
# net 18 ps over the slew limit that way).
set wire_nets [electrical_nets]
puts "wire     [dict size $wire_nets] nets over a limit with extracted parasitics"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental -allow_congestion

# An output port whose net reaches logic gets a buffer of its own at the port,
# so that the chip's load stays off the block's logic. The port keeps its net
# (and the net its name); the driver and the logic move to a new net.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [ord::microns_to_dbu 12]), [ord::microns_to_dbu 2286])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [ord::microns_to_dbu 12]), [ord::microns_to_dbu 2236])}]
    set inner [odb::dbNet_create $block eco_port_net_[incr port_buffers]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] eco_port_buffer_$port_buffers]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
    puts "port     [$bterm getName] gets [$inst getName]"
}
global_connect
# Sign-off holds the registers on port paths within 0.5 ns of their mean
# clock arrival. The end registers of the scan chains sit on whatever leaf
# the chain order gives them (release 1.3: two lane 2 chain heads and a
# coefficient bank's chain tail up to 0.61 ns late). A port register more
# than 0.35 ns after the mean at ss moves in the first round from its leaf
# to the leaf buffer's input net, a stage earlier. A clkbuf_4 of its own on
# that net gained only 0.06 ns, since a clock buffer at ss takes as long as
# the leaf's. At a coefficient bank that net is the macro pin's, which
# specification 6.5 allows for an input register.
# Falling-edge registers, whose rising pin edge comes half a period after
# the others, are left out of the mean, and so are scan_en and scan_mode,
# which the wide and narrow modes hold by case analysis.
set clock_ports {scan_en 1 scan_mode 1}
foreach clock [join [all_clocks]] {
    foreach source [join [get_property $clock sources]] { dict set clock_ports [get_full_name $source] 1 }
}
set port_registers {}
foreach port [all_inputs] {
    if {[dict exists $clock_ports [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set arrivals {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set names {}
    foreach clock [join [get_property $pin clocks]] { lappend names [get_full_name $clock] }
    if {[lsearch -glob $names dsp_clk*] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals [list $pin $arrival]
}
if {![llength $arrivals]} { fail "no port registers on dsp_clk" }
set median [lindex [lsort -real -index 1 $arrivals] [expr {[llength $arrivals] / 2}] 1]
set rising {}
foreach item $arrivals {
    if {abs([lindex $item 1] - $median) < 3.0} { lappend rising $item }
}
set arrivals $rising
set total 0.0
foreach item $arrivals { set total [expr {$total + [lindex $item 1]}] }
set mean [expr {$total / [llength $arrivals]}]
puts [format "port     %d registers on port paths, mean clock arrival %.3f ns" [llength $arrivals] $mean]
set port_clocks 0
foreach item $arrivals {
    lassign $item pin arrival
    if {$arrival <= $mean + 0.35} continue
    if {$round > 1} {
        puts [format "port     %s at %+.3f ns, left" [get_full_name $pin] [expr {$arrival - $mean}]]
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    set parent ""
    if {$driver ne "NULL" && [regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    if {$parent eq "" || $parent eq "NULL"} {
        puts [format "port     %s at %+.3f ns: no leaf buffer, left" [get_full_name $pin] [expr {$arrival - $mean}]]
        continue
    }
    incr port_clocks
    foreach net [list $leaf $parent] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    $iterm disconnect
    $iterm connect $parent
    puts [format "port     %s at %+.3f ns moves from %s to %s" [get_full_name $pin] \
        [expr {$arrival - $mean}] [$leaf getName] [$parent getName]]
}

# The platform's list of cells not to use is not read in this session. Probe
# cells carry shapes on every layer, and lpflow cells serve other supplies.
# Without them on the list, global routing stopped on GRT-0029 (a pin with
# no shape below met4) at a wire buffer that repair_timing had just changed;
# which cell it chose was not recorded.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__sdlclkp*
                             */sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edfxtp_1 */sky130_fd_sc_hd__edfxbp_1}]
repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired here on the extracted parasitics, since the routing stage
# repairs only hold. Release 1.2's global route left four lane 2 step
# registers at -1.58 ns, at the end of a chain of wire buffers from
# update_error. Buffer removal is skipped because it crashed
# (Resizer::estimateSlewsAfterBufferRemoval). The margin covers the nets
# that the repair changes, which have no extracted parasitics until they are
# routed: a first round read +0.321 ns and its routed result -0.123 ns.
# Gates are not cloned: repair_design run after the clones stopped on
# RSZ-0074 in a second round (no global route to one of a changed net's
# pins).
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -skip_gate_cloning
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Nets still over a limit after repair_design, with those over before it,
# are routed again (run 11: a lane net of 210 um between its pins routed
# over 1.5 mm). Their diodes go, since they were placed for the old route and
# the antenna passes below judge the new one. A net whose pins span more than
# 400 um, and in the second round any net still over, gets a buffer halfway
# between its driver and its loads. The global router keeps a net's old route
# unless the net changes, so the driver is connected again to mark it.
dict for {name net} [electrical_nets] {
    dict set wire_nets $name $net
}
set long_buffers 0
set removed_diodes 0
dict for {name net} $wire_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set wire_nets $name $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *__diode_* [$master getName]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_diodes
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set message [format "wire     %s: span %.0f um, routed again" $name $span]
    if {($span > 400 || $round > 1) && [llength $loads]} {
        lassign [$driver getAvgXY] found dx dy
        set lx 0
        set ly 0
        set pins {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr lx $x
            incr ly $y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [expr {($dx + $lx / [llength $loads]) / 2}]
        set y [expr {($dy + $ly / [llength $loads]) / 2}]
        incr long_buffers
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_wire_${round}_$long_buffers -net_name eco_wire_net_${round}_$long_buffers
        append message ", buffer eco_wire_${round}_$long_buffers halfway"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $driver disconnect
    $driver connect $net
    puts $message
}
puts "wire     [dict size $wire_nets] nets over a limit routed again, $long_buffers buffers, $removed_diodes diodes removed"

# A register clock pin over 0.24 ns of slew at ss (150 ps at tt, sign-off's
# bound) on a net with few such pins gets a clock buffer of its own at the
# pin (run 10: a rate mux register on a level net of the ring_clk builder).
# Clock gates and macros are left to the tree, whose trunks carry their own
# routing rule.
set clock_buffers 0
set slow_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set over {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [regexp {clkp} [$master getName]]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "INF" && $slew > 0.24} { lappend over [list $pin $iterm $slew] }
    }
    if {[llength $over] > 4} {
        puts "clock    [$net getName]: [llength $over] register pins over 0.24 ns, left"
        continue
    }
    foreach item $over { lappend slow_pins $item }
}
foreach item $slow_pins {
    lassign $item pin iterm slew
    lassign [$iterm getAvgXY] found x y
    incr clock_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_${round}_$clock_buffers -net_name eco_clock_net_${round}_$clock_buffers
    [$iterm getNet] setSigType CLOCK
    puts [format "clock    %s at %.3f ns gets eco_clock_%d_%d" [get_full_name $pin] $slew $round $clock_buffers]
}

# Hold: delay cells in rounds (hold.tcl), legalized once below. The margin
# covers the ECO session's own timing, which read +0.030 ns on run 08's round
# where sign-off then found -0.085 ns at ff.
source $::env(MONDEGO_FLOW)/hold.tcl
insert_hold_cells eco_hold_$round 0.12 0.10
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Unchanged cells are held while the new and resized ones are legalized
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
source $::env(MONDEGO_FLOW)/legalize.tcl
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new or resized cell are routed again
set touched 0
set touched_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        dict set touched_nets [string map {\\ ""} [$net getName]] 1
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
dict for {name net} $wire_nets {
    dict set touched_nets [string map {\\ ""} $name] 1
}
puts "eco      $touched nets opened for routing"
global_route -end_incremental -allow_congestion
set_routing_layers -signal met1-met4 -clock met1-met4
