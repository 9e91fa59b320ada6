.. ============================================================================
.. route-second.rst  Routed database of the 76,429-cell placement
.. ============================================================================

Second routed run
=================

The placement with blockages in the macro channels (76,429 cells) went from
the clock tree to the final views with the stages as they stood after the
first routed run, with two changes: nets that join only kit cells are
closed to repair, and global routing repairs hold with a 15 ps margin.
The tree and its repair took 6 minutes, global routing 8, detailed routing
48 (peak 26.6 GB on 8 threads) and the final views and reports 4.

================================ ========== ========= ========== =========
Stage (wide)                     Setup (ps) TNS (ps)  Hold (ps)  Overflow
================================ ========== ========= ========== =========
Tree, before repair              23.7       0.0       -18.8
Tree, after the three passes     30.4       0.0       10.0
Global route, before repair      -24.1      -158.2    2.2        0
Global route, after repair       0.8        0.0       -3.4       0
Final, extracted                 1.4        0.0       -4.3       0
================================ ========== ========= ========== =========

Setup is met in every mode on the extracted wires (wide 1.4 ps, narrow
401.3 ps, shift 1016.2 ps at SS). Hold misses at FF in every mode by up to
4.3 ps, on the write data of ``u_wgt_store.macro.u_macro`` (two inputs) and
on one register path::

    -4.32   slack (VIOLATED)   Startpoint: u_chan_est.weight[1]_reg   Endpoint: u_wgt_store.macro.u_macro
    -2.48   slack (VIOLATED)   Startpoint: u_chan_est.weight[2]_reg   Endpoint: u_wgt_store.macro.u_macro
    -1.91   slack (VIOLATED)   Startpoint: u_bcjr_core.u_ctrl.buffer_params[54]_reg   Endpoint: u_chan_est.even_weight[29]_reg

The macro's clock buffer had been placed 2.7 um from its clock pin by the
tree pass, and later legalizations, crowded by hold buffers in the pin
channel, moved it 21.7 um away. Its clock then carried 24 ps of wire at FF
and arrived late against the registers that write it, which hold repair at
global routing could not fully offset. The tree pass now fixes the macro
clock buffers once they are legal.

Detailed routing again kept the three M4 spacing markers at the seams of
the equalizer stacks (see the first routed run), and nothing else.

The clock on the extracted wires: insertion 313.6 ps (wide) and 311.2 ps
(narrow), skew 38.8 ps, branch mismatch 0.4 ps, all 16 macro clock pins on
the register tree. SLVT is 23.0% of 78,725 cells; the starting utilization
52.92%.

Not checked: sign-off's own run on this database, and the fixed macro clock
buffers through detailed routing.
