.. ============================================================================
.. signoff-route-third.rst  Sign-off reading of the route-third database
.. ============================================================================

Sign-off on route-third
=======================

``signoff run signoff/flint_det.toml -D build=build/backend/v4`` on the
database of run route-third (flow of commit 2b6c2a5). The folder held no
synthesized netlist, so size, equiv and one gatesim item stopped with::

    error run: files.synth: there is no file build/backend/v4/1_synth.v

Of the rest, the clock port buffers and the source-clock trees pass, so
both pending rows were removed. What the run showed:

======================= ================================================
Check                   Reading
======================= ================================================
slack setup wide SS     -3.6 ps, 6 of 14,910 endpoints, TNS 17.6 ps
                        (``u_fwd.shift7[1]_reg`` to ``u_fwd.alpha[28]_reg``)
slack hold FF           -0.5 ps, ``scan_in[7]`` to a scan input, all modes
electrical slew         142 pins over 0.32 ns at SS, worst 1.33 ns
ir VDD / VSS            4.64% / 12.3%
routing                 the three M4 markers at the equalizer stack seams
rtl                     229 registers differ (as on route-first)
======================= ================================================

The slew misses are not on ``rst_n``, as the first reading assumed: its
buffered net has 15 loads within 24 um of the clock entry. Of the pins
over, 99 hang on two tie cells, since synthesis mapped every constant to
one ``TIELOx1`` (71 pins) and one ``TIEHIx1`` (42 pins) spread over the
die: the asynchronous set pins of the credit flops, the test pins of the
four mux clock gates and the first stages of the reset synchronizers. The
rest are a few gates with long wires after routing.

The VSS drop was the placement of the feed points: they stood at the y of
the VDD M8 straps, so each VSS feed ran 17 um along one 1.6 um M9 strap
(11 mA through one segment) before it met a VSS M8 strap. The drop map
showed an even 45 mV over the whole die on top of the mesh drop. On VDD,
whose points lie on VDD crossings, the mesh itself gave 10 to 29 mV,
worst under the north macro row.

Changes taken from this run: one tie cell per constant pin, the VSS
points moved to VSS crossings, M7 to M9 at half the pitch and M8 and M9
at 2 um, and a gap between stacked macros.
