.. ============================================================================
.. model-compare.rst  Timing models against the netlist at a top
.. ============================================================================

Timing Models Against the Netlist
=================================

The modem top times the slice in all three modes, so ``make views`` now writes a timing model
for every mode at SS and at FF, each in an OpenROAD session of its own, and an early twin of
each for the top's ``read_liberty -min`` (``flow/views.tcl``). ``make compare-models`` times a
top with each model, and the final netlist with its SPEF as its own top, in OpenSTA under the
same port context, and compares the worst setup and hold slack of every port group. The views
were written from the final database of run route-sixth, in a copy of its build folder, by
``flow/views.tcl`` of commit a05bd3e.

1. Port Context
===============

Both views get the same context, taken from the slice's constraints: the mode's source clock at
its pin with the mode's period and uncertainty, the mode's pin values on ``rate_sel``,
``test_mode`` and ``scan_en``, ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every port,
5% derates on cells and wires, and the port budgets of the specification counted from the mean
clock arrival at the slice's registers. That arrival is measured on the netlist (295.4 ps for
``clk_wide`` at SS) and given to the model as a number, since the model has no registers.

Timed this way, the netlist's internal worst slack equals the final reports' own (20.30 ps setup
in ``wide`` at SS, 32.59 ps hold at SS and 8.05 ps hold at FF in every mode).

2. Tolerance
============

A model may differ from the netlist by 3 ps in any group's worst slack. The slice repairs hold
at FF to 8 ps so that a top can lose some of it, and flat timing at a top has read hold inside
a block 4 to 6 ps worse than the block alone (run route-sixth). An error of the model must fit
in what that leaves of the 8 ps, which is 3 ps beside a loss of 5 ps, the middle of the range.
The model holds each port net as one capacitance behind the top's driver, which costs up to
2.4 ps on the longest port net (``xf_time_valid``, 4.4 fF).

3. Cause and Fix
================

``write_timing_model`` sets the port delays, port loads and derates aside and keeps only the
latest clock-to-output. The route-sixth models therefore had check arcs without derates, which
a top cannot add since its derates reach no check arc, and the late clock-to-output served for
hold too, although the kit's pin capacitance ranges make early paths up to 35 ps shorter at SS.
Both made the models optimistic, by up to 46 ps of setup and 18 ps of hold at the inputs and
19 ps of hold at the outputs (table below).

Each model session now times the check arcs again with the derates and writes them over the
writer's values, after the same timing without derates has given the writer's values back
within 0.05 ps (0.00 ps in every session). The clock-to-output tables are fitted to the late and early arrivals at the 5 fF port
load, and the early tables go to the ``_early`` model. The writer counts a port's driving cell
into every arc, so each input takes the early and late slews of its driver instead, and the
driving cell is cleared. The lines of the session for ``wide`` at SS::

    Check arcs timed as the writer did: within 0.00 ps of the model
    Check arcs of 152 inputs: changed by up to +39.2 ps
    Clock-to-output of 127 outputs: late moved by up to +2.0 ps, early by up to -34.7 ps
    View: build/views_dev/views/flint_det_wide_SS.lib
    View: build/views_dev/views/flint_det_wide_SS_early.lib

The netlist is timed as its own top rather than as an instance. Under an instance path the
SPEF's port nodes name no port, and the 300 port nets lost their wires (the first comparisons
read up to 11 ps of difference on the longest of them). As its own top, only the 14
``xf_time_data`` bits that reach no register are unannotated.

The largest difference of any group in ``wide`` is given below for the route-sixth models and
the new ones.

=========================  ==========  ==========  ==========  ==========
Models                     Setup, SS   Hold, SS    Setup, FF   Hold, FF
=========================  ==========  ==========  ==========  ==========
route-sixth (wide only)    +46.3 ps    +18.6 ps    +25.3 ps    +11.6 ps
this commit                -1.5 ps     +0.6 ps     -1.0 ps     +0.1 ps
=========================  ==========  ==========  ==========  ==========

A positive difference is a model more optimistic than the netlist.

4. Result
=========

The commands, run on the copy of route-sixth's build folder ``build/views_dev``, were those of
``make views`` and ``make compare-models`` (one OpenROAD session for each model, one OpenSTA
session for each view, mode and corner)::

    PASS=liberty MODE=$mode CORNER=$corner VIEWS_DIR=build/views_dev/views VIEWS_SOURCE=final openroad -no_init -exit flow/views.tcl
    PASS=$view MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/compare_models.tcl
    PASS=compare sta -no_init -no_splash -exit scripts/compare_models.tcl

The comparison printed the table below. The last column is the largest difference of any
single port of the group, which the verdict does not use.

::

    verdict mode    corner group     check   netlist     model    diff port_diff
    PASS    wide    SS     xf_in     setup      61.3      59.9    -1.5       1.5
    PASS    wide    SS     xf_in     hold       64.6      64.9    +0.3       2.4
    PASS    wide    SS     xf_out    setup     218.7     218.7    -0.0       0.0
    PASS    wide    SS     xf_out    hold       77.7      78.0    +0.2       0.2
    PASS    wide    SS     dec_in    setup     198.6     198.8    +0.2       0.2
    PASS    wide    SS     dec_in    hold       66.7      67.0    +0.3       0.3
    PASS    wide    SS     dec_out   setup     111.0     111.0    -0.0       0.0
    PASS    wide    SS     dec_out   hold       98.9      99.2    +0.2       0.3
    PASS    wide    SS     scan_in   setup     512.9     513.0    +0.2       0.3
    PASS    wide    SS     scan_in   hold       67.1      67.7    +0.6       0.7
    PASS    wide    SS     scan_out  setup     416.9     416.9    -0.0       0.0
    PASS    wide    SS     scan_out  hold       82.2      82.4    +0.2       0.3
    PASS    wide    FF     xf_in     setup     328.3     327.3    -1.0       1.0
    PASS    wide    FF     xf_in     hold       19.4      19.5    +0.1       1.5
    PASS    wide    FF     xf_out    setup     408.2     408.2    -0.0       0.0
    PASS    wide    FF     xf_out    hold       36.9      37.0    +0.1       0.1
    PASS    wide    FF     dec_in    setup     301.9     302.0    +0.1       0.1
    PASS    wide    FF     dec_in    hold       25.9      26.0    +0.1       0.1
    PASS    wide    FF     dec_out   setup     245.1     245.0    -0.0       0.0
    PASS    wide    FF     dec_out   hold       43.5      43.6    +0.1       0.1
    PASS    wide    FF     scan_in   setup     612.2     611.9    -0.3       0.4
    PASS    wide    FF     scan_in   hold       22.4      22.5    +0.1       0.5
    PASS    wide    FF     scan_out  setup     558.5     558.4    -0.0       0.0
    PASS    wide    FF     scan_out  hold       36.5      36.5    +0.1       0.1
    PASS    narrow  SS     xf_in     setup     451.3     449.8    -1.5       1.5
    PASS    narrow  SS     xf_in     hold       64.5      64.8    +0.3       2.4
    PASS    narrow  SS     xf_out    setup     608.6     608.6    -0.0       0.0
    PASS    narrow  SS     xf_out    hold       77.6      77.9    +0.3       0.3
    PASS    narrow  SS     dec_in    setup     438.5     438.7    +0.2       0.2
    PASS    narrow  SS     dec_in    hold       66.6      66.9    +0.3       0.3
    PASS    narrow  SS     dec_out   setup     350.9     350.9    -0.0       0.0
    PASS    narrow  SS     dec_out   hold       98.8      99.1    +0.3       0.3
    PASS    narrow  SS     scan_in   setup     940.3     940.4    +0.2       0.3
    PASS    narrow  SS     scan_in   hold       67.1      67.6    +0.6       0.7
    PASS    narrow  SS     scan_out  setup     844.3     844.3    -0.0       0.0
    PASS    narrow  SS     scan_out  hold       82.1      82.3    +0.3       0.3
    PASS    narrow  FF     xf_in     setup     718.2     717.2    -1.0       1.0
    PASS    narrow  FF     xf_in     hold       19.3      19.4    +0.1       1.5
    PASS    narrow  FF     xf_out    setup     798.2     798.2    -0.0       0.0
    PASS    narrow  FF     xf_out    hold       36.8      36.9    +0.1       0.1
    PASS    narrow  FF     dec_in    setup     541.9     541.9    +0.1       0.1
    PASS    narrow  FF     dec_in    hold       25.8      25.9    +0.1       0.1
    PASS    narrow  FF     dec_out   setup     485.0     485.0    -0.0       0.0
    PASS    narrow  FF     dec_out   hold       43.4      43.5    +0.1       0.1
    PASS    narrow  FF     scan_in   setup    1039.7    1039.4    -0.3       0.4
    PASS    narrow  FF     scan_in   hold       22.3      22.4    +0.1       0.5
    PASS    narrow  FF     scan_out  setup     985.9     985.9    -0.0       0.0
    PASS    narrow  FF     scan_out  hold       36.4      36.5    +0.1       0.1
    PASS    shift   SS     xf_in     setup    4614.9    4613.4    -1.5       1.5
    PASS    shift   SS     xf_in     hold       68.4      68.7    +0.3       2.4
    PASS    shift   SS     xf_out    setup    4772.5    4772.5    -0.0       0.0
    PASS    shift   SS     xf_out    hold       81.3      81.5    +0.3       0.3
    PASS    shift   SS     dec_in    setup    3002.1    3002.3    +0.2       0.2
    PASS    shift   SS     dec_in    hold       70.5      70.8    +0.3       0.3
    PASS    shift   SS     dec_out   setup    2914.8    2914.7    -0.0       0.0
    PASS    shift   SS     dec_out   hold      102.4     102.7    +0.3       0.3
    PASS    shift   SS     scan_in   setup    5503.9    5504.1    +0.2       0.3
    PASS    shift   SS     scan_in   hold       70.9      71.5    +0.6       0.7
    PASS    shift   SS     scan_out  setup    5408.2    5408.2    -0.0       0.0
    PASS    shift   SS     scan_out  hold       85.7      86.0    +0.3       0.3
    PASS    shift   FF     xf_in     setup    4880.2    4879.2    -1.0       1.0
    PASS    shift   FF     xf_in     hold       21.4      21.5    +0.1       1.5
    PASS    shift   FF     xf_out    setup    4960.3    4960.3    -0.0       0.0
    PASS    shift   FF     xf_out    hold       38.8      38.9    +0.1       0.1
    PASS    shift   FF     dec_in    setup    3103.8    3103.9    +0.1       0.1
    PASS    shift   FF     dec_in    hold       27.9      28.0    +0.1       0.1
    PASS    shift   FF     dec_out   setup    3047.1    3047.1    -0.0       0.0
    PASS    shift   FF     dec_out   hold       45.4      45.5    +0.1       0.1
    PASS    shift   FF     scan_in   setup    5601.6    5601.3    -0.3       0.4
    PASS    shift   FF     scan_in   hold       24.4      24.5    +0.1       0.5
    PASS    shift   FF     scan_out  setup    5548.0    5548.0    -0.0       0.0
    PASS    shift   FF     scan_out  hold       38.3      38.4    +0.1       0.1
    Models: every group within 3.0 ps of the netlist

5. Failing Inputs
=================

The comparison was run once with the ``wide`` model at SS timed as ``narrow``. Its arcs sit on
``clk_wide``, which has no clock in that context, so no port was timed, and every group of
``narrow`` at SS failed::

    FAIL    narrow  SS     xf_in     setup     451.3      none       -       Inf
    ...
    FAIL    narrow  SS     scan_out  hold       82.1      none       -       Inf
    Models: 12 comparisons failed, tolerance 3.0 ps

The route-sixth models, timed in ``wide``, failed all 24 comparisons of that mode (section 3).

``scripts/check_views.tcl`` was run once on a folder whose ``wide`` models were the ``narrow``
ones with the library renamed, and failed 8 checks, two for each of the four files::

    FAIL    arcs on clk_wide       setup and hold on 0 of 152 inputs, clock-to-output on 0 of 127 outputs, 431 on another clock: ...
    FAIL    insertion              clk_wide 36.0 ps, other clock pins at most 353.2 ps
    Views: 8 checks failed

With the files merely renamed, it failed on the library names instead (8 of 12 files not found).

6. Not Checked
==============

The comparison uses the specification's driver and load at every port and no wire at the top.
A top's own wires and drivers are not modelled, and the models carry no internal path, so the
slice's internal paths at a top are still timed flat. The recovery arcs of ``rst_n`` keep the
writer's values without derates, because its paths are bounded by a maximum delay. The make
targets were not run on ``build/flint_det``. The sessions above were started by hand with 4
threads, and ``make -n`` showed the same commands.

5. Route-seventh
================

``make views``, ``make check-views``, ``make compare-models`` and ``make views-commit`` ran on
the build folder of run route-seventh (the floorplan without the north strip), with the flow of
commit 92c37e5 for the views. ``views/`` holds the views written there, and sign-off's ``rebuilt``
check passed on them (``PASS  rebuilt      17 of 17 items passed``). The comparison printed::

    PASS=compare sta -no_init -no_splash -threads 8 -exit scripts/compare_models.tcl 2>&1 | tee build/flint_det/logs/compare-models.log
    verdict mode    corner group     check   netlist     model    diff port_diff
    PASS    wide    SS     xf_in     setup     150.4     148.5    -1.9       1.9
    PASS    wide    SS     xf_in     hold       29.9      30.2    +0.3       2.5
    PASS    wide    SS     xf_out    setup     286.8     286.8    -0.0       0.0
    PASS    wide    SS     xf_out    hold       78.4      78.7    +0.3       0.3
    PASS    wide    SS     dec_in    setup     232.0     232.2    +0.2       0.2
    PASS    wide    SS     dec_in    hold       45.1      45.4    +0.3       0.3
    PASS    wide    SS     dec_out   setup      98.9      98.9    -0.0       0.0
    PASS    wide    SS     dec_out   hold       79.9      80.2    +0.3       0.3
    PASS    wide    SS     scan_in   setup     537.3     537.5    +0.2       0.5
    PASS    wide    SS     scan_in   hold       25.2      25.7    +0.5       1.0
    PASS    wide    SS     scan_out  setup     430.0     430.0    -0.0       0.0
    PASS    wide    SS     scan_out  hold       80.8      81.0    +0.3       0.3
    PASS    wide    FF     xf_in     setup     376.3     374.6    -1.7       1.7
    PASS    wide    FF     xf_in     hold        9.2       9.4    +0.1       1.7
    PASS    wide    FF     xf_out    setup     433.5     433.5    -0.0       0.0
    PASS    wide    FF     xf_out    hold       33.5      33.6    +0.1       0.1
    PASS    wide    FF     dec_in    setup     316.4     316.5    +0.1       0.1
    PASS    wide    FF     dec_in    hold       12.3      12.5    +0.1       0.1
    PASS    wide    FF     dec_out   setup     243.1     243.1    -0.0       0.0
    PASS    wide    FF     dec_out   hold       38.4      38.5    +0.1       0.1
    PASS    wide    FF     scan_in   setup     625.1     625.2    +0.1       0.7
    PASS    wide    FF     scan_in   hold        8.5       8.8    +0.3       0.8
    PASS    wide    FF     scan_out  setup     558.1     558.1    -0.0       0.0
    PASS    wide    FF     scan_out  hold       35.6      35.7    +0.1       0.1
    PASS    narrow  SS     xf_in     setup     540.3     538.4    -1.9       1.9
    PASS    narrow  SS     xf_in     hold       29.8      30.1    +0.3       2.5
    PASS    narrow  SS     xf_out    setup     676.7     676.7    -0.0       0.0
    PASS    narrow  SS     xf_out    hold       78.3      78.5    +0.2       0.3
    PASS    narrow  SS     dec_in    setup     471.9     472.1    +0.2       0.2
    PASS    narrow  SS     dec_in    hold       45.0      45.3    +0.3       0.3
    PASS    narrow  SS     dec_out   setup     338.8     338.8    -0.0       0.0
    PASS    narrow  SS     dec_out   hold       79.8      80.1    +0.2       0.3
    PASS    narrow  SS     scan_in   setup     964.7     964.9    +0.2       0.5
    PASS    narrow  SS     scan_in   hold       25.1      25.6    +0.5       1.0
    PASS    narrow  SS     scan_out  setup     857.4     857.3    -0.0       0.0
    PASS    narrow  SS     scan_out  hold       80.7      80.9    +0.2       0.3
    PASS    narrow  FF     xf_in     setup     766.2     764.6    -1.7       1.7
    PASS    narrow  FF     xf_in     hold        9.2       9.3    +0.1       1.7
    PASS    narrow  FF     xf_out    setup     823.4     823.4    -0.0       0.0
    PASS    narrow  FF     xf_out    hold       33.4      33.5    +0.1       0.1
    PASS    narrow  FF     dec_in    setup     556.3     556.4    +0.1       0.1
    PASS    narrow  FF     dec_in    hold       12.3      12.4    +0.1       0.1
    PASS    narrow  FF     dec_out   setup     483.1     483.1    -0.0       0.0
    PASS    narrow  FF     dec_out   hold       38.3      38.4    +0.1       0.1
    PASS    narrow  FF     scan_in   setup    1052.6    1052.6    +0.1       0.7
    PASS    narrow  FF     scan_in   hold        8.4       8.8    +0.3       0.8
    PASS    narrow  FF     scan_out  setup     985.5     985.5    -0.0       0.0
    PASS    narrow  FF     scan_out  hold       35.5      35.6    +0.1       0.1
    PASS    shift   SS     xf_in     setup    4704.0    4702.1    -1.9       1.9
    PASS    shift   SS     xf_in     hold       33.7      34.0    +0.3       2.5
    PASS    shift   SS     xf_out    setup    4840.6    4840.6    -0.0       0.0
    PASS    shift   SS     xf_out    hold       81.9      82.2    +0.3       0.3
    PASS    shift   SS     dec_in    setup    3035.5    3035.7    +0.2       0.2
    PASS    shift   SS     dec_in    hold       48.9      49.2    +0.3       0.3
    PASS    shift   SS     dec_out   setup    2902.7    2902.6    -0.0       0.0
    PASS    shift   SS     dec_out   hold       83.5      83.7    +0.3       0.3
    PASS    shift   SS     scan_in   setup    5528.3    5528.6    +0.2       0.5
    PASS    shift   SS     scan_in   hold       29.0      29.5    +0.5       1.0
    PASS    shift   SS     scan_out  setup    5421.2    5421.2    -0.0       0.0
    PASS    shift   SS     scan_out  hold       84.3      84.6    +0.3       0.3
    PASS    shift   FF     xf_in     setup    4928.2    4926.5    -1.7       1.7
    PASS    shift   FF     xf_in     hold       11.2      11.4    +0.1       1.7
    PASS    shift   FF     xf_out    setup    4985.5    4985.5    -0.0       0.0
    PASS    shift   FF     xf_out    hold       35.3      35.4    +0.1       0.1
    PASS    shift   FF     dec_in    setup    3118.3    3118.3    +0.1       0.1
    PASS    shift   FF     dec_in    hold       14.4      14.5    +0.1       0.1
    PASS    shift   FF     dec_out   setup    3045.2    3045.2    -0.0       0.0
    PASS    shift   FF     dec_out   hold       40.2      40.3    +0.1       0.1
    PASS    shift   FF     scan_in   setup    5614.5    5614.5    +0.1       0.7
    PASS    shift   FF     scan_in   hold       10.5      10.9    +0.3       0.8
    PASS    shift   FF     scan_out  setup    5547.6    5547.6    -0.0       0.0
    PASS    shift   FF     scan_out  hold       37.4      37.5    +0.1       0.1
    Models: every group within 3.0 ps of the netlist
