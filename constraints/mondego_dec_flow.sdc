# ==============================================================================
# mondego_dec_flow.sdc : all modes at once for placement and routing
# ==============================================================================

set sdc_mode flow

source /opt/signoff/sdc.tcl
source constraints/mondego_dec_clocks.sdc

# ------------------------------------------------------------------------------
# Datapath clocks
# ------------------------------------------------------------------------------

# scan_mode, scan_en and the mux enables stay free, so that every mode's paths
# are repaired in one database. Each source gets its own copy of dsp_clk at the
# test mux output. Two generated clocks on one pin stop the tree builder, so
# the narrow and shift copies join only once the tree stands. Until then wide
# mode, the shortest period, drives placement.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_a after both muxes
create_generated_clock -name dsp_clk_a -source [get_ports clk_a] -master_clock clk_a -combinational [get_pins u_test_mux/u_combine/Y]
set_clock_uncertainty -setup 0.4  [get_clocks dsp_clk_a]
set_clock_uncertainty -hold  0.05 [get_clocks dsp_clk_a]
set dsp_clocks {dsp_clk_a}

if {$tree_built} {
    # clk_b after both muxes
    create_generated_clock -name dsp_clk_b -source [get_ports clk_b] -master_clock clk_b -combinational -add [get_pins u_test_mux/u_combine/Y]
    # scan_clk after the test mux
    create_generated_clock -name dsp_clk_scan -source [get_ports scan_clk] -master_clock scan_clk -combinational -add [get_pins u_test_mux/u_combine/Y]
    set_clock_uncertainty -setup 0.5  [get_clocks {dsp_clk_b dsp_clk_scan}]
    set_clock_uncertainty -hold  0.05 [get_clocks {dsp_clk_b dsp_clk_scan}]
    set dsp_clocks {dsp_clk_a dsp_clk_b dsp_clk_scan}
    set_propagated_clock [get_clocks $dsp_clocks]

    # Only one source passes the muxes at a time
    set_clock_groups -physically_exclusive -group dsp_clk_a -group dsp_clk_b -group dsp_clk_scan
}

# ------------------------------------------------------------------------------
# Ports and variation
# ------------------------------------------------------------------------------

source constraints/mondego_dec_ports.sdc
source constraints/mondego_dec_derates.sdc

# Before the tree the shift budgets count against dsp_clk_a, so they take that
# clock's half period
if {$tree_built} {
    set scan_reference [at_mean_arrival dsp_clk_scan]
    set scan_budget    20.0
} else {
    set scan_reference [list -clock dsp_clk_a]
    set scan_budget    6.7
}
set ring_reference [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Modulator
# ------------------------------------------------------------------------------

set modulator_data [get_ports {mod_data[*]}]
set modulator_tune [get_ports {mod_tune[*]}]

set_input_delay  -clock dsp_clk_a -max  4.7            $modulator_data
set_input_delay  -clock dsp_clk_a -min  1.0            $modulator_data
set_output_delay -clock dsp_clk_a -max  4.7            $modulator_tune
set_output_delay -clock dsp_clk_a -min -0.5            $modulator_tune

if {$tree_built} {
    set_input_delay  -clock dsp_clk_b -max  4.7 -add_delay $modulator_data
    set_input_delay  -clock dsp_clk_b -min  1.0 -add_delay $modulator_data
    set_output_delay -clock dsp_clk_b -max  4.7 -add_delay $modulator_tune
    set_output_delay -clock dsp_clk_b -min -0.5 -add_delay $modulator_tune
    set_output_delay {*}$scan_reference -max 20.0 -add_delay $modulator_tune
    set_output_delay {*}$scan_reference -min  0.0 -add_delay $modulator_tune
}

# ------------------------------------------------------------------------------
# Baseband
# ------------------------------------------------------------------------------

set baseband        [get_ports {bb_i[*] bb_q[*] bb_valid}]
set forwarded_clock [get_ports bb_clk]

# The flow gives bb_clk no clock of its own. A generated clock's latency mixes
# the slow and fast corners loaded here, which showed the baseband outputs 24 ns
# late and added hold buffers that the mode SDCs, one corner at a time, never
# ask for. The outputs count from the port's arrival instead, and the clock
# script balances the port by hand.
if {$tree_built} {
    set baseband_reference [list -reference_pin $forwarded_clock]
} else {
    set baseband_reference {}
}

set_output_delay -clock dsp_clk_a {*}$baseband_reference -max 6.7 $baseband
set_output_delay -clock dsp_clk_a {*}$baseband_reference -min 0.0 $baseband

if {$tree_built} {
    set_output_delay -clock dsp_clk_b    {*}$baseband_reference -max  8.3 -add_delay $baseband
    set_output_delay -clock dsp_clk_b    {*}$baseband_reference -min  0.0 -add_delay $baseband
    set_output_delay -clock dsp_clk_scan {*}$baseband_reference -max 20.0 -add_delay $baseband
    set_output_delay -clock dsp_clk_scan {*}$baseband_reference -min  0.0 -add_delay $baseband
}

# The clock reaches bb_clk through buffers only, which the mode SDCs time as a
# generated clock. Here the port keeps an output delay but is left out of repair.
set_output_delay -clock dsp_clk_a -max 6.7 $forwarded_clock
set_output_delay -clock dsp_clk_a -min 0.0 $forwarded_clock
set_false_path -to $forwarded_clock

# ------------------------------------------------------------------------------
# Ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_start ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_start ring_out_data[*]}]

set_input_delay  {*}$ring_reference -max 45.0 $ring_inputs
set_input_delay  {*}$ring_reference -min  0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 45.0 $ring_outputs
set_output_delay {*}$ring_reference -min  0.0 $ring_outputs

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set dsp_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set dsp_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_chain_input  [get_ports {scan_in[8]}]
set ring_chain_output [get_ports {scan_out[8]}]

set_input_delay  {*}$scan_reference -max $scan_budget $dsp_chain_inputs
set_input_delay  {*}$scan_reference -min 0.0          $dsp_chain_inputs
set_output_delay {*}$scan_reference -max $scan_budget $dsp_chain_outputs
set_output_delay {*}$scan_reference -min 0.0          $dsp_chain_outputs
set_input_delay  {*}$ring_reference -max 20.0 $ring_chain_input
set_input_delay  {*}$ring_reference -min  0.0 $ring_chain_input
set_output_delay {*}$ring_reference -max 20.0 $ring_chain_output
set_output_delay {*}$ring_reference -min  0.0 $ring_chain_output

set_input_delay  {*}$scan_reference -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$scan_reference -min 0.0          [get_ports scan_en]
# scan_en settles before the tester starts ring_clk, and sign-off holds it by case analysis, so the ring chain's enable is not timed
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Crossings and static inputs
# ------------------------------------------------------------------------------

source constraints/mondego_dec_crossings.sdc

set_input_delay 0.0 -clock dsp_clk_a [get_ports scan_mode]

# scan_mode changes only between a scan load and a reset, so it gets the crossing bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_mode]
# No hold check on the static scan_mode
set_false_path -hold -from [get_ports scan_mode]
