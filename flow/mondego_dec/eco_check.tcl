# ==============================================================================
# eco_check.tcl : slew and capacitance after the ECO round
# ==============================================================================

foreach name {MONDEGO_DATABASE MONDEGO_CORNER MONDEGO_SPEF MONDEGO_SDC MONDEGO_SRAM_LIB} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(MONDEGO_CORNER)
set libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $libraries $corner]} {
    puts "FAIL: no library for corner $corner"
    exit 1
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $::env(MONDEGO_SRAM_LIB)
read_db $::env(MONDEGO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MONDEGO_SDC)
read_spef $::env(MONDEGO_SPEF)

# Every pin over a limit fails the round, clock pins included
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [sta::redirect_string_end]
set over 0
foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
        puts "FAIL: $line"
        incr over
    }
}
if {$over > 0} {
    puts "Electrical check at $corner: FAIL, $over pins over a limit"
    exit 1
}
puts "Electrical check at $corner: pass"
