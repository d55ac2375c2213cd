# ==============================================================================
# timing_model.tcl : Liberty model of one mode at one corner
# ==============================================================================

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {MONDEGO_DATABASE MONDEGO_MODE MONDEGO_CORNER MONDEGO_CELL_LIB MONDEGO_SRAM_LIB MONDEGO_SPEF MONDEGO_LIBERTY} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode   $::env(MONDEGO_MODE)
set corner $::env(MONDEGO_CORNER)
set sdc    constraints/models/mondego_dec_model_$mode.sdc
if {[info exists ::env(MONDEGO_MODEL_SDC)]} { set sdc $::env(MONDEGO_MODEL_SDC) }
foreach file [list $::env(MONDEGO_DATABASE) $::env(MONDEGO_CELL_LIB) $::env(MONDEGO_SRAM_LIB) $::env(MONDEGO_SPEF) $sdc] {
    if {![file readable $file]} { fail "$file not found" }
}

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output
read_db $::env(MONDEGO_DATABASE)
read_liberty $::env(MONDEGO_CELL_LIB)
read_liberty $::env(MONDEGO_SRAM_LIB)
read_spef $::env(MONDEGO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -library_name mondego_dec_${mode}_$corner -cell_name mondego_dec $::env(MONDEGO_LIBERTY)

# ------------------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------------------

# bb_clk rises only after a rising source edge and falls only after a falling
# one. The writer fills the other transition of each arc with a negative
# delay, which a top would take as the earliest bb_clk edge, so those tables
# are deleted.
set stream [open $::env(MONDEGO_LIBERTY)]
set lines  [split [read $stream] \n]
close $stream

set kept    {}
set pin     ""
set edge    ""
set skip    0
set dropped 0
set lowest  ""
set in_values 0
foreach line $lines {
    if {$skip} {
        if {[regexp {^        \}} $line]} { set skip 0 }
        if {[string match *values(* $line]} { set in_values 1 }
        if {$in_values && $table in {cell_rise cell_fall}} {
            foreach value [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?:e-?[0-9]+)?} $line] {
                if {$lowest eq "" || $value < $lowest} { set lowest $value }
            }
        }
        if {[string match *)* $line]} { set in_values 0 }
        continue
    }
    regexp {^    pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^      timing\(\)} $line]} { set edge "" }
    regexp {timing_type : (rising|falling)_edge;} $line -> edge
    if {$pin eq "bb_clk" && $edge ne "" && [regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        if {![string match *[string map {rising rise falling fall} $edge]* $table]} {
            set skip 1
            incr dropped
            continue
        }
    }
    lappend kept $line
}

set stream [open $::env(MONDEGO_LIBERTY) w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "Forwarded clock: $dropped bb_clk tables of the other transition deleted, lowest delay in them $lowest ns"
