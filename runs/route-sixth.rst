.. ============================================================================
.. route-sixth.rst  ECO again with 8 ps of hold margin at FF
.. ============================================================================

Sixth routed run
================

Route-fifth met every limit, but with 2.6 ps of hold at FF. Flat timing at
a top has read hold inside a block 4 to 6 ps worse than the block alone
(``signoff help closing``, section asap7 at 20,000 cells and more), so the
ECO now repairs hold at FF to 8 ps instead of 2 (``flow/eco.tcl``). Only
the ECO and later stages ran again, on a copy of route-fifth's build
folder, since the stages up to detailed routing have unchanged inputs.
The ECO took 25 minutes, the finish and reports 7.

Five endpoints of every mode lay under 8 ps at FF on route-fifth, all of
them data pins of SRAM macros (``wd_in``), worst
``u_rx_store.bank[1].macro.u_macro/wd_in[9]`` at 2.61 ps. The ECO's own
lines::

    Before repair, mode wide, FF: setup 257.3 ps, TNS 0.0 ps, hold -3.2 ps
    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0038] Inserted 38 buffers in 29 nets.
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    Nets to reroute: 81
    Router markers: 0

The narrow pass found no hold miss left on estimated wires, but rebuilt
its checkpoint, because its reading on the wide pass's extracted wires
(3.3 ps) lay under the new margin.

The figures of both runs are compared in the table below, from the flow's
final reports (setup at SS, hold at FF).

=========================== ============ ============ ========
Figure                      route-fifth  route-sixth  Change
=========================== ============ ============ ========
Setup, wide (ps)            20.3         20.3         0.0
Setup, narrow (ps)          372.8        372.8        0.0
Setup, shift (ps)           1,018.5      1,018.5      0.0
Hold, every mode (ps)       2.6          8.1          +5.5
Cells (fill and taps aside) 79,262       79,267       +5
Cell area (um2)             10,298.7     10,299.0     +0.3
Router markers              0            0
=========================== ============ ============ ========

After the ECO no endpoint of any mode lies under 8 ps at FF. The clock
targets are unchanged (insertion 340.3 and 338.1 ps, skew 48.9 ps, branch
mismatch 0.5 ps), SLVT is 22.4% of 79,267 cells, and ``make check-views``
passes all 21 checks on the new views.

Sign-off on the new database (``signoff run signoff/flint_det.toml
--record``, pointed at the run's own build folder) ended in::

    SIGNOFF PASS flint_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +20.3 ps (wide, SS) and hold +8.1 ps (FF), now at the address
pin of a forward metric store, worst slew 0.287 ns at FF against 0.32, IR
drop 2.02% on VDD and 2.10% on VSS, and no router marker. The DRC deck ran
on 69 of the die's 345 windows, as it draws them, and the macros are
typical-only black boxes, as in route-fifth.

The worst path of each mode, corner and check, as sign-off's ``slack``
check gave them, is listed in the table below.

====== ====== ===== ========== ==========================================================================================================
Mode   Corner Check Slack (ps) Path
====== ====== ===== ========== ==========================================================================================================
wide   SS     setup      +20.3 u_chan_est.step[0]_reg/QN to u_chan_est.second_channel[13]_reg/D
wide   SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
wide   FF     setup     +297.0 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
wide   FF     hold        +8.1 u_bcjr_core.u_fwd_store.lag_addr[0]_reg/QN to u_bcjr_core.u_fwd_store.g_macro[0].u_sram.u_macro/addr_in[0]
narrow SS     setup     +433.7 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
narrow SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
narrow FF     setup     +537.0 dec_apr_data[1] to u_bcjr_core.u_apr_rx.beat[1]_reg/D
narrow FF     hold        +8.1 u_bcjr_core.u_fwd_store.lag_addr[0]_reg/QN to u_bcjr_core.u_fwd_store.g_macro[0].u_sram.u_macro/addr_in[0]
shift  SS     setup    +1018.5 u_clock_switch.u_rate_now.u_flop/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold       +32.6 u_bcjr_core.u_fwd.op6[13]_reg/QN to u_bcjr_core.u_fwd.tail[11]_reg/SI
shift  FF     setup    +1137.0 u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold        +8.1 u_bcjr_core.u_fwd_store.lag_addr[0]_reg/QN to u_bcjr_core.u_fwd_store.g_macro[0].u_sram.u_macro/addr_in[0]
====== ====== ===== ========== ==========================================================================================================
