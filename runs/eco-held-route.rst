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

4. The held route as an option
------------------------------

Holding the clock nets is now an option of the ECO's route,
``ECO_ROUTE=held`` (``eco/route_held.tcl``, run in three sessions by
``eco/route.sh``): ``PASS=split`` (global routes of the marked nets, DEF
and guides), ``PASS=held`` (the scratch session with the clock nets held;
a marked clock net, a clock net without a wire or a router marker stops
it) and ``PASS=splice`` (every net that the scratch session left regular
takes its wire from there, each copy compared entry by entry; every clock
net keeps its own wire, compared with the held shapes that the router
saw; antennas checked). The trial's step scripts were folded into it, and
the wire copy is ``eco/wires.tcl``. The default, ``ECO_ROUTE=plain``, is
``eco/route.tcl`` byte for byte as runs eco-scale and eco-scale-fresh used
it. ``scripts/compare_clock_wires.tcl`` (``make scale-clock-wires``)
compares every clock net of the ECO's final database with 1.0's, entry by
entry. It is not part of ``make scale-checks``, since it fails after the
plain route.

The three passes were first run on a small ASAP7 design routed by the
stock flow, with 10 signal nets marked (6 clock nets held, 0 markers, 435
wires copied). The checks were seen to fail there on planted faults:

- a clock segment moved by 36 units in the DEF between the passes:
  ``held wire of clock net clknet_0_clk differs from its wire here``;
- ``COPY_FAULT=point`` and ``COPY_FAULT=patch`` in the splice (every point
  moved by one unit, every patch written empty): ``copied wire of
  req_msg[0] differs from its source``;
- ``compare_clock_wires.tcl`` against that design's global-route
  database, whose nets have no wires: 6 of 6 clock nets differ, FAIL
  (against its routed database: PASS).

On the full design, ``compare_clock_wires.tcl`` (in its trial version,
which compared shapes only) failed as it should on the final database of
run eco-scale: 12 clock nets differ from 1.0's, among them the trunk
``clock_root``.

5. Full runs of the held route
------------------------------

Two runs, named held-clock-1 and held-clock-2, ran in a fresh clone whose
build folder was empty at the start. ``make signoff-scale`` at commit
0a167f7 rebuilt the 1.0 database (its final DEF has the SHA-256 that
begins with 5c179ad7a18604d2, that of release 1.0) and started the ECO.

In held-clock-1 the first route held 321 clock nets (40,606 shapes) and
ended clean. The router's markers per iteration were 2,112, 427, 356, 10,
5, 5 and 0, and the stage took 1,635 s with the splice and extraction::

    Wires copied from the scratch database: 80280
    Clock nets keeping their wires, each equal to its held shapes: 321
    Router markers: 0

``compare_clock_wires.tcl`` on that database against 1.0's final one::

    Clock nets: 321 in ECO, 321 in BASE; differing: 0
    Signal nets present in both with other wires: 249
    PASS

The route after repair (114 marked nets) then started at 71,422 markers,
63,694 of them minimum area on M2, and rose to 142,582, so the run was
stopped. The DEF written for its scratch session showed why: every patch
rectangle of the copied wires was empty (``RECT ( -52677 -20295 -52677
-20295 )`` where 1.0 has ``RECT ( -23 -9 0 9 )``). The copy had read each
patch through the wire's ``getShape``, which gives an empty box for a
patch entry, and the comparison used the shape iterator, which leaves
patches out, so neither saw the loss. The trials of sections 2 and 3 had
the same two faults. The copy now reads a patch's offsets from the raw
wire, the comparison covers every wire entry, and the held clock wires
carry their 6,745 patches. On the small design, the patches computed from
the decoder equalled all 507 that the DEF writer gives.

In held-clock-2, at commit f4ce612 and on the same 1.0 database, the first
route with the clock patches held did not converge. Its markers were
2,797, 1,148 and 3,843, mostly end-of-line keep-out on M2, and then the
router stopped with DRT-1231 on three scan pins next to held clock
patches::

    [ERROR DRT-1231] Pin u_bcjr_core.u_ctrl.ctx\[201\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_bcjr_core.u_ctrl.slot_params\[58\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_bcjr_core.u_fetch.op3\[12\]_reg/SI does not have access point
    Nets cleared after DRT-1231: 0

No net was cleared, because the message escapes the brackets of bus names
and the pin lookup did not undo it. The lookup now does, and a retry with
no net cleared stops the stage. The second try hit the same pins, and the
stage failed after 52 minutes at 2,186 markers.

6. Open
-------

The default ECO route is the plain one again, so ``make signoff-scale``
builds the signed-off database of run eco-scale and the clock figures of
release 1.1 remain 0.8 ps (insertion) and 0.6 ps (skew) off 1.0's. With
its patches held as special wires, a clock net blocks pins and line ends
that the router reaches when the patch is part of a regular wire. The
clean route of held-clock-1 did not see the clock patches, so a spacing
marker against them could stand in that result; no checker ran on the
spliced database. A route that holds the clock wires as regular wires
(for example, each clock wire kept and its net left out of the router's
nets) has not been tried.

7. Replaced by the fixed route
------------------------------

The route that replaced this trial makes every clock wire FIXED in the
ECO database itself instead of holding it in a scratch session, so the
router keeps the clock patches as patches of regular wires
(``ECO_ROUTE=fixed``, now the default; runs/eco-scale-fixed.rst). On the
full design both ECO routes ended with 0 markers and all 321 clock wires
unchanged. ``ECO_ROUTE=held`` is kept as it stood at the end of run
held-clock-2 and was not run again.
