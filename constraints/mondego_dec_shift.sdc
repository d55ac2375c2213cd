# ==============================================================================
# mondego_dec_shift.sdc : scan shift, dsp_clk from scan_clk
# ==============================================================================

set sdc_mode   shift
set dsp_clocks dsp_clk

source /opt/signoff/sdc.tcl
source constraints/mondego_dec_clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds scan_mode high through the shift
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_en high through the shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode high holds the functional side of the test mux in reset, a state that the timer does not derive through the flop
set_case_analysis 0 [get_pins u_test_mux/u_enable_func/Q]
# The scan side of the test mux has enabled scan_clk
set_case_analysis 1 [get_pins u_test_mux/u_enable_scan/Q]

# ------------------------------------------------------------------------------
# dsp_clk and bb_clk
# ------------------------------------------------------------------------------

# The rate mux keeps its last source while the chains shift, and the test mux
# has turned that side off. clk_a stands for either source, so that each
# functional-side flop of the test mux sees one clock.
create_generated_clock -name func_clk -source [get_ports clk_a] -master_clock clk_a -combinational [get_pins u_rate_mux/u_combine/Y]
set_clock_uncertainty -setup 0.5  [get_clocks func_clk]
set_clock_uncertainty -hold  0.05 [get_clocks func_clk]

# dsp_clk is scan_clk after the test mux, created at its output that roots the tree
create_generated_clock -name dsp_clk -source [get_ports scan_clk] -master_clock scan_clk -combinational [get_pins u_test_mux/u_combine/Y]
# bb_clk forwards dsp_clk to the baseband, which times its data against the port
create_generated_clock -name bb_clk -source [get_pins u_test_mux/u_combine/Y] -master_clock dsp_clk -combinational [get_ports bb_clk]
set_clock_uncertainty -setup 0.5  [get_clocks {dsp_clk bb_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {dsp_clk bb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {func_clk dsp_clk bb_clk}]
}

# ------------------------------------------------------------------------------
# Ports and variation
# ------------------------------------------------------------------------------

source constraints/mondego_dec_ports.sdc
source constraints/mondego_dec_derates.sdc

set dsp_reference  [at_mean_arrival dsp_clk]
set ring_reference [at_mean_arrival ring_clk]

source constraints/mondego_dec_modulator.sdc
source constraints/mondego_dec_baseband.sdc
source constraints/mondego_dec_ring.sdc
source constraints/mondego_dec_scan.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source constraints/mondego_dec_crossings.sdc
