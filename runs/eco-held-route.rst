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
the scripts now in ``eco/trial/``. None of them is part of the ECO yet.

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

3. Next
-------

Hold only the clock nets (``HOLD=clock``, 321 nets), so that the router
may still move signal wires near the new cells, and splice the result with
``eco/trial/hold_splice.tcl`` (written, not yet run). If that routes clean,
both ECO routes take it, and the 1.1 database, views and sign-off are
built again; the clock figures must then equal 1.0's.
