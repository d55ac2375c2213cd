# ==============================================================================
# clock.tcl : constraints and timing repair once the tree is built
# ==============================================================================

# Port budgets count from the tree's mean arrival, and bb_clk gets its copies
# of dsp_clk only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MONDEGO_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
