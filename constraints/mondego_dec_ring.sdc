# ==============================================================================
# mondego_dec_ring.sdc : register ring ports
# ==============================================================================

set ring_inputs  [get_ports {ring_in_start ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_start ring_out_data[*]}]

if {$sdc_mode eq "shift"} {
    set ring_budget 50.0
} else {
    set ring_budget 45.0
}

set_input_delay  {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_reference -min 0.0          $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0.0          $ring_outputs
