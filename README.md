# mondego_dec

mondego_dec is the digital back end of a tunable-IF receiver with a bandpass
sigma-delta modulator. It captures one 4-bit modulator word per clock, mixes it
to zero IF with a 24-bit NCO, decimates it in a fourth-order CIC filter and an
adaptive complex FIR filter of three MAC lanes, and gives 16-bit I and Q with a
valid strobe to the baseband. An LMS engine measures the noise left in the
notch, steps the modulator's 32-bit loop-filter tuning code and adapts the FIR
taps. A register ring node gives the chip access to the registers and the
coefficient banks. The block is one flat level in sky130hd with six
`sky130_sram_1kbyte_1rw1r_32x256_8` macros on an L-shaped outline, and runs in
wide (clk_a, 75 MHz, decimation 16), narrow (clk_b, 60 MHz, decimation 32) and
scan shift modes.

![Placed design](runs/placed.png)

The picture is the placed design of run 02 (top band with the three lane
columns, the left leg below it, the notch empty).

**Status: not signed off.** The RTL, its testbench and the placed design exist.
The first clock tree misses its insertion and skew bounds (run 03), and
routing, GDS and the full sign-off run are still to come, so every layout and
timing check of `signoff` is open (see `signoff/pending`).

## Targets and results

The figures below are from the commit that carries this file. Bench figures
come from `signoff run signoff/mondego_dec.toml --only lock,design,bench`,
placement figures from run 02 (`runs/02_placement.rst`).

| Target | Bound | Measured | Source |
|---|---|---|---|
| Output interval, wide | at most 16 cycles, every interval exactly 16 | 16 | bench, test=wide |
| Output interval, narrow | at most 32, every interval exactly 32 | 32 | bench, test=narrow |
| Tuning loop, window end to mod_tune | at most 7 cycles | 4 | bench, test=wide |
| Rate switch recovery | at most 4,096 cycles | 1,646 | bench, test=switch |
| Shortest dsp_clk phase (bb_clk) | at least 6.0 ns | 6.666 ns (RTL, zero delay) | bench, test=switch |
| Line and branch coverage | at least 90% | 99.6% and 99.1% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 15 of 20 | signoff mutants |
| Cells | about 37,000 | 35,782 at area mapping, 78,275 in the flow's synthesis | runs 01, 02 |
| Setup WNS at placement, ss, wide | within 5% of 13.333 ns | +0.90 ns | run 02 |
| Setup WNS at placement, ss, narrow | within 5% of 16.667 ns | +2.46 ns | run 02 |
| Setup WNS at placement, ss, shift | within 5% of 40 ns | +4.94 ns | run 02 |
| Setup and hold after routing, all modes | no negative slack | not run | |
| dsp_clk insertion and skew, ss | 3.5 ns, 0.6 ns | 4.97 ns, 0.82 ns (missed) | run 03 |
| IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run | |

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS signs the block off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
sky130A PDK in `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `signoff run signoff/mondego_dec.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation (`make check-reset-x`), the flow through
global placement (`make place`), `signoff run --early` on the
placed database (`make early`) and the floorplan and scan check
(`make check-floorplan`), and ends with a count of passed and failed steps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `mondego_dec` |
| `tb/` | the self-checking testbench (nine runs) |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | vectors written by the model (`make -C model cases`) |
| `constraints/` | SDC by mode (wide, narrow, shift) and for the flow |
| `flow/mondego_dec/` | flow settings and stage scripts (floorplan, pins, macros, grid, scan, clock, route, ECO) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Build

| Target | Result |
|---|---|
| `make synth` | hierarchical synthesis |
| `make floorplan` | L outline, pins, SRAMs, taps, grid, scan cells |
| `make place` | global and detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make -C model cases check` | test vectors and the model's own check |

Each stage saves its database under `build/flow` and reruns only when the
content of its inputs changes. `make cts` builds the tree of run 03, and
`make route final` exist as targets but have not been run.

The block is flat, so the project's flat-timing check across a hierarchy does
not apply. The project's own checks still to be written with the clock stage
are the insertion, skew and phase report and the SRAM clock order check. The
four-state reset simulation
(`make check-reset-x`, Icarus, RTL with the kit's cell models) runs in CI, and
`make check-reset-x-bad`, which leaves out the dsp reset, shows it failing.
The scan shift simulation (`make check-scan`, Icarus on the placed netlist,
1.9 min) shifts a pattern through all nine chains (eight of 493 to 494 flops
and one of 503), entering scan with clk_a stopped and leaving it with
scan_clk stopped. `make check-scan-bad` runs it on the floorplan's netlist,
whose chains are not stitched, and fails as it must.
