.. ============================================================================
.. eco-scale-function.rst  Function checks of the release 1.1 scaling
.. ============================================================================

Release 1.1 function
====================

Release 1.1 scales both extrinsic values of the two LLR units by three
quarters (Flint-DET Slice Specification, section 4.5). The RTL change, the
model, its tests and the regenerated cases form one patch,
``eco/scale.patch`` of commit b633a13, which ``make scale-source`` applies to
a copy in ``build/flint_det/scale/src``. Every run below was made on that
copy, with the sign-off configuration ``signoff/flint_det_scale.toml`` of
commit a8e882d, on cores 8 to 13 beside a flow run. The frozen 1.0 sources
were not changed.

1. Change
---------

Stage three of ``bcjr_llr`` still forms L - La in 13 bits. It then adds the
value to its double in a 14-bit word, shifts the sum right by two
arithmetically and saturates it to 8 bits. No register is added, so the
latency through the LLR units and ``ext_tx`` stays as in 1.0. The a priori
input is zero in the first pass, because ``bcjr_fetch`` selects 0 for an
operation that is not of pass two, so one datapath serves both passes. The
model's ``extrinsic`` applies the same function.

``tests/gen_cases.py`` with the 1.0 model rewrote the nine cases byte for
byte. With the patched model it changed only each case's ``ext.hex``, in
41,878 of the 55,296 extrinsic beats. The a priori values come from the
generator's own random stream and the bit error rates from the LLR signs,
so ``apr.hex`` and the printed rates stayed the same.

The model tests gained four tests of the scaling with values worked by hand
(rounding of negative values, saturation at both ends, second pass,
the whole range of L - La), and the check of the recursions against the
scalar reference now covers both bits of both passes. With the 1.0 model in
place of the patched one, 5 of the 35 tests fail, and so they do with a
model that rounds toward zero. No unit test holds its own extrinsic model.
The detector unit tests take their expected values from the reference
model, so they run the patched function in the copy without a change.

2. Results
----------

The runs on the patched copy are listed below, with the figures of release
1.0 from the README's table of targets where one exists.

====================== ================================================ ================================ =====================
Check                  Command                                          Release 1.1 (patched copy)       Release 1.0
====================== ================================================ ================================ =====================
Model tests            ``make scale-model-tests``                       35 passed, 0 failed, 6 s         31 tests
Bench, 12 runs         ``signoff run ... --only design,bench``          design 14 of 14, bench 17 of 17  17 of 17
                       ``--out build/signoff/scale_bench``              items, bit-exact
Cycles per block       same run                                         2,088                            2,088
Coverage               ``signoff run ... --only coverage,mutants``      lines 99.53% (847 of 851),       99.5% / 98.4%
                       ``--out build/signoff/scale_cov``                branches 98.36% (419 of 426)
Mutants                same run                                         28 of 30, 19 of 20               28 of 30, 19 of 20
Faults                 ``signoff run ... --only design,bench,faults``   2 of 2 caught, each failing      (none)
                       ``--out build/signoff/scale_faults``             12 of 12 runs
System tests           ``make scale-system-tests``                      152 passed, 0 failed, 1 min 55 s 152 checks
Detector unit tests    ``python3 tests/units/bcjr/run_tests.py``        21 passed, 0 failed (second run, (not listed)
                       in the copy                                      section 4)
Lock                   ``signoff run ... --only lock``                  PASS, 0 of 1 locked files        PASS, 2 of 2 items
                       ``--out build/signoff/scale_lock``               missing or changed
CI job                 ``make scale-ci``                                PASS, 1 min 8 s                  (none)
====================== ================================================ ================================ =====================

The lines and branches that the coverage run missed lie in
``complex_mult``, ``time_rx``, ``chan_est`` and the metric caps of
``bcjr_fwd`` and ``bcjr_bwd``, and none in ``bcjr_llr``. One of the 50
drawn mutants lies in stage three, bit 6 of the constant in
``extrinsic_wide0 > 13'sd127``, and the ``ends_even`` run caught it. The three
survivors are those of release 1.0 in the same places (8 in
``bcjr_fetch``, 17 in ``chan_est``, 92 in ``bcjr_fwd``), in units that the
patch does not touch, so no test was added for them. The system tests
include the ten-switch rate-switch runs, whose shortest ``clk_core`` phase
was 0.625 ns in every run, bit-exact against the copy's cases.

3. Cross faults
---------------

Two faults in the configuration's Faults section plant the 1.0 function on
one side. ``unscaled_llr_rtl`` copies the 1.0 ``bcjr_llr.sv`` over the
copy's, and ``unscaled_cases`` copies the 1.0 cases over the copy's. Both
fail every bench run, and sign-off reports::

    PASS  faults       2 of 2 items passed, 26 s
    unscaled_llr_rtl  caught by bench:run/test=workload,case=workload,cases=cases: BENCH FAIL: extrinsic
                      beat of block 0 rail-pass 0 step pair 0 is 200807f7f80, expected 20080696f91
    unscaled_cases    caught by bench:run/test=workload,case=workload,cases=cases: BENCH FAIL: extrinsic
                      beat of block 0 rail-pass 0 step pair 0 is 20080696f91, expected 200807f7f80

The first beat carries -128, 127, 127 and -128 unscaled, and -111, 111, 105
and -128 scaled. ``--only faults`` alone runs too
(``build/signoff/scale_faults_only``, 2 of 2 items in 76 s), and
``make scale-ci`` gave the same two lines.

4. Not run and open
-------------------

Gate-level simulation, equivalence, crossings, timing and every layout check
of 1.1 were not run, because they need the ECO's netlist and database.
Stage three now has a 14-bit adder in series before the saturation, and its
timing is left to the layout ECO.

At first ``tests/mutants/run_schedule_checks.py`` did not run on the copy.
It joined its root with the paths in the copy's design file, which name the
copy from the project's root, so it stopped with "the RTL bench with the
schedule checks did not build". The runner now drops leading folders of a
name until it is found under its root, also in the ``+cases`` argument.
The runner in the copy, which ``make scale-schedule-checks`` now calls, then
ran the schedule checks on the patched RTL and cases: 12 of 12 runs passed with the assertions on, and each
of the three planted schedule changes failed a run on its schedule line
(``PASS``, as in 1.0, where the same runner gave the same result after the
change). The equivalence proof of survivor 17 (``chan_est``, which the
patch does not touch) was not rerun on the copy. The clock tests, the
system tests' planted faults and expected-value corruptions were not run on
the copy either.

The detector unit runner fails its first build in an empty build folder,
because Verilator does not create a missing parent of its ``-Mdir`` folder::

    %Error: Can't write file: .../build/bcjr/obj_tb_recursion_8/Vtb_recursion__Syms__Slow.cpp

The first run in each fresh copy therefore failed the 5 items of the
8-state recursion bench (seen twice), and a second run in the same folder
passed 21 of 21. The runner is that of release 1.0 and is not changed by
the patch.

The 14-bit word holds three times any L - La that the 11-bit pair minima
allow. Because the metrics saturate at 255, L - La stays within -892 to 893,
and no run exercises the top bit of the word, which only values beyond
1,365 would need.
