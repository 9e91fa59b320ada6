.. ============================================================================
.. eco-scale.rst  Release 1.1 ECO, extrinsics scaled by three quarters
.. ============================================================================

Scaled extrinsics ECO
=====================

Release 1.1 scales both extrinsic values of both LLR units by three quarters
(Flint-DET Slice Specification, section 4.5) as a functional ECO on the
release 1.0 database. The function checks on the patched copy are in
runs/eco-scale-function.rst. This record covers the run named eco-scale:
the ECO steps of ``eco/scale.mk`` on the database that ``make final``
rebuilt, the own scripts, and the sign-off run of
``signoff/flint_det_scale.toml``.

1. Run
------

The checkout was new and its build folder empty. ``make final`` rebuilt
the 1.0 database with the flow of commit 2238a80 (the flow is unchanged
since release 1.0) in 2 hours 8 minutes on 8 threads. Its final reports
give the figures of route-seventh to the tenth of a picosecond (wide SS
+27.3 ps, narrow SS +373.7 ps, FF hold +8.9 ps as the flow reads it), and
``make signoff`` on the same build ended in
``SIGNOFF PASS flint_det: 30 passed``, with the ``lock``, ``rebuilt`` and
``record`` checks among them. The SHA-256 of that final DEF begins with
5c179ad7a18604d2. The ECO steps were then written and run in the same
build folder (commits 9245c45 to 8b6933f): ``make scale`` from the patched
synthesis to the timing reports, ``make scale-checks`` and
``signoff run signoff/flint_det_scale.toml --record``. ``make
signoff-scale`` chains these after ``make signoff`` in one command. It was
not run as one command on a fresh clone in this run, and a run of it is
still open.

The ECO stages took 69 minutes on 8 threads, of them 28 in the first
incremental route and 23 in the route after repair. The first try of the
second route was killed for memory, because it ran beside the 1.0 sign-off
run (29 GB and the sign-off's simulations on 47 GB). It ran again alone.
The 1.1 sign-off run took 46 minutes.

2. Steps
--------

The patched RTL went through ``flow/synth.tcl`` unchanged and gave 80,822
cells against the 1.0 netlist's 79,986. ``eco/cone.tcl`` read that netlist
and the 1.0 database. It found the 32 extrinsic registers by name, traced
their fan-in cones back to registers and ports, and copied the cones into
the database under the prefix ``eco_scale_``. The registers' old inputs
were then swept back until a live net was met::

    Patched netlist: 80822 cells
    Cone cells: 802, leaf nets: 120
    Changed registers: 32
    Cells added: 802
    Cells removed: 409
    Nets added: 802, nets removed: 409
    Nets marked for rerouting: 922

The 409 removed cells are the 1.0 cones (404) and five repair buffers on
them. Copying the 1.0 netlist's own cones onto the scan checkpoint added
and removed 406 cells each, which shows that the copy and the sweep are
symmetric. The new cells start at the mean place of their neighbours inside
an incremental global route, because the router loads no routes from a
database in which any net lacks one (``grt::have_routes`` read 0 on such a
checkpoint).

``eco/place.tcl`` legalized them with every 1.0 cell locked. The first ECO
was judged here, on placement estimates for every net::

    New cells: 802, within x 98.5 to 213.5 um, y 2.3 to 50.9 um
    Legalization moved them 0.73 um on average, 6.70 um at most
    Extrinsic registers of u_fwd_llr: centred at (147.8, 51.2) um
    Extrinsic registers of u_bwd_llr: centred at (202.1, 78.3) um
    Extrinsic setup at placement, wide, SS: 223.9 ps

Stage three takes the added adder at SS in ``wide`` with 224 ps to spare,
so the pipeline was left as it is. The cones landed in two groups, beside
the forward unit's stage-two registers above the south macro row and
beside the backward unit's near the south-east corner.

``eco/route.tcl`` rerouted the 922 marked nets: the global routes first,
then the wires. The detailed router reported 2,020 violations after its
first pass and none after the sixth, with no router marker and no antenna
violation at the end.

``eco/repair.tcl`` then ran a pass for each mode. Each read the extracted
parasitics before the mode's constraints, so that the port budgets take
their reference register on extracted wires, as sign-off does. The wide
pass found the scan input that release 1.0 left at +3.8 ps::

    Before repair, mode wide, FF: setup 258.7 ps, TNS 0.0 ps, hold 4.0 ps
    Nets over the slew or capacitance limit: 0
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 56 hold buffers.
    After repair, mode wide, old wires, FF: setup 258.7 ps, TNS 0.0 ps, hold 10.0 ps

The narrow pass added 2 more hold buffers and the shift pass none. No 1.0
cell was resized or moved, as the passes check. The route after repair
rerouted the changed nets with no router marker. The finish step filled
the rows again, and 860 cells stand in the final database that 1.0 lacks.

3. Sign-off
-----------

The sign-off run ended in::

    SIGNOFF PASS flint_det_scale: 31 passed; not applicable: antenna, levels, record

``record`` wrote the run's figures to runs/signoff.csv, as ``--record``
does. The ``frozen`` check passed 7 of 7 items, with the 409 removed cells
as its only exceptions. It gave the figures in the table below.

======================== ======
Figure                   Value
======================== ======
cells_added              860
cells_removed            409
cells_resized            0
cells_moved              0
nets_rerouted            1,585
======================== ======

The goals of the configuration passed as follows. No cell moved. 860 cells
were added against the budget of 962, which is the 802 cells of the new
cones and a fifth more for the repair of their paths and the hold buffers
of the scan inputs. Hold at FF is +9.4 ps against the 8 ps asked for.

4. Worst paths
--------------

The worst path of each mode, corner and check, as sign-off's ``slack``
check gave them, is listed below. Output setup and removal are listed
where they are the worst of their kind at SS or FF.

====== ====== ============ ========== =============================================================================
Mode   Corner Check        Slack (ps) Path
====== ====== ============ ========== =============================================================================
wide   SS     setup            +26.9  u_spec_rx.head_pointer_reg/QN to u_chan_est.divider.divisor_held[4]_reg/D
wide   SS     output setup    +123.7  u_bcjr_core.u_ext_tx.dec_ext_data[40]_reg/QN to dec_ext_data[40]
wide   SS     hold             +34.2  u_bcjr_core.u_fwd_llr.part1_q[81]_reg/QN to u_bcjr_core.u_fwd_llr.part1_q[83]_reg/SI
wide   FF     setup           +306.5  dec_apr_data[16] to u_bcjr_core.u_apr_rx.beat[16]_reg/D
wide   FF     hold              +9.4  xf_spec_in_data[18] to u_spec_rx.skid_data[18]_reg/D
wide   FF     removal          +17.9  u_clock_switch.u_wide_reset.u_sync.u_second/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/RESETN
narrow SS     setup           +457.4  dec_apr_data[16] to u_bcjr_core.u_apr_rx.beat[16]_reg/D
narrow SS     output setup    +363.7  u_bcjr_core.u_ext_tx.dec_ext_data[40]_reg/QN to dec_ext_data[40]
narrow SS     hold             +34.2  u_bcjr_core.u_fwd_llr.part1_q[81]_reg/QN to u_bcjr_core.u_fwd_llr.part1_q[83]_reg/SI
narrow FF     setup           +546.4  dec_apr_data[16] to u_bcjr_core.u_apr_rx.beat[16]_reg/D
narrow FF     hold              +9.4  xf_spec_in_data[18] to u_spec_rx.skid_data[18]_reg/D
shift  SS     setup          +1018.8  u_clock_switch.u_rate_now.u_flop/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold             +34.2  u_bcjr_core.u_fwd_llr.part1_q[81]_reg/QN to u_bcjr_core.u_fwd_llr.part1_q[83]_reg/SI
shift  FF     setup          +1136.5  u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold              +9.4  xf_spec_in_data[18] to u_spec_rx.skid_data[18]_reg/D
====== ====== ============ ========== =============================================================================

The worst slew at SS is now on a new cone cell (``eco_scale_094183/B``,
0.299 ns against 0.32), and at FF still on the scan-enable pin of
``u_bcjr_core.u_ext_tx.entry[390]_reg`` (0.312 ns). The extrinsic paths
themselves have +180.1 ps of setup at SS in ``wide`` after the ECO, where
1.0 had +341.9 ps (both read by ``eco/report.tcl``'s order, parasitics
first).

5. Before and after
-------------------

The table below sets the ECO database against the 1.0 database of the
same build. Setup, hold, slew, IR drop and power are sign-off's, the clock
figures those of ``scripts/clock_targets.tcl`` on each final database.

=================================== ============= ============= ========
Figure                              Release 1.0   Release 1.1   Change
=================================== ============= ============= ========
Setup, wide, SS (ps)                +27.3         +26.9         -0.4
Setup, narrow, SS (ps)              +363.5        +363.7        +0.2
Setup, shift, SS (ps)               +1,018.8      +1,018.8      0.0
Hold, FF, every mode (ps)           +3.8          +9.4          +5.6
Extrinsic setup, wide, SS (ps)      +341.9        +180.1        -161.8
Worst slew, FF (ns, limit 0.32)     0.312         0.312         0.000
Insertion, wide / narrow (ps)       324.6 / 322.6 325.4 / 323.4 +0.8
Skew (ps)                           53.4          54.0          +0.6
Branch mismatch (ps)                0.2           0.2           0.0
Placed cells (fill and taps aside)  79,235        79,686        +451
Cell area (um2)                     10,295.4      10,344.6      +49.2
SLVT share                          22.4%         22.5%         +0.1
IR drop, VDD / VSS                  2.02% / 2.10% 2.02% / 2.10% 0.00
Power on the workload (mW)          84.3          84.4          +0.1
Router markers                      0             0             0
=================================== ============= ============= ========

6. Clock wires
--------------

The tree's cells, places and sinks are those of 1.0, as the ``frozen``
check's ``clock_tree`` item holds, but the insertion and skew are not
exactly 1.0's. The detailed router rerouted parts of 10 clock nets near
the changed nets, among them the trunk ``clock_root`` and the level-two
nets ``clknet_2_1_0_clock_root`` to ``clknet_2_3_0_clock_root``, and the
extracted clock arrival at the latest leaf
(``u_rx_store.bank[1].macro.u_macro/clk``) moved by 0.8 ps. This was found
by comparing the wires of every clock net in both final databases. Both
clock targets are still met with 24.6 ps and 26 ps to spare. Holding the
clock wires during the ECO routes (as special nets, routed around) was not
tried in this run. The route of run eco-scale-fixed keeps every clock wire
of 1.0 (runs/eco-scale-fixed.rst); there the skew is 1.0's and the
insertion 0.3 ps above it, from the coupling of the new nets to the trunk.

7. Not run and open
-------------------

- ``make signoff-scale`` was not run as one command on a fresh clone in
  this run. The 1.0 stages and the ECO stages ran in one new build folder,
  in the order given in section 1. Run eco-scale-fresh later did so
  (runs/eco-scale-fresh.rst) and built the same ECO database.
- The clock figures differ from 1.0's by up to 0.8 ps (section 6).
- The schedule checks behind survivors 8 and 92 ran on the patched copy
  after the run (``make scale-schedule-checks``, 12 of 12 runs and the
  three planted faults as expected), not inside it. The proof of survivor
  17 ran on the copy later (``make scale-mutant-proof``, now part of
  ``make scale-checks``): equivalent, and its planted fault fails.
- The DRC deck ran on 69 of 345 windows, and the macros are typical-only
  black boxes, as in 1.0.
