.. ============================================================================
.. eco-scale-fixed.rst  Release 1.1 ECO with the clock wires fixed
.. ============================================================================

ECO routes with the clock wires fixed
=====================================

Release 1.1's ECO routes let the detailed router move parts of 10 clock
nets (runs/eco-scale.rst, section 6), and the routes that held the clock
wires as special wires either lost the signal patches or did not converge
(runs/eco-held-route.rst). This record covers the route that replaced
both, ``ECO_ROUTE=fixed`` (now the default), its trial on the full design
(named fixed-clock-1), and the run named eco-scale-fixed: ``make
signoff-scale`` as one command on a fresh clone.

1. Method
---------

OpenROAD's detailed router reads a regular net whose wire has the type
FIXED as fixed: it never rips such a net up, and it reads the net's
patches as patches of a regular wire, so the spacing and end-of-line rules
that it applies to them are those of the 1.0 route. With ``ECO_ROUTE=fixed``,
``eco/route.sh`` runs ``eco/route.tcl`` with ``CLOCK_WIRES=fixed``:

- every clock net's wire is decoded and encoded again with every path
  FIXED (``wire_retype`` in ``eco/wires.tcl``); a marked clock net or a
  clock net with two or more pins and no wire stops the stage;
- the global and detailed routes run as in the plain route; a pin without
  an access point on a clock net stops the stage, since its wire cannot be
  cleared;
- after the routes, every clock wire is made ROUTED again and compared,
  entry by entry and patches included, with the wire that it had before
  the route; any difference stops the stage.

``CLOCK_FAULT=unfixed`` leaves the clock wires ROUTED, so that the
comparison is seen to fail where the router moves one. On a small ASAP7
design routed by the stock flow, with 87 signal nets marked (every fifth),
the three routes gave::

    plain:                   Router markers: 0 (2 of 6 clock wires moved,
                             compare_clock_wires.tcl: FAIL, clk and clknet_0_clk)
    fixed:                   Clock nets with their wires unchanged: 6 of 6
                             Router markers: 0
                             compare_clock_wires.tcl: PASS
    fixed, CLOCK_FAULT=unfixed:
                             Clock nets with their wires unchanged: 4 of 6
                             Error: 2 clock wires changed by the route, first clk clknet_0_clk

Encoding a wire again with its own types gave back every one of the
test design's 431 wires entry for entry.

2. Trial fixed-clock-1
----------------------

The trial ran in the build folder of runs held-clock-1 and held-clock-2,
whose 1.0 database was rebuilt from an empty folder on a fresh clone of
commit 0a167f7 (final DEF SHA-256 beginning 5c179ad7a18604d2, that of
release 1.0). The checkout was moved to commit 34c89c0 and ``make
scale-finish`` ran the stages whose inputs had changed, from
``scale-route`` on (the patched copy, its synthesis, the cone and the
placement were unchanged), on 8 threads, in 3,811 s:

================= ======== =================================================
Stage             Time (s) Result
================= ======== =================================================
scale-route          1,763 922 nets; markers 2,009, 389, 296, 32, 1, 1, 0;
                           peak 29.2 GB
scale-repair-wide      197
scale-repair-narrow    192
scale-repair-shift     111
scale-reroute        1,472 114 nets; markers 31, 1, 1, 0; peak 29.8 GB
scale-finish            74
================= ======== =================================================

Both routes printed::

    Clock nets fixed: 321
    Clock nets with their wires unchanged: 321 of 321
    Router markers: 0

``make scale-clock-wires`` on the final database against 1.0's::

    Clock nets: 321 in ECO, 321 in BASE; differing: 0
    Signal nets present in both with other wires: 301
    PASS

The final DEF of the ECO database has the SHA-256 that begins with
6d159405c7785f31. The ECO's timing reports (``eco/report.tcl``, parasitics
read before the constraints) gave setup at SS of +27.3, +363.0 and
+1,018.8 ps in ``wide``, ``narrow`` and ``shift``, hold at FF of +10.1 ps
in every mode, and +180.0 ps of setup on the extrinsic paths at SS in
``wide``.

3. Clock figures and coupling
-----------------------------

``scripts/clock_targets.tcl`` on both final databases of that build:

======================= =============== ===============
Figure                  Release 1.0     fixed-clock-1
======================= =============== ===============
Insertion, wide (ps)    324.6           324.9
Insertion, narrow (ps)  322.6           322.9
Arrivals, wide (ps)     271.2 to 324.6  271.5 to 324.9
Skew, both modes (ps)   53.4            53.4
Branch mismatch (ps)    0.2             0.2
======================= =============== ===============

Every arrival moved by the same 0.3 ps, so the skew is 1.0's and the
insertion is not. A clock path report (``report_checks -format
full_clock_expanded`` from the latest leaf, timed as
``scripts/clock_targets.tcl`` times it) on both databases put the step at
the trunk: the load of ``clock_trunk/Y`` rose from 10.493 to 10.698 fF,
the delay of ``clock_trunk`` by 0.03 ps and that of ``clkbuf_0_clock_root``
(with the trunk's wire) from 34.447 to 34.757 ps, while every stage above
and below kept its delay to within 0.01 ps; the arrival at the latest leaf
rose by 0.335 ps. The trunk's wire is entry for
entry 1.0's, but its extracted capacitance is not.
``scripts/spef_coupling.py`` on the two final SPEF files::

    Net clock_root: 8.155 fF in base, 8.360 fF in eco
        +0.112     7.759     7.872  (ground)
        +0.027     0.000     0.027  eco_scale_net_047562
        +0.022     0.000     0.022  eco_scale_net_047890
        +0.018     0.000     0.018  eco_scale_net_047675
        +0.011     0.000     0.011  eco_scale_net_047754
        (six more new nets of 0.001 to 0.004 fF each)

The new cones' nets (``eco_scale_net_*``) now run beside the trunk, and the
extraction grounds couplings below its 0.1 fF threshold, which is where the
ground share grew. Of the 293 nets of the tree, 104 changed their
capacitance by up to 0.82 fF (``clknet_leaf_208_clock_root``) in the same
way, which moves single leaves but not the latest one or the skew. The
clock figures of 1.1 therefore depend on the wires beside the tree as well
as on the tree: with every clock cell, wire and patch of 1.0 kept, the
insertion is 0.3 ps above 1.0's. Keeping the ECO's new wires out of
coupling range of the trunk (for example, routing blockages along it during
the ECO routes, with the 1.0 wires inside them made FIXED as well) was not
tried.

4. Run eco-scale-fixed
----------------------

``make signoff-scale`` ran as one command on a fresh clone of commit
726ee76 (the fixed route of 34c89c0 and the views of trial fixed-clock-1)
beside the project, with a build folder that was empty at the start, each
OpenROAD step on the flow's fixed 8 threads. Nothing else ran beside it
but the reading of the trial's results. It started at 22:26:58 and ended
with ``rc=0 elapsed=16936`` (4 hours 42 minutes):

=============================================================== ========== ==========
Step                                                            End        Duration
=============================================================== ========== ==========
1. ``make final``: the 1.0 flow to its final database           00:29      2 h 02 min
2. ECO to ``scale-finish`` beside the 1.0 views                 01:36      1 h 07 min
3. 1.0 own checks and sign-off beside the 1.1 views and checks  02:14      38 min
4. ``signoff run signoff/flint_det_scale.toml --record``        03:09      55 min
=============================================================== ========== ==========

The step ends are read from the stage stamps and the sign-off folders. The
longest stages were the 1.0 detailed route (2,804 s), the 1.0 flow's ECO
step (1,516 s) and the two ECO routes (1,466 s and 1,398 s). Both ECO routes
printed ``Clock nets with their wires unchanged: 321 of 321`` and
``Router markers: 0``.

The tool's own last lines::

    SIGNOFF PASS flint_det: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS flint_det_scale: 31 passed; not applicable: antenna, levels, record

and the figures of the 1.1 run::

    figures: bench_cycles_per_block=2088 synth_cells=80806 die_area_um2=32599
    core_area_um2=31026 cell_area_um2=10345 wire_length_um=5.0515e+05
    power_mw=84.394 period_ns=1.25 setup_slack_ns=0.027293
    hold_slack_ns=0.009847 timed_endpoints=45207 exceptions=18
    excepted_endpoints=142 max_delays_ns=3.25

The 1.1 ``rebuilt`` check passed its 17 items on the views committed in
``views/1.1`` from the trial, and ``record`` wrote the 14 figures to
runs/signoff.csv. The 1.0 final DEF has the SHA-256 that begins with
5c179ad7a18604d2 (release 1.0), and the ECO's final DEF the one that begins
with 6d159405c7785f31, the trial's; so sections 2 and 3 hold for this run.
From the run's report: cells added 859, removed 409, resized 0, moved 0,
nets rerouted 1,569; setup at SS +27.3 / +363.2 / +1,018.8 ps in ``wide``
/ ``narrow`` / ``shift``; hold at FF +9.8 ps in every mode; worst IR drop
2.10%; power 84.4 mW; router violations 0. The own scripts in ``make
scale-checks`` printed the clock figures of section 3 (insertion 324.9 /
322.9 ps, skew 53.4 ps, branch mismatch 0.2 ps), SLVT 22.5% of 79,685
cells, starting utilization 53.27%, scan shift 19 passed and 0 failed, and
``make scale-clock-wires``::

    Clock nets: 321 in ECO, 321 in BASE; differing: 0
    Signal nets present in both with other wires: 301
    PASS

The worst path of each mode, corner and check was not tabulated for this
run; runs/eco-scale.rst, section 4, has that table for run eco-scale.

5. Not closed
-------------

- The insertion of 1.1 is 0.3 ps above 1.0's (section 3); the skew and
  every clock wire are 1.0's.
- ``ECO_ROUTE=fixed`` relies on the router's reading of FIXED wires; a
  clock wire that the router changed anyway would stop the stage, and none
  did in the three full-design routes.
- The DRC deck ran on a sample of windows, and the macros are typical-only
  black boxes, as in 1.0.
