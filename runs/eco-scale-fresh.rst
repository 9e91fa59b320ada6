.. ============================================================================
.. eco-scale-fresh.rst  Release 1.1 rebuilt by one command on a fresh clone
.. ============================================================================

Release 1.1 from a fresh clone
==============================

This record covers the run named eco-scale-fresh: ``make signoff-scale``
as one command on a fresh clone of commit b0827b0, with a build folder that
was empty at the start, on 13 of the machine's 15 cores. Each OpenROAD step
ran on the flow's fixed 8 threads.

1. Command and phases
---------------------

``make signoff-scale`` runs four steps in order (``eco/scale.mk``), so
that no two detailed routes, and no sign-off run and a detailed route, run
side by side; each step's make runs at most two jobs.

=============================================================== ========== ==========
Step                                                            End        Duration
=============================================================== ========== ==========
1. ``make final``: the 1.0 flow to its final database           12:47      2 h 00 min
2. ECO to ``scale-finish`` beside the 1.0 views                 13:44      57 min
3. 1.0 own checks and sign-off beside the 1.1 views and checks  14:13      29 min
4. ``signoff run signoff/flint_det_scale.toml --record``        15:05      52 min
=============================================================== ========== ==========

The command started at 10:46 and ended with ``rc=0 elapsed=15514``
(4 hours 18 minutes). The longest stages were the 1.0 detailed route
(2,861 s), the 1.0 flow's ECO step (1,252 s), and the two ECO routes
(1,290 s and 1,158 s).

2. Results
----------

The tool's own last lines::

    SIGNOFF PASS flint_det: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS flint_det_scale: 31 passed; not applicable: antenna, levels, record

and the figures of the 1.1 run::

    figures: bench_cycles_per_block=2088 synth_cells=80806 die_area_um2=32599
    core_area_um2=31026 cell_area_um2=10345 wire_length_um=5.0516e+05
    power_mw=84.395 period_ns=1.25 setup_slack_ns=0.026928
    hold_slack_ns=0.009399 timed_endpoints=45207 exceptions=18
    excepted_endpoints=142 max_delays_ns=3.25

The ``record`` step wrote the 14 figures to ``runs/signoff.csv`` and the
file stayed byte for byte as committed from run eco-scale. The 1.1
``rebuilt`` check passed its 17 items on the views committed in
``views/1.1``.

The final DEF of the 1.0 database has the SHA-256 that begins with
5c179ad7a18604d2, that of release 1.0 and run eco-scale. The final DEF of
the ECO database has the SHA-256 that begins with 56eb2597688e67b7, the
same as run eco-scale's ECO database. So every figure of run eco-scale
(runs/eco-scale.rst) holds for this run as well. The own scripts on the ECO
database printed the same values: insertion 325.4 ps (``wide``) and
323.4 ps (``narrow``), skew 54.0 ps, branch mismatch 0.2 ps, SLVT share
22.5% of 79,686 cells, starting utilization 53.27%, and the scan shift
through 16 chains, 19 passed and 0 failed. The ECO's own timing reports
gave setup at SS of +26.9, +363.0 and +1018.8 ps and hold at FF of
+9.5 ps in ``wide``, ``narrow`` and ``shift``.

3. Not closed by this run
-------------------------

- The clock insertion and skew are still those of run eco-scale, 0.8 and
  0.6 ps off release 1.0's, because the ECO routes move parts of 10 clock
  nets (runs/eco-scale.rst, section 6; trial in runs/eco-held-route.rst).
- The proof of survivor 17 on the patched copy (``make
  scale-mutant-proof``) was added to ``make scale-checks`` after commit
  b0827b0, so it was not part of this run. It ran on its own on the
  patched copy of another build: equivalent, and the planted bit-9 fault
  failed as expected.
- Through all four steps, the held-wire route trials
  (runs/eco-held-route.rst) ran on the 2 other cores in another build
  folder, with up to 27 GB of memory, so the 1.1 sign-off took 52 minutes
  against 46 in run eco-scale.
