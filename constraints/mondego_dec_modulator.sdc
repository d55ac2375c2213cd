# ==============================================================================
# mondego_dec_modulator.sdc : modulator word and tuning code
# ==============================================================================

set modulator_data [get_ports {mod_data[*]}]
set modulator_tune [get_ports {mod_tune[*]}]

switch $sdc_mode {
    wide - narrow {
        # Both budgets count from the modulator's clock at its pin
        set modulator_clock [expr {$sdc_mode eq "wide" ? "clk_a" : "clk_b"}]
        set_input_delay  -clock $modulator_clock -max  4.7 $modulator_data
        set_input_delay  -clock $modulator_clock -min  1.0 $modulator_data
        set_output_delay -clock $modulator_clock -max  4.7 $modulator_tune
        set_output_delay -clock $modulator_clock -min -0.5 $modulator_tune
    }
    shift {
        set_input_delay 0.0 -clock dsp_clk $modulator_data
        # While the chains shift, the modulator runs on its own clock and the capture flops stay out of the chains, so mod_data is asynchronous here
        set_max_delay 13.333 -ignore_clock_latency -from $modulator_data
        # No hold check on the asynchronous mod_data
        set_false_path -hold -from $modulator_data
        set_output_delay {*}$dsp_reference -max 20.0 $modulator_tune
        set_output_delay {*}$dsp_reference -min  0.0 $modulator_tune
    }
}
