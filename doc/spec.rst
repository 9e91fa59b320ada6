.. ============================================================================
.. spec.rst  Flint-DET slice specification
.. ============================================================================

=================================
Flint-DET Slice Specification
=================================

1. Design
=========

Flint-DET is the faster-than-Nyquist (FTN) equalizer and turbo detector slice of an E-band
backhaul modem. Sixteen slices share one transform engine and one LDPC decoder. A slice takes the
spectrum of each unique-word-framed block of 512 16-QAM symbols, estimates the channel per bin from
pilot blocks, computes MMSE weights at one bin per cycle and applies them at two bins per cycle.
The equalized spectrum goes back to the transform engine, whose time samples return to the slice.
Because the FTN packing leaves real-valued intersymbol interference (ISI), the I and Q rails are
detected separately as four-level (PAM-4) sequences by a reduced-state max-log BCJR. Its
extrinsic values go to the decoder, and a second pass uses the decoder's a priori values.

The slice is one flat level, ``flint_det``, in ASAP7 at 800 MHz, and holds single-port SRAM
macros. Its planned size was set by trial synthesis (section 2.1). Two blocks are detected at
once, interleaved cycle by cycle, which gives one block per 2,200 cycles. Each block carries 448
data symbols of 4 bits after its 64-symbol unique word, so sixteen slices carry ::

    16 x 1,792 bit / (2,200 x 1.25 ns) = 10.4 Gb/s.

The ports, beat formats and handshake rules are given in the Flint-DET Interface Specification
(doc/interface.rst). This document gives the function, the arithmetic, the schedule, the memories,
the clocking and the floorplan.

2. Units
========

The units are listed below in data-flow order, with their cells at trial synthesis (4 trellis
states, SS corner, before scan and repair) from runs/synth_states.rst.

============== ============================================================= ================== =======
Unit           Function                                                      Rate               Cells
============== ============================================================= ================== =======
spec_rx        Header and parameter parser, received-spectrum writes,        1 beat/cycle       1,588
               dispatch in arrival order
chan_est       Per-bin channel estimate from a pilot block, MMSE weight      1 bin/cycle        14,773
               with a pipelined reciprocal
fde_apply      Two complex weight multiplies, spectrum output                2 bins/cycle       12,454
time_rx        Rounds time samples to 16 bits, writes equalized halves       1 sample/cycle     526
bcjr_ctrl      Slot, rail and pass schedule, stalls, parameter sets,                            3,351
               equalized-buffer pool
bcjr_fetch     Sample, a priori and tail reads, hard-decision window                            3,844
bcjr_fwd       Forward branch metrics with per-survivor tails, two-cycle     1 step/2 cycles    16,271
               add-compare-select (ACS)                                      per slot
bcjr_bwd       Backward recursion, same structure                            1 step/2 cycles    15,319
                                                                             per slot
bcjr_llr (x2)  alpha + gamma + beta sums, four min trees, extrinsic          1 step/2 cycles    6,321
apr_rx         A priori input, credit return                                 1 beat/cycle       254
ext_tx         Extrinsic FIFO and credit counter                             1 beat/cycle       3,977
Stores         Wrappers of the 16 macros                                                        1,014
clock_switch   Rate mux, test mux, synchronizers, reset synchronizers,                          102
               port quiet sequence
============== ============================================================= ================== =======

2.1 Trellis size and planned size
---------------------------------

The planned size is about 80,000 standard cells and 16 macros at 4 trellis states, against the
first estimate of 52,000 cells and 19 macros at 8 states (Flint-DET Slice Architecture, section 8).
Trial synthesis set it. The trellis size moves the cell count most, and 4 to 16 states are
accepted. The detector alone was mapped at each size with a quick LVT mapping, and the whole slice
with the project's synthesis at 4 and 8 states, as listed below (runs/synth_states.rst).

======= ================= ================ ================ ========
States  Detector cells    Slice cells      Slice area um2   Macros
======= ================= ================ ================ ========
4       46,982            79,622           16,224           16
8       75,626            114,800          21,409           19
16      130,974           not run          not run          25
======= ================= ================ ================ ========

Each recursion needs one 8-bit squarer and cap for each of its 4 x S branches, about 450 cells a
branch, so even 4 states stay above the first estimate. Four states come nearest it, so
``STATES`` is 4. The detector then covers x[n-1] by its state and x[n-2] to x[n-5] by the
survivor tails, and the metric stores shrink from six macros to three. The function and the
throughput are those of the first plan. No logic was added to reach the size, and none was cut.

3. Front-end arithmetic
=======================

All values are two's complement integers. ``>>`` is an arithmetic shift (floor). ``sat16``
clips to [-32768, 32767] and ``sat8`` to [-128, 127]. A bin ``Y`` has a real part ``Yr`` and an
imaginary part ``Yi`` of 16 bits each. The bins of a block are numbered k = 0 to 511, two to a
beat (bin 2m in beat m, low half, and bin 2m+1, high half).

3.1 Pilot sequence
------------------

The pilot block is a constant-modulus sequence, so no table is needed. For bin k the pilot is
P[k] = j^q[k] with ::

    q[0] = 0,  q[k] = (q[k-1] + k) mod 4.

3.2 Channel estimate
--------------------

The estimate is the received pilot bin rotated back, H[k] = Y[k] * conj(P[k]).

====== =============== ===============
q[k]   Hr              Hi
====== =============== ===============
0      Yr              Yi
1      Yi              -Yr
2      -Yr             -Yi
3      -Yi             Yr
====== =============== ===============

A negation saturates, so -(-32768) gives 32767.

3.3 MMSE weight
---------------

The weight of bin k uses the noise variance ``nv`` (16 bits, unsigned) of the pilot block's own
parameter set. ::

    P2 = Hr*Hr + Hi*Hi                    (unsigned, 32 bits)
    D  = max((P2 >> 9) + nv, 1024)
    R  = floor(2^32 / D)                  (at most 2^22, 23 bits)
    Wr = sat16((Hr * R) >> 17)
    Wi = sat16((-Hi * R) >> 17)           (-Hi exact, 17 bits)

The weight approximates ``conj(H) * 2^24 / (|H|^2 + nv * 2^9)``. A channel gain ``|H|`` of 2^12 gives a
weight of about 2^12. The floor of 1,024 on ``D`` keeps ``R`` within 23 bits and acts as a noise
floor for weak bins. The reciprocal is exact, so any divider that returns the floor is allowed.

Weights are written only by a pilot block. Until the first pilot block after reset has been
processed, every bin uses the weight (4096, 0), which passes the spectrum unchanged.

3.4 Equalizer
-------------

The equalized bin is the product of weight and bin, rounded::

    Zr = sat16((Wr*Yr - Wi*Yi + 2048) >> 12)
    Zi = sat16((Wr*Yi + Wi*Yr + 2048) >> 12)

3.5 Time samples
----------------

A time sample has 24-bit I and Q parts ``s``. Each is rounded to 16 bits as ::

    r = sat16((s + 128) >> 8).

At the nominal scale a PAM-4 level of +-1 is 1,024 and +-3 is 3,072. Sample n of a block, counted
from 0 in arrival order, gives step n of both rails (section 4.1), its I part to rail I and its Q
part to rail Q.

4. Detector arithmetic
======================

4.1 Symbols and trellis
-----------------------

Each rail carries one PAM-4 symbol x[n] per step, n = 0 to 511. A symbol is coded in 2 bits c,
with x = 2c - 3, and carries two Gray-mapped bits.

====== ===== ==== ====
Code   x     b0   b1
====== ===== ==== ====
0      -3    0    0
1      -1    0    1
2      +1    1    1
3      +3    1    0
====== ===== ==== ====

So b0 = c[1] and b1 = c[1] xor c[0]. The taps h0 to h5 (8 bits, signed) give the noiseless sample ::

    y = 16 * (h0*x[n] + h1*x[n-1] + h2*x[n-2] + h3*x[n-3] + h4*x[n-4] + h5*x[n-5]).

The trellis has S = 2^k states, set by the parameter ``STATES`` (4, 8 or 16; the design uses 4, see section 2.1).
The state before step n holds the code of x[n-1] in bits [k-1:k-2] and, for 8 states, the sign
bit c[1] of x[n-2] in bit 0, or, for 16 states, the whole code of x[n-2] in bits [1:0]. Every
state also carries a tail of four codes t2, t3, t4, t5 for x[n-2] to x[n-5] (8 bits, t2 in bits
[1:0]), so the taps h0 to h5 are covered.

From state p the input code u leads to the state ::

    q = (u << (k-2)) | (p >> 2),

and the four predecessors of state q are p_j = ((q mod 2^(k-2)) << 2) | j for j = 0 to 3. The
code of x[n-1] in state p is a(p) = p >> (k-2).

4.2 Branch metric
-----------------

Metrics are distances (smaller is better) and unsigned. For state p, input u, the tail codes
t2 to t5 and the sample r (16 bits) of the step::

    y    = 16 * (h0*x(u) + h1*x(a(p)) + h2*x(t2) + h3*x(t3) + h4*x(t4) + h5*x(t5))
    e    = r - y
    ea   = min(255, |e| >> 4)
    bmc  = min(255, (ea*ea) >> sh)
    bm   = bmc + c0 + c1

The metric shift ``sh`` comes from the block's noise variance: sh = min(7, max(0, msb(nv) - 4)),
where msb(v) is the index of the highest set bit and msb(0) = 0. The a priori cost of bit i is
c_i = max(La_i, 0) when b_i(u) = 1 and max(-La_i, 0) when b_i(u) = 0, where La_0 and La_1 are the
step's a priori values (8 bits, signed, positive favours bit 0). In the first pass c_0 = c_1 = 0.

Only the channel part ``bmc`` is capped. The costs are added in full and without a cap, so ``bm``
has 9 bits and reaches 511 (255 + 128 + 128). The state metrics of sections 4.3 and 4.4 keep 8
bits, and their path sums reach 766 (10 bits) before the cap at 255.

4.3 Forward recursion
---------------------

The forward unit starts at step 0 with alpha_0(s) = 0 and tail_0(s) = 0 for every state s. At step
n, for each state q, with the predecessors p_j and m_n = min over s of alpha_n(s)::

    alpha_{n+1}(q) = min(255, min_j (alpha_n(p_j) + bm_n(p_j, u_q)) - m_n)
    tail_{n+1}(q)  = ((tail_n(p*) << 2) | a(p*)) mod 256

where u_q = q >> (k-2) is the input that leads into q, the branch metric uses the tail of p_j,
and p* is the predecessor that gives the minimum, the lowest j on a tie. The forward unit always
takes t2 to t5 from the tail.

4.4 Backward recursion
----------------------

The backward unit starts at step 511 with beta_512(s) = 0 for every state s. At step n, with
m'_n = min over s of beta_{n+1}(s)::

    beta_n(p) = min(255, min_u (bm_n(p, u) + beta_{n+1}(q(p, u))) - m'_n)

In its first half (n = 511 down to 256) the backward unit has no survivor tails. It takes t3 to
t5 from the hard decisions d[n-3] to d[n-5]. The code t2 comes from the state where the state
holds it (16 states: p[1:0]), from the state's sign bit and the decision's magnitude for 8 states
(t2 = {p[0], p[0] xnor big(d[n-2])}, where big(c) = c[1] xnor c[0]), and from d[n-2] for 4 states.
In its second half (n = 255 down to 0) it takes the whole tail of state p at step n from the
forward store.

The hard decision d[m] is 0 for m < 0. In the first pass it slices r[m] against T = 32*h0: code 0
if r < -T, 1 if r < 0, 2 if r < T, else 3. In the second pass it is the code of the a priori signs:
c[1] = (La_0[m] < 0) and c[0] = (La_0[m] < 0) xor (La_1[m] < 0).

4.5 LLR and extrinsic
---------------------

For step n the LLR unit forms, for each input code u, ::

    L(u) = min over p of (alpha_n(p) + bm_n(p, u) + beta_{n+1}(q(p, u)))

with the forward tails in bm. The sum is at most 1,021 (10 bits) and is not saturated. Then ::

    L0 = min(L(2), L(3)) - min(L(0), L(1))
    L1 = min(L(1), L(2)) - min(L(0), L(3))
    E_i = sat8(floor(3 * (L_i - La_i) / 4))

where La_i = 0 in the first pass. The floor is an arithmetic shift right by two of the three-fold
value, so it rounds toward minus infinity (L_i - La_i = -1 gives E_i = -1, and 171 saturates to
127). The decoder asked for the three-quarter scaling, which holds from release 1.1 on. Release
1.0 has no scaling and sends sat8(L_i - La_i) in the second pass and sat8(L_i) in the first.

The cost c_i takes one value on every branch with b_i(u) = 0 and another on every branch with
b_i(u) = 1, and the second less the first is exactly La_i. L_i therefore contains the step's own
a priori cost in full, whether or not the channel part is capped, and the cost cancels in
L_i - La_i. On a rail without channel information (every tap 0) E_0 = E_1 = 0 at every step.

The step's own a priori value still reaches E_i through beta_{n+1}, whose branch metrics at the
following steps take tails that hold the code of step n. Up to step 255 those tails come from the
forward survivors, which are chosen on forward metrics that hold the cost of step n's input code and
so depend on La_0[n] and La_1[n]. From step 256 on they come from the decisions d of section 4.4,
which in the second pass are the codes of the a priori signs. Only the last steps of a rail, whose
beta_{n+1} takes no tail that holds the code of step n, are free of La_i. E_i also takes the other
bit's a priori value of its step through the minimum over the two input codes that give bit i the
same value.

A positive value favours bit 0. The forward LLR unit serves steps 256 to 511 with its own alpha,
its own branch metrics and beta read from the backward store. The backward LLR unit serves steps
255 down to 0 with its own beta, and alpha and the tails read from the forward store. The two
units therefore compute the same function.

5. Detector schedule
====================

5.1 Rail-passes
---------------

A rail-pass runs the forward and backward recursions over the 512 steps of one rail. It has two
halves of 256 steps. In the first half the forward unit runs steps 0 to 255 and the backward unit
steps 511 down to 256, and each writes its store. In the second half the forward unit runs steps
256 to 511 and reads the backward store, the backward unit runs steps 255 down to 0 and reads the
forward store, and each LLR unit emits one step. A step takes two cycles, so a half takes 512
cycles and a rail-pass 1,024 cycles, plus the turnaround at its start.

A block with two passes runs the rail-passes I1, Q1, I2 and Q2, and a block with one pass runs I1
and Q1. The first pass of a two-pass block asks the decoder for the a priori values of its rail.
The second pass of a rail starts only when all of that rail's a priori values have arrived.

5.2 Slots
---------

Two slots, A and B, share the units. The forward, backward and LLR pipelines alternate cycles:
slot A takes the first stage of the two-cycle ACS loop in even cycles and slot B in odd cycles.
Slot B runs half a rail-pass out of phase with slot A, so one slot is always in its first half
while the other is in its second half. The schedule runs continuously in half-periods of 256
steps. At the start of each half-period the slot that enters its first half starts a rail-pass.
When that slot has no block to continue, it takes the oldest complete equalized block, if there
is one, or else runs an empty rail-pass in phase, with no store writes, extrinsics or a priori
demand. The last block of a burst therefore always drains.

5.3 Stalls and turnaround
-------------------------

A stall holds both slots, so the phase is kept. The slots stall when the extrinsic FIFO cannot
take the steps in flight, or when a busy slot is to start the second pass of a rail whose a priori
values are not complete. An empty slot never stalls the other.

Each half-period begins with a turnaround in which both slots hold until the last store write of
the ending half can be read back, and the pipelines refill. The turnaround must stay within
38 cycles. Per block the detector needs 2 x 1,024 cycles of rail-passes, and two rail-pass starts
of each slot fall in every 2,200 cycles, so ::

    2 x 1,024 + 4 x 38 = 2,200 cycles per block.

The rate also needs the decoder to answer in time. A rail's second pass follows the other rail's
pass of the same slot (I1, Q1, I2, Q2), so it can start one rail-pass and three turnarounds after
the rail's last step. The decoder must answer each requested rail on its own, without waiting for
later extrinsic beats, and return the rail's last a priori beat within 1,024 cycles of the rail's
last extrinsic beat. The three turnarounds cover the slice's own latency, from the last step to the
last extrinsic beat and from the last a priori beat to the first step, so an answer within that
bound holds no second pass unless a full extrinsic FIFO has already stalled the slots.

5.4 In-place store sharing
--------------------------

The forward and backward stores each hold 256 steps, and both slots share them in place. The slot
in its first half writes a step while the slot in its second half reads one. Slot A writes its
steps in descending address order and slot B in ascending order. For step index i of a half
(i = n for the forward unit, i = 511 - n for the backward unit), the address is 255 - i for slot
A and i for slot B. The reading slot therefore walks the addresses in the same direction as the
writing slot. Every store write lags its step by one step (two cycles), so at every address the
read of the slot in its second half comes before the write of the slot in its first half.

The table below shows the forward store at step time i of a half-period (two cycles each) for
both pairings of the slots. The backward store works the same way.

========= ======================== ================= =================================
Pairing   Reader (second half)     Reads address     Writer (first half) writes it
========= ======================== ================= =================================
A reads   A backward, step 255-i   i                 B forward, step i, at step time i+1
B reads   B backward, step 255-i   255 - i           A forward, step i, at step time i+1
========= ======================== ================= =================================

Without the lag, slot A (even cycles) would write step i in the cycle before slot B reads the same
address. With the lag every read of an address precedes its write in both pairings. An
assertion in the store wrapper checks that no address is written before the other slot has read
it.

6. Memories
===========

The 16 macros are the kit's fakeram views, each behind a wrapper of its own. Every macro has one
port, and a read gives the old word in the next cycle. Readers use the read data only in the cycle
after a read with the chip enable high.

============== ================= ===== ==================================================
Store          Macro             Count Word
============== ================= ===== ==================================================
Received       fakeram_256x64    2     Beat m of a block: bins 2m and 2m+1
Weights        fakeram_256x64    1     Word m: weights of bins 2m ([31:0]) and 2m+1
Equalized      fakeram7_128x64   6     Buffer b, half h, word w: samples 256h + 2w and
                                       256h + 2w + 1, each I [15:0] and Q [31:16]
Forward        fakeram7_256x32   2     alpha of states 0-3, tails of states 0-3,
                                       8 bits each, state 0 lowest
Backward       fakeram7_256x32   1     beta_{n+1} of states 0-3
A priori       fakeram7_256x32   4     Slot x rail: word w is a priori beat w (steps 2w, 2w+1)
============== ================= ===== ==================================================

A weight is laid out like a bin, with its real part in the low 16 bits.
Three equalized blocks are resident at once (slot A, slot B, and one filling). The forward and
backward store widths are those of 4 states. Each doubling of ``STATES`` doubles their macro
count (6 at 8 states, 12 at 16).

7. Parameter sets
=================

A parameter set holds the taps h0 to h5, the noise variance and the pass count. After reset the
set is h0 = 64, h1 to h5 = 0, nv = 4096, two passes. A parameter packet replaces the set for every
block whose header follows it. Each block captures the current set at its header and keeps its own
copy through the slice, in the received buffer, then the equalized buffer, and then its slot.
There are six sets: the current one, one for each received buffer and one for each equalized
buffer.

8. Ordering
===========

Received buffers are processed strictly in arrival order. A pilot block's weights are computed
only after every earlier data block has been equalized, and later data blocks wait until the
weights are written. A data block starts equalization only when an equalized buffer is free. The
buffer is taken when the block's reads from its received buffer start, right after the last bin of
the block before has been read, and the time samples fill buffers in the order in which they were
taken. The last beats of the block before may then still wait for ``xf_spec_out_ready``, so
``xf_time_ready`` can rise before the block's first equalized beat is offered. Slots take complete
equalized blocks in fill order.

9. Clocking, modes and reset
============================

9.1 Clock Structure
-------------------

The slice has three source clocks and one generated clock. Every register and every macro is
clocked by ``clk_core``, except the flops of the multiplexers and the reset synchronizers of the
three source clocks. The clocks are listed below.

==============  ===========  ============  ==============================================
Clock           Period       Source        Use
==============  ===========  ============  ==============================================
``clk_wide``    1.25 ns      Pin           Rate multiplexer input 0, 2 GHz channel
``clk_narrow``  2.0 ns       Pin           Rate multiplexer input 1, 1.25 GHz channel
``clk_scan``    10.0 ns      Pin           Test multiplexer input 1, shift only
``clk_core``    As selected  Test mux out  Every other register and all macros
==============  ===========  ============  ==============================================

``clk_wide`` and ``clk_narrow`` feed the rate multiplexer, which ``rate_now`` controls. Its output
``clk_rate`` and ``clk_scan`` feed the test multiplexer, which ``test_mode`` controls. The test
multiplexer's output is ``clk_core`` and drives the one clock tree. Both multiplexers are placed at
the clock pins in the south clock entry gap, and ``clock_switch`` contains them.

Each multiplexer input has the cells listed below, all instantiated behind wrappers and kept
through synthesis and placement.

=====================  ===================================  =====================================
Function               Kit cell                             Clock
=====================  ===================================  =====================================
Enable synchronizer    2 x ``DFFASRHQNx1_ASAP7_75t_R``      That input's clock
Closing flop           ``DFFASRHQNx1_ASAP7_75t_R``          That input's clock
Clock gate             ``ICGx2_ASAP7_75t_SL``               That input's clock, test pin tied low
Output OR              ``OR2x2_ASAP7_75t_SL``               One per multiplexer
=====================  ===================================  =====================================

The gate and the OR lie in the insertion delay of every ``clk_core`` sink, twice over. They are
SLVT because the SLVT gate is the fastest of the kit (26 ps clock to gated clock at SS against
41 ps for RVT, 20 ps input transition), so the two multiplexers fit the 105 ps that the insertion
budget allows, and the 5% OCV derate applies to the smaller delay. The synchronizer flops are not
on the clock path and are RVT.

9.2 Glitch-Free Multiplexer
---------------------------

An input's gate opens only after the other input's gate has closed. Each input requests its gate
when the select chooses it and the other input is not busy. The request passes the two-flop
synchronizer of that input's clock and becomes the gate enable. The clock gate latches the enable
in the low phase, so every output pulse is a whole pulse of one source. An input counts as busy
while its enable is high and for one more edge of its own clock, taken from the closing flop. By
then its gate has passed its last pulse and is low, so the other input never opens while this
output is high. The low phase between the two clocks is therefore at least half the old period
plus two new periods.

Both gates are closed while their synchronizers are cleared. The first selection after a clear
needs only the selected clock, because the other input is not busy. A change of select needs
both clocks of that multiplexer running. The select must hold each value for at least 100 ns,
which covers the slowest complete change (old input ``clk_scan``). ``rate_now`` meets this by
construction, and ``test_mode`` must meet it at the pin.

The change of a multiplexer, counted in rising edges of its inputs, is given below. An edge in
parentheses applies when the first synchronizer stage resolves one edge late.

=======================================================  ===================================
Event                                                    Edge
=======================================================  ===================================
Select taken by the old input's first stage              Old edge 1 after the change
Last old pulse at the output                             Old edge 2 (3)
Old input no longer busy                                 Old edge 3 (4)
First new pulse at the output                            New edge 3 (4) after that old edge
=======================================================  ===================================

The resulting gap between the last old and the first new rising edge at ``clk_core`` is listed
below for the rate multiplexer.

================  ===================  ===================  =====================
Change            Shortest gap         Longest gap          Shortest low phase
================  ===================  ===================  =====================
Wide to narrow    5.25 ns              9.25 ns              4.6 ns
Narrow to wide    4.5 ns               7.0 ns               3.5 ns
================  ===================  ===================  =====================

9.3 Clock Gating and Scan Enable
--------------------------------

The units have no clock gates of their own. A unit clock gate must use ``clock_gate`` with its test
pin on ``scan_en``, so that every gated register shifts. The four gates of the two multiplexers have their test pins tied low. A high
``scan_en`` therefore never opens a multiplexer input, and ``clk_core`` shows only the clock that
``test_mode`` and ``rate_now`` select. ``rate_now`` holds while ``scan_en`` is high, so shifted
data never moves the rate multiplexer.

9.4 Modes
---------

The modes are listed below.

==========  ============  =============  ===========  ================================
Mode        ``rate_sel``  ``test_mode``  ``scan_en``  ``clk_core``
==========  ============  =============  ===========  ================================
wide        0             0              0            ``clk_wide``
narrow      1             0              0            ``clk_narrow``
shift       Any           1              Any          ``clk_scan``
==========  ============  =============  ===========  ================================

``rate_sel`` and ``test_mode`` are asynchronous and synchronized inside the slice. ``scan_en`` is a
scan port timed at 40% of the active clock. It is 1 to shift and 0 to capture, so the shift mode
times it at 40% of the ``clk_scan`` period, and the functional modes hold it at 0. Both functional
clocks keep running in shift. A change of ``rate_sel`` during shift is held and made, with the
quiet sequence, at its first switch point that meets ``scan_en`` low (the edge at which
``rate_now`` changes in section 9.7). The ready, valid and credit outputs are free while
``scan_en`` is high. ``test_mode`` changes only while ``rst_n`` is low or while the slice is idle,
which means that it holds no block and that no beat or credit is offered or owed in either
direction at any port. ``rst_n`` stays high during shift, since ``clk_core`` stops in reset.

9.5 Resets
----------

``rst_n`` is the only reset and is shared with the transform engine and the decoder. Its
assertion acts at once in every domain. Its release is synchronized in each domain, and a domain
whose clock is stopped stays in reset until that clock runs. The domains are listed below.

===============================  =====================  ==============================  ==========================
Domain                           Reset                  Holds in reset                  Released
===============================  =====================  ==============================  ==========================
``clk_wide``                     Own synchronizer       Rate mux input 0 closed         Wide edge 2 (3)
``clk_narrow``                   Own synchronizer       Rate mux input 1 closed         Narrow edge 2 (3)
``clk_scan``                     Own synchronizer       Test mux input 1 closed         Scan edge 2 (3)
``clk_rate`` (test mux input 0)  ``rst_n`` directly     Test mux input 0 closed         With ``rst_n``
``clk_core``                     ``core_rst_n``         Every ``clk_core`` register     ``clk_core`` edge 2
===============================  =====================  ==============================  ==========================

Edges are counted from the first rising edge of that clock after ``rst_n`` rises. The test
multiplexer's ``clk_rate`` input is cleared by ``rst_n`` itself. Its release needs no
synchronizer, because ``clk_rate`` has no edge until the fifth edge of the selected source after
``rst_n`` rises.

While ``rst_n`` is low both multiplexers are closed, so ``clk_core`` stops after the pulse in
progress. ``core_rst_n`` is asserted at once. It clears the ready, valid and credit outputs and
both credit counters asynchronously, so no port accepts or offers a transfer in reset or before
the first ``clk_core`` edge. Every other ``clk_core`` register is reset synchronously, on the two
``clk_core`` edges before ``core_rst_n`` rises. Every control register is reset directly, so
these two edges clear every pipeline and handshake. ``rate_now`` follows ``rate_sel`` while
``rst_n`` is low and keeps the value that ``rate_sel`` has when ``rst_n`` rises. That clock must
be running for ``clk_core`` to start. After reset ``ports_quiet`` is low and the quiet sequence is
idle.

The start after ``rst_n`` rises is given below in rising edges of the selected source clock.

==========================================  ==================  ==============
Event                                       Functional modes    Shift
==========================================  ==================  ==============
Domain reset released                       2 (3)               2 (3)
First ``clk_core`` edge                     7 (8)               5 (6)
``core_rst_n`` rises                        8 (9)               6 (7)
First ``clk_core`` edge out of reset        9 (10)              7 (8)
==========================================  ==================  ==============

The ready, valid and credit outputs leave their clear at ``core_rst_n``'s release and can rise at
the first ``clk_core`` edge out of reset, so a port takes its first transfer one edge later
(``clk_core`` edge 4, source edge 10 in the functional modes).

9.6 Minimum Reset Length
------------------------

``rst_n`` must stay low for at least 1 ns. The pulse has to reach only the asynchronous pins of the
flops that it clears, because the synchronizers stretch it for every clock, pipeline and
handshake. Each part is listed below with what it needs from the pulse.

=================================  ============================================  ==================
Part                               Cleared by                                    Needs while low
=================================  ============================================  ==================
Reset synchronizers (four)         Set and reset pins of ``DFFASRHQNx1``         Pin pulse width
Multiplexer synchronizers          Domain resets, low for two more edges         Nothing further
Multiplexer gates                  Enable low in the next low phase              Nothing further
``rate_now``                       Load through its set and reset pins           Pin pulse width
Port flops and credit counters     ``core_rst_n``, low until clock edge 2        Nothing further
Other ``clk_core`` registers       Two ``clk_core`` edges after the restart      Nothing further
=================================  ============================================  ==================

The kit gives ``DFFASRHQNx1`` a minimum pulse width on ``SETN`` and ``RESETN`` of at most 81 ps at
SS for transitions up to 80 ps. ``rst_n`` reaches 13 flops and two gates at the clock entry gap, so its
transition stays well under that. The 1 ns minimum leaves a factor of twelve, and it is shorter
than one ``clk_wide`` period, so the slice needs no clock edge inside the pulse. The modem top
holds ``rst_n`` low for the longest minimum of the slice, the transform engine and the decoder.

9.7 Rate Switch
---------------

The transform engine and the decoder change rate together with the slice. When the synchronized
``rate_sel`` differs from ``rate_now``, ``clock_switch`` raises ``ports_quiet``. Every ready, valid
and credit output is forced low from the next ``clk_core`` edge until the edge after
``ports_quiet`` falls. Beats and credits that arrive meanwhile are still taken, because a neighbour
may have launched them before its own quiet point. Four edges after ``ports_quiet`` rises,
``rate_now`` changes. The old clock gives exactly two more edges at ``clk_core``, because the old
input takes the select one edge after ``clk_core`` launches it. ``ports_quiet`` falls at the
eighth edge of the new clock.

The sequence is given below. Old edges are the rising edges of the old source clock after
``rate_sel`` changes at the pin, which are also the ``clk_core`` edges. New edges are
``clk_core`` edges on the new clock.

============================================  ==========================================
Event                                         Edge
============================================  ==========================================
``rate_sel`` taken by the synchronizer        Old 1 (2)
``ports_quiet`` rises                         Old 3 (4)
Ready, valid and credit outputs low           From old 4 (5)
``rate_now`` changes                          Old 7 (8)
Last old edge at ``clk_core``                 Old 9 (10)
Old input no longer busy                      Old 10 (11)
First new edge at ``clk_core``                3rd (4th) new-clock rise after old 10 (11)
``ports_quiet`` falls                         New 8
Outputs may be high again                     From new 9
============================================  ==========================================

The counts are chosen as follows. The slice takes beats and credits up to old edge 9, and a
neighbour built like the slice sends its last one at old edge 4, so the four edges before the
switch leave four edges of margin. The slice reopens no earlier than the eleventh new-clock rise
after old edge 10, while such a neighbour's clock runs again by the sixth, so the eight edges
after the switch leave five edges of margin.

9.8 Rule for the Neighbours
---------------------------

The transform engine and the decoder count edges as the slice does, from the change of
``rate_sel``, on the same source clocks. Each neighbour must meet the rule below, which the slice
relies on.

====  ===================================================================================
Item  Rule
====  ===================================================================================
1     Its own clock runs through old edge 5, so it takes the slice's last beat or credit.
2     It launches its last beat or credit toward the slice at old edge 8 at the latest.
3     It launches no beat or credit before the 4th new-clock rise after old edge 11.
4     Its own clock runs again by the 11th new-clock rise after old edge 10.
5     ``rate_sel`` holds its new value for at least 100 ns.
====  ===================================================================================

A neighbour that synchronizes ``rate_sel`` in two flops and runs the sequence of section 9.7 meets
every item.

10. Floorplan
=============

The slice is one flat block. Its outline, macro rows, pins and clock entry are laid out by
``flow/floorplan.tcl`` and its power grid by ``flow/pdn.tcl``, both of which find the macros,
ports and clock cells by query. The figures below are those of the netlist at 4 trellis states,
with 81,322 standard cells and 16 macros (section 10.9).

10.1 Outline
------------

The outline was sized at RTL freeze for a starting utilization of 53% in a 3:2 rectangle, counting
the standard cells of the frozen netlist and the macros, and the floorplan stage keeps it for every
later netlist. The core sits inside the die by 2.16 um on every side, which is eight rows and the
grid that the rows and the M4 tracks share. For a die height H the core is (1.5 H - 4.32) x
(H - 4.32) um. The height is taken in steps of 0.54 um (two rows), so that the width 1.5 H is a
whole number of 0.054 um sites, and of the two heights nearest the target the frozen netlist's
core was nearer at 147.42 um. The outline is listed below.

==========================  =====================  =========================
Dimension                   Die                    Core
==========================  =====================  =========================
Width x height (um)         221.13 x 147.42        216.81 x 143.10
Area (um2)                  32,599.0               31,025.5
Rows                                               530 rows of 4,015 sites
==========================  =====================  =========================

The areas of the current netlist that the floorplan stage reads are listed below.

==========================  ============
Item                        Area (um2)
==========================  ============
Standard cells              9,848.9
Macros (16)                 6,731.5
Cells and macros            16,580.4
Starting utilization        53.44%
==========================  ============

The floorplan check holds the starting utilization to 53% within half a point.

10.2 Macro Rows
---------------

The macros stand in two rows in data-flow order from west to east. The north row holds the front
end's stores (received spectra, weights, equalized halves) along the core's north edge, and the
south row holds the detector's stores (forward, backward, a priori) on the core's south edge,
so the units that use them fill the band between the rows, 55.2 um high below the stacks and
57.36 um elsewhere. Every fakeram has its signal pins
on its west edge in M4, so a macro is mirrored about its vertical axis (MY) but never turned. Macros
stand in pairs back to back. The west macro of a pair is mirrored, so both pin edges face one
channel of 10.04 um (186 sites), which holds the hold buffers of the macro inputs and the wiring to
the unit served. The six 128x64 macros stand in three stacks of two, 2.16 um apart (45.36 um
high): the first read-data pin of the 128x64 macro lies 48 nm above its lower edge, and on an
abutted stack its M4 access broke the spacing rule against the macro below.

The north row's slots are snapped to the 2.16 um grid, so its macros end 0.54 to 1.74 um below the
core's north edge. No cell row is kept between them and the edge, nor at the north end of the
channels between them, because cells there stood apart from their logic and took the latest clock
leaf. The rows are cut before the taps are placed.

The slots are listed below from west to east. Coordinates are in um from the die's lower left
corner. The 42 um macros of the north row span y = 101.52 to 143.52 um, its stacks y = 99.36 to
144.72 um (lower macro to 120.96 um, upper from 123.12 um), and the south row spans y = 2.16 to
44.16 um.

=====  ==================================  =================  ===========  =======
Row    Slot                                x (um)             Orientation  Channel
=====  ==================================  =================  ===========  =======
North  RX0, received spectra (256x64)      17.28 to 34.00     MY           N1
North  RX1, received spectra (256x64)      44.06 to 60.78     R0           N1
North  WGT, weights (256x64)               60.80 to 77.52     MY           N2
North  EQ0 and EQ1, equalized (128x64)     87.59 to 104.31    R0           N2
North  EQ2 and EQ3, equalized (128x64)     104.33 to 121.05   MY           N3
North  EQ4 and EQ5, equalized (128x64)     131.11 to 147.83   R0           N3
South  FWD0, forward store (256x32)        54.00 to 62.36     MY           S1
South  FWD1, forward store (256x32)        72.41 to 80.77     R0           S1
South  BWD0, backward store (256x32)       80.78 to 89.14     MY           S2
South  APR0, a priori (256x32)             120.96 to 129.32   MY           S3
South  APR1, a priori (256x32)             139.37 to 147.73   R0           S3
South  APR2, a priori (256x32)             147.74 to 156.10   MY           S4
South  APR3, a priori (256x32)             166.16 to 174.52   R0           S4
=====  ==================================  =================  ===========  =======

At 4 states the backward store is one macro, so it stands alone. Its pins face east, into its own
channel next to the clock entry gap. The pin channels are listed below.

=======  ===================  ==============================
Channel  x (um)               Pins that face it
=======  ===================  ==============================
N1       34.00 to 44.06       RX0, RX1
N2       77.52 to 87.59       WGT, EQ0 and EQ1
N3       121.05 to 131.11     EQ2 and EQ3, EQ4 and EQ5
S1       62.36 to 72.41       FWD0, FWD1
S2       89.14 to 99.19       BWD0
S3       129.32 to 139.37     APR0, APR1
S4       156.10 to 166.16     APR2, APR3
=======  ===================  ==============================

The north row is 130.55 um wide and the south row 120.52 um, including the clock entry gap.

10.3 Keep-outs and Channels
---------------------------

No macro stands within 15 um of the west or east core edge, so the port registers can sit at the
edge. The north row starts 15.12 um inside the west core edge (15 um rounded up to the 2.16 um grid),
and the easternmost macro ends 44.45 um inside the east core edge. The rows are cut 1.08 um (four
rows) around every macro. Each channel between two macros carries a partial placement blockage of
40% maximum density, which keeps most of it free for the hold buffers and stops one end cap and one
site short of each side. Taps stand every 25 um, inside the kit's 30 um, in the short channel rows
too.

10.4 Clock Entry
----------------

The clock entry gap is the space of the south row between channel S2 and APR0, from x = 99.19 to
120.96 um (21.77 um), around the die's centre line at x = 110.565 um. The rate mux, the test mux,
their synchronizers and the reset synchronizers of the three source clocks are placed by the
floorplan script in the lowest rows of the gap, from 4 um west of the centre line eastwards, rate
mux first, and fixed there. The test mux output drives one trunk buffer (``BUFx12f``) in the row
above it, which drives the trunk north to the root of the register tree at the centre of the sinks.
Each macro clock pin takes a buffer of its own beside the pin, fed from the net of the nearest leaf.

The clock, mode and reset pins stand together on M5 at the south edge, 1.2 um apart, right below
the gap. From west to east they are ``rst_n``, ``rate_sel``, ``clk_wide``, ``clk_narrow``,
``clk_scan``, ``test_mode`` and ``scan_en``. ``clk_wide`` and ``clk_narrow`` stand on either side of
the centre line, so that their branches to the rate mux are drawn alike.

10.5 Pins
---------

The pins are placed by edge as listed below. Every pin is a 0.024 x 0.24 um shape on a track of its
layer at the die edge, and the pins of a group are spread evenly over its span. On the west and
east edges a group runs from north to south as valid, ready, the data bits from the highest down
to bit 0, and last a credit pin.

=====  =====  ===================================  ==============================================
Edge   Layer  Group                                Span
=====  =====  ===================================  ==============================================
West   M4     ``xf_spec_in``                       North third of the core height
West   M4     ``xf_spec_out``                      Middle third
West   M4     ``xf_time``                          South third
East   M4     ``dec_ext``                          North half of the core height
East   M4     ``dec_apr``                          South half
South  M5     Clocks, mode, reset, ``scan_en``     At the clock entry (section 10.4)
South  M5     ``scan_in[k]``, ``scan_out[k]``      Chain k in the k-th sixteenth of the edge
                                                   between 15 um margins, input to the west
North         None
=====  =====  ===================================  ==============================================

The sixteenths of chains 7 and 8 meet the centre line, so both pairs are moved half a sixteenth
east. Chain 8 then clears the clock pins, but ``scan_out[7]`` stands between ``rst_n`` and
``rate_sel``. The integration notes list every pin with its position.

10.6 Power Grid
---------------

The grid runs from rails along the rows to an M8 and M9 mesh, where the modem top's grid feeds the
block. Its layers are listed below.

=====  ==========  ==========  ==========  ============================================
Layer  Direction   Width (um)  Pitch (um)  Function
=====  ==========  ==========  ==========  ============================================
M1     Along rows  0.018       Row         Cell rails
M2     Along rows  0.018       Row         Cell rails
M5     Vertical    0.120       5.40        Straps across the rails and over every macro,
                                           joined to the macros' M4 supply bars
M6     Horizontal  0.288       5.40        Straps
M7     Vertical    0.544       10.80       Straps
M8     Horizontal  1.700       5.40        Mesh, 26 straps each of VDD and VSS
M9     Vertical    1.700       5.40        Mesh and block pins, 39 straps of VDD and
                                           40 of VSS over the full core height
=====  ==========  ==========  ==========  ============================================

VDD and VSS straps stand 1.0 um apart on M8 and M9, the spacing that straps over 1 um wide need,
below the deck's greatest width of 2 um. The modem top's grid feeds the block at crossings of same-rail M8 and M9
straps on a 43.2 um grid, every eighth strap of each rail, 15 points a rail; the static drop is
judged from those points alone. The vias from M6 to M7 and from M8
to M9 take a wider cut pitch (0.078 and 0.114 um) than the tool's default, which the kit's spacing
rules require. Signals route on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry only the grid.

10.7 Clock Insertion Budget
---------------------------

The insertion delay must stay within 350 ps at SS with the 5% late derate, from the clock pin
through both muxes to every register and macro clock pin, in both functional modes. Before derating
that leaves 333 ps, shared out as listed below. The measured figures are those of
``scripts/clock_targets.tcl`` after the clock tree, on placement estimates with the clock wires on
M5, in the wide mode.

========================================  ===============  ============  ============
Segment at SS                             Budget before    Budget with   Measured
                                          derating (ps)    derate (ps)   (ps)
========================================  ===============  ============  ============
Pin to rate mux input                     20               21.0          14.6
Rate mux and test mux (ICG and OR each)   105              110.3         83.4
Trunk and tree to the latest sink         208              218.4         218.8
Insertion delay                           333              350.0         316.7
========================================  ===============  ============  ============

The trunk and tree exceed their share by 0.4 ps, and the muxes leave 26.9 ps of theirs, so the
insertion delay keeps 33.3 ps of margin. The mean arrival is 301.8 ps, the skew 42.7 ps against
80 ps, and the two source branches reach the rate mux within 0.8 ps of each other against 20 ps.
The narrow mode gives 314.2 ps and the same skew. The figures on the routed database come from the
same script and are not yet recorded.

10.8 Port Budgets
-----------------

Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels
and only a port register's own deviation from the mean counts. The time outside the block and the
time left inside it after the setup uncertainty are listed below for each active clock.

=====================  ======  ============  ============  ============  ============
Interface              Share   Wide outside  Wide inside   Narrow        Narrow
                                                           outside       inside
=====================  ======  ============  ============  ============  ============
Transform engine       45%     562.5 ps      650.0 ps      900 ps        1,040 ps
Decoder                65%     812.5 ps      400.0 ps      1,300 ps      640 ps
Scan                   40%     500.0 ps      712.5 ps      800 ps        1,140 ps
=====================  ======  ============  ============  ============  ============

In ``shift`` the scan ports get 4,000 ps outside and 5,700 ps inside. The decoder's 400 ps must
hold the launch, the wire and the register's deviation, so the decoder port registers should sit
within 20 um of the east edge with nothing between them and the pins. The floorplan does not fix
them there. In the globally routed database the extrinsic data registers lie 2.9 to 53.3 um from the
east edge, and each drives its pin through the inverter after its ``QN`` output and up to three
buffers. The worst port slack at that stage is listed below, at SS for setup in the wide mode and
at FF for hold, on estimated wires.

=====================  ===============  ===============  ===============  ===============
Interface              Input setup      Output setup     Input hold       Output hold
=====================  ===============  ===============  ===============  ===============
Transform engine       216.4 ps         360.8 ps         7.3 ps           59.2 ps
Decoder                194.3 ps         155.3 ps         12.9 ps          63.9 ps
Scan                   516.5 ps         464.7 ps         10.7 ps          49.0 ps
=====================  ===============  ===============  ===============  ===============

Whether the decoder registers are clocked no later than the mean has not been checked. The
sign-off run on the routed database judges every port.

10.9 RTL Freeze
---------------

The RTL was frozen as of commit 8330c26: 4 trellis states, 16 macros, and 79,986 standard cells
after synthesis (``make synth``). The frozen netlist set the outline below, at 53.00% starting
utilization in a 3:2 rectangle (section 10.1), and the outline, macro rows and pins have stayed
as they were since.

==========================  =====================  =========================
Item                        Die                    Core
==========================  =====================  =========================
Width x height (um)         221.13 x 147.42        216.81 x 143.10
Area (um2)                  32,599.0               31,025.5
==========================  =====================  =========================

After the freeze, a change to the RTL needs a reason from a report, a review or a failing test,
named in its commit message. The RTL changed after the freeze for failing tests and for the
removal of an unused module, each change named in its commit message. The current RTL gives
81,322 standard cells after synthesis and 53.44% starting utilization in the same outline, which
the floorplan check holds to 53% within half a point.
