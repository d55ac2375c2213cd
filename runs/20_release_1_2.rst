.. ============================================================================
.. 20_release_1_2.rst : first build of release 1.2, stopped in the ECO round
.. ============================================================================

=================================================================
Run 20: first build of release 1.2, stopped in the ECO round
=================================================================

``make signoff NUM_CORES=8 CPU_SET=0-7`` started at 13:12 UTC in a clean
clone of commit 60650be (the mended RTL) with an empty build folder, on 8
threads pinned to cores 0 to 7. The clone was moved to commit 613b1db
(bench, documents, sign-off configuration) at 14:14 and to commit af2f814
(setup repair in the ECO round) before the ECO round began. No other flow
file changed, and the stamps, which hash their inputs, kept every stage up
to the final one through the restarts below.

.. table:: Stages of run 20

   ===============  ==========  ===============================================
   Stage            Minutes     Result
   ===============  ==========  ===============================================
   Synthesis        0.7         79,817 cells, 77,867 as sign-off's size check
                                counts them
   Floorplan        0.5
   Placement        44.5        setup +0.814 ns wide, +2.381 narrow, +3.072
                                shift, hold +0.504 ns (placement estimates)
   Clock stage      2.1
   Routing          86.9        -1.581 ns on global-route parasitics after the
                                hold cells (flow constraints); detailed
                                routing to 0 violations
   Final            2.8
   ECO round (1)    53          af2f814: -1.728 ns routed; second round
                                crashed in repair_timing
   ECO round (2)    about 60    28abfa7: -1.728 to -0.123 to +0.334 ns in
                                its own timing; electrical check failed
   ECO round (3)    2           9bf93dc: stopped on GRT-0029
   ===============  ==========  ===============================================

Setup on lane 2's step registers
--------------------------------

Placement put lane 2's step logic between ``u_fir_control``'s
``update_error`` and the ``step_i`` registers (picture below: FIR control
at the top left, lane 2 at the right edge), so the path crosses the die in
two pieces: buffers from ``update_error[7]`` into the lane's logic, and
after its last gate a chain of seven wire buffers (``buf_4`` and
``buf_6``, about 0.35 ns each) to ``step_i[3]``. At placement the wide
setup was +0.814 ns, close to run 18's +0.780 ns. The routing stage repairs
only hold, and on global-route parasitics after its hold cells the flow's
constraints gave -1.581 ns on four ``step_i`` registers of lane 2 (TNS
-4.588 ns):

.. code-block:: text

   Startpoint: u_fir_control/update_error[7]$_DFFE_PP_
   Endpoint: lanes[2].u_lane/step_i[3]$_DFFE_PP_
      0.342    1.000    4.413 ^ u_fir_control/update_error[7]$_DFFE_PP_/Q
      ...
      0.189    0.376   14.552 ^ lanes[2].u_lane/_27823_/X (sky130_fd_sc_hd__xor2_4)
      0.218    0.392   14.945 ^ lanes[2].u_lane/wire13686/X (sky130_fd_sc_hd__buf_4)
      ...      (five more wire buffers)
      0.204    0.373   17.144 ^ lanes[2].u_lane/wire13680/X (sky130_fd_sc_hd__buf_6)
      0.131    0.210   17.354 v lanes[2].u_lane/_27825_/Y (sky130_fd_sc_hd__o21ai_0)
                       15.773   data required time
                       -1.581   slack (VIOLATED)

``repair_timing -setup`` on a copy of that database with global-route
parasitics reached +0.135 ns in one pass (3 buffers removed, 9 inserted,
53 gates resized, 1 clone), so the ECO round was given a setup repair on
each corner's extracted parasitics.

- First try (af2f814, margin 0.2 ns, after ``repair_design``): the first
  round took the routed -1.728 ns to +0.221 ns in its own timing (47 gates
  resized, 5 cloned). Its routed and extracted result read -0.206 ns on
  three registers, since the clones' new nets have no parasitics until
  they are routed, and the second round's ``repair_timing`` crashed with a
  segmentation violation in ``Resizer::estimateSlewsAfterBufferRemoval``.
- Second try (28abfa7, margin 0.3 ns, buffer removal skipped): the first
  round reached +0.321 ns (56 resized, 5 cloned), its routed result
  -0.123 ns, and the second round +0.334 ns (2 resized, 5 buffers, 2
  clones). The round's electrical check then failed at ss, tt and ff on one
  pin, an SRAM output over its fanout limit, because a cloned gate adds a
  load to the driver of its input and ``repair_design`` had run before the
  setup repair:

.. code-block:: text

   Electrical check at ss: FAIL, 1 pins over a limit
   FAIL: lanes[1].u_lane/u_delay_bank/u_macro/dout1[24]      4      6     -2 (VIOLATED)

As a development check, ``signoff run --only slack,clocks,electrical`` on
that round's database (copied as a flow variant of its own, with no GDS)
passed all three: setup +0.286 ns, hold +0.119 ns, 78 of 78 slack items,
24 of 24 clock items and 28 of 28 electrical items. Sign-off's electrical
check passed although the flow's check counts a fanout of 6 on that SRAM
output against 4; why they differ was not traced, and the flow's check
stays as it is.

- Third try (9bf93dc, setup repair ahead of ``repair_design``): the first
  round's ``repair_timing`` stopped at once. Its parasitic update after a
  move raised GRT-0029 (pin ``wire13412/X`` has no shape below met4), and
  the script ended on it. The ECO session reads the kit's Liberty
  directly, so the platform's list of cells not to use (probe cells, with
  shapes on every layer, and lpflow cells) did not apply there.

Commit b88249e gives the ECO session that list, goes back to the second
try's order and runs ``repair_design`` again after the setup repair. A
fourth try (``make eco`` in the same build folder at that commit) started
at 17:57 UTC; it had not finished when this record was written, so nothing
of it is claimed here.

.. image:: 20_final_units.png

Routed before the ECO round (``base/6_final.def``, ``units.py``).

What was not run or stays open
------------------------------

- ``signoff run`` and the project checks have not run on a release 1.2
  layout, so no sign-off figure of release 1.2 exists, and the
  clock_tree_figures row of ``signoff/pending`` still gives release 1.1's
  figures.
- Run on the placed database of this run, as development checks only:
  sign-off's crossings (10 of 10), structure (6 of 6), rtl and equiv, and
  gatesim (24 of 24) passed, and size failed (77,867 cells against 55,500,
  listed in ``signoff/pending``).
- The release notes in the README list the RTL and flow changes.
