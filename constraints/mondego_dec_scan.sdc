# ==============================================================================
# mondego_dec_scan.sdc : scan chain ports
# ==============================================================================

# Chains 0 to 7 run on dsp_clk and chain 8 on ring_clk
set dsp_chain_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set dsp_chain_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_chain_input   [get_ports {scan_in[8]}]
set ring_chain_output  [get_ports {scan_out[8]}]

switch $sdc_mode {
    wide   { set dsp_chain_budget 6.7 }
    narrow { set dsp_chain_budget 8.4 }
    shift  { set dsp_chain_budget 20.0 }
}
if {$sdc_mode eq "shift"} {
    set ring_chain_budget 20.0
} else {
    set ring_chain_budget 50.0
}

set_input_delay  {*}$dsp_reference  -max $dsp_chain_budget  $dsp_chain_inputs
set_input_delay  {*}$dsp_reference  -min 0.0               $dsp_chain_inputs
set_output_delay {*}$dsp_reference  -max $dsp_chain_budget  $dsp_chain_outputs
set_output_delay {*}$dsp_reference  -min 0.0               $dsp_chain_outputs
set_input_delay  {*}$ring_reference -max $ring_chain_budget $ring_chain_input
set_input_delay  {*}$ring_reference -min 0.0               $ring_chain_input
set_output_delay {*}$ring_reference -max $ring_chain_budget $ring_chain_output
set_output_delay {*}$ring_reference -min 0.0               $ring_chain_output
