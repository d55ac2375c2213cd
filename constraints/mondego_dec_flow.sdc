# ==============================================================================
# mondego_dec_flow.sdc : all modes at once for placement and routing
# ==============================================================================

set sdc_mode   flow
set dsp_clocks {dsp_clk_a dsp_clk_b dsp_clk_scan}

source /opt/signoff/sdc.tcl
source constraints/mondego_dec_clocks.sdc

# ------------------------------------------------------------------------------
# Datapath clocks
# ------------------------------------------------------------------------------

# scan_mode, scan_en and the mux enables stay free, so that every mode's paths
# are repaired in one database. Each source gets its own copy of dsp_clk on the
# mux gate that passes it, because two generated clocks on one pin stop the
# tree builder.

# clk_a as it leaves the rate mux
create_generated_clock -name dsp_clk_a -source [get_ports clk_a] -master_clock clk_a -combinational [get_pins u_rate_mux/u_gate_a/X]
# clk_b as it leaves the rate mux
create_generated_clock -name dsp_clk_b -source [get_ports clk_b] -master_clock clk_b -combinational [get_pins u_rate_mux/u_gate_b/X]
# scan_clk as it leaves the test mux
create_generated_clock -name dsp_clk_scan -source [get_ports scan_clk] -master_clock scan_clk -combinational [get_pins u_test_mux/u_gate_scan/X]

set_clock_uncertainty -setup 0.4  [get_clocks dsp_clk_a]
set_clock_uncertainty -setup 0.5  [get_clocks {dsp_clk_b dsp_clk_scan}]
set_clock_uncertainty -hold  0.05 [get_clocks {dsp_clk_a dsp_clk_b dsp_clk_scan}]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

if {$tree_built} {
    set_propagated_clock [get_clocks {dsp_clk_a dsp_clk_b dsp_clk_scan}]

    # bb_clk forwards each copy of dsp_clk. These share one pin, so they are made only once the tree stands.
    create_generated_clock -name bb_clk_a -source [get_pins u_rate_mux/u_gate_a/X] -master_clock dsp_clk_a -combinational [get_ports bb_clk]
    # The narrow copy of bb_clk
    create_generated_clock -name bb_clk_b -source [get_pins u_rate_mux/u_gate_b/X] -master_clock dsp_clk_b -combinational -add [get_ports bb_clk]
    # The shift copy of bb_clk
    create_generated_clock -name bb_clk_scan -source [get_pins u_test_mux/u_gate_scan/X] -master_clock dsp_clk_scan -combinational -add [get_ports bb_clk]
    set_clock_uncertainty -setup 0.4  [get_clocks bb_clk_a]
    set_clock_uncertainty -setup 0.5  [get_clocks {bb_clk_b bb_clk_scan}]
    set_clock_uncertainty -hold  0.05 [get_clocks {bb_clk_a bb_clk_b bb_clk_scan}]
    set_propagated_clock [get_clocks {bb_clk_a bb_clk_b bb_clk_scan}]

    # Only one source passes the muxes at a time
    set_clock_groups -physically_exclusive -group {dsp_clk_a bb_clk_a} -group {dsp_clk_b bb_clk_b} -group {dsp_clk_scan bb_clk_scan}
    set baseband_clocks {bb_clk_a bb_clk_b bb_clk_scan}
} else {
    # Only one source passes the muxes at a time
    set_clock_groups -physically_exclusive -group dsp_clk_a -group dsp_clk_b -group dsp_clk_scan
    set baseband_clocks {dsp_clk_a dsp_clk_b dsp_clk_scan}
}

# ------------------------------------------------------------------------------
# Ports and variation
# ------------------------------------------------------------------------------

source constraints/mondego_dec_ports.sdc
source constraints/mondego_dec_derates.sdc

set scan_reference [at_mean_arrival dsp_clk_scan]
set ring_reference [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Modulator
# ------------------------------------------------------------------------------

set modulator_data [get_ports {mod_data[*]}]
set modulator_tune [get_ports {mod_tune[*]}]

set_input_delay  -clock dsp_clk_a -max  4.7            $modulator_data
set_input_delay  -clock dsp_clk_a -min  1.0            $modulator_data
set_input_delay  -clock dsp_clk_b -max  4.7 -add_delay $modulator_data
set_input_delay  -clock dsp_clk_b -min  1.0 -add_delay $modulator_data
set_output_delay -clock dsp_clk_a -max  4.7            $modulator_tune
set_output_delay -clock dsp_clk_a -min -0.5            $modulator_tune
set_output_delay -clock dsp_clk_b -max  4.7 -add_delay $modulator_tune
set_output_delay -clock dsp_clk_b -min -0.5 -add_delay $modulator_tune
set_output_delay {*}$scan_reference -max 20.0 -add_delay $modulator_tune
set_output_delay {*}$scan_reference -min  0.0 -add_delay $modulator_tune

# ------------------------------------------------------------------------------
# Baseband
# ------------------------------------------------------------------------------

set baseband        [get_ports {bb_i[*] bb_q[*] bb_valid}]
set forwarded_clock [get_ports bb_clk]

set_output_delay -clock dsp_clk_a    -max  6.7            $forwarded_clock
set_output_delay -clock dsp_clk_a    -min  0.0            $forwarded_clock
set_output_delay -clock dsp_clk_b    -max  8.4 -add_delay $forwarded_clock
set_output_delay -clock dsp_clk_b    -min  0.0 -add_delay $forwarded_clock
set_output_delay -clock dsp_clk_scan -max 20.0 -add_delay $forwarded_clock
set_output_delay -clock dsp_clk_scan -min  0.0 -add_delay $forwarded_clock

# Until the tree stands, bb_clk has no clock of its own and the unbuffered root
# reaches it as data. Its copies of dsp_clk take over once the tree is built.
if {!$tree_built} {
    set_false_path -to $forwarded_clock
}

set_output_delay -clock [lindex $baseband_clocks 0] -max  6.7            $baseband
set_output_delay -clock [lindex $baseband_clocks 0] -min  0.0            $baseband
set_output_delay -clock [lindex $baseband_clocks 1] -max  8.3 -add_delay $baseband
set_output_delay -clock [lindex $baseband_clocks 1] -min  0.0 -add_delay $baseband
set_output_delay -clock [lindex $baseband_clocks 2] -max 20.0 -add_delay $baseband
set_output_delay -clock [lindex $baseband_clocks 2] -min  0.0 -add_delay $baseband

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

set_input_delay  {*}$scan_reference -max 20.0 $dsp_chain_inputs
set_input_delay  {*}$scan_reference -min  0.0 $dsp_chain_inputs
set_output_delay {*}$scan_reference -max 20.0 $dsp_chain_outputs
set_output_delay {*}$scan_reference -min  0.0 $dsp_chain_outputs
set_input_delay  {*}$ring_reference -max 20.0 $ring_chain_input
set_input_delay  {*}$ring_reference -min  0.0 $ring_chain_input
set_output_delay {*}$ring_reference -max 20.0 $ring_chain_output
set_output_delay {*}$ring_reference -min  0.0 $ring_chain_output

set_input_delay  {*}$scan_reference -max 20.0 [get_ports scan_en]
set_input_delay  {*}$scan_reference -min  0.0 [get_ports scan_en]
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
