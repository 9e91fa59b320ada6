.. ============================================================================
.. route-fifth.rst  Full rebuild with the 15% slew margin in the ECO
.. ============================================================================

Fifth routed run
================

The frozen RTL (commit 8330c26) through every stage with the flow of commit
a7f54c1, on an empty build folder: ``make final`` and then ``make views``.
It differs from route-fourth in two ways. Global placement removes the tie
cells that the scan outputs left driving nothing (commit 5ddc32e), and the
ECO repairs slew to a 15% margin with ``scan_en`` free (commits ca5c139 and
a7f54c1). Synthesis gave the same netlist as before, 79,986 cells, in the
flow and in a CI run on a fresh clone (the same checksum of
``1_synth.v``).

Run times on 8 threads were: synthesis 3 minutes, floorplan, scan and grid
1, global placement 10, detailed placement 1, tree and its three repair
passes 4, global routing 6, detailed routing 41 (peak 28.5 GB), ECO 25 (of
it the reroute 20), finish 1 and the timing reports 7. The whole run took
1 hour 42 minutes.

================================= ========== ========= ========== ========= =====
Stage (wide)                      Setup (ps) TNS (ps)  Hold (ps)  Overflow  DRC
================================= ========== ========= ========== ========= =====
Global placement                  78.9       0.0
Detailed placement                3.5        0.0       30.5
Tree, after the three passes      24.1       0.0       8.0
Global route, after repair        7.6        0.0       9.4        0
Detailed route, extracted         22.8       0.0       -3.2       0         0
ECO, rerouted and extracted       20.3       0.0       2.6        0         0
================================= ========== ========= ========== ========= =====

Hold is at FF, setup at SS. Narrow gives 372.8 ps and shift 1,018.5 ps of
setup after the ECO, with the same 2.6 ps of hold. Detailed routing went
from 23,861 markers after the first pass to none after the fourth
optimization pass.

The ECO stage, in its own words::

    Before repair, mode wide, FF: setup 257.3 ps, TNS 0.0 ps, hold -3.2 ps
    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 38 buffers in 29 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Mode narrow meets its margins: no repair
    Nets to reroute: 71
    Router markers: 0

With the 15% margin, repair found 30 nets to mend where the 5% margin of
route-fourth's second ECO found 8. The scan-enable pins that read 0.330 ns
at FF there read at most 0.288 ns here, against 0.32.

Own targets on the final extracted database (``scripts/clock_targets.tcl``,
SS with the 5% late derate): insertion 340.3 ps (wide) and 338.1 ps
(narrow) against 350, skew 48.9 ps against 80, branch mismatch 0.5 ps
against 20, 16 of 16 macro clock pins on the register tree. SLVT is 22.4%
of 79,262 cells and the starting utilization 53.00%
(``scripts/cell_mix.py``).

Worst paths
-----------

The worst register or port path of each mode, corner and check, as sign-off's
``slack`` check gave them on the final database, is listed in the table
below. Output ports are a check of their own there. In narrow the flow's
worst setup path is the output ``dec_ext_data[40]`` at 372.8 ps, which
sign-off's output check reads as 375.4 ps.

====== ====== ===== ========== ==============================================================================================
Mode   Corner Check Slack (ps) Path
====== ====== ===== ========== ==============================================================================================
wide   SS     setup      +20.3 u_chan_est.step[0]_reg/QN to u_chan_est.second_channel[13]_reg/D
wide   SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
wide   FF     setup     +297.0 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
wide   FF     hold        +2.6 u_spec_rx.main_data[9]_reg/QN to u_rx_store.bank[1].macro.u_macro/wd_in[9]
narrow SS     setup     +433.7 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
narrow SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
narrow FF     setup     +537.0 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
narrow FF     hold        +2.6 u_spec_rx.main_data[9]_reg/QN to u_rx_store.bank[1].macro.u_macro/wd_in[9]
shift  SS     setup    +1018.5 u_clock_switch.u_rate_now.u_flop/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
shift  FF     setup    +1137.0 u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold        +2.6 u_spec_rx.main_data[9]_reg/QN to u_rx_store.bank[1].macro.u_macro/wd_in[9]
====== ====== ===== ========== ==============================================================================================

The worst setup path in wide at SS runs from the channel estimator's step
counter through three buffers that placement put on its fanout
(excerpt of ``final_wide.rpt``, clock tree left out)::

    Startpoint: u_chan_est.step[0]_reg
    Endpoint: u_chan_est.second_channel[13]_reg
    Fanout     Cap    Slew   Delay    Time   Description
                     26.49    3.70  332.48 ^ u_chan_est.step[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3    2.67   45.73   76.54  409.03 ^ u_chan_est.step[0]_reg/QN (SDFHx1_ASAP7_75t_L)
        56   50.51  117.46   47.55  456.58 ^ place3930/Y (BUFx6f_ASAP7_75t_L)
        60   52.54  148.94  133.71  590.29 ^ place3929/Y (BUFx5_ASAP7_75t_L)
        21   18.33   83.34  117.17  707.45 ^ place3927/Y (BUFx3_ASAP7_75t_L)
    ...
         1   27.87  128.54   76.69 1423.07 ^ place2216/Y (BUFx3_ASAP7_75t_L)
                    163.87   37.41 1460.47 ^ u_chan_est.second_channel[13]_reg/D (SDFHx1_ASAP7_75t_L)
                                   1480.77   data required time
                                     20.30   slack (MET)

Sign-off
--------

``signoff run signoff/flint_det.toml --record`` on this database failed on
one item only, the pending row for slew, under which nothing failed any
more::

    fail pending/slew/*: nothing fails under the pending row flint_det:electrical:slew/*: remove the row

The row was removed, and the second run (``--record``) on the same
database ended in::

    SIGNOFF PASS flint_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What sign-off read is listed in the table below.

================ ==========================================================
Check            Reading
================ ==========================================================
slack            setup +20.3 ps (wide, SS), hold +2.6 ps (FF), every mode
electrical       no pin over a limit, worst slew 0.288 ns at FF on a
                 scan-enable pin (limit 0.32)
ir               VDD 2.02% (12.7 mV), VSS 2.10% (13.2 mV), against 3%
routing          no marker, no open, no short
clocks           15 of 15 items, port skew 31.0 ps at FF, clock slew
                 36.7 ps
rtl              7 of 7 items, 150 of 22,471 compare points on random runs
equiv, gatesim   pass, pass (24 of 24)
drc, lvs         pass, pass
power            84.3 mW on the workload in wide at SS, of it 60.6 mW in
                 the macros (their Liberty views and 1.5 mW each stated)
================ ==========================================================

Not checked by this run: sign-off's DRC deck ran on 69 of the die's 345
windows, as it draws them, and the macros are black boxes taken as their
LEF pins. Macro timing and power rest on typical-only views, so those
figures are estimates. ASAP7 has no LVS deck, so ``lvs`` traced the metal
to the cells' pins and extracted no device.

Hand-off views
--------------

``make views`` wrote the abstract, the netlists, one Liberty model per
corner and the SDC of each mode from the final database. ``make
check-views`` (``scripts/check_views.tcl``) read them back. The abstract and
both models hold the 300 ports of the pin list, and each mode's written SDC
read without a warning and gave the final reports' worst setup and hold at
both corners to 0.1 ps. The check failed, as it must, with the wide SDC read
for narrow (20.3 against 372.8 ps at SS) and with a port added to the pin
list. The models themselves were not timed against the flat netlist.
