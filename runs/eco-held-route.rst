.. ============================================================================
.. eco-held-route.rst  Trial: ECO route with the unchanged wires held
.. ============================================================================

ECO route with held wires (trial)
=================================

Release 1.1's ECO routes let the detailed router move any wire near a
changed net, and it moved parts of 10 clock nets, so the 1.1 clock figures
differ from 1.0's by up to 0.8 ps (runs/eco-scale.rst, section 6). This
trial, named held-route, tried the method of 'signoff help closing'
(section "ECOs"): route the changed nets in a scratch session read from the
DEF, with the held nets made special and their wires turned into special
wires, and splice the new wires back into the database. It ran outside
``make`` on the ECO database of run eco-scale (``scale/3_place.odb``), with
scripts that stood in ``eco/trial/`` at commit df635ac. Section 4 says how they became part of the ECO.

1. Wire copy between databases
------------------------------

``eco/trial/copy_wires.tcl`` copies a net's wire from one database into
the same-named net of another by decoding and encoding it (layers, tech
vias, non-default rules and terminals by name; patch rectangles read back
from the source wire, since the decoder hands their offsets only by
reference). ``eco/trial/check_copy_wires.tcl`` copied every signal wire of
``scale/4_route.odb`` into ``scale/3_place.odb`` and compared the shapes of
every net::

    Nets copied: 80601 (5071647 wire entries), differing: 0
    PASS

With ``COPY_FAULT=1``, which moves every copied point by one unit, the same
check fails as it should::

    Nets copied: 80601 (5071647 wire entries), differing: 80587
    FAIL

2. Every unchanged net held
---------------------------

``eco/trial/hold_split.tcl`` (922 marked nets, incremental global route,
DEF and guides) and ``eco/trial/hold_route.tcl`` with ``HOLD=all`` held
79,665 nets (1,527,815 shapes as special wires) and left the router 4,825
pins to reach. The router did not converge: the markers per iteration
fell from 1,464 to 127 by the 16th iteration and then rose and fell
between 127 and 411 at every change of its rip-up settings, 166 at the 61st
iteration, when the run was stopped (2 hours 55 minutes on 2 cores, peak
11.3 GB). With every neighbour fixed, some new pins cannot be reached
without a marker. No marker report was written, so which rules bind was
not read.

3. Only the clock nets held
---------------------------

The same split, with ``HOLD=clock``, held the 321 clock nets that carry
wires as special wires and left every signal net free, on the same
database and guides. The router ended clean: its markers per iteration
were 2,006, 387, 392, 14, 14 and 0, in 35 minutes (mostly on 2 cores,
then 8), with a peak of 28.7 GB. The splice of that result was not run
in this trial, since the machine stopped during it.

4. Into the ECO
---------------

Holding the clock nets became the ECO's route (``eco/route.tcl``, run in
three sessions by ``eco/route.sh`` for both ECO routes): ``PASS=split``
(global routes of the marked nets, DEF and guides), ``PASS=held`` (the
scratch session with the clock nets held; a marked clock net, a clock net
without a wire or a router marker stops it) and ``PASS=splice`` (every
net that the scratch session left regular takes its wire from there, each
copy compared shape by shape; every clock net keeps its own wire, compared
with the held shapes that the router saw; antennas checked). The
trial's step scripts were folded into it; the wire copy is
``eco/wires.tcl``. ``scripts/compare_clock_wires.tcl`` (``make
scale-clock-wires``, part of ``scale-checks``) compares every clock net of
the ECO's final database with 1.0's.

Before the full run, the three passes ran on a small ASAP7 design routed
by the stock flow, with 10 signal nets marked: 6 clock nets held, 0
markers, 435 wires copied, 6 clock wires equal to their held shapes, in 27
seconds. The checks were seen to fail there on planted faults:

- a clock segment moved by 36 units in the DEF between the passes:
  ``held wire of clock net clknet_0_clk differs from its wire here``;
- ``COPY_FAULT=1`` in the splice: ``copied wire of req_msg[0] differs
  from its source``;
- ``compare_clock_wires.tcl`` against that design's global-route
  database, whose nets have no wires: 6 of 6 clock nets differ, FAIL
  (against its routed database: PASS).

On the full design, ``compare_clock_wires.tcl`` also failed as it should
on the final database of run eco-scale, made by the route before this
change (with the script's trial version, whose comparison is the same):
12 clock nets differ from 1.0's, among them the trunk ``clock_root``.
