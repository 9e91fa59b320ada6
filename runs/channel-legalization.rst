.. ============================================================================
.. channel-legalization.rst  Legal placement next to the macro pin channels
.. ============================================================================

Pin channel legalization
========================

The first detailed placement, on an earlier netlist of 112,856 cells, stopped
with 181 cells that it could not legalize::

    [INFO DPL-0034] Detailed placement failed on the following 181 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left them at x = 70 to 80 um, y = 0 to 19 um, deep in the
pin channel between the second pair of forward-store macros. The forward
recursion (about 31,000 cells) pulls its logic towards those macro pins, and
the channel holds fewer sites than were crowded in. The default search reaches
only 100 rows (27 um), less than the 34 um to the channel's mouth. Detailed
placement now searches up to 400 um, and all cells were legalized.

The placement check then failed on 1,560 end caps::

    [WARNING DPL-0004] Placed in rows check failed (1560).
     PHY_EDGE_ROW_0_2_Left_1916

They stand at both ends of the short rows in the pin channels. Those rows
were covered by the partial blockage that keeps the channels half empty, and
the check counts a cell under a blockage as outside the rows. With the
blockages deleted in a scratch session the warning was gone. The blockage
now stops one end cap and one site short of each channel edge, and keeps
60% of the channel free (it was 50%).

============================== ========== ==========
Placement check                before     after
============================== ========== ==========
Cells not legalized            181        0
End caps outside the rows      1,560      0
============================== ========== ==========

A later floorplan showed blockages over only three of the six channels. A
channel was recognized only when its width came within 0.01 um of 10.044 um,
but snapping each macro to the site grid widens a channel by up to one site
(0.054 um). With that allowance every channel is covered, and the wide mode
after detailed placement went from 2.8 ps to 60.8 ps of slack on the same
netlist:

============================== =========== ===========
Channels blocked               3 of 6      6 of 6
============================== =========== ===========
Wide setup, global placement   58.5 ps     58.6 ps
Wide setup, detailed placement 2.8 ps      60.8 ps
Cells after placement          76,566      76,429
============================== =========== ===========

Not checked: whether the channels keep room for the hold buffers of the
macro inputs; that is seen only after the clock tree and hold repair.
