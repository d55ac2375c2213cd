# ==============================================================================
# eco.tcl : setup, hold, slew and capacitance repair on the routed database
# ==============================================================================

# The round starts from the final database with the extracted parasitics of
# each corner, so that repair sees what sign-off times. Only new and resized
# cells move, and only the nets whose pins changed are routed again. Routing
# them again changes their parasitics, so the first round extracts its result
# and starts a second round on it, in sessions of their own. The repair
# itself is in eco_repair.tcl; this file routes, mends antennas and fills.
set round [expr {[info exists ::env(MONDEGO_ECO_ROUND)] ? $::env(MONDEGO_ECO_ROUND) : 1}]
puts "ECO round $round" 
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# A session that routes again after DRT-1231 (below) gets the database to
# start from and the pins whose nets lose their wires. Its own sessions
# (extraction, second round) must not inherit them.
set resume ""
set resume_pins {}
set retry 0
if {[info exists ::env(MONDEGO_ECO_RESUME)]} {
    set resume $::env(MONDEGO_ECO_RESUME)
    set resume_pins $::env(MONDEGO_ECO_PINS)
    set retry $::env(MONDEGO_ECO_RETRY)
    unset ::env(MONDEGO_ECO_RESUME) ::env(MONDEGO_ECO_PINS) ::env(MONDEGO_ECO_RETRY)
}

foreach name {MONDEGO_DATABASE MONDEGO_OUTPUT MONDEGO_SDC MONDEGO_SRAM_LIB MONDEGO_SPEF_SS MONDEGO_SPEF_TT MONDEGO_SPEF_FF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
# Detailed routing can stop on a pin without an access point on a net that
# the round did not touch (DRT-1231: release 1.2's first round, on a ring
# reset pin that pin_access alone gives three access points). Routing again
# in the same session after destroying that net's wire went from 490 to
# 37,130 violations. So the database is saved before each routing; on
# DRT-1231 a new session starts from it, destroys the wires of the nets
# named and carries on with the rest of the round in place of this one.
# A fresh session that routed the saved database with that net's wire
# destroyed passed the pin. At most three new sessions.
proc eco_detailed_route {} {
    global round retry resume_pins
    set saved $::env(MONDEGO_OUTPUT).round${round}_route_$retry.odb
    write_db $saved
    utl::teeStringBegin
    set status [catch {detailed_route -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$status} return
    set pins $resume_pins
    set fresh 0
    foreach {match name} [regexp -all -inline -- {DRT-1231\] Pin (\S+)} $log] {
        if {$name ni $pins} {
            lappend pins $name
            incr fresh
        }
    }
    if {!$fresh || $retry >= 3} { fail "detailed routing: $message" }
    puts "route    DRT-1231 on [join $pins {, }]: routing again in a new session from $saved"
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    flush stdout
    set status [catch {exec env MONDEGO_ECO_RESUME=$saved MONDEGO_ECO_PINS=$pins MONDEGO_ECO_RETRY=[expr {$retry + 1}] \
        MONDEGO_ECO_ROUND=$round openroad -no_init -threads $threads -exit $::env(MONDEGO_FLOW)/eco.tcl >@stdout 2>@stderr} message]
    if {$status} { fail "routing session [expr {$retry + 1}]: $message" }
    exit 0
}

if {$resume ne ""} {
    read_db $resume
    set block [ord::get_db_block]
    set_routing_layers -signal met1-met4 -clock met1-met4
    global_route -start_incremental -allow_congestion
    foreach name $resume_pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "detailed routing: pin $name not found" }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "route    $name has no access point, its net is routed again"
    }
    global_route -end_incremental -allow_congestion
} else {
    source $::env(MONDEGO_FLOW)/eco_repair.tcl
}
eco_detailed_route

# ------------------------------------------------------------------------------
# Antennas, fill and supplies
# ------------------------------------------------------------------------------

# A delay cell or port buffer at the end of a long net takes that net's
# antenna on its small gate (run 08's round left 12 nets). Each gate pin that
# breaks a rule gets a diode beside it, its net is routed again, and the check
# repeats, at most three times. repair_antennas judged every net on its
# global route here and put in 275 diodes for those 12 nets. Every signal
# net is judged (run 11 left two nets that the round had not routed again,
# one of them from the routing stage). Clock nets are not: the flow's own
# check counts clock trunks with their own rule that sign-off passes, and
# the router left two of them open once they had diodes (run 10).
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        dict set clock_nets [string map {\\ ""} [$net getName]] 1
    }
}
proc antenna_pins {file} {
    set pins {}
    set net ""
    set pin ""
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (.+)$} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne "" && ![dict exists $::clock_nets [string map {\\ ""} $net]]} {
            dict set pins $pin $net
        }
    }
    close $stream
    return $pins
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set report $::env(MONDEGO_OUTPUT).round${round}_antenna_$pass.rpt
    check_antennas -report_file $report
    set pins [antenna_pins $report]
    puts "antenna  pass $pass: [dict size $pins] gate pins over a rule"
    if {![dict size $pins]} break
    global_route -start_incremental -allow_congestion
    set nets {}
    set fresh {}
    foreach pin [dict keys $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { fail "antenna pin $pin not found" }
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set diode [odb::dbInst_create $block $diode_master eco_diode_${round}_[incr diodes]]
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
    global_route -end_incremental -allow_congestion
    eco_detailed_route
}
puts "antenna  $diodes diodes inserted"
if {[check_antennas]} { puts "antenna  violations left after three passes" }
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------

# The first round's result is extracted at each corner and repaired once more,
# each in a session of its own, since the nets routed again (long nets among
# them) have new parasitics.
if {$round == 1} {
    set first $::env(MONDEGO_OUTPUT).round1.odb
    write_db $first
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    foreach {corner model} {ss max tt nom ff min} {
        set spef $::env(MONDEGO_OUTPUT).round1_$corner.spef
        if {[catch {exec env MONDEGO_DATABASE=$first MONDEGO_RULES=$rules.$model.calibre MONDEGO_SPEF=$spef \
                openroad -no_init -threads $threads -exit $::env(MONDEGO_FLOW)/extract.tcl \
                > $::env(MONDEGO_OUTPUT).round1_extract_$corner.log 2>@1} message]} {
            fail "extraction of the first round at $corner: $message"
        }
        if {![file size $spef]} { fail "no parasitics from the first round at $corner" }
        set ::env(MONDEGO_SPEF_[string toupper $corner]) $spef
    }
    set log $::env(MONDEGO_OUTPUT).round2.log
    set status [catch {exec env MONDEGO_ECO_ROUND=2 MONDEGO_DATABASE=$first \
        openroad -no_init -threads $threads -exit $::env(MONDEGO_FLOW)/eco.tcl > $log 2>@1} message]
    if {$status || [catch {exec grep -q "^ECO round 2: done" $log}]} {
        fail "second round failed, see $log: $message"
    }
    foreach line [split [exec grep -E "^(ECO round|port|clock|hold|antenna|eco  )" $log] \n] { puts "round 2  $line" }
    puts "ECO round: done"
} else {
    write_db $::env(MONDEGO_OUTPUT)
    puts "ECO round 2: done"
}
