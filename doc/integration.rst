.. ============================================================================
.. integration.rst  Hand-off of the slice to the modem top
.. ============================================================================

==================================
Flint-DET Integration Notes
==================================

Flint-DET is delivered to the modem top as a hard block, ``flint_det``, of 221.13 x 147.42 um in
ASAP7. The top places it sixteen times and times it in the ``wide``, ``narrow`` and ``shift``
modes. Every view is written from the final routed database, the one that sign-off judges in all
three modes. Figures are those of run route-ninth (flow of commit 4532feb) and its sign-off
run, unless another run is named. The outline, macro rows, pin placement and grid are
given in the Flint-DET Slice Specification, section 10.

1. Hand-off Views
=================

``make views`` builds the views from the final database, running the flow up to the finish stage
if needed, and then ``flow/views.tcl`` with each corner and each mode in a session of its own. The
views are listed below.

=========================  ===================================================================
View                       Content
=========================  ===================================================================
``flint_det.gds``          Layout as streamed by the finish stage
``flint_det.lef``          Abstract: outline, signal pins, the M9 supply straps as VDD and VSS
                           pins, and the blockages of section 2
``flint_det_MODE_CORNER``  Timing model of ``wide``, ``narrow`` or ``shift`` at SS (0.63 V,
``.lib``                   100 C) or FF (0.77 V, 0 C), late arcs
``flint_det_MODE_CORNER``  The same check arcs with the early clock-to-output
``_early.lib``
``flint_det.v``            Netlist without taps, end caps and fill
``flint_det.pg.v``         Netlist with supply connections and every cell of the layout
``flint_det.spef``         Extracted parasitics, one extraction for both corners
``flint_det_wide.sdc``     Constraints of each mode as read on the final database, with the
``flint_det_narrow.sdc``   port budgets referred to the register nearest the mean clock
``flint_det_shift.sdc``    arrival
``flint_det.pins.csv``     Every signal pin with its edge, order, layer and position
=========================  ===================================================================

Every view except the GDS and the SPEF opens with a line that names ``flow/views.tcl`` and the
database it was written from.

Each model is written in a session of its own with the mode's source clock on its own pin, so
every arc hangs on that pin and carries the insertion through both muxes and the tree
(section 4). The setup and hold arcs carry the slice's 5% derates, since a top's cell derates
reach no check arc. The clock-to-output arcs carry none and are derated by the top like its own
cells. A top reads the late model with ``read_liberty -max`` and the early one with ``-min``. The
models are written without the ports' driving cell, each input at its driver's slew, with the
clock-to-output fitted at the 5 fF port load. ``rst_n`` has recovery arcs without derate.

The models have no arc on the following ports:

- ``rate_sel`` and ``test_mode``, which each mode holds constant.
- ``scan_en`` in the ``wide`` and ``narrow`` models, which hold it at 0. The ``shift`` models
  carry its setup and hold arcs on ``clk_scan``.
- ``xf_time_data[6:0]`` and ``xf_time_data[30:24]``, which reach no register, because rounding a
  time sample to 16 bits uses only bit 7 of the dropped bits.

The abstract, the pin list, the three SDC files and the twelve models are committed in ``views/``,
and sign-off's ``rebuilt`` check compares them with the ones that ``make views`` writes.

Every mode can also be timed flat, from ``flint_det.v``, ``flint_det.spef`` and the mode's SDC file.
Inside the slice and at its inputs, hold at FF is repaired to 8 ps in every mode, because flat
timing at a top can read internal hold a few picoseconds worse than the slice alone. The flow reads
the extracted parasitics before the constraints, so the port budgets count from the mean arrival
on the extracted wires, as sign-off's do, and sign-off reads +8.6 ps of hold at FF, on
``xf_spec_in_data[60]``. The top should time the slice's internal paths flat at least once before
tape-out.

2. Placement
============

The block is a macro of class ``BLOCK`` with its origin at the lower left corner of the outline.
The sixteen instances cover 0.522 mm2 before channels. Pin positions, straps and feed points are
given below in the block's own coordinates and turn with the instance. Any orientation keeps the
views valid.

The abstract blocks M1 to M8 and the threshold implant layers (``LVTN``, ``LVTP``,
``RVTN``, ``RVTP``, ``SLVTN`` and ``SLVTP``) from x = 0 to 221.13 um and y = 0 to 146.849 um. M9 is
left open, because it holds the block's supply straps, which are its VDD and VSS pins (section 6).
The top therefore routes no signal across the block below M9, and its M8 straps stop at the outline.
The blockage ends 0.571 um below the north edge, at the top of the block's highest wire, because the
abstract writer takes the extent of the block's own shapes. The block has no shape in that strip.
The top can add a routing blockage over it to keep its wires out of the outline.

The west, east and south edges carry pins at the die edge, so nothing may abut them. Each needs a
channel for the top's wiring, and the pins are listed below by edge.

=====  =====  =====  ======================  ============================================
Edge   Layer  Pins   Span (um)               Use
=====  =====  =====  ======================  ============================================
West   M4     182    y = 2.652 to 144.876    Transform engine
East   M4     79     y = 3.180 to 144.444    Decoder
South  M5     39     x = 16.188 to 197.772   Clocks, mode, reset and scan
North                None
=====  =====  =====  ======================  ============================================

The west channel needs the most room. If every one of its 182 wires turns north or south in the
channel, they take 182 vertical tracks, 8.7 um of M5 at its pitch of 0.048 um. The north edge has
no pins, so two instances can stand north edge to north edge, the upper one mirrored about its
horizontal axis (MX), with no channel between them. Such an abutment has not been checked with
DRC at a top.

Every signal pin is centred on a track of the pattern with offset 0.012 um and pitch 0.048 um from
the block's origin, in y on the west and east edges (M4) and in x on the south edge (M5). An
origin on a multiple of 0.048 um in both axes keeps every pin on the top's tracks of that pattern.
The M9 straps repeat every 5.4 um, so a top grid of the same pitch lands alike on instances of the
same orientation whose x origins differ by a multiple of 5.4 um. Origins on multiples of 10.8 um
in x meet both conditions. A mirrored instance (MY or R180) moves its straps to the mirrored
positions.

3. Pin Order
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

The tables were checked against ``flint_det.pins.csv`` of route-ninth, which ``make views`` writes
from the database, where the pins are fixed at the floorplan stage. ``scan_out[7]`` stands between
``rst_n`` and ``rate_sel``, inside the group of clock entry pins.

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
``rst_n``       Shared with the transform engine and the decoder (section 5)
``scan_en``     Timed as a scan port in ``shift``, 40% of the ``clk_scan`` period outside the
                slice, and held at 0 in ``wide`` and ``narrow``
==============  ===================================================================================

The clocks enter at the middle of the south edge, where the rate mux, the test mux and their
synchronizers are fixed in the clock entry gap just above the pins. ``clk_wide`` and
``clk_narrow`` stand on either side of the die's centre line (x = 110.565 um), and inside the
slice their branches reach the rate mux within 0.1 ps of each other
(``scripts/clock_targets.tcl``). The top routes the clocks to the pins from the south.

The port budgets count from the mean clock arrival at the slice's port registers. The top's tree
must therefore clock the neighbours' port registers at the arrival of the source clock at the
slice's pin plus that mean. The mean arrivals at the 317 port registers, as sign-off's
``clocks`` check gave them, are listed below.

==========  ==========================  =========  =========  =========
Mode        Source pin                  SS (ps)    TT (ps)    FF (ps)
==========  ==========================  =========  =========  =========
wide        ``clk_wide``                294.7      228.6      194.4
narrow      ``clk_narrow``              292.7      227.2      193.2
shift       ``clk_scan``                249.5      195.6      168.1
==========  ==========================  =========  =========  =========

One tree inside the slice serves both rates, so the top must match ``clk_wide`` and
``clk_narrow`` each in its own mode, from its source to the sixteen slice pins and to the
neighbours' port registers. An error on one of them costs the port budgets of that mode only. A
tool that balances on the model's clock tree path should be given the mean above. In the wide
model at SS the ``clk_wide`` pin carries a minimum path of 31.7 ps and a maximum of
307.2 ps for a rising edge, and neither is the mean.

5. Neighbour Rules
==================

The transform engine and the decoder must follow the handshakes, credits and reset behaviour of
the Flint-DET Interface Specification. Both credit counts start from fixed presets after every
reset, with no credit pulses to set them up (Interface Specification, section 2). The presets are
listed below for each slice.

===========  ====================  =======  ====================================================
Port         Credits held by       Preset   The decoder must
===========  ====================  =======  ====================================================
dec_ext      Slice                 16       Have room for 16 extrinsic beats of the slice from
                                            the end of reset
dec_apr      Decoder               4        Send at most 4 a priori beats before the slice
                                            returns its first credit
===========  ====================  =======  ====================================================

``rst_n`` is shared by the slices, the transform engine and the decoder. The top holds it low for at
least the longest minimum of the three, where the slice's minimum is that of the Slice
Specification, section 9.6. While ``rst_n`` is low, and until ``clk_core`` runs after its release,
every ready, valid and credit output of the slice is low. ``clk_core`` starts only if the source
clock that ``rate_sel`` and ``test_mode`` select is running, and section 9.5 gives the first edge at
which a port can take a transfer. ``test_mode`` may change only while ``rst_n`` is low or while the
slice is idle as section 9.4 defines it, and ``rst_n`` stays high during shift.

The neighbours change rate together with the slices. Each counts edges from the change of
``rate_sel`` at its own pin, on the same source clocks, and must meet the five items of the Slice
Specification, section 9.8. A neighbour that synchronizes ``rate_sel`` in two flops and runs the
quiet sequence of section 9.7 meets every item, with four edges of margin before the switch and
five after. A difference in the time at which ``rate_sel`` reaches a slice and its neighbours
shifts their edge counts against each other, and each edge of it uses one edge of those
margins.

6. Power Feed
=============

The block's VDD and VSS pins are its M9 straps, 1.7 um wide, which run over the full core height
(y = 2.151 to 145.269 um). Their left edges stand at x = 8.01 + 5.4 k um for VDD (k = 0 to 38) and
x = 5.31 + 5.4 k um for VSS (k = 0 to 39), 1.0 um apart. The M8 straps below them follow the same
pattern across the core width. The top's grid meets the block by M9 straps laid over these straps.

The static drop of the slice is judged with the block fed at 15 points a rail on a 43.2 um grid,
every eighth strap, at crossings of same-rail M8 and M9 straps: VDD at x = 8.86 + 43.2 i um,
y = 30.46, 73.66 and 116.86 um, and VSS at x = 27.76 + 43.2 i um, y = 27.76, 70.96 and 114.16 um,
with i = 0 to 4. The top's grid must feed the block at least at those points. Each slice draws
134 mA from each rail on the workload at SS (84.5 mW at 0.63 V, section 7).

7. IR-Drop Share
================

Static IR drop adds up over the levels, so the top and the slice share it. The slice takes 3% of
each rail (18.9 mV at 0.63 V), measured from the feed points of section 6 to every cell and macro.
The drop of the top's own grid and bumps down to those points is the top's budget, on top of that.

The sign-off run took the power of the workload in the wide mode at SS, with
extracted parasitics. For every macro it took both the Liberty power of the macro on the workload
and the specification's 1.5 mW at 800 MHz, which ``power.macro_mw`` in
``signoff/flint_det.limits.toml`` adds to each instance. Each macro therefore drew 3.78 to 3.80 mW
in the IR analysis. The power is listed below.

==========================================  ============
Part                                        Power (mW)
==========================================  ============
Standard cells, Liberty                     23.84
Macros, Liberty (2.28 to 2.30 each)         36.61
Macros, 1.5 mW each (16)                    24.00
Total                                       84.45
==========================================  ============

With ideal supplies at the feed points of section 6 the run read the drop listed below.

=====  ==========  ==========  ==========================================================
Rail   Drop (%)    Drop (mV)   Worst point
=====  ==========  ==========  ==========================================================
VDD    2.02        12.7        ``u_eq_store.bank[3]`` macro, (112.688, 133.920) um
VSS    2.10        13.2        ``u_eq_store.bank[1]`` macro, (95.948, 133.536) um
=====  ==========  ==========  ==========================================================

8. Estimates
============

The figures below rest on models rather than on measurement, and are estimates.

- The fakeram macros have a typical timing view only. It is used at both corners with a derate of
  10% either way, so every internal path through a macro is an estimate. No port path passes a
  macro, because every port is registered at the block edge, so the timing models do not depend
  on the macro views.
- The macros' power is their typical Liberty view (0.7 V, 25 C) used at SS, plus the
  specification's 1.5 mW each. The power and the IR drop of section 7 rest on both.
- The activity comes from a simulation without cell delays, so glitch power is left out.
- The macros ship no layout, so their cells in the GDS are empty, and DRC and LVS see only their
  abstracts. The DRC deck ran on 69 of the die's 345 windows, as sign-off draws them.

``make check-views`` reads the views back. The abstract and the twelve models hold the 300 ports
of the pin list, and each mode's SDC reads without a warning and gives the final reports' worst
setup and hold at both corners to 0.1 ps. ``make compare-models`` timed every model and the
netlist with its SPEF at a top of one instance, against a tolerance of 3 ps
(runs/model-compare.rst). Every port group lay within 0.3 ps in every mode and at both corners. No top-level router has read the abstract, and the
models have not been compared with flat timing of sixteen instances.

9. Changes from Release 1.1 to 1.2
==================================

Release 1.2 is a new layout of the slice on the outline, macro rows, pins and power grid of
release 1.1. It changes the function at two ports and the timing of one pin, as listed below.

==========================  ===================================================================
Port or pin                 Change in 1.2
==========================  ===================================================================
``dec_ext``                 In second-pass extrinsic values the step's own a priori cost cancels
                            (Flint-DET Slice Specification, sections 4.2 and 4.5), and the
                            last step of a rail leaves while both slots wait at a turnaround
                            for a priori values (section 5.3)
``xf_spec_in_ready``        Low ahead of every header beat while both received buffers are held
                            (Flint-DET Interface Specification, section 3)
``scan_en``                 Timed in ``shift`` at 40% of the ``clk_scan`` period, with setup
                            and hold arcs in the ``shift`` models (section 1)
==========================  ===================================================================

Every view is new, from the new database, and the views of 1.1 stay in ``views/1.1/``. The pin
list is that of 1.1 pin for pin, so the top keeps its placement and pin access. The SDC views
refer the port budgets to ``u_chan_est.imag_sum_q[16]_reg/CLK``, the register nearest the mean clock arrival on the
extracted wires. The clock tree is new: the insertion delay is 320.4 ps from ``clk_wide`` and 318.6 ps from
``clk_narrow``, against 324.9 / 322.9 ps in 1.1, and the skew 36.1 ps against 53.4 ps, so the
top balances its tree again to the mean arrivals of section 4. Hold at FF inside the slice and at
its inputs is at least +8.6 ps in every mode, against +9.8 ps in 1.1.
