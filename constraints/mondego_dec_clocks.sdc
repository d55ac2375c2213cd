# ==============================================================================
# mondego_dec_clocks.sdc : source clocks and their uncertainty
# ==============================================================================

# Source clocks
create_clock -name clk_a    -period 13.333 [get_ports clk_a]
create_clock -name clk_b    -period 16.667 [get_ports clk_b]
create_clock -name scan_clk -period 40.0   [get_ports scan_clk]
create_clock -name ring_clk -period 100.0  [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 0.4  [get_clocks clk_a]
set_clock_uncertainty -setup 0.5  [get_clocks {clk_b scan_clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_a clk_b scan_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_a clk_b scan_clk ring_clk}]
}
