.. ============================================================================
.. route-eighth.rst  New layout of release 1.2
.. ============================================================================

Eighth routed run
=================

Route-eighth lays out the RTL of release 1.2 from an empty build folder:
the turnaround, a priori metric and header admission mends, the extrinsic
scaling in the RTL, ``scan_en`` left free in ``shift``, and no
``port_flop``. It ran on a fresh clone on 8 threads (cores 0 to 7) with
``make final views check-views compare-models check-floorplan-place
clock-targets-cts scan-tests``, and then ``signoff run
signoff/flint_det.toml --record`` in the same build folder. The stages up to the
detailed route ran from commit a3901b9, the ECO passes from commit 854ba6e,
which reads the extracted parasitics before the constraints, ``eco_swap``
from commit 196f8c6, and ``eco_split`` and everything after it from commit
c672aeb. No stage's inputs changed after it ran, so the flow of commit
c672aeb builds the same database from an empty folder; that was not run
again.

Synthesis gave 80,690 cells, 9,767.9 um2, and the floorplan stage kept the
frozen outline at 53.18% starting utilization. The stages took:

================ ======== ===================================================
Stage            Time (s) Result
================ ======== ===================================================
synth            209      80,690 cells
global_place     944
detail_place     124      setup at SS, wide, ideal clocks: +24.2 ps
cts (four passes) 377     wide +3.8 ps at SS, hold +4.6 ps at FF; 1,040 hold buffers
global_route     628      -57.5 ps at SS before repair, +8.7 ps after; no overflow
detail_route     3,205    24,274, 3,290, 2,068, 57 and 0 violations; peak 28.7 GB
eco (four passes) 2,314   wide -49.2 ps at SS before repair; 116 nets rerouted, 0 markers
eco_swap         99       12 cells to SLVT; wide +31.6 ps at SS
eco_split        2,328    4 nets split over 8 buffers, 12 nets rerouted, 0 markers
finish           107
================ ======== ===================================================

Setup lost at the routed database
---------------------------------

The detailed route took wide setup at SS from +8.7 ps at global route to
-49.2 ps, all of it on the paths from
``u_bcjr_core.u_bwd_llr.partner_hold[*]_reg`` to ``part1_q[121]`` to
``part1_q[123]``, a chain of 18 cells whose launching flop drives eight
loads at a slew of 228 ps. The ECO's wide pass read::

    Before repair, mode wide, SS: setup -49.2 ps, TNS -158.7 ps, hold 30.8 ps
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0038] Inserted 47 buffers in 40 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    After repair, mode wide, old wires, SS: setup 6.3 ps, TNS 0.0 ps, hold 31.6 ps

and the rerouted database::

    After ECO wide SS: setup -24.7 ps, TNS -35.0 ps, hold 31.6 ps

The repair judges the nets that it changes on placement estimates, and a
resized driver of a long routed wire then reads far less load than the
wire has. The three resizes gained about 24 ps, not the 55 ps that the pass
read. The new stage ``eco_swap`` (flow/eco_swap.tcl) works on the
rerouted database with its own extraction and swaps the logic cells on the
worst path to each endpoint below the 5 ps margin for their SLVT twins,
which keep footprint and pins, so no net is routed again::

    Before swaps: setup SS -24.7 ps, hold FF 8.2 ps
    Round 1, 12 cells swapped: setup SS 31.6 ps, hold FF 8.2 ps

The finish stage's fresh extraction read +31.6 ps at SS in wide, on
``u_chan_est.step[0]_reg`` to ``u_chan_est.second_channel[25]_reg``. The
flow's ECO passes were not changed to judge on extracted wires, so the
same loss can come back on another database.

Slew of two scan-enable nets
----------------------------

Sign-off's first run on this database failed its ``electrical`` check on
29 pins at FF and 14 at SS::

    fail slew/wide/FF: 29 pins over; worst wire5053/A 0.3418 ns (at most 0.32)

All were scan-enable pins of ``u_bcjr_core.u_bwd`` flops on two nets,
``net5040`` and ``net5039``, each driven by a BUFx24 with 67 to 72 loads.
The ECO's wide pass buffers to 15% under the limit on estimated wires, and
routed these nets read 26% more. The drivers' SLVT twins lowered the slew
by 1.6 ps only, since the wire sets it. The stage ``eco_split``
(flow/eco_split.tcl) takes every net over 288 ps on the extracted wires,
cuts its loads in two along the longer side of their box and drives each
half from a new BUFx16f at its centre, then reroutes only the changed
nets::

    Nets over 288 ps: 4
    Cells new or moved: 8
    Nets to reroute: 12
    Router markers: 0
    After split: 0 pins over 320 ps, setup SS -1205.7 ps, hold FF 8.2 ps

The stage times ``wide`` with ``scan_en`` free so that its nets carry
slews, and its setup figure is therefore that of the scan enable against
the 1.25 ns period, which no mode times; the final reports, with
``scan_en`` held at 0 in ``wide``, read +32.2 ps at SS. The detailed
route of the 12 nets took 30 minutes, as long as the ECO's route of 116.


Results
-------

The figures of route-seventh (release 1.0) and route-eighth are compared in
the table below. Setup, hold, slew, IR drop and power are sign-off's, the
narrow and shift setup figures come from the flow's final reports at SS,
and the clock figures from ``scripts/clock_targets.tcl`` on the final
database.

=================================== ============= ============= ========
Figure                              route-seventh route-eighth  Change
=================================== ============= ============= ========
Setup, wide, SS (ps)                +27.3         +32.2         +4.9
Setup, narrow, SS, flow (ps)        +373.7        +376.2        +2.5
Setup, shift, SS, flow (ps)         +1,018.8      +1,020.9      +2.1
Hold, FF, every mode (ps)           +3.8          +8.4          +4.6
Hold, FF, flow's report (ps)        +8.9          +8.4          -0.5
Worst slew, FF (ns, limit 0.32)     0.312         0.288         -0.024
Insertion, wide / narrow (ps)       324.6 / 322.6 322.2 / 319.6 -2.4
Skew (ps)                           53.4          29.9          -23.5
Branch mismatch (ps)                0.2           0.8           +0.6
Cells after synthesis (signoff)     79,970        80,674        +704
Cell area (um2)                     10,295.4      10,349.8      +54.4
Wire length (um)                    500,756       511,090       +10,334
SLVT share                          22.4%         22.7%         +0.3
IR drop, VDD / VSS                  2.02% / 2.10% 2.01% / 2.10%
Power (mW)                          84.3          84.4          +0.1
Timed endpoints                     45,207        51,368        +6,161
Router markers                      0             0
=================================== ============= ============= ========

Both clock targets are met in both functional modes, with 23.5 ps less
skew than route-seventh; the latest leaf is again the clock pin of
``u_rx_store.bank[1]``. Shift now times ``scan_en``: the shift models carry
setup and hold arcs on it (153 timed inputs against 152), and the timed
endpoints rose by 6,161.

Worst paths
-----------

The worst setup and hold path of each mode and corner, as sign-off's
``slack`` check gave them, is listed in the table below.

====== ====== ===== ========== ==============================================================================================
Mode   Corner Check Slack (ps) Path
====== ====== ===== ========== ==============================================================================================
wide   SS     setup      +32.2 u_chan_est.step[0]_reg/QN to u_chan_est.second_channel[25]_reg/D
wide   SS     hold       +31.6 u_bcjr_core.u_ctrl.buffer_params[146]_reg/QN to u_bcjr_core.u_ctrl.slot_params[100]_reg/SI
wide   FF     setup     +297.5 dec_apr_data[5] to u_bcjr_core.u_apr_rx.beat[5]_reg/D
wide   FF     hold        +8.4 xf_spec_in_data[24] to u_spec_rx.beat_data[24]_reg/D
narrow SS     setup     +435.6 dec_apr_data[5] to u_bcjr_core.u_apr_rx.beat[5]_reg/D
narrow SS     hold       +31.6 u_bcjr_core.u_ctrl.buffer_params[146]_reg/QN to u_bcjr_core.u_ctrl.slot_params[100]_reg/SI
narrow FF     setup     +537.5 dec_apr_data[5] to u_bcjr_core.u_apr_rx.beat[5]_reg/D
narrow FF     hold        +8.4 xf_spec_in_data[24] to u_spec_rx.beat_data[24]_reg/D
shift  SS     setup    +1020.9 u_clock_switch.u_rate_now.u_flop/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold       +31.6 u_bcjr_core.u_ctrl.buffer_params[146]_reg/QN to u_bcjr_core.u_ctrl.slot_params[100]_reg/SI
shift  FF     setup    +1136.5 u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold        +8.4 xf_spec_in_data[24] to u_spec_rx.beat_data[24]_reg/D
====== ====== ===== ========== ==============================================================================================

The worst slew, 0.288 ns at FF, is on the scan-enable pin of
``u_chan_est.first_channel[26]_reg``, 10% under the limit.

What failed or was not checked
------------------------------

- The first start of this run, on the same commit, ended when its machine
  stopped during detailed routing, and the run was started again from an
  empty build folder. An earlier trial on the RTL of release 1.1 with only
  the ``scan_en`` change was abandoned when its ECO route, run beside that
  detailed route, ran out of memory.
- The rerouted database missed setup by 24.7 ps and two scan-enable nets
  missed the slew limit, as above; both are mended by the new stages.
- Sign-off's first run on the database before ``eco_split`` failed
  ``crossings``: with ``scan_en`` free in shift, two flops of the test mux
  reach the clk_scan side's synchronizer without an entry. The entry was
  added (commit 7e94923) with the scheme and reason of the mux's other
  handshake crossings.
- Sign-off's ``rtl`` check fails in both runs, on 398 of 7,158 registers.
  ``threshold5 = 255 << shift`` in ``bcjr_fwd`` and ``bcjr_bwd`` has bit 7
  set for every shift, so synthesis replaces those flops by the constant,
  and the check's random runs give the RTL's copies other values; every
  metric behind ``branch_cap`` then differs. A synthesis of ``bcjr_fwd``
  alone with the flow's recipe showed the constant flops removed. Yosys's
  sequential equivalence of that unit left the metric registers unproven,
  and with the RTL's flops tied to 1 the same check had found no failing
  metric register when it was stopped at 700 s. From reset the bits
  are 1 before any metric uses them, and gatesim passes 24 of 24 on both
  netlists. The RTL must not register the constant bit; that needs another
  layout and is listed in signoff/pending.
- ``make compare-models`` fails on the ``xf_`` inputs' setup at SS in every
  mode: the models read 4.0 ps less slack than the netlist, against a
  tolerance of 3 ps. The port that sets it was not traced.
- Not run: flat timing of sixteen instances at a top, a top-level router
  on the abstract, and CI on the commit of this record (CI ran on commit
  854ba6e, on the same RTL).
