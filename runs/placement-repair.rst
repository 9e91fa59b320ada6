.. ============================================================================
.. placement-repair.rst  Wide-mode setup closed at placement
.. ============================================================================

Setup repair at placement
=========================

This run and the two before it used the netlist of 79,800 cells (16 macros
at four trellis states), which fills a 221.13 x 147.42 um die to 52.9%.

Global placement first read the wide mode with ``scan_en`` left free. Its
unbuffered net to every scan flop then set the worst slack inside the placer
and took most of its 1,669 s on the larger netlist. Read as signed off, with
``scan_en`` held low, global placement took 583 s and ended with 58.5 ps of
wide-mode slack. The two runs had different netlists, so the run times are
not a strict comparison.

Detailed placement then lost that slack. The cells crowded into the pin
channels move far when they are legalized, and the wide mode missed::

    Timing 6_detail_place wide: setup -78.8 ps, TNS -307.0 ps, hold 30.6 ps

A setup repair placed before legalization found nothing to do::

    [INFO RSZ-0098] No setup violations found

With the repair after legalization, and a second, incremental legalization,
all eight failing endpoints were repaired in 63 s for the whole stage::

    [INFO RSZ-0099] Repairing 8 out of 8 (100.00%) violating endpoints...

Slow corner, ideal clocks, after detailed placement:

========================= ========= ========= =========
Run                       wide (ps) narrow    shift
========================= ========= ========= =========
gpl-signed-off            -78.8     406.3     1014.6
repair-before-legal       -78.8     406.3     1014.6
placement-repair          2.8       406.3     1014.6
========================= ========= ========= =========

Cells grew from 76,544 to 76,566 and area from 10,019 to 10,021 um2. Of the
placed cells 23.2% are SLVT (17,779 of 76,566), under the 28% limit; the
synthesized netlist had 28.8% (22,964 of 79,606).

The early sign-off run on this global placement passed every check it makes
(lock, placement taps, sdc, constrained, exceptions).

Not checked: clock tree, hold at the fast corner, routing, and timing with
extracted parasitics.
