# ==============================================================================
# mondego_dec_baseband.sdc : baseband outputs against the forwarded bb_clk
# ==============================================================================

set baseband [get_ports {bb_i[*] bb_q[*] bb_valid}]
set forwarded_clock [get_ports bb_clk]

# bb_clk carries its own generated clock, so no data path ends at the port. It
# still gets an output delay of half a period, as every output does.
switch $sdc_mode {
    wide   { set forwarded_budget 6.7 }
    narrow { set forwarded_budget 8.4 }
    shift  { set forwarded_budget 20.0 }
}
set_output_delay {*}$dsp_reference -max $forwarded_budget $forwarded_clock
set_output_delay {*}$dsp_reference -min 0.0               $forwarded_clock

switch $sdc_mode {
    wide {
        set_output_delay -clock bb_clk -max 6.7 $baseband
        set_output_delay -clock bb_clk -min 0.0 $baseband
    }
    narrow {
        set_output_delay -clock bb_clk -max 8.3 $baseband
        set_output_delay -clock bb_clk -min 0.0 $baseband
    }
    shift {
        set_output_delay {*}$dsp_reference -max 20.0 $baseband
        set_output_delay {*}$dsp_reference -min  0.0 $baseband
    }
}
