.. ============================================================================
.. interface.rst  Flint-DET ports, beat formats and transfer rules
.. ============================================================================

====================================
Flint-DET Interface Specification
====================================

1. Ports
========

Every port is registered at the block edge, and no output depends combinationally on an input.
All data ports are timed on ``clk_core``, the clock selected by the rate and test muxes. The ports
are listed below by interface.

=================== ===== ====== ======== ===================================================
Port                Dir   Width  Edge     Function
=================== ===== ====== ======== ===================================================
xf_spec_in_data     in    64     West     Spectrum beat from the transform engine
xf_spec_in_valid    in    1      West     Beat valid
xf_spec_in_ready    out   1      West     Slice accepts a beat
xf_spec_out_data    out   64     West     Equalized spectrum beat to the transform engine
xf_spec_out_valid   out   1      West     Beat valid
xf_spec_out_ready   in    1      West     Engine accepts a beat
xf_time_data        in    48     West     Time sample from the inverse transform
xf_time_valid       in    1      West     Sample valid
xf_time_ready       out   1      West     Slice accepts a sample
dec_ext_data        out   42     East     Extrinsic beat to the decoder
dec_ext_valid       out   1      East     Beat valid (one beat per cycle high)
dec_ext_credit      in    1      East     One extrinsic credit returned per cycle high
dec_apr_data        in    33     East     A priori beat from the decoder
dec_apr_valid       in    1      East     Beat valid
dec_apr_credit      out   1      East     One a priori credit returned per cycle high
clk_wide            in    1      South    800 MHz source, 2 GHz channel
clk_narrow          in    1      South    500 MHz source, 1.25 GHz channel
clk_scan            in    1      South    100 MHz test clock, shift only
rate_sel            in    1      South    0 selects clk_wide, 1 clk_narrow (asynchronous)
test_mode           in    1      South    1 selects clk_scan (asynchronous)
rst_n               in    1      South    Reset, active low (asynchronous assertion)
scan_en             in    1      South    Scan shift enable
scan_in             in    16     South    Scan chain inputs
scan_out            out   16     South    Scan chain outputs
=================== ===== ====== ======== ===================================================

2. Handshakes
=============

A valid/ready port transfers one beat at each rising ``clk_core`` edge at which both are high. The
sender keeps a beat and its valid until it is taken. The slice may lower ready at any time. The
slice's own valid outputs are the one exception: while the ports are quiet around a rate change
(Flint-DET Slice Specification, section 9.7) valid is low, and the same beat is offered again
afterwards.

A credit port has no ready. The sender of beats holds credits and sends a beat only with a
credit in hand. The receiver returns one credit for each beat that it has consumed, by holding
its credit output high for one cycle per credit.

=========== ============== ============================ =====================================
Port        Sender         Initial credits after reset  Credit returned when
=========== ============== ============================ =====================================
dec_ext     Slice          16, held by the slice        The decoder has consumed the beat
dec_apr     Decoder        4, held by the decoder       The slice has written the beat
=========== ============== ============================ =====================================

Both sides start from these counts after every reset, and no credit pulses are sent to set them
up. A neighbour never returns more credits than it received beats.

3. Spectrum input
=================

Every block or packet starts with one header beat. The type is in bits [63:62].

===== ============ ====================================================================
Type  Name         Content after the header
===== ============ ====================================================================
0     Data         256 beats, bins 2m (bits [31:0]) and 2m+1 (bits [63:32]) in beat m
1     Pilot        256 beats, the received pilot, same layout
2     Parameter    One beat, the parameter set below
3     Reserved     Nothing; the header beat is discarded
===== ============ ====================================================================

A bin holds its real part in the low 16 bits and its imaginary part in the high 16 bits. In a
parameter header, bit 0 gives the pass count (0 one pass, 1 two passes). The other header bits are
reserved and ignored. The parameter beat is laid out as below.

======== ======================================
Bits     Field
======== ======================================
[7:0]    h0, signed
[15:8]   h1
[23:16]  h2
[31:24]  h3
[39:32]  h4
[47:40]  h5
[63:48]  Noise variance nv, unsigned
======== ======================================

The slice takes a header beat only when a received buffer is free, so a parameter packet also
waits for one. A parameter packet applies to every block whose header follows it. A block that is
in the slice when the packet arrives keeps the set it captured at its own header.

4. Spectrum output and time samples
===================================

For each data block the slice sends 256 equalized beats, in bin order and with the input's
layout, and no header. The transform engine returns 512 time samples for each block, in the order
in which the blocks' spectra left. A time sample holds I in bits [23:0] and Q in bits [47:24],
both signed. The slice raises ``xf_time_ready`` only while an equalized buffer has been taken for a
block whose samples are not all in. Pilot blocks produce no output.

5. Extrinsics
=============

For each rail-pass of a non-empty slot the slice sends 256 beats, one for each step pair
i = 0 to 255 of the second half. Beat i holds the extrinsic values of step 256 + i from the forward
LLR unit and of step 255 - i from the backward LLR unit.

======== ===========================================================
Bits     Field
======== ===========================================================
[7:0]    E0 of step 256 + i
[15:8]   E1 of step 256 + i
[23:16]  E0 of step 255 - i
[31:24]  E1 of step 255 - i
[38:32]  i mod 128
[39]     Rail (0 I, 1 Q)
[40]     Slot (0 A, 1 B)
[41]     A priori request: the decoder must return this rail's values
======== ===========================================================

E0 and E1 are signed. From release 1.1 on each is three quarters of the step's LLR less its a
priori value, rounded down and saturated to 8 bits (Flint-DET Slice Specification, section 4.5).
Release 1.0 sends the same values without the scaling.

The beats of a rail leave in order of i and the rails do not interleave, so the decoder recovers
bit 7 of i by counting. The request bit is set on every beat of the first pass of a two-pass
block. Per slot, the rails of a block follow the order I1, Q1, I2, Q2 (two passes) or I1, Q1 (one
pass), so the slot bit and the request bit identify the block and the pass: a rail I with the
request bit starts a two-pass block, and a rail I without it starts a one-pass block unless that
slot's previous rail was Q1 of a two-pass block.

6. A priori values
==================

The decoder returns the a priori values of each requested rail in the order in which the requests
were completed (the last beat of each requested rail), as 256 beats in natural step order. The
time within which it must answer is given in the Flint-DET Slice Specification, section 5.3.

======== ===========================================================
Bits     Field
======== ===========================================================
[7:0]    La0 of step 2w
[15:8]   La1 of step 2w
[23:16]  La0 of step 2w + 1
[31:24]  La1 of step 2w + 1
[32]     Last beat of the rail
======== ===========================================================

The rail is complete at its beat with the last bit set, whatever the count. The a priori values of
the steps that a short rail did not send are undefined (the slice keeps what its store held). A
beat after the 256th of a rail without a last bit is discarded, and so is a beat that arrives with
no requested rail outstanding. Every discarded beat still returns its credit.

7. Outcomes where requests meet
===============================

The cases below can meet on one memory, counter or port. Each outcome is fixed.

=================================================== =================================================
Case                                                Outcome
=================================================== =================================================
Extrinsic credit returned in the cycle a beat is    The count is unchanged
sent
A priori beat arrives in the cycle the slot starts  The second pass waits; the beat is written
the pass that needs it                              and the rail completes at its last beat
A priori for a rail whose second pass is running    Cannot occur under the credit and ordering
                                                    rules; the request of that block was closed
A priori beat taken at the edge at which the        The rail is outstanding from that edge, so the
decoder takes a requested rail's last extrinsic     beat is written to it. A beat taken one edge
beat                                                earlier with no rail outstanding is discarded
Time sample while the detector reads the            The sample goes to the buffer being filled,
equalized store                                     which no slot reads
Parameter packet while blocks are in the slice      Applies only to blocks whose header follows
Pilot block while a data block waits                The data block is equalized first, with the
                                                    earlier weights
Data block with no free equalized buffer            Waits in its received buffer; the input stalls
                                                    when both received buffers are held
Spectrum output back-pressure                       The equalizer stalls; no beat is lost
Both slots need the decoder at once                 Cannot occur: one slot is in its second half
Header beat with type 3                             Discarded, no buffer taken
=================================================== =================================================

8. Reset and rate changes at the ports
======================================

While ``rst_n`` is low, and until ``clk_core`` runs after its release, every ready, valid and credit
output is low, and both credit counts are at their initial values. No port accepts or offers a
transfer during reset. The port behaviour around a rate change is given in the Flint-DET Slice
Specification, section 9.
