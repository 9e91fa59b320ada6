.. ============================================================================
.. signoff-first.rst  First sign-off run on the routed database
.. ============================================================================

===================================
Run record: first sign-off
===================================

Run
===

``signoff run signoff/flint_det.toml -D build=build/backend/v2`` on the database of run
route-first (RTL of commit d8fb9dd, 4 trellis states), first in four groups side by side
(timing, layout, decks, and the logic checks), then whole with ``--record``.

Results
=======

The checks and their verdicts are listed below.

============= ======== ============================================================
Check         Verdict  Figure or first failing item
============= ======== ============================================================
drc           PASS     3 of 3 items, 423 s
lvs           PASS     7 of 7 items, 164 s
equiv         PASS     6 of 6 items
gatesim       PASS     24 of 24 items
size          PASS     79,606 synthesized cells
structure     PASS     14 unread inputs listed (the rounded-off time-sample bits)
crossings     FAIL     21 unlisted crossings of the clock switch; PASS once listed
placement     PASS
grid          PASS
macros        PASS     15 of 15 items
power         PASS     5 of 5 items
corners       PASS     14 of 14 items
parasitics    PASS
sdc           PASS     31 of 31 items
constrained   PASS     26 of 26 items
exceptions    PASS     3 of 3 items
slack         FAIL     setup/wide/SS -10.6 ps, one endpoint
electrical    FAIL     rst_n slew 0.88 ns at SS (limit 0.32); clock ports unbuffered
clocks        FAIL     tree/*: source clocks drive 5 registers with no tree between
ir            FAIL     VDD 4.69%, VSS 12.3% (limit 3%)
routing       FAIL     rules/Metal_Spacing/M4: 3 markers at the equalizer stacks
rtl           FAIL     229 of 7,285 registers' next states differ from the RTL
antenna       N/A      the kit has no antenna rules
============= ======== ============================================================

The tool's own lines for the misses::

    fail setup/wide/SS: -0.010588 ns (at least 0), u_bcjr_core.u_bwd_llr.metric0[119]_reg/QN
         to u_bcjr_core.u_bwd_llr.part1_q[41]_reg/D; 1 of 14910 endpoints miss
    fail slew/wide/SS: 108 pins over; worst u_bcjr_core.u_apr_rx.dec_apr_credit_reg/SETN
         0.8834 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_narrow, clk_scan, clk_wide
    fail drop/VDD: 4.6943 % (at most 3), 29.6 mV at u_eq_store.bank[3].macro.u_macro
    fail drop/VSS: 12.263 % (at most 3), 77.3 mV at u_bcjr_core.u_apr_store.g_macro[1].u_sram.u_macro
    fail rules/Metal_Spacing/M4: 3 in routing/violations.txt
    fail registers: 229 of 7285 registers' next states differ from the RTL

Diagnosis and next fixes
========================

- Setup: one LLR partner-sum endpoint, 10.6 ps short after extraction. An ECO stage on the routed
  database (sizing on that path, incremental routing) is the next step.
- rst_n: the flow treats the kit cells that rst_n reaches as untouchable and never buffers the
  net, so 108 asynchronous pins see its raw slew. A buffer tree on rst_n ahead of them is needed.
- Clock ports: the source clocks enter the mux synchronizers and gates directly, so sign-off
  finds no buffer at the ports and no tree ahead of five registers.
- IR drop: the feed points (15 a rail on a 43.2 um grid of the M9 mesh) leave VSS weak at the south
  row, where the a priori macros draw their 1.5 mW each. The grid near the macro rows needs more
  straps or feed points; the VSS figure, three times the VDD one, points at a missing connection
  on the south row, not yet found.
- Routing: the first read-data pin of the upper macro of each equalizer stack lies 48 nm above the
  abutted edge; the stacks need a gap.
- RTL comparison: equivalence with the synthesized netlist passes, so the difference arises in
  synthesis or in the comparison's reading of the RTL; not yet diagnosed.
