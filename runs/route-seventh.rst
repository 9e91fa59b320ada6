.. ============================================================================
.. route-seventh.rst  Clean rebuild on the floorplan without the north strip
.. ============================================================================

Seventh routed run
==================

Route-seventh is the first run on the floorplan whose north strip is cut
(runs/north-strip.rst). It ran ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 2008cde with an empty build folder, on 8 threads
(cores 0 to 7): every stage from synthesis, the ECO, the views, the
floorplan check, the clock targets after the tree and at the end, the cell
mix, the views read-back, the scan shift and the sign-off run. The stages
took 1 hour 48 minutes, of it 40 minutes in detailed routing and 25 in the
ECO, and the sign-off run 19 minutes more. Synthesis gave the same cell
count as the frozen netlist (79,970 as sign-off counts them).

No class of violation came with the new floorplan. Global routing had no
overflow, and detailed routing ended with no marker. The ECO's own lines::

    Before repair, mode wide, SS: setup 27.3 ps, TNS 0.0 ps, hold 28.8 ps
    Before repair, mode wide, FF: setup 267.9 ps, TNS 0.0 ps, hold 4.3 ps
    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 28 nets.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    Nets to reroute: 74
    Router markers: 0

The sign-off run ended in::

    SIGNOFF PASS flint_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's folder.
The lock copy itself passes there (``signoff run --only lock`` in the
checkout, ``LOCK PASS``). The DRC deck ran on 69 of the die's 345 windows,
and the macros are typical-only black boxes, as before.

Results
-------

The figures of route-sixth and route-seventh are compared in the table
below. Setup, hold, slew, IR drop and power are sign-off's, the narrow and
shift setup figures come from the flow's final reports at SS, and the clock
figures from ``scripts/clock_targets.tcl`` on the final database.

=================================== ============ ============= ========
Figure                              route-sixth  route-seventh Change
=================================== ============ ============= ========
Setup, wide, SS (ps)                +20.3        +27.3         +7.0
Setup, narrow, SS, flow (ps)        +372.8       +373.7        +0.9
Setup, shift, SS, flow (ps)         +1,018.5     +1,018.8      +0.3
Hold, FF, every mode (ps)           +8.1         +3.8          -4.3
Hold, FF, flow's report (ps)        +8.1         +8.9          +0.8
Worst slew, FF (ns, limit 0.32)     0.287        0.312         +0.025
Insertion, wide / narrow (ps)       340.3 / 338.1 324.6 / 322.6 -15.7
Skew (ps)                           48.9         53.4          +4.5
Branch mismatch (ps)                0.5          0.2           -0.3
Placed cells (fill and taps aside)  79,267       79,235        -32
Cell area (um2)                     10,299.0     10,295.4      -3.6
Wire length (um)                    504,787      500,756       -4,031
SLVT share                          22.4%        22.4%
IR drop, VDD / VSS                  2.02% / 2.10% 2.02% / 2.10%
Power (mW)                          84.3         84.3
Router markers                      0            0
=================================== ============ ============= ========

Both clock targets are met in both functional modes. The latest leaf is
the clock pin of ``u_rx_store.bank[1]`` at (44.06, 101.52) um, 324.6 ps
from ``clk_wide`` and 322.6 ps from ``clk_narrow``, 25 ps inside the
budget. Wide setup gained 7 ps, because the cells that stood in the strip
now sit with their logic.

Hold on a scan input
--------------------

Sign-off's worst hold at FF is a port path, ``scan_in[9]`` to
``u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI``, at +3.8 ps. The flow's ECO
and final reports read the same path at +11.2 ps and the worst of the
design at +8.9 ps, so the ECO left it alone. The cause is the order in
which the flow reads its inputs. The flow reads each mode's constraints
before the extracted parasitics, so the port budgets'
``at_mean_arrival`` picks its reference register
(``u_bcjr_core.u_apr_rx.beat[0]_reg/CLK``) on unextracted wires. Sign-off
picks ``u_chan_est.divider.pipeline[1].remainder_q[22]_reg/CLK``, whose FF
arrival is 7.5 ps earlier, and so the input's data arrives 7.5 ps earlier
at the flip-flop. A session on route-seventh's final database with FF
alone, the parasitics read first and the wide constraints after them, read
3.75 ps on the path, as sign-off does. With both corners loaded in that
order, as the ECO loads them, it read 3.9 ps on the path and +27.3 ps of
setup at SS, and the timer did not crash, which the flow's comment on the
order feared. The fix is to read the parasitics before the constraints in
``flow/eco.tcl`` and ``flow/finish.tcl``. It was not made in this run, so
the release rebuilds exactly this database. The
margin left for hold that flat timing at a top loses (8 ps) therefore
holds for the paths inside the block, but not for this scan input.

Worst paths
-----------

The worst path of each mode, corner and check, as sign-off's ``slack``
check gave them, is listed in the table below.

====== ====== ===== ========== ==========================================================================================================
Mode   Corner Check Slack (ps) Path
====== ====== ===== ========== ==========================================================================================================
wide   SS     setup      +27.3 u_spec_rx.head_pointer_reg/QN to u_chan_est.divider.divisor_held[4]_reg/D
wide   SS     hold       +20.7 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
wide   FF     setup     +311.3 dec_apr_data[13] to u_bcjr_core.u_apr_rx.beat[13]_reg/D
wide   FF     hold        +3.8 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
narrow SS     setup     +466.9 dec_apr_data[29] to u_bcjr_core.u_apr_rx.beat[29]_reg/D
narrow SS     hold       +20.7 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
narrow FF     setup     +551.3 dec_apr_data[13] to u_bcjr_core.u_apr_rx.beat[13]_reg/D
narrow FF     hold        +3.8 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
shift  SS     setup    +1018.8 u_clock_switch.u_rate_now.u_flop/QN to u_clock_switch.u_rate_mux.u_sync_a.u_first/D
shift  SS     hold       +20.7 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
shift  FF     setup    +1136.5 u_clock_switch.u_test_mux.u_sync_a.u_second/QN to u_clock_switch.u_test_mux.u_gate_a.u_icg/ENA
shift  FF     hold        +3.8 scan_in[9] to u_bcjr_core.u_apr_rx.beat_count[2]_reg/SI
====== ====== ===== ========== ==========================================================================================================

The worst slew, 0.312 ns at FF, is on the scan-enable pin of
``u_bcjr_core.u_ext_tx.entry[390]_reg``, 2.4% under the limit.
