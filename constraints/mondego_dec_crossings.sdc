# ==============================================================================
# mondego_dec_crossings.sdc : bounds on clock crossings and asynchronous inputs
# ==============================================================================

# Every crossing below ends in a synchronizer or in data that a synchronized
# signal qualifies. The bound is one clk_a period, so that a signal settles
# within the first synchronizer stage whatever the clocks' phases.
set crossing_bound 13.333

# ------------------------------------------------------------------------------
# Ring handshake (u_ring and u_registers)
# ------------------------------------------------------------------------------

# Request, commit, address and write data cross into the dsp_clk domain, where the request and commit are synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks $dsp_clocks]
# No hold check, because the receiving side samples these only after its synchronizer
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks $dsp_clocks]
# Ready, done and read data cross back, where ready and done are synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $dsp_clocks] -to [get_clocks ring_clk]
# No hold check, because the ring node samples these only after its synchronizer
set_false_path -hold -from [get_clocks $dsp_clocks] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Rate mux controller (u_rate_mux)
# ------------------------------------------------------------------------------

# Requests and direct clears from the ring_clk controller reach each side's synchronizer and enable flop
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {clk_a clk_b}]
# No hold check on the requests and clears, which the controller holds for many cycles
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {clk_a clk_b}]
# Each enable returns to the controller through a ring_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks ring_clk]
# No hold check on the enables read by the controller's synchronizers
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks ring_clk]
# Each enable reaches the other side's interlock synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
# No hold check on the interlock synchronizer from clk_a
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
# The same interlock in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# No hold check on the interlock synchronizer from clk_b
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
# enable_b reaches the datapath only through the mode synchronizer in u_fir_control
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_rate_mux/u_enable_b] -to [get_clocks $dsp_clocks]
# No hold check on the mode synchronizer
set_false_path -hold -from [get_cells u_rate_mux/u_enable_b] -to [get_clocks $dsp_clocks]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_input_delay 0.0 -clock [lindex $dsp_clocks 0] [get_ports dsp_rst_n]
set_input_delay 0.0 -clock ring_clk                [get_ports ring_rst_n]

# Both resets are asynchronous and enter through a synchronizer in their own clock, or drive the domain directly in scan mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {dsp_rst_n ring_rst_n}]
# No hold or removal check on the raw resets, whose release the synchronizers retime
set_false_path -hold -from [get_ports {dsp_rst_n ring_rst_n}]
