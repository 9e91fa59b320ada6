.. ============================================================================
.. north-strip.rst  Rows cut between the north macros and the core edge
.. ============================================================================

North strip
===========

The north macro row is set against the core's north edge, but its slots
are snapped down to the 2.16 um grid that rows and M4 tracks share. The
256x64 stores (received spectra, weights) then end 1.74 um below the core
edge and the stacked 128x64 stores 0.54 um below it. Tapcell's halo of
1.08 um left two standard-cell rows over the first three macros and over
every channel end of the row. On route-sixth those rows held 219 cells at
detailed placement, none of them near their logic, and the latest clock
leaf sat there: 351.7 ps at the tree, at ``u_chan_est.even_weight[28]_reg``
over the weight store, and 340.3 ps at the end, at
``u_chan_est.second_channel[30]_reg`` over the channel between the two
received-spectrum stores. A placement blockage over the strip, tried
earlier, clashed with the taps already in those rows (DPL-0004).

Fix
---

``flow/floorplan.tcl`` now cuts the rows before ``tapcell`` runs (commits
2ac307f and 796f9ef). Every row segment over a north macro, widened by the
halo, is removed up to the core edge, and so is every segment over a
channel between two north macros, from the row above the taller
neighbour's top edge. The taps and end caps then follow the cut rows, so
no tap lands in the strip. The die, the core, the macro order and the
starting utilization (53.00%) are unchanged. The only rows left at the top
of the core lie west of the first north macro and east of the last.

``scripts/check_floorplan.py`` has a new rule, ``edge strips``: no row and
no standard cell may lie between a macro and the core edge it stands
against (less than the 15 um keep-out), nor in the end of a channel
between two such macros. On route-sixth it fails::

    FAIL  edge strips            7 of 11 strips: u_rx_store.bank\[0\].macro.u_macro north: 2 rows, 69 cells; u_rx_store.bank\[1\].macro.u_macro north: 2 rows, 91 cells; u_wgt_store.macro.u_macro north: 2 rows, 64 cells

On the floorplan and the detailed placement of run route-seventh it passes::

    PASS  edge strips            11 strips and channel ends at a core edge, no row or cell in them

Placement and clock tree
------------------------

Route-seventh ran the whole flow from an empty build folder on a fresh
clone of commit 2008cde. Placement timing comes from
``flow/report_timing.tcl`` on the detailed placement (SS, ideal clocks,
estimated wires), the tree figures from ``scripts/clock_targets.tcl`` on
the database after the tree and its repair (``7_cts.odb``). The two runs
are compared in the table below.

=================================== ================== ==================
Figure                              route-sixth        route-seventh
=================================== ================== ==================
Cells in the strip, detailed place  219                0
Setup, wide, SS, placement (ps)     +3.5               +77.5
Setup, narrow, SS, placement (ps)   +373.0             +357.9
Hold at placement, ideal (ps)       +30.5              +22.5
Setup, wide, SS, before tree repair -8.2               +36.8
Setup, wide, SS, after the tree     +24.1              +40.4
Insertion at the tree, wide (ps)    351.7              336.7
Insertion at the tree, narrow (ps)  349.6              334.5
Skew at the tree (ps)               47.9               52.9
Latest leaf at the tree             register over the  clock pin of
                                    weight store       ``u_rx_store.bank[1]``
                                    (71.60, 144.99) um (44.06, 101.52) um
=================================== ================== ==================

With the strip gone, the latest leaf is a macro clock pin, at the lower
edge of the second received-spectrum store, and the register leaves along
the north edge now stand in the rows west and east of the macro row.
Route-sixth's tree went over the 350 ps insertion budget before the ECO
(351.7 ps), and route-seventh's stays 13 ps inside it. Skew rose by 5 ps
because the earliest leaves arrive earlier (283.8 against 303.8 ps).

At the end of route-seventh (``final.odb``) the latest leaf is the same
macro clock pin, at 324.6 ps from ``clk_wide`` and 322.6 ps from
``clk_narrow``, with 53.4 ps of skew, against 340.3 and 338.1 ps and
48.9 ps on route-sixth. Setup at SS in ``wide`` ended at +27.3 ps, against
+20.3 ps (runs/route-seventh.rst).
