.. ============================================================================
.. signoff-route-fourth.rst  Sign-off reading of the route-fourth database
.. ============================================================================

Sign-off on route-fourth
========================

``signoff run signoff/flint_det.toml --record`` on the database of run
route-fourth: SIGNOFF FAIL with 24 checks passed. Four of the failures are
pending rows with nothing left under them (setup in wide, both IR rails,
routing), which the run asks to remove::

    fail pending/drop/VDD: nothing fails under the pending row flint_det:ir:drop/VDD: remove the row

What each check read:

================ ==========================================================
Check            Reading
================ ==========================================================
slack            setup +19.7 ps (wide, SS), hold +2.1 ps (FF), every mode
ir               VDD 2.02% (12.7 mV), VSS 2.10% (13.2 mV), both at the
                 equalizer stores, against 3%
routing          no marker
rtl              7 of 7 items; 150 of 22,471 compare points on random runs
equiv, gatesim   pass, pass (24 of 24)
drc, lvs         pass, pass
clocks           15 of 15 items
power            84.3 mW on the workload at TT, of it 60.6 mW in the macros
electrical       26 pins over the slew limit at FF, worst 0.327 ns
                 against 0.32, all on scan-enable nets
================ ==========================================================

The slew misses lie on nets that the ECO's repair_design passed over,
since the functional modes hold ``scan_en`` low by case analysis. At SS
the same pins stay within the limit.
