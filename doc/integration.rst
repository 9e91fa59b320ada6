.. ============================================================================
.. integration.rst  Hand-off of the slice to the modem top
.. ============================================================================

==================================
Flint-DET Integration Notes
==================================

Flint-DET is delivered to the modem top as a hard block, ``flint_det``, of 221.13 x 147.42 um in
ASAP7, placed sixteen times. The top sees it through the views listed below, which are all written
from the final routed database, the one that sign-off judges in all three modes. The outline,
macro rows, pin placement and grid are given in the Flint-DET Slice Specification, section 10.

1. Hand-off Views
=================

``make views`` builds the views into ``build/flint_det/views/``. It runs the flow up to the finish
stage if needed, and then ``flow/views.tcl`` on the final database, each Liberty corner and each
mode in a session of its own. The files are listed below.

=========================  ===================================================================
File                       Content
=========================  ===================================================================
``flint_det.gds``          Layout as streamed by the finish stage
``flint_det.lef``          Abstract: outline, pins, and a blockage over the whole outline on
                           M1 to M8 and the threshold implant layers
``flint_det_SS.lib``       Timing model at SS (0.63 V, 100 C), wide mode
``flint_det_FF.lib``       Timing model at FF, wide mode
``flint_det.v``            Netlist without taps, end caps and fill
``flint_det.pg.v``         Netlist with supply connections and every cell of the layout
``flint_det.spef``         Extracted parasitics, one extraction for both corners
``flint_det_wide.sdc``     Constraints of the mode as read on the final database, one file
``flint_det_narrow.sdc``   for each mode, with the port budgets referred to the register
``flint_det_shift.sdc``    nearest the mean clock arrival
``flint_det.pins.csv``     Every signal pin with its edge, order, layer and position
=========================  ===================================================================

Every view except the GDS and the SPEF opens with a line that names ``flow/views.tcl`` and the
database it was written from. The M9 blockage that the abstract writer puts over the block is
taken out again, because M9 holds nothing but the supply straps, which are the block's pins.

The timing models are written from the wide mode's constraints without the ports' driving cell,
which the model writer would count into every arc. The writer ties each arc to the port of its
clock, so ``clk_core`` is modelled on the ``clk_wide`` pin. Its setup, hold and clock-to-output
arcs therefore include the slice's insertion delay, and the pin's clock tree path gives that delay
to the top's tree. The models carry no derate, so the top applies its own OCV derate to them.

The following ports have no arc in the models:

- ``rate_sel``, ``test_mode`` and ``rst_n``, which are asynchronous and bounded by a maximum delay
  of one ``clk_wide`` period in the SDC files.
- ``scan_en``, which is held low in the wide mode.
- ``xf_time_data[6:0]`` and ``xf_time_data[30:24]``, which reach no register, because rounding a
  time sample to 16 bits uses only bit 7 of the dropped bits.
- ``clk_narrow`` and ``clk_scan`` apart from their clock tree path to their own synchronizers.

The narrow and shift modes have no model. The top times them flat, from ``flint_det.v``,
``flint_det.spef`` and the mode's SDC file.

Inside the slice, hold at FF is repaired to 8 ps in every mode (8.1 ps in run route-sixth),
because flat timing at a top can read internal hold a few picoseconds worse than the slice alone.
The top should time the slice's internal paths flat at least once before tape-out.

2. Pin Order
============

Every signal pin is a 0.024 x 0.24 um shape at the die edge. The pins of the west and east edges
are listed below from north to south, with the y position of the first and last pin and the mean
pitch. Within each group the order is valid, ready, data from the highest bit down to bit 0, and
credit.

=====  =====  ============  =====  ===================  ===================  =========
Edge   Order  Group         Pins   First (y um)         Last (y um)          Pitch um
=====  =====  ============  =====  ===================  ===================  =========
West   1      xf_spec_in    66     valid, 144.876       data[0], 97.932      0.722
West   67     xf_spec_out   66     valid, 97.212        data[0], 50.220      0.723
West   133    xf_time       50     valid, 49.404        data[0], 2.652       0.954
East   1      dec_ext       44     valid, 144.444       credit, 74.508       1.626
East   45     dec_apr       35     valid, 72.684        credit, 3.180        2.044
=====  =====  ============  =====  ===================  ===================  =========

The west pins are on M4 at x = 0.12 um and the east pins on M4 at x = 221.01 um. The south edge
holds 39 pins on M5 at y = 0.12 um. The clock, mode and reset pins are listed below from west to
east.

=====  ============  ==========
Order  Pin           x (um)
=====  ============  ==========
16     rst_n         107.580
18     rate_sel      108.780
19     clk_wide      109.980
20     clk_narrow    111.180
21     clk_scan      112.380
22     test_mode     113.580
23     scan_en       114.780
=====  ============  ==========

The scan pins are listed below by chain. The order counts every south pin from the west.

=====  =============  ==============  ==============  ===============
Chain  scan_in order  scan_in x (um)  scan_out order  scan_out x (um)
=====  =============  ==============  ==============  ===============
0      1              16.188          2               18.588
1      3              28.140          4               30.540
2      5              40.092          6               42.492
3      7              52.044          8               54.444
4      9              63.996          10              66.348
5      11             75.900          12              78.300
6      13             87.852          14              90.252
7      15             105.804         17              108.156
8      24             117.756         25              120.108
9      26             123.708         27              126.108
10     28             135.660         29              138.060
11     30             147.612         31              149.964
12     32             159.564         33              161.916
13     34             171.468         35              173.868
14     36             183.420         37              185.820
15     38             195.372         39              197.772
=====  =============  ==============  ==============  ===============

The tables were checked against ``flint_det.pins.csv`` as ``make views`` writes it from the
database, where the pins are fixed at the floorplan stage. ``scan_out[7]`` stands between ``rst_n``
and ``rate_sel``, inside the group of clock entry pins. The north edge has no pins.

3. Neighbour Rules
==================

The transform engine and the decoder must follow the handshakes, credits and reset behaviour of
the Flint-DET Interface Specification, and the rule for the neighbours around a rate change in the
Flint-DET Slice Specification, section 9.8. They change rate together with the slice.

4. Clocks and Modes
===================

The top must provide the signals listed below at the south pins. The modes and their pin values
are given in the Flint-DET Slice Specification, section 9.4.

==============  ===================================================================================
Pin             Source and requirement
==============  ===================================================================================
``clk_wide``    Synthesizer output A, 800 MHz, locked to the symbol rate of the 2 GHz channel
``clk_narrow``  Synthesizer output B, 500 MHz, for the 1.25 GHz channel, asynchronous to
                ``clk_wide``
``clk_scan``    Test controller, 100 MHz, in ``shift`` only
``rate_sel``    Asynchronous, held for the time given in the specification, section 9.2, with both
                rate clocks running during a change
``test_mode``   Asynchronous, changed only as section 9.4 of the specification allows
``rst_n``       Shared with the transform engine and the decoder, low for at least the minimum of
                section 9.6 of the specification
``scan_en``     Timed as a scan port, 40% of the active clock outside the slice
==============  ===================================================================================

The port budgets count from the mean clock arrival at the slice's registers, about 300 ps after
the edge at ``clk_wide`` at SS. The top's tree must therefore clock the neighbours' port registers
at that arrival, as the clock tree path of the ``clk_wide`` pin in the timing model gives it.
``clk_wide`` and ``clk_narrow`` must each arrive at the slice in step with the neighbours in its
own mode, because the one tree inside the slice serves both rates.

5. Power Feed
=============

The block's VDD and VSS pins are its M9 straps, 1.7 um wide, which run over the full core height
(y = 2.151 to 145.269 um). Their left edges stand at x = 8.01 + 5.4 k um for VDD (k = 0 to 38) and
x = 5.31 + 5.4 k um for VSS (k = 0 to 39), 1.0 um apart. The M8 straps below them follow the same
pattern across the core width. The top's grid meets the block by M9 straps laid over these straps.
M1 to M8 are blocked over the whole outline, so the top's M8 straps stop at the block's edge.

The static drop of the slice is judged with the block fed at 15 points a rail on a 43.2 um grid,
every eighth strap, at crossings of same-rail M8 and M9 straps: VDD at x = 8.86 + 43.2 i um,
y = 30.46, 73.66 and 116.86 um, and VSS at x = 27.76 + 43.2 i um, y = 27.76, 70.96 and 114.16 um,
with i = 0 to 4. The top's grid must feed the block at least at those points.

6. IR-Drop Share
================

Static IR drop adds up over the levels, so the top and the slice share it. The slice takes 3% of
each rail (18.9 mV at 0.63 V), measured from the feed points of section 5 to every cell and macro.
The drop of the top's own grid and bumps down to those points is the top's budget, on top of that.

The sign-off run of route-sixth took the power of the workload in the wide mode at SS, with
extracted parasitics. For every macro it took both the Liberty power of the macro on the workload
and the specification's 1.5 mW at 800 MHz, which ``power.macro_mw`` in
``signoff/flint_det.limits.toml`` adds to each instance. Each macro therefore drew 3.78 to 3.80 mW
in the IR analysis. The power is listed below.

==========================================  ============
Part                                        Power (mW)
==========================================  ============
Standard cells, Liberty                     23.65
Macros, Liberty (2.28 to 2.30 each)         36.61
Macros, 1.5 mW each (16)                    24.00
Total                                       84.26
==========================================  ============

With ideal supplies at the feed points of section 5 the run read the drop listed below.

=====  ==========  ==========  ==========================================================
Rail   Drop (%)    Drop (mV)   Worst point
=====  ==========  ==========  ==========================================================
VDD    2.02        12.7        ``u_eq_store.bank[3]`` macro, (112.688, 133.920) um
VSS    2.10        13.2        ``u_eq_store.bank[1]`` macro, (95.948, 133.536) um
=====  ==========  ==========  ==========================================================

7. Estimates
============

The fakeram macros have a typical timing view only. It is used at both corners with a derate of
10% either way, so every internal path through a macro is an estimate. No port path passes a macro,
because every port is registered at the block edge, so the timing models do not depend on the
macro views. The macros ship no layout, so their cells in the GDS are empty, and the layout checks
see only their abstracts. The macros' power in the IR-drop analysis is their typical Liberty view
(0.7 V, 25 C) used at SS, plus the specification's 1.5 mW each, not a measurement.

The views of run route-sixth were written from its final database by ``make views``, with the
copies of its GDS and SPEF. ``make check-views`` read them back: the abstract and both timing
models hold the 300 ports of the pin list, and each mode's SDC reads without a warning and gives
the final reports' worst setup and hold at both corners to 0.1 ps. The timing models have not been
compared with flat timing of the netlist at a top.
