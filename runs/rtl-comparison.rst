.. ============================================================================
.. rtl-comparison.rst  Why the netlist failed the comparison with the RTL
.. ============================================================================

RTL comparison
==============

Sign-off's ``rtl`` check failed on route-first and route-third with 229 of
7,285 registers whose next states differ, while ``equiv`` (final netlist
against the synthesized one) passed. The cause therefore lay between the
RTL and synthesis. Three kinds of register were at fault:

- Synthesis recoded two state machines to one-hot
  (``u_bcjr_core.u_ctrl.sched`` and ``u_clock_switch.phase``)::

      Recoding FSM `$fsm$\sched$2052' ... using `auto' encoding:
        mapping auto encoding to `one-hot` for this FSM.

  The one-hot bits (``sched[2]_reg``, ``phase[2]_reg``) had no partner in
  the RTL, and every register fed by them was reported: the control
  registers of ``bcjr_ctrl``, ``apr_rx``, ``ext_tx`` and the clock switch.
- The divider's stage registers were one unpacked array
  (``stage_quotient [12]``), which synthesis turned into merged registers
  with new bit numbers (``stage_quotient[0][46]_reg``), so 28 of them were
  paired with the wrong RTL bits.
- With those two fixed, the proof passed, but 64 random runs of 20,000
  cycles found 99 differences in cycle 0 at ``u_bcjr_core.u_ctrl.buffer_params``.
  Its source is the parameter store of ``spec_rx``, an unpacked array
  (``buffer_params [2]``), whose start states the random runs had not
  paired. ``time_rx`` held the only other unpacked register array.

Changes: synthesis runs with ``-nofsm``; the divider keeps each stage's
registers in its own generate block; ``spec_rx.buffer_params`` and
``time_rx.granted`` are packed arrays. None changes the function: the
bench (17 of 17), the front-end unit tests (53,191 checks) and the design
rules pass on the new RTL.

The check on the synthesized netlist alone (``signoff --only rtl`` on a
database read from ``1_synth.v``), before and after:

============================ ===================== ===================
Item                         Before                After
============================ ===================== ===================
registers                    229 differ            7,099 of 7,249 proved
random (64 runs)             not run               no difference
compare points left to runs  292                   150 (multipliers)
============================ ===================== ===================
