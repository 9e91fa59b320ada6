.. ============================================================================
.. route-third.rst  Clock port buffers and fixed macro clock buffers, routed
.. ============================================================================

Third routed run
================

The 76,429-cell placement went through the stages again after three changes
to the tree pass: a BUFx4 at each clock pin (sign-off's ``port_buffers``
and ``clocks: tree`` misses), the placement blockages over the macro pin
channels removed, and each macro clock buffer put on free sites 5.6 um from
its pin and fixed there. The legalizer had treated the channel blockages
(40% density) as full: it kept every cell out of them and moved four macro
clock buffers 21 to 24 um from their pins, and the first try to fix them in
a channel failed its check::

    [WARNING DPL-0004] Placed in rows check failed (15).
     clock_macro_buffer_0

Run times on 8 threads: tree and repair 5 minutes, global routing 5,
detailed routing 40 (peak 26.7 GB), final views and reports 5.

============================= ========== ========= ========== ========= =====
Stage (wide)                  Setup (ps) TNS (ps)  Hold (ps)  Overflow  DRC
============================= ========== ========= ========== ========= =====
Tree, after the three passes  27.8       0.0       9.3
Global route, before repair   -26.9      -200.2    2.2        0
Global route, after repair    -3.4       -8.1      8.2        0
Final, extracted              -3.6       -17.6     4.0        0         3
============================= ========== ========= ========== ========= =====

Against the second run, hold at FF went from -4.3 ps to +4.0 ps in every
mode; the write data of ``u_wgt_store`` now keeps its margin. Setup misses
in ``wide`` at SS by 3.6 ps on five endpoints of the forward recursion
(``u_bcjr_core.u_fwd.shift7[1]_reg`` to ``alpha[25..29]_reg``); narrow
(405.7 ps) and shift (1007.0 ps) meet it. The three M4 markers at the
equalizer stack seams are unchanged.

The clock on the extracted wires: insertion 334.5 ps (wide) and 332.9 ps
(narrow), skew 43.4 ps, branch mismatch 0.3 ps, 16 of 16 macro clock pins
on the register tree. SLVT is 23.0% of 78,679 cells; the starting
utilization 52.92%.

Not checked: sign-off's own run on this database.
