.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Timing is at
ss_100C_1v60 in wide mode unless the record says otherwise.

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
   ===  ==================  =========  ========  ======  ========  =====  ===========
