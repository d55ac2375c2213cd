.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Timing is at
ss_100C_1v60 in wide mode unless the record says otherwise. Runs 05 and 06
give the worst hold over every mode and corner, and run 11 gives the worst
setup and hold over every mode and corner, as do runs 15, 16, 18, 20 and 21. Run 13 gives
placement figures, since it stopped in routing. ``signoff.csv`` is written by
``signoff run --record`` and holds the figures of run 21 (release 1.3);
it held run 20's before, and run 15's, against which the record checks of
runs 16 and 18 passed. ``make cell-counts``
writes ``01_cell_counts.rst``, and ``make pictures RUN="Run 11"`` wrote the
unit pictures ``11_placed_units.png`` and ``11_final_units.png`` (runs 06,
08, 15, 20 and 21 have their own; those of runs 20 and 21 are units.py run by hand with the target's arguments on the ECO round's DEF), and ``make tree-pictures RUN="Run 15"`` the tree
pictures ``15_tree.png`` and ``15_tree_layout.png``.

.. table:: Runs

   ===  ==================  =========  ========  ======  ========  =====  ===========
   Run  Stage reached       WNS (ns)   TNS (ns)  Hold    Overflow  DRC    Area (um2)
   ===  ==================  =========  ========  ======  ========  =====  ===========
   01   trial synthesis     not timed  -         -       -         -      311,000
                                                                          (3 lanes)
   02   placement           +0.889     0         +0.471  0         -      3,755,477
                                                                          (core L)
   03   clock tree (misses  +2.184     0         +0.232  -         -      3,755,477
        3.5 ns / 0.6 ns)                                                  (core L)
   04   clock tree trials   +1.929     0         +0.171  -         -      3,755,477
        (trial D,                                                         (core L)
        placement
        parasitics)
   05   routed, whole       +1.331     0         -0.009  0         0      3,755,477
        sign-off (tree D)                        (tt)                     (core L)
   06   routed, whole       +2.364     0         -0.043  0         0      3,755,477
        sign-off (tree E4)                       (tt)                     (core L)
   07   clock tree trials   not timed  -         -       -         -      3,755,477
        by hand (placement                                                (core L)
        parasitics)
   08   routed, whole       +0.985     0         -0.534  0         0      3,755,477
        sign-off (tree H4,                       (ss)                     (core L)
        before the ECO)
   09   clock tree trials   not timed  -         -       -         -      3,755,477
        (global-route                                                     (core L)
        parasitics), ECO
        round on run 08
   10   routed, whole       +0.847     0         +0.012  0         6      3,755,477
        sign-off (tree T3,                       (ff)                     (core L)
        ECO round; trunks
        open, loops)
   11   release: routed     +0.998     0         +0.120  0         0      3,755,477
        tree T5, two-round                       (ff)                     (core L)
        ECO, SIGNOFF PASS
   12   rebuild of release  +0.985     0         +0.121  0         0      3,755,477
        1.0 at 190da1c,                          (ff)                     (core L)
        SIGNOFF FAIL
        (electrical)
   13   first rebuild for   +0.789     0         +0.505  0         -      3,755,477
        release 1.0.1,      (placed)                     (placed)         (core L)
        stopped in global
        routing
   14   tree trials on      not timed  -         -       -         -      3,755,477
        placement                                                         (core L)
        (four-stage, gates
        at the root)
   15   release 1.0.1:      +0.528     0         +0.120  4 (to     0      3,755,477
        rebuilt from an                          (ff)    DRT)             (core L)
        empty folder,
        SIGNOFF PASS
   16   release 1.0.1 in    +0.528     0         +0.120  4 (to     0      3,755,477
        one run from an                          (ff)    DRT)             (core L)
        empty folder at
        f0dd8f3, SIGNOFF
        PASS
   17   tree trials on      not timed  -         -       -         -      3,755,477
        placement (seven                                                  (core L)
        stages, repeater)
   18   release 1.1 in one  +0.528     0         +0.120  4 (to     0      3,755,477
        run from an empty                        (ff)    DRT)             (core L)
        folder at 85f6bc2,
        SIGNOFF PASS
   19   tree trials on      not timed  -         -       -         -      3,755,477
        placement (clock                                                  (core L)
        inverters)
   20   release 1.2         +0.235     0         +0.120  -         0      3,755,477
        (mended RTL), ECO                        (ff)                     (core L)
        round at 2af142f,
        SIGNOFF OPEN (size;
        -1.581 ns at global
        route before the
        ECO)
   21   release 1.3 (rate  +0.369     0         +0.119  -         0      3,755,477
        mux mend), ECO                           (ff)                     (core L)
        round at 014ee8c,
        SIGNOFF OPEN (size;
        port skew 0.610 ns
        before the port
        register move)
   ===  ==================  =========  ========  ======  ========  =====  ===========
