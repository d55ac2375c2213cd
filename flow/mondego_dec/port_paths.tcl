# ==============================================================================
# port_paths.tcl : setup and hold of the port paths in one mode at one corner
# ==============================================================================

# A report for the run records, no check: for each group of data ports (the
# bus name without its index) the worst setup and hold slack through its pins
# and the pin that sets each, then the full worst setup and hold path from
# mod_data and to the baseband outputs (bb_i, bb_q, bb_valid). One mode and one corner a session, so that the
# corner's parasitics and library alone are loaded and a second read_sdc
# does not add to the first.

set libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {MONDEGO_DATABASE MONDEGO_MODE MONDEGO_CORNER MONDEGO_SPEF MONDEGO_SRAM_LIB PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode   $::env(MONDEGO_MODE)
set corner $::env(MONDEGO_CORNER)
if {[lsearch {wide narrow shift} $mode] < 0} { fail "mode '$mode' is not wide, narrow or shift" }
if {![dict exists $libraries $corner]} { fail "corner '$corner' is not ss, tt or ff" }
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
set sdc constraints/mondego_dec_$mode.sdc
foreach file [list $::env(MONDEGO_DATABASE) $cell_library $::env(MONDEGO_SRAM_LIB) $::env(MONDEGO_SPEF) $sdc] {
    if {![file readable $file]} { fail "$file not found" }
}

read_db $::env(MONDEGO_DATABASE)
read_liberty $cell_library
read_liberty $::env(MONDEGO_SRAM_LIB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(MONDEGO_SPEF)

# ------------------------------------------------------------------------------
# Worst slack by port group
# ------------------------------------------------------------------------------

# Clock ports carry no data path of their own and are left out. A port held
# by case analysis, or otherwise without a timed path, is listed as such.
set clock_ports {clk_a clk_b ring_clk scan_clk bb_clk}
set groups [dict create]
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set name [get_full_name $port]
    if {[lsearch $clock_ports $name] >= 0} continue
    set group [regsub {\[[0-9]+\]$} $name ""]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
        set paths [find_timing_paths $side $port -path_delay $check -group_path_count 1]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack]} { fail "$check slack of $name is '$slack'" }
        set key [list $group $check]
        if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
            dict set groups $key [list $slack $name]
        }
    }
    dict set groups [list $group direction] $direction
}

puts "Port paths, $mode mode, $corner corner"
puts [format "%-16s %-6s %10s  %-22s %10s  %-22s" group dir setup "(port)" hold "(port)"]
set listed 0
foreach key [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set row [list $key [string range [dict get $groups [list $key direction]] 0 2]]
    foreach check {max min} {
        if {[dict exists $groups [list $key $check]]} {
            lassign [dict get $groups [list $key $check]] slack name
            lappend row [format %.3f $slack] $name
        } else {
            lappend row "no path" "-"
        }
    }
    puts [format "%-16s %-6s %10s  %-22s %10s  %-22s" {*}$row]
    incr listed
}
if {!$listed} { fail "no data port found" }

# ------------------------------------------------------------------------------
# Worst paths from mod_data and to the baseband outputs
# ------------------------------------------------------------------------------

foreach {label option ports} {
    "mod_data, setup"  {-from -path_delay max} {mod_data[*]}
    "mod_data, hold"   {-from -path_delay min} {mod_data[*]}
    "baseband, setup"  {-to -path_delay max}   {bb_i[*] bb_q[*] bb_valid}
    "baseband, hold"   {-to -path_delay min}   {bb_i[*] bb_q[*] bb_valid}
} {
    lassign $option direction flag check
    puts "Worst path, $label:"
    report_checks $direction [get_ports $ports] $flag $check -format full_clock_expanded -digits 3
}
puts "Port paths: reported"
