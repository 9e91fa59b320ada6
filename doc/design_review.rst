.. ============================================================================
.. design_review.rst  Plan review findings and their coverage
.. ============================================================================

===========================
Flint-DET Design Review
===========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it. Each finding that
held is listed below with its severity, the change made or the reason for none, and the test or run
that covers it. No requirement was eased. R1 to R13 come from the first review of the Flint-DET
Slice Architecture, and S1 to S5 from a second review of the same plan.

==== ===================================================== ======== =========================================== ==========================================
ID   Failing case                                          Severity Fix or reason for none                      Covered by
==== ===================================================== ======== =========================================== ==========================================
R1   rst_n stops clk_core, so synchronously reset port     High     Ready, valid and credit outputs and both    Bench run reset_mid; tests/system
     flops keep ready and credit high during reset                  credit counters are cleared by the          resets and four-state run
                                                                    asynchronous assertion of core_rst_n
R2   A rate switch under traffic leaves the ports live     High     Port quiet sequence in clock_switch and a   tests/system rate switch: ten switches,
     across the clock gap                                           stated rule for the neighbours (spec 9)     bit-exact, nothing transferred while quiet
R3   A global stall on a missing next block strands the    High     An empty slot runs empty rail-passes in     Bench runs ends_odd and ends_even
     last block of a burst                                          phase; only a busy slot's needs stall
R4   A core-only reset loses framing and credit state      Medium   rst_n, shared with both neighbours, is the  tests/system resets at 1 ns,
                                                                    only reset; spec 9 gives each domain's      alone and together, random start, each
                                                                    behaviour                                   cycle of a rate switch
R5   In-place store sharing reads the other slot's new     High     Every store write lags its step by one      Store-sharing assertion in the RTL;
     word in one pairing of the slots                               step; both slots hold at the handover       bit-exact extrinsics in every run
R6   Slot B started 512 cycles after slot A cannot be      Medium   Slots run continuously half a rail-pass     Bench workload figure cycles_per_block
     fed at one block per 2,200 cycles                              apart; a slot takes a block at its next
                                                                    rail-pass start
R7   The turnaround was counted once per block             Medium   At most 38 cycles per half-period start     Bench workload figure cycles_per_block,
                                                                                                                at most 2,200
R8   One parameter set served up to four blocks in flight  Medium   Each block carries its own set from its     Bench run pilots_params
                                                                    header (spec 7)
R9   The extrinsic tag did not say whether a priori        Medium   The tag carries the request bit             Bench run passes_mixed
     values are wanted
R10  The north macro row did not fit                       High     128x64 macros stacked in pairs; the north   scripts/check_floorplan.py; placed run
                                                                    row holds RX0, RX1, WGT and three stacks
R11  The insertion budget left out the muxes' delay and    High     333 ps before derating: 105 ps for the      scripts/clock_targets.tcl on the tree and
     OCV                                                            muxes, 208 ps for trunk and tree            routed databases, both functional modes
R12  The decoder output port misses 437 ps if insertion    Rejected Budgets count from the mean arrival, so     Sign-off timing of the dec ports in wide
     delay counts                                          in part  insertion cancels; east port registers      and narrow at SS
                                                                    within 20 um of their pins, LVT or SLVT
R13  The block takes the whole IR-drop budget              Rejected The 3% is this block's figure, measured     Sign-off ir with the feed points of the
                                                                    from where the modem top's grid meets the   M8 and M9 mesh as sources
                                                                    M8 and M9 mesh
S1   scan_en on the mux clock gates' test pins ORs every   High     The four mux gates have their test pins     tests/clock shift run with
     clock into clk_core during shift                               tied low; scan_en drives only gates after   both functional clocks running; scan
                                                                    the test mux                                shift simulation
S2   Without a slot in the extrinsic tag, mixed pass       High     The tag carries the slot; bit 7 of the      Bench run passes_mixed
     counts make rails ambiguous to the decoder                     step pair is recovered by counting
S3   A later pilot can overwrite the weights before an     High     Received buffers are processed strictly in  Bench run backpressure on the
     earlier data block is equalized                                arrival order (spec 8)                      pilots_params case
S4   Initial decoder credits are lost while the slice      High     Both credit counts start at agreed values   Bench: the decoder model holds its
     leaves reset                                                   after reset, with no initial pulses         credits from the first cycle after reset
S5   One front-end parameter set cannot serve two          High     Each received buffer keeps the set          Bench run backpressure on the
     waiting blocks and a new packet                                captured at its block's header (spec 7)     pilots_params case
==== ===================================================== ======== =========================================== ==========================================

2. Runs of the Layout Findings
==============================

R11, R12 and R13 are judged on routed databases. The figures below come from run route-seventh
and its passing sign-off run (runs/route-seventh.rst).

==== ===================================================================================================
ID   Result
==== ===================================================================================================
R11  ``scripts/clock_targets.tcl`` on the extracted wires at SS with the 5% late derate: insertion
     324.6 ps (wide) and 322.6 ps (narrow) against 350, skew 53.4 ps against 80, branch mismatch
     0.2 ps against 20. On placement estimates after the tree the wide insertion read 336.7 ps,
     where it read 351.7 ps before the rows above the north macros were cut (runs/north-strip.rst).
R12  Sign-off ``slack`` passes in every mode and corner, the ``dec_`` ports included: worst setup
     +27.3 ps (wide, SS), worst hold +3.8 ps (FF, on ``scan_in[9]``).
R13  Sign-off ``ir`` with the 15 feed points of each rail: VDD 2.02%, VSS 2.10% against 3%.
==== ===================================================================================================
