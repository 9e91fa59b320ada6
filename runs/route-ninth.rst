.. ============================================================================
.. route-ninth.rst  Layout of release 1.2 with the threshold change
.. ============================================================================

Ninth routed run
================

Route-ninth lays out the RTL of release 1.2 with the branch-metric
threshold registered without its constant bit (commit b654990), from an
empty build folder on a fresh clone, on 8 threads (cores 0 to 7), with
``make final views check-views compare-models check-floorplan-place
clock-targets-cts scan-tests`` and then ``signoff run
signoff/flint_det.toml --record`` in the same build folder. Sign-off's
``rtl`` check had failed on route-eighth because synthesis removed the
three flops of that bit, and the check's random runs then gave the RTL's
copies other values.

Starts
------

The run was started three times from the synthesized netlist:

- The first start (commits b654990 and b87294b) derived the outline from the netlist's
  cell area, as the floorplan stage did then. The new netlist has
  9,848.9 um2 of cells against 9,767.9, and the die snapped one step up to
  221.94 x 147.96 um, outside the locked die-area goal of 32,590 to
  32,600 um2. It was stopped in detailed routing, and the frozen outline
  is now written in ``flow/floorplan.tcl`` (commit 5996748).
- The second start (commit 5996748) was stopped in detailed routing when
  CI's floorplan check after global placement found two cells, an INVx1
  and a scan flop, over the strip north of ``u_wgt_store``. The third start
  added hard blockages over the strips (commit 4532feb) and gave the same
  global placement, with the same two cells, which detailed placement moves
  out::

      FAIL  edge strips            1 of 11 strips: u_wgt_store.macro.u_macro north: 0 rows, 2 cells
      PASS  edge strips            11 strips and channel ends at a core edge, no row or cell in them

  The first line is the check on ``5_global_place.odb``, the second on
  ``6_detail_place.odb``. Since commit f06fe4c the check on a global
  placement judges the strips' rows only, and CI also runs it on the legal
  placement.

The third start ran the flow of commit 4532feb. Later commits change the
comment over the strip blockages in ``flow/floorplan.tcl`` and no command
of any stage.

Input buffers at their pins
---------------------------

Route-eighth's model comparison read the setup of ``xf_time_valid`` 4.0 ps
worse from the timing models than from the wires. The pin's first buffer,
``wire498``, stood 70 um north of the pin, with 2.2 kOhm of wire on the port
net, which the models hold as one capacitance. Since commit b87294b the
detailed placement stage moves each input's port buffer to its pin before
``repair_design``::

    Input buffers moved to their pins: 156

Placement setup at SS in ``wide`` read +1.9 ps (route-eighth +24.2 ps) at
53.44% starting utilization against 53.18%, and the tree's repair left
+17.8 ps.

Stages
------

The stages of the third start took the times listed below.

================= ======== ===================================================
Stage             Time (s) Result
================= ======== ===================================================
synth             230      81,322 cells, 9,848.9 um2 (first start)
global_place      979
detail_place      107      156 input buffers at their pins; wide +1.9 ps at SS
cts (four passes) 382      wide +17.8 ps at SS, hold +8.3 ps at FF; 964 hold buffers
global_route      486      -46.6 ps at SS before repair, -5.0 ps after; no overflow
detail_route      2,896    25,181, 3,569, 2,180, 70, 6, 1, 1 and 0 violations; peak 28.9 GB
eco (four passes) 1,694    wide -16.4 ps at SS before repair; 71 nets rerouted, 0 markers
eco_swap          69       no cell under the 5 ps margin; wide +11.3 ps at SS
eco_split         1,457    2 nets split over 4 buffers, 6 nets rerouted, 0 markers
finish            61
views             921      abstract, twelve models, three SDC files
================= ======== ===================================================

The ECO's wide pass read -16.4 ps at SS before repair, inserted 26 slew
buffers and 6 hold buffers and resized one cell, and the rerouted database
read +11.3 ps, so ``eco_swap`` found no path under its 5 ps margin. The
stage ``eco_split`` found two scan-enable nets over 288 ps::

    Nets over 288 ps: 2
    Cells new or moved: 4
    Nets to reroute: 6
    After split: 0 pins over 320 ps, setup SS -1459.4 ps, hold FF 8.5 ps

(its setup figure times ``scan_en`` free against the 1.25 ns period, as
described in runs/route-eighth.rst). The final reports read +11.1 ps at SS
in ``wide``, +375.2 ps in ``narrow`` and +1,022.5 ps in ``shift``, and hold
+8.6 ps at FF in every mode.

Results
-------

The figures of route-eighth and route-ninth are compared in the table
below. Setup, hold, slew, IR drop and power are sign-off's, the narrow and
shift setup figures come from the flow's final reports at SS, the clock
figures from ``scripts/clock_targets.tcl`` on the final database and the
SLVT share from ``scripts/cell_mix.py``.

=================================== ============= ============= ========
Figure                              route-eighth  route-ninth   Change
=================================== ============= ============= ========
Setup, wide, SS (ps)                +32.2         +11.1         -21.1
Setup, narrow, SS, flow (ps)        +376.2        +375.2        -1.0
Setup, shift, SS, flow (ps)         +1,020.9      +1,022.5      +1.6
Hold, FF, every mode (ps)           +8.4          +8.6          +0.2
Worst slew, FF (ns, limit 0.32)     0.288         0.288         0
Insertion, wide / narrow (ps)       322.2 / 319.6 320.4 / 318.6 -1.8
Skew (ps)                           29.9          36.1          +6.2
Branch mismatch (ps)                0.8           0.1           -0.7
Cells after synthesis (signoff)     80,674        81,306        +632
Cell area (um2)                     10,349.8      10,393.3      +43.5
Wire length (um)                    511,090       509,024       -2,066
SLVT share                          22.7%         22.5%         -0.2
IR drop, VDD / VSS                  2.01% / 2.10% 2.02% / 2.10%
Power (mW)                          84.4          84.5          +0.1
Router markers                      0             0
=================================== ============= ============= ========

Sign-off ends in SIGNOFF PASS with 30 checks passed and frozen, antenna,
levels and record not applicable. The ``rtl`` check, which failed on
route-eighth, passes with 7 of 7 items. ``make check-views``,
``compare-models``, ``check-floorplan-place``, ``clock-targets-cts`` and
``scan-tests`` pass on the same database. The model comparison now reads
every port group within 0.3 ps of the netlist (route-eighth: 4.0 ps on the
``xf_`` inputs' setup at SS). With the port buffers at their pins the
``xf_`` inputs' setup slack at SS in ``wide`` fell from +150.8 to +74.4 ps
in that comparison, against a budget of 45% of the period.

Worst paths
-----------

The worst setup and hold path of each mode and corner, as sign-off's
``slack`` check gave them, is listed in the table below.

====== ====== ===== ========== ==============================================================================================
Mode   Corner Check Slack (ps) Path
====== ====== ===== ========== ==============================================================================================
wide   SS     setup      +11.1 u_bcjr_core.u_bwd_llr.partner_hold[16]_reg/QN to u_bcjr_core.u_bwd_llr.part1_q[84]_reg/D
wide   SS     hold       +29.7 u_bcjr_core.u_bwd.tail_sum5[29]_reg/QN to u_bcjr_core.u_bwd.tail_sum5[27]_reg/SI
wide   FF     setup     +298.5 dec_apr_data[17] to u_bcjr_core.u_apr_rx.beat[17]_reg/D
wide   FF     hold        +8.6 xf_spec_in_data[60] to u_spec_rx.beat_data[60]_reg/D
narrow SS     setup     +435.9 dec_apr_data[17] to u_bcjr_core.u_apr_rx.beat[17]_reg/D
narrow SS     hold       +29.7 u_bcjr_core.u_bwd.tail_sum5[29]_reg/QN to u_bcjr_core.u_bwd.tail_sum5[27]_reg/SI
narrow FF     setup     +538.5 dec_apr_data[17] to u_bcjr_core.u_apr_rx.beat[17]_reg/D
narrow FF     hold        +8.6 xf_spec_in_data[60] to u_spec_rx.beat_data[60]_reg/D
shift  SS     setup    +1022.5 u_clock_switch.u_rate_mux.u_sync_b.u_second/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold       +29.7 u_bcjr_core.u_bwd.tail_sum5[29]_reg/QN to u_bcjr_core.u_bwd.tail_sum5[27]_reg/SI
shift  FF     setup    +1137.3 u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold        +8.6 xf_spec_in_data[60] to u_spec_rx.beat_data[60]_reg/D
====== ====== ===== ========== ==============================================================================================

The worst slew, 0.288 ns at FF, is on the scan-enable pin of
``u_fde_apply.lane[0].multiply.real_sum_q[20]_reg``, 10% under the limit.

What failed or was not checked
------------------------------

- Two starts were stopped, as above: one for an outline outside the locked
  die area, one for CI's floorplan check on the global placement.
- The wide setup margin at SS is 11.1 ps, 21 ps less than route-eighth's;
  the worst path is again in the backward LLR unit's partner hold.
- Not run: flat timing of sixteen instances at a top, a top-level router
  on the abstract. CI ran on commit f06fe4c, whose RTL and flow commands
  are those of this run, in 1,903 s on 7 cores beside the layout run.
