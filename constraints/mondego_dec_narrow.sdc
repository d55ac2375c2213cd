# ==============================================================================
# mondego_dec_narrow.sdc : narrow mode, dsp_clk from clk_b
# ==============================================================================

set sdc_mode   narrow
set dsp_clocks dsp_clk

source /opt/signoff/sdc.tcl
source constraints/mondego_dec_clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds scan_mode low
set_case_analysis 0 [get_ports scan_mode]
# Functional operation holds scan_en low
set_case_analysis 0 [get_ports scan_en]
# clk_a is deselected in narrow mode
set_case_analysis 0 [get_pins u_rate_mux/u_enable_a/Q]
# The rate mux has settled on clk_b, and its enable flops are the state that says so
set_case_analysis 1 [get_pins u_rate_mux/u_enable_b/Q]
# scan_mode low enables the functional side of the test mux, a state that the timer does not derive through the flop
set_case_analysis 1 [get_pins u_test_mux/u_enable_func/Q]
# scan_mode low holds the scan side of the test mux in reset
set_case_analysis 0 [get_pins u_test_mux/u_enable_scan/Q]

# ------------------------------------------------------------------------------
# dsp_clk and bb_clk
# ------------------------------------------------------------------------------

# func_clk is clk_b after the rate mux. The timer ignores case analysis when it
# lists the clocks at a flop, so this clock keeps the other source off the
# test mux's functional-side flops.
create_generated_clock -name func_clk -source [get_ports clk_b] -master_clock clk_b -combinational [get_pins u_rate_mux/u_combine/Y]
set_clock_uncertainty -setup 0.5  [get_clocks func_clk]
set_clock_uncertainty -hold  0.05 [get_clocks func_clk]

# dsp_clk is clk_b after both muxes, created at the test mux output that roots the tree
create_generated_clock -name dsp_clk -source [get_pins u_rate_mux/u_combine/Y] -master_clock func_clk -combinational [get_pins u_test_mux/u_combine/Y]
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
