.. ============================================================================
.. mutant-survivors.rst  The three mutants that no bench run catches
.. ============================================================================

Surviving mutants
=================

Sign-off's ``mutants`` check passes on the frozen RTL (commit 8330c26) with
28 of 30 mutants caught over all modules and 19 of 20 in control logic,
against bars of 26 and 14. Three survive. The check tried no proof of
equivalence on them, in its own words::

    all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivors were not tried for differences that no output uses: the design is too large

Each survivor was applied by hand to a scratch copy of the RTL, behind a
plusarg, with a display statement that fires whenever the changed value is
used. All 12 bench runs were then built with sign-off's Verilator commands
and run from a random start. Every run passed under each mutant. No test
was added, because none of the three can reach a port, for the reasons
below. No formal proof backs these reasons.

The survivors and their verdicts are listed in the table below.

====== ======= ===================================================== ==============
Number Draw    Mutation                                              Verdict
====== ======= ===================================================== ==============
8      all     ``bcjr_fetch.sv:131``, write mask bit 22 of           Not reachable
               ``hold_forward`` stuck at 1
17     all     ``chan_est.sv:183``, bit 0 of ``power`` stuck at 1    Equivalent
92     control ``bcjr_fwd.sv:151``, ``op6.valid`` stuck at 1 in      Not reachable
               ``partner_rd_en``
====== ======= ===================================================== ==============

Survivor 17 is equivalent. ``power`` is read only as ``power[31:9]`` in the
divisor's floor, and the mutation forces bit 0 after the addition, so no
carry changes.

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
display statement fired in none of the 12 runs.

Both verdicts rest on the controller's schedule. If it changed so that a
slot could skip its even step, or a prefetch could be in its second half,
the two mutations would become real faults that the bench would have to
catch. An assertion in ``bcjr_ctrl`` on those two rules would guard them,
but the RTL is frozen and carries none.
