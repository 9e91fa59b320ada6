.. ============================================================================
.. cts-repair.rst  Timing repair after the clock tree, by mode
.. ============================================================================

Repair after the clock tree
===========================

After the tree pass, ``flow/cts.tcl`` repairs one mode a session: setup and
hold in ``wide`` and ``narrow``, hold in ``shift``, each at SS and FF. These
faults shaped the stage.

**The timer crashes on constraints read after parasitics.** Reading the mode's
constraints again after ``estimate_parasitics`` (or after global routing)
stopped OpenROAD in the ``set_load`` on the ports::

    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Every pass and every later stage therefore reads one mode's constraints,
with ``clock_tree_built`` set, right after opening its database and before
any parasitics exist. The register nearest the mean clock arrival is then
chosen on pin loads alone; the budgets still count from that register's
arrival as timed.

**Repair chased the scan enable.** With ``scan_en`` left free in the wide
mode, its net to 7,000 scan flops was timed at 1.25 ns with a 500 ps input
delay. On the 76,566-cell placement setup repair stopped at -52.5 ps on
``u_chan_est.divider.stage_remainder[9][17]_reg/SE`` (RSZ-0062). The
functional passes now hold ``scan_en`` low as signed off, and the shift pass
repairs hold on the chains.

**Hold repair stopped on a synchronizer.** The core reset synchronizer's two
stages hung on different leaves, 83 ps apart, and missed hold by 4 ps. The
resizer then tried to buffer between two kit cells that must stay as
instantiated, and gave up on the whole command::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_clock_switch.u_core_reset.u_sync.u_first/QN'.

The tree pass now moves the clock pins of the clock switch's kit flops on
``clk_core`` to one leaf, so the synchronizer stages see no skew.

The same stop came back on the next placement, from the rate mux's own
synchronizer, which is clocked straight from its pin and has no tree to
share::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_clock_switch.u_rate_mux.u_sync_a.u_first/QN'.

The tree pass now also marks every net that joins only kit cells
do-not-touch (20 nets), so the resizer passes over them. Their hold is met
unaided (4 ps at FF on the routed wires for the tightest, the rate mux's
narrow synchronizer).

**A hold margin of 20 ps cost 4,757 buffers** in the wide pass, against 927
at 10 ps. The tree keeps 10 ps and global routing repairs hold again at 15
ps, on routed estimates.

**report_clock_skew aborts in the shift mode** after hold repair (an
assertion in ``sta::ClkSkews::reportClkSkew``). The stages no longer call
it; ``scripts/clock_targets.tcl`` reports skew.

Two placements went through the stage. Figures are in ps, setup at SS and
hold at FF, with placement estimates (clock wires on M5).

=================== ============ ============ ============ ========= =========
Placement, pass     Setup before Setup after  Hold after   Cells     Hold bufs
=================== ============ ============ ============ ========= =========
109,498 cells, wide -70.6        16.5         6.5          111,097   1,178
76,566 cells, wide  -23.4        4.1          8.5          78,035    1,156
76,566, narrow      400.0        400.0        10.0         78,057    22
76,566, shift       1020.3       1020.3       10.0         78,057    0
76,429 cells, wide  23.7         30.4         6.3          --        927
76,429, narrow      387.0        387.0        10.0         --        37
76,429, shift       1019.8       1019.8       10.0         77,701    0
=================== ============ ============ ============ ========= =========

The hold margin asked for was 10 ps; the wide pass left 8.5 ps on one
endpoint. After repair the tree kept its figures: insertion 316.7 ps (wide) and
314.2 ps (narrow) and skew 42.7 ps on the 76,566-cell placement, 321.2 ps,
318.6 ps and 35.0 ps on the 76,429-cell one, branch mismatch 0.8 ps, all 16
macro clock pins on the register tree.

Not checked here: the repaired timing of one mode after the later passes
of the others (a narrow pass could in principle move wide paths).
