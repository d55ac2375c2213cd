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

![Routed layout by unit](runs/21_final_units.png)

The picture is the routed layout of release 1.3 (run 21, after the ECO
round), cells coloured by unit: the three lanes in their columns around
their SRAM pairs, the front end at the inner corner, the FIR combine by the
baseband pins on the left edge, the ring node at the top left and the LMS
engine in the left leg.

**Status: release 1.3 is built (commit f88ab7f, run 21) and is not signed
off.** Its RTL mends the rate mux, whose stopped-clock timeout could hang a
switch when the outgoing clock gave one rising edge in the last three
cycles of its wait and stopped high (release notes below), and the bench's
mux_race run has a new part that fails on the old RTL and passes on the
mended one. On its layout `signoff run` gives SIGNOFF OPEN: 29 checks pass
(the record among them) and the size check fails, listed in `signoff/pending` (76,405 cells as
sign-off counts them, against 55,500, 1.5 times the requirement's estimate
of 37,000). Of the project checks, `make check-clock` (dsp_clk insertion
and skew of specification 6.6) and `make check-sram-order` (one read-data
register 0.052 ns after its macro's clock pin) fail and stand in
`signoff/pending` with their figures; the others pass. So `make signoff`
exits non-zero, as written. The requirements (Verification and sign-off)
sign the design off only when one `make signoff` run gives SIGNOFF PASS and
every project script passes, and no release has done both: release 1.1
(commit 85f6bc2, run 18) gave SIGNOFF PASS with the earlier size limit but
failed `make check-clock`; releases 1.1 and 1.2 (commit dbe19f2, run 20)
have the faults that later releases mend; release 1.0 (run 11) is
withdrawn.

## RTL freeze

The RTL was frozen at commit f423707 ("Clock muxes as NAND pairs"). After
freeze an RTL change needs a reason from a report, a review or a failing
test. The changes since are commit 60650be, which mends the four faults
of release 1.2's notes, each shown by a bench run that fails on f423707's
RTL, and commit 292f1fa, which mends the rate mux hang of release 1.3's
notes, shown by a part of the mux_race run that fails on 60650be's RTL. The hand-off at freeze is the constraints of all
modes (`constraints/mondego_dec_wide.sdc`, `_narrow.sdc`, `_shift.sdc`) and
the fixed outline below, which the specification (section 9.2) and the
integration notes also state.

| Item | Value (um) |
|---|---|
| Die polygon | (0 0) (1100 0) (1100 1100) (2300 1100) (2300 2250) (0 2250) |
| Core polygon | (10.12 10.88) (1089.28 10.88) (1089.28 1112.48) (2289.42 1112.48) (2289.42 2238.56) (10.12 2238.56) |
| Bounding box | 2,300 x 2,250, area 5,175,000 um2 |
| Area of the L | 3,855,000 um2 |

## Targets and results

Figures come from run 21, release 1.3: `make signoff` on 8 threads, with
the stages up to the final one from an empty build folder at commit
292f1fa, the ECO round at commit 014ee8c, and sign-off and the project
checks at the release commit f88ab7f (release notes). Timing is the worst
over the three modes and corners unless stated. Release 1.2 (run 20) gave
setup +0.235 ns, port skew 0.474 ns and clock slew 124 ps; release 1.1
(run 18) gave setup +0.528 ns, port skew 0.481 ns and clock slew 136 ps.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Output interval, wide | at most 16 cycles, every interval exactly 16 | 16 | bench, test=wide |
| Output interval, narrow | at most 32, every interval exactly 32 | 32 | bench, test=narrow |
| Tuning loop, window end to mod_tune | at most 7 cycles | 4 | bench, test=wide |
| Rate switch recovery | at most 4,096 cycles | 1,646 cycles (final netlist with SDF, ss and ff) | make switch-sdf, run 21 |
| Shortest dsp_clk phase in the switch | at least 6.0 ns | 6.525 ns (final netlist with SDF, ss; 6.607 ns at ff) | make switch-sdf, run 21 |
| Rate switch with one late edge of a stopped outgoing clock | completes (specification 6.2) | 2.727 to 2.749 us to the first incoming pulse, 8 tries | bench, test=mux_race |
| Line and branch coverage | at least 90% | 99.4% lines, 99.0% branches | signoff coverage, run 21 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 (15 and 105 caught by make check-gates-bad; 92 and 99 are the mutations that release 1.2's record read as equivalent, not examined again) | signoff mutants, run 21 |
| Cells | about 37,000; sign-off allows 55,500 (1.5 times), buffers and ties aside | 76,405 as sign-off counts the flow's synthesis (missed, in `signoff/pending`); 35,779 at area mapping on the RTL before release 1.2's mends | signoff size (run 21), make cell-counts |
| Setup, every mode and corner | no negative slack | +0.369 ns worst (wide, ss) | signoff slack, run 21 |
| Hold, every mode and corner | no negative slack | +0.119 ns worst (ff) | signoff slack, run 21 |
| Port skew (sign-off) | at most 0.5 ns | 0.325 ns (ss) | signoff clocks, run 21 |
| Clock slew at tt (sign-off) | at most 150 ps | 137 ps | signoff clocks, run 21 |
| Slew, capacitance, fanout | the kit's limits | met at every corner | signoff electrical, run 21 |
| dsp_clk insertion, wide and narrow | at most 3.5 ns | 4.738 ns wide, 4.771 narrow (missed, in `signoff/pending`; run 20 4.735 and 4.766) | make check-clock, run 21 |
| dsp_clk skew, every mode | at most 0.6 ns | 1.629 ns (missed, in `signoff/pending`; run 20 1.737) | make check-clock, run 21 |
| Shortest phase at the sinks | at least 6.0 ns | 6.474 ns | make check-clock, run 21 |
| SRAM clock order (the check's rules, stricter than specification 6.5) | every margin at least 0, inputs 0.1 ns after the pin | -0.052 ns worst (read, ss; missed, in `signoff/pending`; run 20 -0.034); inputs +0.004 ns | make check-sram-order, run 21 |
| Scan shift, every chain | exact stitched length | all nine chains exact (493 to 504 flops) | make check-scan, run 21 |
| IR drop per rail | at most 3% | 0.056% on each rail | signoff ir, run 21 |
| Power, wide workload | reported | 101.2 mW (tt) | signoff power, run 21 |
| Antenna | the kit's rules | no net over | signoff antenna, run 21 |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes) | signoff drc, lvs, run 21 |

## Release notes

### Release 1.3 (commit f88ab7f, run 21)

Release 1.3 mends one fault of the rate mux and is laid out once from the
mended RTL (run 21, `runs/21_rate_mux_recheck.rst`). Its stages up to the
final one ran from an empty build folder at commit 292f1fa, and the ECO
round at commit 014ee8c; no input of those stages changed after them, as
the content stamps show. `make signoff` at the release commit f88ab7f then
ran `signoff run` and the project checks: SIGNOFF OPEN (29 passed, the
record among them, size open and listed), setup +0.369 ns, hold +0.119 ns, port skew 0.325 ns;
check-clock and check-sram-order fail and stand in `signoff/pending`. The
layout needs no ECO or metal-change script or patch besides the flow's own
ECO round, so none is kept.

- Rate mux, timeout: the activity flop that a rising edge sets in the last
  three cycles of the timeout held the enable flop's clear off for as long
  as the side stayed deselected. A clock that stopped high after that edge
  kept its enable high for good, the interlock kept the incoming clock off
  and the switch never completed. After a timeout the controller now looks
  at the outgoing enable four cycles after the clear; while it is still
  high it releases the clear, resets and arms the activity flop again and
  applies the clear three cycles later (specification 6.2). Such a switch
  takes about 0.9 us more. The mux_race run's new part, one edge of the
  outgoing clock at 15.25 to 17.85 cycles in each direction, fails on
  60650be's RTL in 8 of 8 tries and passes on the mended one.
- ECO round: a register on a port path more than 0.35 ns after the mean
  clock arrival of those registers at ss moves from its leaf to the leaf
  buffer's input net, a clock stage earlier. On run 21 these were three
  scan chain ends, which failed sign-off's port skew by up to 0.110 ns.

### Release 1.2 (commit dbe19f2, run 20)

Release 1.2 mends four faults of the RTL frozen at f423707, each with a
bench run that fails on that RTL and passes on the mended one, and is laid
out once from the mended RTL by the released flow and tree builder (run 20,
`runs/20_release_1_2.rst`). Its stages up to the final one ran from an
empty build folder at commit 60650be; no input of those stages changed
after it, as the content stamps show. `make signoff` at the release commit
dbe19f2 then ran the ECO round, `signoff run` and the project checks:
SIGNOFF OPEN (29 passed, size open and listed), setup +0.235 ns, hold
+0.120 ns, port skew 0.474 ns; check-clock and check-sram-order fail and
stand in `signoff/pending`. Earlier releases were made by the flow's own
ECO round alone, so no separate ECO or metal-change script or patch exists
to keep.

- LMS gate: the gate closed at the edge at which CONTROL.run fell, one edge
  before the engine saw the flush, so a hold just after a window end kept
  the window count and applied the window's step at the next run rise. The
  gate now stays open three edges after run falls, like the lane gates
  (`hold_tune`).
- Rate mux, ring reset: a ring reset during a switch to clk_b could let
  clk_a in while clk_b was still enabled. Each request now clears its own
  synchronizer when it falls, so after a reset enable_b can only fall, and
  clk_a waits for it through the interlock; a running, selected clk_a runs
  on (`mux_race`).
- Rate mux, timeout: the stopped-clock timeout cleared the outgoing enable
  even if that clock had just started again, cutting a phase. An activity
  flop armed three ring_clk cycles before the timeout now holds the clear
  off for a clock that has a rising edge, whose enable then falls at its
  own falling edge (`mux_race`).
- Ring handshake: a dsp-domain access whose ready missed its deadline could
  answer the next frame with its own data. The dsp side now reports that it
  is busy, through a synchronizer, and the node starts no handshake while
  it is (`stale_access`).
- ECO round: it repairs setup on the extracted parasitics after
  `repair_design`, with a 0.3 ns margin, without buffer removal (which
  crashed once) and without gate cloning (a later `repair_design` on
  cloned nets stopped on RSZ-0074), and with the platform's cells not to
  use. Nets over a fanout limit are routed again without the routing
  stage's antenna diodes, which counted as loads on an SRAM output. On
  DRT-1231 (a pin without an access point on a net the round did not
  touch) a new session routes again from the database saved before
  routing, with that net's wire destroyed (run 20's record).
- The SRAM clock order check fails on this layout by 0.034 ns against the
  stricter rules that it applies; specification 6.5's rule (no later than
  0.8 ns after the pin) is met. The check was left as it is.
- Interface and specification: two false statements corrected (frame
  spacing, ring reset with a handshake in flight) and thirteen gaps filled;
  specification 6.2 and 7 state the mended rate mux rules.
- The locked size limit is now the requirement's 37,000 cells. The flow's
  synthesis holds 77,867 cells as sign-off counts them, over the 55,500
  that this allows, and the miss stands in `signoff/pending` with its cause.

### Clock tree trials after release 1.1 (not in a release)

A tree of clock inverters was planned and judged after release 1.1. No
release uses it: release 1.2 keeps the released tree builder.

- Specification 6.6 plans a dsp_clk tree of clock inverters below each gate
  (3.05 ns to the latest sink at ss by the kit's Liberty, 0.45 ns of skew),
  and `scripts/stage_delays.py` derives its stage table from the plans in
  `doc/clock_plan`. A review that read only the requirements and the plan
  worked it through (design review, section 5, K16 to K22) and estimated the
  insertion at about 3.6 to 3.7 ns after routing.
- `MONDEGO_TREE=inverter` builds it, checks the inverter count of every path
  (`make check-polarity`), and balances it on global-route parasitics by
  level and by branch, with delay cells before the gates of early branches.
  Judged on release 1.1's placement in run 19 (`runs/19_tree_inverter.rst`),
  no trial came within the bounds, so none was routed. The best gave
  4.196 ns of insertion and 1.026 ns of skew (the release tree 4.417 ns and
  1.384 ns on the same placement), and the least skew was 0.985 ns. The heads and tops of lanes 1 and 2 join
  loads on both sides of a bank, and global routing takes their nets round
  the macro.
- Tree cell swaps in the clock stage dropped the wire parasitics of the
  swapped cell's nets from the timer, so the balance of the trial trees chose
  cells against bare pins. The inverter and repeater builders now estimate
  those nets again after each swap. The released tree's balance has the same
  defect and was left as released.
- Specification 9.3 states why the scan ports are timed in wide and narrow
  mode, where scan_en is held low.

### Release 1.1 (commit 85f6bc2, run 18)

Release 1.1 keeps release 1.0.1's dsp_clk tree. Three structurally
different trees missed specification 6.6's insertion (3.5 ns) and skew
(0.6 ns), none by less than 0.9 ns of insertion, so the bounds stay unmet
and the row stays in `signoff/pending` with each structure's best figure
and the cause.
`make signoff` at commit 85f6bc2 on 8 threads pinned to cores 0 to 7 ran
once from an empty build folder (run 18, `runs/18_release_1_1.rst`) and gave
SIGNOFF PASS with the locked limits and testbench; every project check
passed but `make check-clock`. Its layout equals release 1.0.1's line for
line, so run 15's record gives the worst paths and pictures. The RTL is
unchanged.

- The third tree, the same seven stages below the test mux for every sink
  with the gates at the root and a repeater for the distance, was planned in
  specification 6.4 to 6.6, worked through in concrete cases by a review
  that read only the requirements and the plan (design review, section 4,
  K8 to K15) and built by script
  (`MONDEGO_TREE=repeat`). Judged on release 1.0.1's placement with
  global-route parasitics in 22 trials (run 17, `runs/17_tree_repeat.rst`),
  it gave 5.168 ns and 1.267 ns at best, against 4.417 ns and 1.384 ns for
  the ten-stage tree with its gates at the root on the same placement, and
  was not routed. The ten-stage tree (runs 07 to 15, routed at 4.432 ns and
  1.436 ns in run 11) and the four-stage tree with cloned gates (run 14,
  judged at 4.857 ns) are the other two. Cause: the port buffer and the two
  muxes take 1.03 ns, and even a five-stage tree over the 1.49 mm trunk from
  the inner corner sums to about 3.5 ns before routing (design review K8);
  global routing detours the nets round lane 1's macros.
- Specification 9.3 gives 0.84 ns clock-to-output at the baseband pins and
  the margins at 4.78 ns insertion; the integration notes (section 4) state
  the phase bound for a 50% duty cycle at the pins.
- CI's placement checks skip their congestion route on a placement without
  the timing-driven passes (and fail if the setting is missing).
- The unit pictures' script fails with status 1 when it cannot draw (KLayout
  had ended it with status 0), and the tree dump follows clock delay cells.
- After the release commit: the clock report's stage walk starts from the
  port's net when a sink is the bb_clk port (it had stopped on run 17's
  trial I; run 16's wide report is unchanged by it), and `make port-paths`
  reports setup and hold by port group in each mode and corner (run 18's
  record gives its table).

### Release 1.0.1 (commit f0dd8f3, run 16)

Release 1.0.1 is release 1.0's design rebuilt to SIGNOFF PASS from an empty
build folder. `make signoff` at commit f0dd8f3 on 8 threads pinned to cores
0 to 7 ran once from synthesis to the project checks (run 16,
`runs/16_release_1_0_1_rebuild.rst`) and gave SIGNOFF PASS with the locked
limits and testbench. Its final DEF equals that of run 15
(`runs/15_release_1_0_1.rst`), the first build of the release, which was
restarted twice at the routing stage, so run 15's record gives the worst
paths and pictures. The RTL and the tree are unchanged from release 1.0.
The commits after f0dd8f3 change documents, run records, CI's placement
checks and the tree trials, which the release build does not use.

- Placement moves the far-lane sample registers (`far_data`, `far_address`,
  `far_write`) with their own enable logic halfway along their path round
  the inner corner, and `make check-floorplan` holds each within 60% of it.
  `repair_design` buffers every net longer than 400 um before legalisation.
- Global routing hands a few overflows to detailed routing instead of
  stopping (run 15's first route left 4 gcells one track over), and the
  antenna repair keeps the routes that its diodes were placed for (run 13
  stopped in it on GRT-0232). Detailed routing then reached 0 violations.
- The ECO round lists the nets over a limit on the extracted parasitics
  before `repair_design` as well as after it, and fails unless every pin
  passes slew, capacitance and fanout on its own result extracted at ss, tt
  and ff (`make eco-check-bad` shows the check failing on a routed
  database). In run 15 it routed 12 such nets again.
- CI places the design, runs `signoff run --early` and the floorplan check
  (below).
- Open: the dsp_clk insertion and skew, which came out later than in
  release 1.0 (4.772 ns against 4.432 ns wide, skew 1.721 ns against
  1.436 ns), with the far-lane registers, now clocked earliest at 3.051 ns,
  among the sinks. A development build's ECO round stopped once on a pin
  without an access point (DRT-1231); run 15's did not, and the cause was
  not found (run 13's record).

Run 12 (`runs/12_rebuild_190da1c.rst`) records the failed rebuild of
release 1.0, run 13 (`runs/13_rebuild_1_0_1.rst`) the first rebuild for
1.0.1, which stopped in global routing, run 15 the first build of the
release and run 16 its rebuild in one run.

### Release 1.0 (commit 190da1c)

Release 1.0 is the layout of run 11 (`runs/11_release_run.rst`): `make
signoff` from an empty build folder at commit bdfac04 up to the final
stage, and from the ECO round on at commit e1cb990, whose flow files commit
190da1c holds unchanged (after e1cb990 only the clock report's printout, the
check-clock target's filter, the pending list and the documents changed).
`signoff run --record` on that database at commit 871580e gave
**SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and
record not applicable), and `signoff run --release` at commit a5cbedc
gave SIGNOFF PASS with the release bars (30 checks passed; frozen, rebuilt, levels and faults not applicable).

- Signed off: function (bench, coverage, mutants, gate-level simulation,
  equivalence), structure, crossings, placement, macros, grid, routing,
  antenna, DRC, LVS (SRAMs as the kit's black boxes), parasitics, timing
  (setup +0.998 ns, hold +0.120 ns over wide, narrow and shift at ss, tt and
  ff), clocks (port skew 0.470 ns, clock slew 121 ps), electrical, power
  (100.3 mW) and IR drop (0.056%), SDC checks and goals.
- Project checks passed: floorplan, scan shift (all nine chains exactly their
  stitched lengths), four-state reset, SRAM clock order at ss and ff, clock
  gate rule, rate switch with SDF at ss and ff, hand-off views.
- Open: the dsp_clk insertion (4.432 ns against 3.5) and skew (1.436 ns
  against 0.6) of specification 6.6, measured by `make check-clock`, after
  three tree designs (runs 07 and 09); listed in `signoff/pending`. The
  SRAM timing is an estimate, since the macro has a typical-corner model
  only (integration notes, section 4.3).
- Withdrawn: `make signoff` from an empty build folder at commit 190da1c on
  8 threads (run 12, `runs/12_rebuild_190da1c.rst`) ended with SIGNOFF FAIL
  on the electrical class, so release 1.0 does not rebuild to its stated
  result. Release 1.0.1 replaces it.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS signs the block off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
sky130A PDK in `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs, with a count of passed and failed steps at the end:

- `signoff run signoff/mondego_dec.toml --only lock,design,bench,coverage,mutants`,
  the four-state reset simulation (`make check-reset-x`) and the clock gate
  check (`make check-gates`), on cores 8 to 14;
- beside them, on cores 0 to 7, the flow through synthesis, floorplan and
  placement (`make place PLACE_TIMING=0`), which ends with the placement
  checks (an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro, including one in the notch, or an unconnected supply fails
  it);
- `make early` (`signoff run --early` on the placed database) and
  `make check-floorplan` (the placed design and the flow's settings against
  the floorplan and scan targets), both on that database.

CI places with the timing-driven passes of global placement off
(`PLACE_TIMING=0`, which sets `GPL_TIMING_DRIVEN=0` and removes the synthesis
buffers as the flow does ahead of those passes). Those passes took 28 of run
11's 42 minutes of placement. Otherwise CI uses the flow's own floorplan,
settings and constraints, and `make signoff` places with the passes on. The
placement checks skip their congestion route in CI (3.5 minutes), since the
congestion of a placement without those passes says nothing of the flow's,
and print that they did. The setting is part of the placement stage's stamp,
so a CI placement is never taken for the signed-off one.

Each CI step was seen to fail on a faulty copy of its input by `make
flow-checks-bad PLACE_TIMING=0`, run by hand on the placed database of a CI
run of commit f5b468c:

| Step | Faulty input | Result |
|---|---|---|
| Placement checks | wide mode SDC with `set_false_path -to [get_pins u_fir_control/no_such_register/D]` | FAIL on STA-0363 (pin not found) and STA-0473 (no valid objects) |
| Placement checks | lane 2's delay bank moved to (1500, 300) um, in the notch | FAIL: the macro lies outside the die outline (in the notch), and the grid check fails (PSM-0069) |
| Placement checks | VPWR of one LMS cell disconnected | FAIL: one supply pin unconnected |
| `make early` | every tap cell below (600, 900) um removed | SIGNOFF FAIL on placement (taps: 6,975 cells over 15 um from a tap) |
| `make check-floorplan` | one flop taken out of chain 4 | FAIL: 4,447 of 4,448 scan flops in a chain |

The same table on commit 3f58a83, before the congestion route was left out
of CI, gave the same failures, with the global route failing as well on the
macro in the notch. That CI placement also failed the floorplan check's
far-lane rule on far_write (65% of its path), which found a fault of the
far-lane step (it counted the clock pin as fan-in), fixed in commit b936322.

`.ci/run` on a clean clone of commit 2827c47 (the rate mux mend and the
bench's new mux_race part), with an empty HOME and an environment holding
only PATH (flow and function checks on cores 8 to 14, beside run 21), gave
6 passed, 0 failed in 19 minutes 41 seconds. `.ci/run` on a clean clone of commit 613b1db (the mended RTL and the
twelve-run bench), with an empty HOME and an environment holding only PATH
(flow on cores 8 to 11, function checks on 12 to 14, beside run 20), gave 6
passed, 0 failed in 16 minutes 35 seconds. `.ci/run` on a clean clone of commit 20848b0, with an empty HOME and an
environment holding only PATH (flow on cores 4 to 7, function checks on 12
to 14, beside the tree trials of run 19), gave 6 passed, 0 failed in 21
minutes 49 seconds. The same run of the commit before it stopped in
synthesis, because the platform's configuration reads the kit's root from
the environment, which the Makefile now exports. `.ci/run` on a clean clone
of commit 85ec39e with an empty HOME, on the
machine's 15 cores (flow on 0 to 7, function checks on 8 to 14), gave 6
passed, 0 failed in 20 minutes 57 seconds; on a clean clone of commit
6574c4a, on cores 8 to 14 (flow on 8 to 11, function checks on 12 to 14)
beside run 18, in 20 minutes 18 seconds. On a clean clone of commit
4d5c7a8 on the 15 cores it took 19 minutes 54 seconds. On a clean clone of commit
f5b468c it gave 6 passed, 0 failed in 20 minutes 18 seconds, with the flow
and the function checks sharing three cores (12 to 14) beside a release
build on cores 0 to 7 (placement +0.524 ns wide at ss on placement
estimates, far-lane registers within 53% of their paths). Before the congestion route was left out, a
clean clone of commit 53715bf on the machine's 15 cores (flow on 0 to 7,
function checks on 8 to 14) took 23 minutes, of which global placement took
1.5 minutes, its repair 10.5 minutes and the placement checks 4 minutes.

`make eco-check-bad` ran the ECO round's electrical check on a development
build's routed database before its ECO round: it failed at ss (80 pins over
a limit) and tt (22) and passed at ff, as it should.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `mondego_dec` |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/` | vectors written by the model, the reset and scan shift benches, the clock gate probes |
| `constraints/` | SDC by mode (wide, narrow, shift) and for the flow, and in `models/` for the Liberty models |
| `flow/mondego_dec/` | flow settings and stage scripts, the clock report, the SRAM clock order check and the view writers |
| `scripts/` | floorplan, view and clock gate checks, sine table generator, area synthesis, cell counts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Build

| Target | Result |
|---|---|
| `make synth` | synthesis |
| `make floorplan` | L outline, pins, SRAMs, taps, grid, scan cells |
| `make place` | global and detailed placement, the flow's checks |
| `make cts` | the dsp_clk tree (`flow/mondego_dec/clock.tcl`) and repair |
| `make route` | global routing, antenna repair, detailed routing |
| `make final` | fill, final report and extraction, GDS |
| `make eco` | setup, hold, slew and capacitance repair on the routed database with each corner's parasitics, a port register far behind the mean clock arrival moved a clock stage earlier, routed again, as the flow variant `eco` that is signed off; fails if any pin is still over a slew, capacitance or fanout limit on its result extracted at ss, tt and ff (`eco-check-bad`) |
| `make signoff` | everything above, `signoff run` and the project's own checks |
| `make sdf` | SDF of the signed-off database at ss and ff |
| `make switch-sdf` | rate switch on the final netlist with SDF (`switch-sdf-bad`) |
| `make pictures` | placed and routed pictures with the cells coloured by unit |
| `make tree-pictures` | the dsp_clk tree by level, alone with flight lines and over the routed layout |
| `make cell-counts` | cell counts of area mapping against the flow's synthesis (`cell-counts-bad`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make flow-checks-bad` | each CI check of the placed design on a faulty copy of its input, all must fail |
| `make check-reset-x` | four-state reset simulation (bad variant: `check-reset-x-bad`) |
| `make check-scan` | scan shift simulation on the final netlist (`check-scan-bad`) |
| `make check-clock` | insertion, skew and phase in each mode (`check-clock-bad`) |
| `make judge-tree` | the clock stage's tree on global-route parasitics, before routing (a report) |
| `make check-polarity` | inverter count of every path of an inverter tree on the clock stage's database (`check-polarity-bad`) |
| `make port-paths` | worst setup and hold slack by port group in each mode at ss, tt and ff, with the worst mod_data and baseband paths (a report) |
| `make check-sram-order` | SRAM clock order at ss and ff (`check-sram-order-bad`) |
| `make views` | views for chip integration in `build/views`, checked (`views-bad`), integration notes, section 6 |
| `make view-figures` | figures of the views quoted in the integration notes, sections 6.3 and 6.4 |
| `make check-gates` | the bench's clock gate rule with probes in the gate cells (`check-gates-bad`) |
| `make -C model cases check` | test vectors and the model's own check |

Each stage saves its database under `build/flow` and reruns only when the
content of its inputs changes.

## Own checks

`signoff` makes the sign-off checks. The project's own scripts cover what it
does not measure, and each has a bad variant that was seen to fail.

- Four-state reset simulation (Icarus, RTL with the kit's cell models): no
  control output is unknown after reset. The bad variant leaves out the dsp
  reset.
- Scan shift simulation (Icarus, final netlist with the kit's timing models
  and the shift mode's SDF at ss): a pattern through all nine chains, entering
  scan with clk_a stopped and leaving it with scan_clk stopped. Each chain must
  shift exactly the number of flops that the database stitches. Icarus applies
  no timing checks, and the run-time SDF copy counts what it leaves out. The
  bad variant bypasses one flop of chain 4.
- Rate switch with SDF (`make switch-sdf`, Icarus, final netlist at ss and ff):
  four wide-narrow-wide switches at random select times, the shortest high
  and low phase at bb_clk and at one sink of each branch (at least 6.0 ns) and
  the cycles to valid output (at most 4,096). The bad variant delays the rate
  mux enables by 9 ns.
- Clock report (`flow/mondego_dec/clock_report.tcl`): dsp_clk insertion from
  the clk_a or clk_b pin through both muxes, skew over every sink below the
  test mux (SRAM clock pins and bb_clk included, the mux flops excluded since
  they sit on the source clocks above it), and the shortest high and low phase
  from rise and fall arrivals, one mode a session at ss on the extracted
  layout. The bad variant reads the placed database, which has no tree.
- Tree polarity (`flow/mondego_dec/polarity.tcl`, run by the clock stage of
  the inverter tree and by `make check-polarity`): every register, macro
  clock pin and the bb_clk port below the test mux has an even number of
  the tree's inverters above it. The bad variant takes one leaf inverter out
  of its path.
- SRAM clock order (`flow/mondego_dec/sram_order.tcl`): read-data registers no
  later than the macro's clock pin, input registers no earlier, and every
  macro input at least 0.1 ns after the pin's edge, at ss and ff, each with
  its own extraction (the kit's maximum and minimum rules). The bad variant
  delays one macro's clock.
- Floorplan check (`scripts/check_floorplan.tcl`, placed database): outline,
  utilization over the L (not the bounding box), notch, pins, SRAM places,
  scan chains, routing layers, and each far-lane sample register within 60%
  of the way from its fan-in to its loads in lane 2. The bad variant takes
  one flop out of chain 4.
- View checks (`scripts/check_views.tcl` in OpenROAD,
  `scripts/check_timing_views.tcl` in OpenSTA): the hand-off views read back,
  with the checks of the integration notes, section 6.6. The bad variant
  gives them the stock abstract, which obstructs the notch, and a model
  written from the wide mode SDC.
- Clock gate check (`scripts/check_gates.sh`, Verilator, RTL with the kit's
  cell and SRAM models): the twelve bench runs with a probe bound into every
  gate cell, so that the bench asserts each gate's enable against
  specification 6.4. The sign-off bench may not reach inside the design and
  binds no probes, so only this check applies the rule. The bad variants hold
  the lane 2 gate open and let the lane drain count wrap.

The block is flat, so the flat-timing check across a hierarchy does not
apply.
