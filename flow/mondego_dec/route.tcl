# ==============================================================================
# route.tcl : global routing capacity per layer
# ==============================================================================

# Lower metals keep more room for pin access, which halves detailed routing.
# Set here, so that the placer does not inflate cells by the same amounts.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# Clock nets may use every routing layer. Held to met3 and met4, a mid net of
# lane 2 in the 120 um channel between the lane 1 and lane 2 macros was routed
# round the channel at 0.5 pF; with met1 to met4 open the worst dsp_clk sink
# came 0.17 ns earlier on global-route parasitics (run 09 trials).
set_routing_layers -signal met1-met4 -clock met1-met4

# Trunk, branch and repeater wires at twice the width and spacing, for their
# resistance and coupling over up to 1.4 mm
create_ndr -name trunk_rule -width {met3:met4 0.6} -spacing {met3:met4 0.6}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(dsp_clk_(trunk|branch|repeat)_\d+|scan_clk_root)$} [$net getName]]} {
        assign_ndr -ndr trunk_rule -net [$net getName]
    }
}

# The flow's own incremental routes after the first global route stop on the
# overflows that it hands to detailed routing (GRT-0116 after power recovery,
# in the rebuild at c3059d1), so every call here allows them
rename ::global_route ::flow_global_route
proc ::global_route {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    uplevel 1 [list ::flow_global_route {*}$args]
}

# The antenna diodes come after the repair of this stage and load its nets, so
# the repair keeps a margin on slew and capacitance
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  20

# Antennas are repaired in antenna.tcl
set ::env(SKIP_ANTENNA_REPAIR) 1

# Timing repair after global routing legalizes the whole design for each hold
# buffer (55 endpoints took over 30 minutes for ten). Slew, capacitance and
# hold are repaired in antenna.tcl instead, and what routing moves in the ECO
# round.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

source $::env(MONDEGO_FLOW)/legalize.tcl
