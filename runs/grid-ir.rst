.. ============================================================================
.. grid-ir.rst  Static IR drop of grid candidates on the placed block
.. ============================================================================

Grid and IR drop
================

Each candidate grid was built anew on the placed database of route-third
(``6_detail_place.odb``) and solved as sign-off's ``ir`` check solves it:
the same instance powers (from that run's power check), the same layer
resistances (0.401 ohm per square on M7 to M9) and the fifteen feed points
of each rail as the only sources. Instances that the tree and repair add
after placement carry no power here, so the block draws 79.7 mW against
sign-off's 84.2 mW; routed figures may lie up to about 5% above these.
Rebuilding the old grid gave VDD 4.57% and VSS 11.79% against sign-off's
4.64% and 12.31%.

================  =========================================  ======  ======
Try               M7 / M8 / M9                               VDD %   VSS %
================  =========================================  ======  ======
base              0.544 / 1.6 / 1.6 um every 21.6 um,        4.57    11.79
                  VSS points at the VDD M8 straps' y
points            the same grid, VSS points on VSS crossings 4.57    4.55
c0                M7 every 10.8 um; M8, M9 2.0 um every 10.8 2.56    2.67
t2                c0 with a 4 um M9, M7 every 21.6 um        2.30    2.42
t5 (taken)        M7 every 10.8 um; M8, M9 1.7 um every 5.4  2.03    2.11
t6                t5 with M7 every 5.4 um                    1.79    1.89
================  =========================================  ======  ======

A 4 um M9 (1.69% and 1.73% with t5's other layers) breaks the deck's
M9.W.5 rule (at most 2 um), so M8 and M9 stay at 1.7 um with the 1.0 um
spacing that straps over 1 um wide need.

The 16 macros draw 60.6 of the 84.2 mW, about 13 times the logic's power
density, and every worst point lies on the equalizer stores in the north
row (36 mA over about 60 x 43 um). With t5 the map reads 12 to 13 mV on
that cluster, 6 to 7 mV around it and at most 8 mV over the logic. With
M8 and M9 set to no resistance the drop on the cluster fell from 16.1 to
5.9 mV, so the upper mesh held most of it; the rest lies in the M5 straps,
the vias and the macros' M4 bars.

Not checked here: the drop on the new floorplan (the 128x64 stacks now
stand 2.16 um apart) and the deck's via rules on twice the M7 to M8 via
arrays. Sign-off on the next routed run measures both.
