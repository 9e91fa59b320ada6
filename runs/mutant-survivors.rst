.. ============================================================================
.. mutant-survivors.rst  The three mutants that no bench run catches
.. ============================================================================

Surviving mutants
=================

1. Result
---------

Sign-off's ``mutants`` check passes on the frozen RTL (commit 8330c26) with
28 of 30 mutants caught over all modules and 19 of 20 in control logic,
against bars of 26 and 14. Three survive. The check tried no proof of
equivalence on them, in its own words::

    all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

The same three survive with the checks below in place, as expected,
because none of them changes the mutant or the draw. The run of
``signoff run signoff/flint_det.toml --only bench,coverage,mutants,gatesim``
at commit 8aae4dd ended in::

    PASS  coverage     3 of 3 items passed, 152 s
    PASS  bench        17 of 17 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 610 s
    SIGNOFF PARTIAL flint_det (not signed off): 4 passed; not run: lock, design, ...

with the same 28 of 30 and 19 of 20 and the same three survivors.
``--only design`` passes at that commit too (14 of 14 items). What now
backs each verdict is listed in the table below.

====== ======= ===================================================== ============== ==========================================
Number Draw    Mutation                                              Verdict        Backed by
====== ======= ===================================================== ============== ==========================================
8      all     ``bcjr_fetch.sv:131``, write mask bit 22 of           Not reachable  Schedule assertion on the hold order,
               ``hold_forward`` stuck at 1                                          seen to fail on two planted faults, and
                                                                                    its PDR proof (section 4)
17     all     ``chan_est.sv:183``, bit 0 of ``power`` stuck at 1    Equivalent     Yosys equivalence proof of the unit
92     control ``bcjr_fwd.sv:151``, ``op6.valid`` stuck at 1 in      Equivalent     Schedule assertion on the operation
               ``partner_rd_en``                                                    words, seen to fail on a planted fault,
                                                                                    and its induction proof (section 4)
====== ======= ===================================================== ============== ==========================================

2. Survivor 17, equivalent
--------------------------

``power`` is read only as ``power[31:9]`` in the divisor's floor, and the
mutation forces bit 0 after the addition, so no carry changes.

``tests/mutants/prove_chan_est.sh`` proves it. The script reads
``chan_est`` and a copy with line 183 changed to
``power <= (power_sum_q + power_carry_q) | 32'd1`` (the mutant forces bit 0
of the ``$add`` output), flattens both, and runs ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2``. ``power`` is left out
of the name matching, because its low bits differ by construction. Its
used bits are still proven through ``floor_input`` and every point after
it. The script then asserts that all 84 output bits of the unit sit
behind a proven ``$equiv`` cell and runs ``equiv_status -assert``. The
proof holds from any start in which the two copies' registers agree,
which covers the mutants check's start of zeros. Yosys reports::

    Found 12475 $equiv cells in equiv:
      Of those cells 12475 are proven and 0 are unproven.
    PASS: mutant 17 (chan_est.sv:183, bit 0 of power stuck at 1) is equivalent to the unit

The script carries bit 9 of ``power`` stuck at 1 as an expected fail. The
same proof leaves the 23 points of ``floor_input`` unproven, and a bounded
SAT run of the output miter from a start of zeros finds outputs that
differ (``wgt_wr_data`` from cycle 21 on)::

      Of those cells 12452 are proven and 23 are unproven.
    Found a total of 23 unproven $equiv cells.
    FAIL (expected): bit 9 of power stuck at 1 is not proven equivalent
    SAT proof finished - model found: FAIL!
    FAIL (expected): bit 9 of power stuck at 1 changes the outputs within 24 cycles from zeros
    PASS

The script passes only if mutant 17 is proven and the bit 9 case fails
both ways. A time-out counts as a fail, which was seen with
``PROOF_SECONDS=5``. A whole run takes about 2 minutes on two cores.
Plain temporal induction on the output miter (``sat -tempinduct``) did not
close within 5 steps in 12 minutes, because the two copies' free states
can differ in registers that are held while the unit is idle. A bounded
check of mutant 17's outputs over 24 cycles timed out at 300 s. Neither is
used.

3. Survivors 8 and 92, not reachable
------------------------------------

Survivor 8 lets slot 0's even step overwrite bit 6 of slot 1's held forward
sample. That held sample is read only by slot 1's odd step. The controller
issues slot 1's step in the cycle after slot 0's, stalls included, and a
step pair never spans a turnaround, so slot 1's even step reloads all 16
bits before its odd step reads them. In the instrumented runs the wrong bit
was read 262 to 2,500 times a run, every time by an invalid prefetch
operation or by an operation of an idle slot. Neither writes a store or an
extrinsic word, and an idle slot's metrics restart at step 255 before it
takes a block.

Survivor 92 adds a read of the partner store when an operation is busy and
in its second half but not valid. The controller issues three kinds of
operation: a step, which is always valid, a prefetch, which is never in its
second half, and the idle word, which is not busy. The operation registers
down to stage 6 are plain copies with one reset, so no such word forms. The
display statement of the instrumented runs fired in none of the 12 runs.

Both verdicts rest on the controller's schedule, which is now asserted in
the RTL bench. ``tb/schedule_checks.sv`` binds two checkers to the RTL
units. They are listed in the table below.

==================== ============ =================================================================
Checker              Bound to     Fails the run when
==================== ============ =================================================================
``hold_order_check`` bcjr_fetch   an odd step in stage 2 reads a hold that its slot's previous even
                                  step (same rail and pass) did not load, or slot 1's odd step
                                  follows an even step of slot 0 since its own even step
``op_word_check``    bcjr_fwd     ``op6`` is busy and in its second half but not valid
==================== ============ =================================================================

Sign-off's bench may not reach inside the design, and its design check
failed the first version, which the bench included::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/schedule_checks.svh:136 bind bcjr_fetch, tb/schedule_checks.svh:143 bind bcjr_fwd

The checks are therefore built only by
``tests/mutants/run_schedule_checks.py``, which compiles the RTL bench with
``SCHEDULE_CHECKS`` defined and runs the 12 runs of ``design.json``. The
bench then prints the checkers' counts before ``BENCH PASS`` and fails if
either checker is unbound or never saw its case. Sign-off's bench,
gatesim and mutant runs compile none of it. The workload run prints::

    SCHEDULE hold order: 1 unit, 39589 cycles, odd steps checked 8192 in slot 0, 8192 in slot 1
    SCHEDULE operation words: 1 unit, 39589 cycles, second-half reads 16384, prefetch words 256

All 12 runs pass, with 1,176 to 8,192 odd steps of each slot and 44 to
256 busy prefetch words checked per run. With the bind statements removed
every run fails on zero counts.

The runner also applies the three faults in ``tests/mutants/faults`` to a
copy of ``rtl/`` under its build folder and requires the workload run to
stop on a schedule line. Each fault changes only ``bcjr_ctrl.sv``::

    FAIL (expected)  fault even_step_skipped
          BENCH FAIL: schedule: slot 1 step 1 rail 0 reads a forward hold that its step 0 did not load (flint_det_tb.dut.u_bcjr_core.u_fetch.u_hold_order_check)
    FAIL (expected)  fault pair_order_swapped
          BENCH FAIL: schedule: an even step of slot 0 wrote the holds between steps 0 and 1 of slot 1 (flint_det_tb.dut.u_bcjr_core.u_fetch.u_hold_order_check)
    FAIL (expected)  fault prefetch_second_half
          BENCH FAIL: schedule: busy second-half word of slot 0 step 0 is not valid (flint_det_tb.dut.u_bcjr_core.u_fwd.u_op_word_check)

The swapped pair order and the prefetch in its second half each pass all
12 runs of the bench without the checks, so the checks are what would
stop a schedule change that makes mutant 8 or 92 reachable.

4. Formal proofs of the schedule
--------------------------------

Two SymbiYosys jobs prove the schedule claims over every input sequence.
Each wraps the unchanged ``bcjr_core`` with every input free, so the proofs
hold whatever the rest of the slice drives, and assumes only reset in the
first cycle. The detector's own store assertions are dropped from the job,
because with free inputs they are not what it proves; a count check makes
sure that only the wrapper's assertions remain. Each script passes only if
the frozen RTL is proven and each planted fault of
``tests/mutants/faults`` gives a counterexample from reset. A time-out
(``PROOF_SECONDS``, 600 s and 900 s) or an undecided result fails it, as
was seen with ``PROOF_SECONDS=1``. Both are part of ``make
mutant-checks``.

The table below lists the two proofs.

======================================= ======== ================================================== ====================
Script                                  Survivor Property                                           Engine
======================================= ======== ================================================== ====================
``tests/mutants/prove_op_word.sh``      92       (busy and second half) implies valid, at every     k-induction, depth
                                                 stage from ``op_next`` to ``op7`` of both loops,   16 (smtbmc, yices)
                                                 and ``partner_rd_en`` equal to (busy and second
                                                 half) of ``op6``
``tests/mutants/prove_hold_order.sh``   8        the two assertions of ``hold_order_check``,        PDR (abc pdr), two
                                                 rebuilt on ``op2`` and ``fresh2`` of               engines side by side
                                                 ``bcjr_fetch``
======================================= ======== ================================================== ====================

The runs at the commit that added them printed::

    SBY 17:01:41 [op_word] summary: successful proof by k-induction.
    PASS: busy second-half operation words are valid in every stage, so mutant 92 (bcjr_fwd.sv:151) is not reachable
      failed assertion op_word_proof.forward_op6 step 13
      failed assertion op_word_proof.partner_read step 13
    FAIL (expected): fault prefetch_second_half gives a busy second-half word without valid in stage 6 and a changed partner_rd_en
    PASS

    SBY 17:02:20 [hold_order] engine_0: Property proved.  Time =     0.78 sec
    PASS: every odd step reads the hold of its own slot's even step, so mutant 8 (bcjr_fetch.sv:131) is read by no valid busy step
    FAIL (expected): fault even_step_skipped breaks own_load in a trace from reset
    FAIL (expected): fault pair_order_swapped breaks slot_order in a trace from reset
    PASS

The first takes 22 s and the second took 7 minutes on two cores, most of
it in replaying the faults' traces (536 and 1,059 cycles) from reset.

PDR's time to a fault's counterexample follows the model's structure, not
its size: on the RTL of commit 7786cb5 one engine found
``pair_order_swapped`` in 13 s on one machine and nothing within the 900 s
limit on the CI machine. Since commit 38cc71f the hold order job runs two
PDR engines side by side, the second on the model after signal
correspondence and rewriting (``abc scorr; dc2; pdr``), the first answer
decides, and a counterexample is replayed from reset by Yosys's simulator
(``vcd_sim on``) rather than by smtbmc. On the RTL of commit b654990 the
script printed::

    SBY 19:17:45 [hold_order] engine_1: Property proved.  Time =     0.80 sec
    PASS: every odd step reads the hold of its own slot's even step, so mutant 8 (bcjr_fetch.sv:131) is read by no valid busy step
    SBY 19:18:10 [hold_order] engine_1: Output 0 of miter "model/design_aiger" was asserted in frame 536.  Time =     6.72 sec
    FAIL (expected): fault even_step_skipped breaks own_load in a trace from reset
    SBY 19:18:48 [hold_order] engine_1: Output 1 of miter "model/design_aiger" was asserted in frame 537.  Time =    18.70 sec
    FAIL (expected): fault pair_order_swapped breaks slot_order in a trace from reset
    PASS

in 87 s. Each engine's proof stands alone; neither checks the other's.

Mutant 92 changes only ``partner_rd_en``, and the first proof shows the
frozen RTL's enable equal to the mutant's expression in every reachable
state. The mutant's state therefore follows the frozen RTL's from reset
cycle by cycle, so it is equivalent at every output. Mutant 8 is covered
less far. Plain k-induction does not close its property, because a stall
can hold an odd step off for any number of cycles, so only PDR proves
it. The SRAM models' read data is left free in that job,
which widens what is proven. The proof shows that no valid busy odd step
reads a hold that another step wrote.

5. Open
-------

The sign-off check still counts 8 and 92 as survivors, since it tries no
proof on a design of this size. For mutant 8, that the wrong bit read by
a prefetch or by an idle slot's step reaches no store or extrinsic word
still rests on reading and on the instrumented runs alone, and no second
engine cross-checks its PDR proof. Sign-off's own bench does not run the
simulation assertions, because its rules forbid the bind, so they are
checked only when ``tests/mutants/run_schedule_checks.py`` is run.
