.. ============================================================================
.. first-place.rst  First full run from synthesis to detailed placement
.. ============================================================================

First placement run
===================

The whole flow ran from the RTL to detailed placement with ``make place``
(36 minutes on 8 threads). Synthesis gave 109,498 cells as placed, twice the
planned 52,000, and the floorplan check failed on the starting utilization.

The die height was snapped to 4.32 um (two steps of the 2.16 um grid that rows
and M4 tracks share) to keep the width a whole number of sites at exactly 3:2.
One step moves the core area by about 1,070 um2, 2.6% of the 40,800 um2 core,
so the outline could land 1.3 points away from the target::

    Starting utilization: cells 13507.0 um2 + macros 7784.8 um2 over core 40777.3 um2 = 52.21%
    FAIL  starting utilization   52.21% of the core (target 53%)

The fix takes the die height in steps of 0.54 um (two rows, which keeps
the width on the site grid at 3:2) and uses whichever of the two nearest
heights comes closer to 53%. Macros are still placed on the 2.16 um grid, so
their pins stay on the M4 tracks.

Global placement took 1,669 s of the 36 minutes. Its constraints left
``scan_en`` free, so its unbuffered net to all 8,560 scan flops was timed at
1.25 ns and set the worst slack inside the placer (-1.23 ns at the first
timing-driven pass). The next run reads the wide mode as signed off.

Timing at the slow corner after detailed placement, ideal clocks, no repair:

====== ========= ======== ========= ========= =========
Mode   WNS (ps)  TNS (ps) Hold (ps) Cells     Area (um2)
====== ========= ======== ========= ========= =========
wide   -58.6     -175.2   33.2      109,498   13,932
narrow 386.9     0.0      33.2      109,498   13,932
shift  1011.9    0.0      33.2      109,498   13,932
====== ========= ======== ========= ========= =========

The three wide misses run from weakly driven register outputs (SDFHx1 into
14 fF, 141 ps slew) through the backward unit's tail sums
(``u_bcjr_core.u_bwd.tail_sum5``) and the LLR partner sums. No setup repair
ran at this stage.

Not checked: hold at the fast corner, clock tree figures, routing.
