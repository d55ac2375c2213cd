# ==============================================================================
# antenna.tcl : antenna repair after global routing
# ==============================================================================

# The stock repair is skipped, because its placement check stopped on a cell
# that a diode had pushed onto a tap. Here the cells are legalized again after
# the diodes go in, and their nets routed again.
# Repair may size up a cell of the clock muxes, which placement holds FIRM at
# the inner corner. They are released so that legalization can move them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_(rate|test)_mux/} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Slew and capacitance on global routing parasitics, with the margins of
# route.tcl, since the stock repair is skipped
estimate_parasitics -global_routing
repair_design_helper

# Hold at every corner on global-route parasitics, by delay cells in rounds
# (hold.tcl), legalized with the repair below. The stock repair at this stage
# legalized the whole design for each buffer. The margin covers what
# detailed routing moves, so that the ECO round has little left to route.
source $::env(MONDEGO_FLOW)/hold.tcl
estimate_parasitics -global_routing
insert_hold_cells grt_hold 0.10 0.10
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion

# The repair's own incremental route stops with GRT-0232 on a few overflows
# unless congestion is allowed: the first rebuild of release 1.0.1 stopped so
# in its fourth pass, with 4 overflows on met3 and met4 in lane 0's channel
# after the diodes (25% of the resources in use over the die). Routing the
# whole design again after such a stop dropped the diodes' routes and left
# 382 antenna nets. So the repair and the incremental routes after it keep
# the routes that the diodes were placed for and allow the overflow, whose
# regions the router writes to congestion_post_antenna.rpt when there are
# any; detailed routing, whose violations fail the stage, clears it.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
check_placement -verbose
check_antennas
