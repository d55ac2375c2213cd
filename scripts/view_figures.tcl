# ==============================================================================
# view_figures.tcl : figures of the hand-off views for the notes
# ==============================================================================

# Usage: VIEWS_CELL_LIB=ff.lib VIEWS_SRAM_LIB=X.lib VIEWS_NETLIST=X.v VIEWS_PHYSICAL_NETLIST=X.v
#        VIEWS_SPEF=X_ff.spef VIEWS_SDC=X_wide.sdc sta -exit scripts/view_figures.tcl

foreach name {VIEWS_CELL_LIB VIEWS_SRAM_LIB VIEWS_NETLIST VIEWS_PHYSICAL_NETLIST VIEWS_SPEF VIEWS_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or not readable"
        exit 1
    }
}
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_SRAM_LIB)

# Logical netlist with the SPEF: warnings and drivers left unannotated
read_verilog $::env(VIEWS_NETLIST)
link_design mondego_dec
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set messages [sta::redirect_string_end]
set warnings [llength [regexp -all -inline -line {^Warning} $messages]]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts "Logical netlist: $warnings warnings reading the SPEF"
puts [string trim $annotation]

# Physical netlist: earliest and latest rising arrival at each baseband output
read_verilog $::env(VIEWS_PHYSICAL_NETLIST)
link_design mondego_dec
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set widest 0.0
set widest_port ""
foreach port [get_ports bb_*] {
    if {[get_property $port direction] ne "output"} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$pin eq ""} continue
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "INF" || $early eq "INF" || $late eq "" || $early eq ""} continue
    set spread [expr {$late - $early}]
    if {$spread > $widest} {
        set widest $spread
        set widest_port "[get_full_name $port] ([get_full_name $pin], earliest $early, latest $late)"
    }
}
puts [format "Baseband outputs: widest early-late spread %.3f ns at %s" $widest $widest_port]
