.. ============================================================================
.. route-fourth.rst  Frozen netlist routed with the new grid and the ECO stage
.. ============================================================================

Fourth routed run
=================

The frozen RTL (commit 8330c26) through every stage with the flow of commit
1932f4b: synthesis without state recoding and with one tie cell per
constant pin, the 2.16 um gap between stacked macros, the M7 to M9 grid of
``runs/grid-ir.rst`` (t5) and the new ECO stage. Run times on 8 threads:
synthesis 3 minutes, global placement 11, tree and repair 5, global routing
6, detailed routing 45 (while a CI run shared the machine), ECO 25 (of it
the reroute 20), fill and views 1, reports 5.

================================= ========== ========= ========== ========= =====
Stage (wide)                      Setup (ps) TNS (ps)  Hold (ps)  Overflow  DRC
================================= ========== ========= ========== ========= =====
Global placement                  78.9       0.0
Detailed placement                3.5        0.0       30.5
Tree, after the three passes      24.1       0.0       8.0
Global route, after repair        7.6        0.0       9.4        0
Detailed route, extracted         19.2       0.0       -5.3       0         0
ECO, rerouted and extracted       19.7       0.0       2.1        0         0
================================= ========== ========= ========== ========= =====

Hold is at FF, setup at SS. Narrow gives 369.9 ps and shift 1,017.3 ps of
setup after the ECO, both with the same 2.1 ps of hold. Detailed routing
went from 23,756 markers after the first pass to none after the seventh;
the three markers at the stack seams are gone with the gap.

The ECO stage on the routed database, in its own words::

    Before repair, mode wide, FF: setup 256.1 ps, TNS 0.0 ps, hold -5.3 ps
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Mode narrow meets its margins: no repair
    Nets to reroute: 14
    Router markers: 0

Its first try stopped in the narrow pass (``8_eco_wide holds no global
routes``): the nets that the repair adds had no global route, and the
router then reported none for the database. The repair now runs inside an
incremental global route.

Own targets on the final extracted database (``scripts/clock_targets.tcl``,
SS with the 5% late derate, first ECO): insertion 342.0 ps (wide) and 340.0 ps
(narrow) against 350, skew 51.4 ps against 80, branch mismatch 0.3 ps
against 20, 16 of 16 macro clock pins on the register tree. On placement
estimates after the tree the wide insertion read 351.7 ps; the latest 24
sinks hang on one leaf (``clkbuf_leaf_72_clock_root``) in the two rows
left between the north macros and the core's north edge. SLVT is 22.4% of
79,252 cells and the starting utilization 53.00% (``scripts/cell_mix.py``).

Left in the database: 16 tie cells that drive nothing, left when the scan
outputs were rewired (fixed in the flow of commit 5ddc32e, after this run).

Second ECO
----------

The ECO stage of commit ca5c139 (``scan_en`` free while repair_design runs,
5% slew margin) ran again on a copy of the same routed database. Its
passes and the finish passes were called as the stage rule calls them but
outside make, since the later change to global placement (commit 5ddc32e)
would have restarted the whole run. It added 10 buffers in 8 nets, rerouted 20 nets with no
marker, and gave setup +19.9 ps (wide, SS) and hold +2.1 ps (FF).
Sign-off on it (``--record``) ends SIGNOFF OPEN with 27 checks passed; the
one open item is the slew of 18 scan-enable pins at FF, worst 0.330 ns
against 0.32. The net that repair rebuffered, ``net7107`` (a BUFx24 with
62 loads), read 0.330 ns routed where the estimate had met 0.304 ns.
