# ==============================================================================
# eco.tcl : hold, slew and capacitance repair on the routed database
# ==============================================================================

# The round starts from the final database with the extracted parasitics of
# each corner, so that repair sees what sign-off times. Only new and resized
# cells move, and only the nets whose pins changed are routed again.
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {MONDEGO_DATABASE MONDEGO_OUTPUT MONDEGO_SDC MONDEGO_SRAM_LIB MONDEGO_SPEF_SS MONDEGO_SPEF_TT MONDEGO_SPEF_FF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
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
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# An output port whose net reaches logic gets a buffer of its own at the port,
# so that the chip's load stays off the block's logic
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
    set where [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set output [odb::dbNet_create $block eco_port_[incr port_buffers]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] eco_port_buffer_$port_buffers]
    lassign $where x y
    $inst setLocation [ord::microns_to_dbu [expr {min(max($x, 12), 2286)}]] [ord::microns_to_dbu [expr {min(max($y, 12), 2236)}]]
    $inst setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    puts "port     [$bterm getName] gets [$inst getName]"
}
global_connect
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__sdlclkp*}]
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators

# Hold: delay cells in rounds (hold.tcl), legalized once below. The margin
# covers the ECO session's own timing, which read +0.030 ns on run 08's round
# where sign-off then found -0.085 ns at ff.
source $::env(MONDEGO_FLOW)/hold.tcl
insert_hold_cells eco_hold 0.12 0.10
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
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco      $touched nets opened for routing"
global_route -end_incremental
set_routing_layers -signal met1-met4 -clock met1-met4
detailed_route -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Antennas, fill and supplies
# ------------------------------------------------------------------------------

# A delay cell or port buffer at the end of a long net takes that net's
# antenna on its small gate (run 08's round left 12 nets). Each gate pin that
# breaks a rule gets a diode beside it, its net is routed again, and the check
# repeats, at most three times. repair_antennas judged every net on its
# global route here and put in 275 diodes for those 12 nets.
proc antenna_pins {file} {
    set pins {}
    set net ""
    set pin ""
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (.+)$} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin $net }
    }
    close $stream
    return $pins
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set report $::env(MONDEGO_OUTPUT).antenna_$pass.rpt
    check_antennas -report_file $report
    set pins [antenna_pins $report]
    puts "antenna  pass $pass: [dict size $pins] gate pins over a rule"
    if {![dict size $pins]} break
    global_route -start_incremental
    set nets {}
    set fresh {}
    foreach pin [dict keys $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { fail "antenna pin $pin not found" }
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diodes]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        dict set fresh [$diode getName] 1
        lappend nets $net
    }
    global_connect
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
}
puts "antenna  $diodes diodes inserted"
if {[check_antennas]} { puts "antenna  violations left after three passes" }
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose

write_db $::env(MONDEGO_OUTPUT)
puts "ECO round: done"
