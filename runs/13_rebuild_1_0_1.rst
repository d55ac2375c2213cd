.. ============================================================================
.. 13_rebuild_1_0_1.rst : first rebuild for release 1.0.1, stopped in routing
.. ============================================================================

=====================================================================
Run 13: first rebuild for release 1.0.1, stopped in global routing
=====================================================================

``make signoff`` ran from a clean clone of commit 6a3db53 with an empty
build folder, on 8 threads pinned to cores 0 to 7. That commit holds the
three fixes of run 12: the far-lane sample registers moved halfway along
their path, nets over 400 um buffered before legalisation, and the ECO
round's list of nets taken on extracted parasitics with an electrical check
at its end. Synthesis, floorplan, placement (42 minutes) and the clock stage
passed. The routing stage stopped after 34 minutes, 77 minutes into the run,
so no layout, sign-off or project check came from this commit.

.. code-block:: text

   [INFO GRT-0015] Inserted 160 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232
   make: *** [Makefile:157: build/flow/stamps/route.done] Error 2

Placement
---------

The placement checks passed in every mode (wide +0.789 ns, narrow +2.356 ns,
shift +4.254 ns of setup at ss on placement estimates, hold +0.505 ns, no
overflow in the placement's global route). The far-lane step moved the 41
registers to the channel under lane 1's delay bank, for example:

.. code-block:: text

   u_fir_control/far_data\[17\]$_DFFE_PP_  cells 4  fan-in (823 993)  loads (1965 1149)  path 1297 um  placed at (1353 1112)
   u_fir_control/far_write$_DFF_P_         cells 1  fan-in (825 1034)  loads (1735 1191)  path 1067 um  placed at (1280 1112)

.. figure:: 13_placed_units.png

   The placed design of this run, cells by unit (``units.py`` on the
   placement's DEF, run by hand). The far-lane registers are the orange FIR
   control cells in the channel under lane 1's delay bank.

Cause
-----

The routing stage's antenna repair (``repair_antennas -iterations 5``)
inserted 1,893, 492 and 160 diodes in its passes, and its own incremental
route then stopped on congestion. The stage was run again from the clock
stage's database in a copy of the build with the error caught (the same
passes and diode counts came out, so the stop repeats exactly), and a full
global route of the database with its diodes gave 4 overflows:

.. code-block:: text

   met3            475891         94703           19.90%             1 /  0 /  2
   met4            303151         53869           17.77%             0 /  1 /  2
   Total          1662624        423891           25.50%             1 /  1 /  4

All four lie in lane 0's MAC channel just below the coefficient bank, near
(400 to 550, 1,700 to 1,800) um. A development build of the same placement
scripts, whose far-lane registers stand a little elsewhere, passed the same
stage with 1,769 diodes, so the stop is a marginal one that any change of
the placement can bring or take away.

Fixes
-----

- The routing stage's antenna script catches GRT-0232 from the repair,
  keeps the diodes, and routes the design globally again with the overflow
  allowed and reported. Detailed routing, whose violations fail the stage,
  then has to clear the few overflows. In a copy of this run's build the
  first form of this fix stopped one step later, on the incremental route
  that followed (GRT-0116), which the committed form leaves out after a
  congestion stop. The committed form was started on the same copy; how
  far it got is given below.
- The far-lane step counted the register's clock pin as fan-in, since the
  clock net is not typed as one before the tree, which pulled every target
  towards the root at the inner corner. A CI placement showed it: the
  floorplan check, which leaves the clock pin out, found far_write at 65% of
  its path (921 um from its fan-in, 504 um to its loads). The step now
  leaves clock pins out, and the next CI placement held every far-lane
  register within 53% of its path.
- A development build's ECO round (placement scripts as commit 836de58 but
  the far-lane step's fan-in) stopped in detailed routing on a pin without
  an access point (DRT-1231 on ``u_ring/data_line[330]``'s RESET_B, a net
  that the round had not touched). The round now destroys the wires of such
  nets and routes again, at most three times. On that build the retry ran
  detailed routing to its end, but 273 violations stayed for the last 40 of
  its 64 iterations, so the retry does not mend the cause. A cell that the
  round placed against the register (the ring's output ports get ECO port
  buffers at the top edge, beside the ring) is the likely cause; it was not
  examined, and that ECO round was stopped.

The committed antenna fix on the copy
-------------------------------------

The routing stage ran again on the copy of this run's build from the clock
stage's database with the committed antenna script. The repair stopped as
before and the fallback took over:

.. code-block:: text

   antenna  repair stopped on congestion (GRT-0232), routed again with the overflow allowed
   Total          1662624        423891           25.50%             1 /  1 /  4
   [INFO ANT-0002] Found 382 net violations.
   [INFO ANT-0001] Found 426 pin violations.
   [INFO DRT-0194] Start detail routing.

Global routing so passed with its 4 overflows, but the new global routes
left 382 nets over an antenna rule, which the flow's repair after detailed
routing and the ECO round must then take. Detailed routing had not ended
when the session's runs were stopped, so whether it clears the overflows
and how many antenna nets stay is not known. A fallback that reroutes the
whole design throws away the antenna passes' work; a repair with fewer
passes, or room made in lane 0's channel, may serve better and is the next
thing to try.

Not run
-------

No sign-off, project check or ECO round ran on this commit. The rebuild of
release 1.0.1 from an empty build folder with these fixes was not run in
this session, so release 1.0.1 is not made.
