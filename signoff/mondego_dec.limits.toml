# ==============================================================================
# mondego_dec.limits.toml : sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 37000                      # the requirement's estimate; the size check allows 1.5 times it

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 13.333              # a crossing or asynchronous input: one clk_a period

[[timing.clock]]
name           = ["clk_a"]
modes          = ["wide", "narrow", "shift"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_b"]
modes          = ["wide", "narrow", "shift"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["wide", "narrow"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.5]
optional       = true

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["wide", "narrow", "shift"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["dsp_clk", "bb_clk"]
modes          = ["wide"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]
optional       = true

[[timing.clock]]
name           = ["dsp_clk", "bb_clk"]
modes          = ["narrow"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.5]
optional       = true

[[timing.clock]]
name           = ["dsp_clk", "bb_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.5]
optional       = true

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.5]

# ------------------------------------------------------------------------------
# Modulator interface
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["mod_data*"]
modes    = ["wide", "narrow"]
input_ns = [1.0, 4.7]
against  = "pin"

[[timing.port]]
name      = ["mod_tune*"]
modes     = ["wide", "narrow"]
output_ns = [-0.5, 4.7]
against   = "pin"

# ------------------------------------------------------------------------------
# Baseband interface
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["bb_i*", "bb_q*", "bb_valid"]
modes     = ["wide"]
output_ns = [0.0, 6.7]
against   = "pin"

[[timing.port]]
name      = ["bb_i*", "bb_q*", "bb_valid"]
modes     = ["narrow"]
output_ns = [0.0, 8.3]
against   = "pin"

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["ring_in*"]
modes    = ["wide", "narrow"]
input_ns = [0.0, 45.0]

[[timing.port]]
name      = ["ring_out*"]
modes     = ["wide", "narrow"]
output_ns = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Every port
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_wide_cycles_per_output"
max    = 16.0

[[goal]]
figure = "bench_narrow_cycles_per_output"
max    = 32.0

[[goal]]
figure = "bench_tune_latency_cycles"
max    = 7.0

[[goal]]
figure = "bench_switch_recovery_cycles"
max    = 4096.0

[[goal]]
figure = "bench_min_dsp_clk_phase_ns"
min    = 6.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# The L of 2,300 by 2,250 um with the 1,200 by 1,100 um notch; the figure is
# the bounding box
[[goal]]
figure = "die_area_um2"
min    = 5175000.0
max    = 5175000.0
