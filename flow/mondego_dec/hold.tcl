# ==============================================================================
# hold.tcl : hold repair by delay cells in rounds, legalized once by the caller
# ==============================================================================

# repair_timing -hold legalizes the whole design after each of its buffers on
# this design (about 40 s each). Here each round puts one delay cell in front
# of each endpoint under the margin, at the endpoint, and timing is updated
# between rounds. An endpoint whose setup slack is under the setup margin plus
# twice its hold need is left and reported.
set ::hold_cells {
    0.45 sky130_fd_sc_hd__dlygate4sd3_1
    0.12 sky130_fd_sc_hd__dlygate4sd1_1
    0.00 sky130_fd_sc_hd__buf_2
}

proc hold_endpoints {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set name  [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}

# The load pin that takes the delay cell: the endpoint itself, or for an
# output port the input of the buffer that drives it, so that the port keeps
# its strong driver
proc hold_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} { return [list "" "no instance pin"] }
        return [list $pin $iterm]
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} { return [list "" "not found"] }
    set net [[sta::sta_to_db_port $port] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} { return [list "" "port net with more than its driver"] }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return [list "" "port driven by [$inst getName]"] }
    set iterm [$inst findITerm A]
    return [list [get_pins [$inst getName]/A] $iterm]
}

proc insert_hold_cells {prefix hold_margin setup_margin} {
    set inserted 0
    set skipped  {}
    for {set round 1} {$round <= 8} {incr round} {
        set ends [hold_endpoints $hold_margin]
        set count 0
        dict for {name slack} $ends {
            if {[dict exists $skipped $name]} continue
            lassign [hold_load $name] pin iterm
            if {$pin eq ""} {
                dict set skipped $name $iterm
                continue
            }
            set setup [get_property $pin slack_max]
            set need  [expr {$hold_margin - $slack}]
            foreach {above master} $::hold_cells {
                if {$need >= $above} { set cell $master; break }
            }
            if {$setup ne "INF" && $setup < $setup_margin + 2.0 * $need} {
                dict set skipped $name [format "hold %.3f setup %.3f" $slack $setup]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            incr inserted
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
            incr count
        }
        puts [format "hold     round %d: %3d endpoints under %.2f ns, %3d delay cells" $round [dict size $ends] $hold_margin $count]
        if {!$count} break
    }
    dict for {name reason} $skipped {
        puts "hold     left: $name ($reason)"
    }
    puts "hold     $inserted delay cells inserted"
    return $inserted
}
