# ==============================================================================
# mondego_dec.toml : sign-off configuration of the flat block
# ==============================================================================

include  = "signoff/mondego_dec.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/mondego_dec/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/mondego_dec/base/6_final.odb"
gds   = "build/flow/results/sky130hd/mondego_dec/base/6_final.gds"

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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=wide"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
