.. ============================================================================
.. release-1.0.rst  Release run of Flint-DET 1.0
.. ============================================================================

Release 1.0
===========

Release 1.0 of Flint-DET is commit acbe820, tagged ``v1.0``. Its RTL is the
frozen RTL of commit 8330c26, its flow stages are those of run route-seventh,
and it carries the hand-off views of every mode in ``views/``.

Run
---

The release run began on a fresh clone of commit b85b19e, placed beside the
project's other checkouts so that sign-off's ``lock`` check had the locked
files to compare, with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every stage on 8 threads (cores 0 to 7):
1 hour 51 minutes from synthesis to the final reports, of it 41 minutes in
detailed routing and 31 in the ECO, and 13 minutes for the twelve timing
models and the constraints of each mode. The final DEF was byte for byte the
one of route-seventh, and the flow's final reports were equal in every mode.

Of the committed views, the three SDC files differed from the rebuilt ones,
by the order of the fakeram derate lines alone, which ``write_sdc`` lists
in hash order. Sign-off's ``rebuilt`` check failed on them (14 of 17
items), and the run was stopped before its other checks ended. Commit
dc356f4 sorts those lines in ``flow/views.tcl``. Both build folders, the
release run's and route-seventh's, then wrote all 17 committed views
byte for byte alike, and ``make views-commit`` on route-seventh's folder
refreshed ``views/`` (commit acbe820).

The release clone was then moved to commit acbe820, and ``make views`` and
``make signoff SIGNOFF_FLAGS=--release`` ran again in the same build
folder. Since the stages' inputs between the two commits differ only in
``flow/views.tcl``, every stage up to the finish reported its inputs
unchanged, and only the view stages, the floorplan check, the clock
targets, the views read-back, the model comparison, the scan shift and the
sign-off run were made again. The release run is therefore a clean
rebuild of commit b85b19e's flow followed by the view stages of commit
acbe820, not one command on a fresh clone of acbe820.

Result
------

The sign-off run on commit acbe820 ended in::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS flint_det: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was pending. The own checks of the same ``make signoff`` passed:
the floorplan check (the ``edge strips`` rule included), the clock targets
(insertion 324.6 and 322.6 ps, skew 53.4 ps, branch mismatch 0.2 ps), the
cell mix (SLVT 22.4% of 79,235 cells), the views read-back, the model
comparison (``Models: every group within 3.0 ps of the netlist``) and the
scan shift (19 passed, 0 failed). Sign-off's figures equal route-seventh's
(runs/route-seventh.rst): setup +27.3 ps (wide, SS), hold +3.8 ps (FF, on
``scan_in[9]``), 84.3 mW, IR drop 2.02% and 2.10%, no router marker.

The estimates and the open items of the README stand for this release: the
DRC deck ran on 69 of 345 windows, the macros are typical-only black boxes,
and the scan inputs keep less hold than the 8 ps margin inside the block.

