Corydalis-FTB specification
===========================

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and one incoherent sum from 32
stations, detects their power, and dedisperses each of the five power streams
with a 32-trial tree. It is one flat hard macro, ``corydalis_ftb``, on ASAP7,
closed at 1.06 GHz.

The reference model in ``model/`` is bit-exact to this document. Where the two
disagree, this document is right and the model is wrong.

Data flow
---------

One input word arrives on every compute cycle. A word carries one station
quad of one channel, so a time sample takes 8 quads by 32 channels, or 256
cycles (241.5 ns, the 4.125 MHz channel rate). A dedispersion block is 64 time
samples, or 16,384 cycles.

==========================  =====================================================
Unit                        Function
==========================  =====================================================
Input stage                 Port registers, quad, channel and time counters,
                            framing check, discard after reset and framing errors
Weight banks                Active and shadow weight sets in two 64 x 256 SRAMs
Beam array                  Four lanes of four complex multiply-accumulates,
                            incoherent sum of station powers
Detector                    Requantization, power and scaling of the five streams
Time-frequency buffer       Eight 256 x 128 SRAMs: input ring and tree workspace
Tree engine                 Register file, two butterfly units, sequencer
Output stage                16-word FIFO and skid register to the 64-bit stream
Fabric interface            AHB-Lite slave, staging, status, clock-domain
                            crossings
==========================  =====================================================

Input format
------------

Within a time sample the words are ordered by channel (0 to 31), then by
station quad (0 to 7). Word ``w`` of a sample is channel ``w / 8``, quad
``w % 8``. Station ``4q + i`` of quad ``q`` occupies bits ``8i+7:8i`` of the
word, with the real part in the low nibble and the imaginary part in the high
nibble, each a 4-bit two's-complement number. ``s_axis_tlast`` is 1 on word 255
of every sample and 0 elsewhere.

Channel 0 is the lowest frequency of the subband and channel 31 the highest.

Weights
-------

A weight word is 256 bits and serves one station quad for a group of four
channels. The word at address ``8g + q`` holds the weights of channel group
``g`` (channels ``4g`` to ``4g+3``) for quad ``q``. The weight of beam ``b``
for station ``i`` of the quad is the 16-bit field at bits
``16(4b+i)+15 : 16(4b+i)``, real part in the low byte and imaginary part in the
high byte, each 8-bit two's complement.

Beam array
----------

For channel ``c`` of sample ``t``, beam ``b`` is the exact complex sum over the
32 stations of weight times sample::

    I_b = sum_s (wr(b,s) * xr(s) - wi(b,s) * xi(s))
    Q_b = sum_s (wr(b,s) * xi(s) + wi(b,s) * xr(s))

Each product term lies within -1,024 to 1,024 and each sum within -65,536 to
65,536, so an 18-bit two's-complement sum is exact. The incoherent sum is

::

    P_inc = sum_s (xr(s)^2 + xi(s)^2)

which lies within 0 to 4,096 and needs 13 bits.

Detector
--------

Every scaling uses one rounding rule. For a value ``x`` and a shift ``k`` from
0 to 15::

    round(x, k) = x                          if k = 0
                = floor((x + 2^(k-1)) / 2^k)  if k > 0

which rounds to nearest with ties toward plus infinity. Results are then
saturated to the target range.

====================  =======================================  ==============
Result                Formula                                  Range
====================  =======================================  ==============
``I8_b``, ``Q8_b``    ``sat(round(I_b, shift_b))``             -128 to 127
power of beam ``b``   ``sat(round(I8_b^2 + Q8_b^2, pshift_b))``  0 to 255
incoherent power      ``sat(round(P_inc, ishift))``            0 to 255
====================  =======================================  ==============

The five power streams are numbered 0 to 3 for the coherent beams and 4 for
the incoherent sum. Each channel is detected with the shifts of the weight set
that formed it.

Weight sets and swaps
---------------------

Bank 0 and bank 1 each hold one weight set. One is active and the other is the
shadow. Each set has its own shifts (``shift_b``, ``pshift_b`` for four beams,
and ``ishift``). Software stages a word and commits it into the shadow bank,
and stages the shifts and requests a swap. The swap takes the staged shifts
into the shadow set and, at the next time-sample boundary, makes the shadow
set active. The boundary is the first word of a sample, and every word of
that sample and of later samples uses the new set until the next swap. A swap
whose request completes on the AHB at least 64 ``clk`` cycles before the first
word of a sample is accepted takes effect at that sample.

While a commit or a swap is outstanding, a further commit, a swap or a change
to the staged word, address or shifts is refused with an AHB error response
and has no effect. Software polls ``STATUS.BUSY`` before writing. Two swaps
therefore can never wait for the same boundary.

After a compute reset no set is active (``STATUS.SET_VALID`` is 0), bank 1 is
taken as the active bank and bank 0 as the shadow. Samples received without an
active set are treated as invalid samples (see below). The first swap after the
reset makes bank 0 active. Software must load and swap a set after each compute
reset before data is meaningful. The SRAM contents survive a reset but are not
relied on.

After an ``hclk`` reset alone the compute domain keeps its active set, its
shifts and its sample history.

Time and validity
-----------------

Time samples are numbered from 0, the first sample after a compute reset ends.
The time count advances by one at every ``s_axis_tlast`` that the input stage
accepts, whether the sample was whole or was being discarded, and also when a
sample reaches its 256th word without ``s_axis_tlast``. While words are being
discarded only ``s_axis_tlast`` ends a sample. Because the input stage discards
words up to the first ``s_axis_tlast`` after a compute reset, sample 0 is always
invalid, even when the sender starts on a sample boundary.

A sample is valid when all 256 of its words were received in order with
``s_axis_tlast`` on word 255 only, and a set was active at its first word.
Any other sample is invalid, and every channel of an invalid sample reads as
zero in the dedispersion, including channels that were written before the
error. Samples before time 0 read as zero.

A framing error is ``s_axis_tlast`` on a word other than 255, or word 255
without it. After a framing error and after every compute reset, the input
stage discards words up to and including the next ``s_axis_tlast``. An early
``s_axis_tlast`` on word ``w`` of sample ``T`` therefore ends sample ``T``
(invalid) and discards the whole of sample ``T+1`` (invalid). A missing
``s_axis_tlast`` on word 255 of sample ``T`` ends sample ``T`` (invalid) and
discards up to the next ``s_axis_tlast``, which ends sample ``T+1`` (invalid)
when the sender is otherwise in step.

Dedispersion
------------

The engine works on blocks of 64 samples. Block ``k`` holds samples ``64k`` to
``64k+63``, and is dedispersed once its last sample is in the buffer. Let
``x_c[t]`` be the 8-bit power of channel ``c`` at sample ``t`` for one stream,
zero for invalid and negative ``t``.

The tree has five stages. Stage 0 is the input, ``R_0[c][0][t] = x_c[t]``.
Stage ``s`` from 1 to 5 joins groups of ``2^(s-1)`` channels in pairs: group
``g`` of stage ``s`` is made from group ``2g`` (the lower channels, A) and
group ``2g+1`` (the upper channels, B) of stage ``s-1``. For each trial ``k``
from 0 to ``2^s - 1`` with ``n = floor(k/2)``::

    R_s[g][k][t] = R_(s-1)[2g][n][t] + R_(s-1)[2g+1][n][t - n - (k mod 2)]

Trial ``d`` from 0 to 31 of the stream is ``R_5[0][d]``. Channel ``c`` is
delayed in trial ``d`` by

::

    D(c, d) = sum over s = 1..5 of  bit(c, s-1) * ceil(floor(d / 2^(5-s)) / 2)

samples, from 0 for every channel at trial 0 to 31 for channel 31 at trial 31.
A stage-``s`` sum needs ``8+s`` bits, so trials are exact 13-bit unsigned
numbers. Output sample ``t`` of block ``k`` reads input samples ``t-31`` to
``t``.

Output words
------------

Each block gives 5 streams by 32 trials by 64 samples, packed four samples to
a 64-bit word, 2,560 words in all.

=========  ==========================================================
Bits       Field
=========  ==========================================================
12:0       trial value at sample ``64k + 4w``
25:13      trial value at sample ``64k + 4w + 1``
38:26      trial value at sample ``64k + 4w + 2``
51:39      trial value at sample ``64k + 4w + 3``
55:52      word index ``w`` within the block, 0 to 15
60:56      trial ``d``
63:61      stream, 0 to 4
=========  ==========================================================

Blocks come out in order, and within a block the streams come out in order 0
to 4. Within one stream of one block the 512 words come out in the order that
the tree engine section gives, and ``m_axis_tlast`` is 1 on the last of them.

Overrun
-------

The engine must finish block ``k`` before the first sample of block ``k+2``
is written to the buffer. If it has not, it drops the words of block ``k``
that it has not yet computed, sets the sticky overrun flag, counts the event,
and starts block ``k+1``. No word is ever computed from overwritten samples.
Words already in the output FIFO are still sent.

Clocks and resets
-----------------

=========  ============  =========================  =================
Clock      Port          Functional                 Scan shift
=========  ============  =========================  =================
``clk``    ``clk``       0.9434 ns (1.06 GHz)       10 ns
``hclk``   ``hclk``      4.0 ns (250 MHz)           10 ns
=========  ============  =========================  =================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` both ``scan_en`` and ``test_mode`` are 1.

``rst_n`` is asynchronous and active low. It passes through a two-flop
synchronizer on ``clk``, and the compute domain is held in reset while the
synchronized ``rst_n`` is low and for 32 ``clk`` cycles after it rises. That
stretch exceeds three ``hclk`` periods plus the synchronizer delay, so the
``hclk`` domain always sees a compute reset, however short the pulse on
``rst_n``. ``hresetn`` is active low and released in step with ``hclk`` as
AHB requires. It is used as a synchronous reset in the ``hclk`` domain and is
timed as an input within the AHB budget, and the slave takes a transfer in the
first cycle after its release.

Each domain's reset state is synchronized into the other. Both ends of every
handshake are cleared while either domain is in reset, so that a toggle left
at 1 is never taken as a new request. A request that a reset of either domain
interrupts is lost and reported in status.

While the compute domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid``
are 0, and an AHB commit, swap or snapshot request is refused with an error
response. Staging registers and reads of held status stay available.

Every flop has a synchronous reset or none, because the kit's scan flops have
no asynchronous reset.

Crossings
---------

Every crossing is a handshake: a request toggle through a two-flop
synchronizer, with its data held in registers of the sending domain until the
acknowledge toggle returns.

=================  =============  ==================================================
Crossing           Direction      Data
=================  =============  ==================================================
Weight commit      hclk to clk    256-bit staged word and 6-bit address
Swap request       hclk to clk    staged shifts of the new set
Status snapshot    clk to hclk    counters and flags, captured on request
Reset states       both           each domain's reset, through a two-flop synchronizer
=================  =============  ==================================================

Scan and clock gating
---------------------

Full scan uses eight chains, stitched by location after placement. Chains 0
to 6 are on ``clk`` and chain 7 is on ``hclk``, so no chain crosses a domain.
Clock gates use the kit's integrated clock gate behind a wrapper, with test
enable ``test_mode | scan_en``.

Unit boundaries
---------------

The top level, ``rtl/corydalis_ftb.sv``, joins three parts. The front
(``ftb_front``) holds the input stage, weight banks, beam array and detector.
The back (``ftb_back``) holds the time-frequency buffer, the tree engine and
the output stage. The fabric interface (``ftb_fabric``) holds the AHB-Lite
slave, staging, status, the reset synchronizers and every clock-domain
crossing. Every signal between them is in the ``clk`` domain and comes from a
register. Cycle ``n`` below is the cycle that follows clock edge ``n``, and
edge 0 is the edge at which the port word in question is accepted into the
input register.

=========================  =========  =================================================================
Signal                     From       Meaning
=========================  =========  =================================================================
``compute_reset``          fabric     synchronous reset of the compute domain, active high
``hreset_in_clk``          fabric     ``hclk`` domain in reset, synchronized to ``clk``
``commit_valid``           fabric     one-cycle request: write ``commit_data`` at ``commit_address``
                                      of the shadow bank; data and address held while it is 1
``commit_done``            front      one-cycle: the commit has been written
``swap_valid``             fabric     one-cycle request with ``swap_shifts`` (``shift_b`` in bits 4b+3:4b,
                                      ``pshift_b`` in 16+4b+3:16+4b, ``ishift`` in 35:32)
``swap_done``              front      one-cycle: the swap took effect at a sample boundary
``request_lost``           front      one-cycle: a pending swap was dropped because ``hreset_in_clk`` rose
``fill_notice``            front      cycle 0 of a channel's quad 0, with its channel and ring position.
                                      The next notice is at least 8 cycles later if the channel has
                                      powers, and at least 2 cycles later if it has none
``power_early``            front      one cycle before ``power_valid``, with the channel and ring position
                                      of that power word
``power_valid``            front      the five powers of one channel, stream ``s`` in bits 8s+7:8s,
                                      with channel and ring position, in cycle P after edge 0 of
                                      that channel's quad 7; P is constant and at most 8
``sample_end``             front      time advances; ``sample_end_valid`` says whether the sample
                                      that ended was valid, ``sample_end_ring`` is its ring position;
                                      every ``power_valid`` of that sample is at most 12 cycles later
``active_set``             front      the active bank
``set_valid``              front      a set has been made active since the compute reset
``overrun_flag``           back       sticky overrun
``count_*``                all        counters of the snapshot registers (see the interface register table)
=========================  =========  =================================================================

The ring position of sample ``t`` is ``t mod 160``. A power word must be in
its SRAM at most 11 cycles after edge 0 of its channel's last quad.
