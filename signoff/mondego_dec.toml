# ==============================================================================
# mondego_dec.toml : sign-off configuration of the flat block
# ==============================================================================

include  = "signoff/mondego_dec.limits.toml"
design   = "design.json"
patience = 4

# The ECO round's database is signed off; -D variant=base judges the routed one
[vars]
variant = "eco"

[files]
synth = "build/flow/results/sky130hd/mondego_dec/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/mondego_dec/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/mondego_dec/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "wide"
sdc  = ["constraints/mondego_dec_wide.sdc"]

[[mode]]
name = "narrow"
sdc  = ["constraints/mondego_dec_narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mondego_dec_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The macro's Liberty sets 0.04 ns on its address and mask inputs, which no kit cell meets.
# The SDC bounds them at the flow's transition limit instead.
[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM's Liberty limit of 0.04 ns lies below any kit driver"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "ring_rst_n"]
reason = "both resets enter through two-stage synchronizers in their own clock (specification 7)"

# The timeout's clear and the arming of the activity flops feed no
# synchronizer chain by design, so sign-off takes them on the reason alone.
# The bench's switch, stopped and mux_race runs test them.
[[crossing]]
scheme = "other"
from   = ["u_rate_mux.clear_a_n", "u_rate_mux.clear_b_n", "u_rate_mux.probe_a_n", "u_rate_mux.probe_b_n"]
reason = "the controller clears a stopped outgoing enable flop after 16 ring_clk cycles, unless the activity flop that it armed three cycles before saw a rising edge of that clock; the enable flop then falls at its own falling edge, and a deselected side stays cleared (specification 6.2)"

[[crossing]]
scheme = "reset"
from   = ["u_rate_mux.request_a", "u_rate_mux.request_b"]
reason = "each request clears its side's two-stage request synchronizer when it falls, and rises through it (specification 6.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.dsp_done", "u_registers.dsp_ready", "u_registers.dsp_busy",
          "u_ring.ring_commit", "u_ring.ring_request"]
reason = "the steps of the ring handshake and the dsp side's busy flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring_address", "u_ring.ring_write", "u_ring.ring_write_data"]
to     = ["u_registers.access_address", "u_registers.access_write", "u_registers.access_data"]
reason = "held by the ring node from request until done, and taken on the synchronized request (interface 3.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.dsp_read_data"]
to     = ["u_ring.data_line", "u_ring.read_hold"]
reason = "held by the dsp side from ready until the request drops, and taken on the synchronized ready (interface 3.2)"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=wide"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
