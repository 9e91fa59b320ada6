.. ============================================================================
.. route-first.rst  First routed database, final views and extracted timing
.. ============================================================================

First routed run
================

The 76,566-cell placement went through the clock tree, routing and final
stages (``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``) on 8
threads: 5 minutes for the tree and repair, 3 for global routing with its
repair, 40 for detailed routing (peak 26 GB) and 5 for fill, extraction,
GDS and the three mode reports.

Global routing on M2 to M7 left no overflow, at 20% of the capacity (M2 at
45%, M7 at 0.3%), and found the 316 clock nets once the constraints were
read ahead of it. Setup lost 127 ps against the placement estimate on the
LLR partner sums and was repaired to -12.4 ps:

==================== ========== ========= ========== =========
At global route      Setup (ps) TNS (ps)  Hold (ps)  Overflow
==================== ========== ========= ========== =========
Before repair        -123.3     -796.3    2.5        0
After repair         -12.4      -30.9     5.6        0
==================== ========== ========= ========== =========

Detailed routing went from 22,604 markers after the first pass to 3 after
the fifth, and kept those 3 through iteration 64::

    violation type: Metal Spacing
        srcs: net:eq_rd_data\[64\] inst:u_eq_store.bank\[0\].macro.u_macro
        bbox = (87.5880, 123.1200) - (87.6120, 123.1680) on Layer M4

Each is on the first read-data pin of the upper macro of an equalizer
stack (banks 1, 3 and 5). That pin lies 48 nm above the macro's lower edge,
which abuts the lower macro, so its M4 access runs against the lower
macro's obstruction. No routing setting reaches it; the stacks need a gap
between their two macros. The stage fails on these markers, as it must.

Timing on the extracted wires (one SPEF, read for each corner), in ps:

====== ========= ======== ========= ========= ========
Mode   Setup SS  TNS SS   Hold SS   Setup FF  Hold FF
====== ========= ======== ========= ========= ========
wide   -10.6     -10.6    28.4      264.0     0.3
narrow 400.4     0.0      28.4      504.0     0.3
shift  1015.3    0.0      28.4      1131.0    0.3
====== ========= ======== ========= ========= ========

The setup miss is one endpoint, ``u_bcjr_core.u_bwd_llr.part1_q[41]_reg``,
at the end of 18 gates from the metric register. The hold figure is a
macro input (``u_fwd_store.g_macro[0]`` write data): the 10 ps hold margin
asked for at the tree and at global routing was used up by the routed
wires, so the margin is now 20 ps.

The clock on the extracted wires, from ``scripts/clock_targets.tcl``:
insertion 303.8 ps (wide) and 301.2 ps (narrow), skew 42.1 ps, branch
mismatch 0.7 ps, all 16 macro clock pins on the register tree. The first
reading of the script on this database gave 211 ps: it extracted the wires
but never handed them to the timer. It now writes and reads a SPEF.

The SLVT share is 23.1% of 78,170 cells, and the starting utilization
52.92%. The GDS was streamed from the DEF with the platform's layer map and
a run-time layer file that names each LEF by its full path; it holds the
V1, V2 and V4 cuts.

Not checked: sign-off's own extraction, DRC and LVS on this GDS, and the
three markers' effect on them.
