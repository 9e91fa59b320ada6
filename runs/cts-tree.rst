.. ============================================================================
.. cts-tree.rst  Trunk and register tree against the insertion budget
.. ============================================================================

Clock tree trials
=================

The tree was built on the 109,498-cell placement of the full design, first
from a placement legalized for the purpose and then from the flow's own
detailed placement. Each trial ran the tree pass of ``flow/cts.tcl`` (under
a minute) and ``scripts/clock_targets.tcl`` on its database, at SS with the
5% late derate and the clock wires estimated on M5.

The first tree put a root buffer at the die centre, at the end of the trunk,
and let the tree builder choose its clusters. The macro clock pins were
hung on the register tree with a BUFx4 each. It missed the insertion
target::

    [INFO CTS-0207]  Dummy loads inserted 911
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 7.
    FAIL  insertion wide           389.3 ps latest, 346.8 ps mean, from clk_wide (limit 350 ps)
    PASS  skew wide                79.0 ps, arrivals 310.4 to 389.3 ps (limit 80 ps)

The latest sink was a macro clock pin: its BUFx4 took 61 ps into the pin's
25 fF. The path to a register showed two buffers back to back at the
centre (the trunk's end and the builder's own root), seven tree levels of
25 to 30 ps each, and 98 ps from the pin to the test mux output.

The fixes, in the order tried:

- The trunk ends on the builder's root buffer, which the builder places at
  the centre of the sinks. The trunk's driver at the test mux must be fixed,
  or the builder moves it to the centre too and the mux output drives the
  80 um trunk itself (45 ps more).
- Leaves of up to 30 registers within 30 um and no repeater on segments
  under 60 um gave five buffers after the trunk instead of seven.
- Dummy loads were turned off, and macro clock buffers are BUFx12f.
- Leaf buffers more than 3 um from the centre of their registers are moved
  there. The builder left one leaf 40 um from its registers, 20 ps behind
  the rest.

The trials are listed below, insertion and skew in ps at SS with the late
derate.

=========================================== ======= ====== ====== =========
Tree                                        Buffers Mean   Latest Skew
=========================================== ======= ====== ====== =========
Root buffer at the centre, builder clusters 7 + 2   346.8  389.3  79.0
Trunk driver moved by the builder, 24/60 um 6 + 1   362.5  402.1  62.0
Trunk driver fixed, 16/45 um                7 + 1   335.8  365.2  51.9
30/40 um, no repeater under 60 um           5 + 1   315.7  353.3  62.5
30/30 um, no repeater under 60 um           5 + 1   315.0  340.5  43.9
The same on the flow's detailed placement   5 + 1   316.2  339.6  38.5
=========================================== ======= ====== ====== =========

The last row passes every clock target, with 0.8 ps between the two source
branches at the rate mux. The margin on insertion is 10 ps, and most of the
delay ahead of the trunk (98 ps) is fixed by the mux cells of the RTL.

Sign-off then found the three source clocks driving the mux cells and five
synchronizer registers straight from their pins::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_narrow, clk_scan, clk_wide

The tree pass now puts one BUFx4 (SLVT) at each clock pin, the same cell on
``clk_wide`` and ``clk_narrow``. On the 76,429-cell placement this moved
the tree's figures as listed below (ps, SS, late derate).

=========================== ========= ========= ====== ================
Tree                        Mean      Latest    Skew   Branch mismatch
=========================== ========= ========= ====== ================
Without port buffers        300.3     321.2     35.0   0.8
With port buffers           319.6     341.7     36.2   0.3
=========================== ========= ========= ====== ================

The margin on insertion at this stage is now 8 ps. On the routed wires the
insertion came out 8 ps below the placement estimate in the runs so far.

Not checked here: the tree on routed wires (see the routing records).
