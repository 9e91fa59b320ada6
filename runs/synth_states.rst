.. ============================================================================
.. synth_states.rst  Trial synthesis at 4, 8 and 16 trellis states
.. ============================================================================

===================================
Run record: trellis size
===================================

Cause
=====

The first synthesis of the whole slice at 8 states, with flow/synth.tcl (SS corner, delay-driven
ABC at 1,250 ps, Kogge-Stone adders), gave 114,800 cells and 21,409 um2 of cells, against the
specification's planned 52,000 cells. The detector units were three times their estimate:

=========== ========= ==========
Unit        Cells     Estimate
=========== ========= ==========
bcjr_fwd    30,679    10,000
bcjr_bwd    28,279    10,000
bcjr_llr    2 x 5,600 2 x 5,000
=========== ========= ==========

Each recursion needs one branch squarer (about 310 cells) and one cap (about 138 cells) for each of
its 4 x S branches, so the detector scales with the number of states.

Trial
=====

The detector core was mapped at each size with a quick LVT mapping (yosys synth, dfflibmap, abc),
and the whole slice with flow/synth.tcl at 4 and 8 states.

======= ================= ================ ================ ========
States  Detector cells    Slice cells      Slice area um2   Macros
======= ================= ================ ================ ========
4       46,982            79,622           16,224           16
8       75,626            114,800          21,409           19
16      130,974           not run          not run          25
======= ================= ================ ================ ========

Decision
========

``STATES`` is 4, the size nearest the planned 52,000 cells. The metric stores take three macros
instead of six, so the slice holds 16 macros. The bench passes at 4 states (16 of 16 items,
cycles_per_block 2,088), and the model's pass-1 bit error rates are within 2% of those at 8 states
on every case. The slice is still 53% over the planned cell count; no further trellis reduction is
possible, and the remaining excess is the arithmetic of the front end (28,300 cells against 15,500
estimated) and the branch metrics.
