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
Time-frequency buffer       Eight 256 x 128 SRAMs holding the input ring, tree
                            workspace and spill slots
Tree engine                 Register file, two butterfly units, sequencer with
                            the spill queue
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

====================  ===========================================  ==============
Result                Formula                                      Range
====================  ===========================================  ==============
``I8_b``, ``Q8_b``    ``sat(round(I_b, shift_b))``                 -128 to 127
power of beam ``b``   ``sat(round(I8_b^2 + Q8_b^2, pshift_b))``    0 to 255
incoherent power      ``sat(round(P_inc, ishift))``                0 to 255
====================  ===========================================  ==============

The five power streams are numbered 0 to 3 for the coherent beams and 4 for
the incoherent sum. Each channel is detected with the shifts of the weight set
that formed it.

Weight sets and swaps
---------------------

Bank 0 and bank 1 each hold one weight set. One is active and the other is the
shadow. Each set has its own shifts (``shift_b``, ``pshift_b`` for four beams,
and ``ishift``). Software stages a word and commits it into the shadow bank,
and stages the shifts and requests a swap. The swap takes the staged shifts
into the shadow set and makes the shadow set active at the end of a sample
(its last word, or the ``s_axis_tlast`` that ends a discard), which is its
boundary, or at once if it arrives between two samples. The next sample and
every later one uses the new set until the next swap. Two swaps written in one
pause of the input both take effect, and the first set is used by no sample. A
swap whose request completes on the AHB at least 64 ``clk`` cycles before the
first word of a sample is accepted is used by that sample.

While a commit or a swap is outstanding, a further commit, a swap or a change
to the staged word, address or shifts is refused with an AHB error response
and has no effect. Software polls ``STATUS.BUSY`` before writing. Two swaps
therefore can never wait for the same boundary.

After a compute reset no set is active (``FLAGS.SET_VALID`` is 0), bank 1 is
taken as the active bank (``FLAGS.ACTIVE_SET`` reads 1) and bank 0 as the
shadow. Samples received without an
active set are invalid (section Time and validity). The first swap after the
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
Stage ``s`` from 1 to 5 joins groups of ``2^(s-1)`` channels in pairs. Group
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
that have not entered the output FIFO, sets the sticky overrun flag, counts
the event, and starts block ``k+1``. No word is ever computed from overwritten
samples, and words already in the output FIFO are still sent.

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

Every crossing is a handshake. A request toggle passes through a two-flop
synchronizer, and its data are held in registers of the sending domain until
the acknowledge toggle returns.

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

No chain starts or ends on a crossing register, on the first stage of a
synchronizer or on a spare flop. A crossing register is one whose D pin is
reached through logic from a register of the other clock, or whose output
reaches a register, clock gate enable or SRAM input of the other clock. The
crossing search names a chain's last register after the scan output that it
also drives, so a crossing register there would need a crossing entry named
after a scan port. The stitch and the later reorder by clock leaf both apply
the rule and stop with an error when a chain has no register that may end it,
and the scan flush checks the ends again on the final database.

Spare cells
-----------

The layout carries spare cells for a later change made in metal only. They
are placed in 34 clusters of 21 cells with one tie cell each, 714 spares in
all, about 1% of the placed cells. The mix follows the control units of the
block (sequencer, AHB slave, fill, output, input, write buffer, ring valid
and the fabric's bank, compute and reset units, 20,565 cells of release 1.2),
whose netlist is 25% flops, 17% inverters, 19% AND-OR and OR-AND gates and 15%
two-input gates. It serves the changes that such logic takes: a flag bit
(flop and gate), a counter bit (flop, XNOR and carry gate), a select (AO22 or
AO21 with an inverter) and an enable (AND2, NAND2 or NOR2).

=====================  =========  ==========================================
Cell                   Per group  Use
=====================  =========  ==========================================
``SDFHx1``             4          register bit, on a scan chain
``INVx1``              3          inversion, select polarity
``NAND2x1``            2          enable, decode
``NOR2x1``             2          enable, decode
``AND2x2``             2          enable, carry
``OR2x2``              2          flag set
``XNOR2x2``            2          counter bit, compare
``AO21x1``             1          select, set and hold
``OA21x2``             1          clear and hold
``AO22x1``             1          two-way select
``BUFx2``              1          drive, delay
=====================  =========  ==========================================

The cluster centres lie on a grid over the standard-cell area, about 30 um
apart in the band below the SRAM rows, at two heights in each of the four
buffer bank channels, and east of the banks, so that every standard cell is
within 40 um (Manhattan) of a centre. The cells of a cluster sit on legal
sites in the rows within 4 um of its centre and are placed FIRM after the
first global placement, so that the timing-driven placement and the clock tree
work around them. From global routing on, the spare flops are legalized as
ordinary cells, because timing repair may resize a flop in place and a wider
flop held FIRM would overlap the next spare.

Every logic input of a spare, and the D pin of a spare flop, is tied to the
cluster's ``TIELOx1``. Logic outputs are left open. The logic spares and the
tie cells are dont_touch, which keeps them through design and timing repair,
and their supply pins are connected when they are made, because
``global_connect`` skips a dont_touch cell. A dont_touch flop stops the tree
builder, so the spare flops are left free. They survive repair because each
QN drives the next scan input.

A spare flop is a scan flop on the clock of the logic around its cluster. Its
CLK is on the ``clk`` or ``hclk`` root net when it is made, so the tree takes
it as a sink, SE is on ``scan_en``, and the stitch puts it on the chain of its
clock. A cluster with ``hclk`` registers within 20 um of its centre has
``hclk`` spare flops in proportion to them, at least one. With CLK clocked,
the tied D pin keeps its setup and hold checks against the clock and has no
data arrival, so the flow's ``check_setup`` finds no unconstrained endpoint
and the sign-off's ``constrained`` item passes. A register added by a later
change therefore stays on a chain and is timed.

=========================  ==============================================
Object                     Name
=========================  ==============================================
cluster ``NN``             centre ``NN`` of ``SPARE_CLUSTERS``, from 00
spare cell                 ``spare_cNN_<cell>_<k>``, as ``spare_c07_nand2x1_1``
tie cell and its net       ``spare_cNN_tie``, ``spare_cNN_low``
=========================  ==============================================

An ECO script finds the spares of a kind with ``get_cells spare_c*_<cell>_*``
and takes the cluster nearest the logic to be changed from the centre table
in the integration notes. ``make spare_check`` lists the spares of the final
database by kind and cluster and fails if one is missing, of another
function, off its cluster, not on the supply, has an input that is not tied,
or has an output that drives anything but the next scan input.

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
``commit_valid``           fabric     one-cycle request to write ``commit_data`` at ``commit_address``
                                      of the shadow bank, with data and address held while it is 1
``commit_done``            front      one-cycle pulse when the commit has been written
``swap_valid``             fabric     one-cycle request with ``swap_shifts`` (``shift_b`` in bits 4b+3:4b,
                                      ``pshift_b`` in 16+4b+3:16+4b, ``ishift`` in 35:32)
``swap_done``              front      one-cycle pulse when the swap takes effect at a sample boundary
``request_lost``           front      one-cycle pulse when a pending swap is dropped because
                                      ``hreset_in_clk`` rose
``fill_notice``            front      cycle 0 of a channel's quad 0, with its channel and ring position.
                                      The next notice is at least 8 cycles later if the channel has
                                      powers, and at least 2 cycles later if it has none
``power_early``            front      one cycle before ``power_valid``, with the channel and ring position
                                      of that power word
``power_valid``            front      the five powers of one channel, stream ``s`` in bits 8s+7:8s,
                                      with channel and ring position, in cycle P after edge 0 of
                                      that channel's quad 7. P is constant and at most 8
``sample_end``             front      time advances. ``sample_end_valid`` says whether the sample
                                      that ended was valid and ``sample_end_ring`` gives its ring
                                      position. Every ``power_valid`` of that sample is at most 12
                                      cycles later
``active_set``             front      the active bank
``set_valid``              front      a set has been made active since the compute reset
``overrun_flag``           back       sticky overrun
``count_*``                all        counters of the snapshot registers (see the interface register table)
=========================  =========  =================================================================

The ring position of sample ``t`` is ``t mod 160``. A power word must be in
its SRAM at most 11 cycles after edge 0 of its channel's last quad.

Front end
---------

The front end, ``ftb_front``, takes the input stream, forms the four coherent
beams and the incoherent sum of every channel, and detects their powers. It
holds the input stage, the two weight banks, the beam array and the detector.
Every signal that it sends to the back end or the fabric comes from a
register.

===========================  ===================================================
Module                       Function
===========================  ===================================================
``ftb_input_stage``          port registers, word position, discard state, ring
                             position, ``sample_end``, ``fill_notice``,
                             ``count_framing`` and ``count_samples``
``ftb_weight_banks``         two ``ftb_sram_weight`` banks, read schedule, first
                             register stage of the weight bus, commits, swap
                             state, shifts of both sets
``ftb_beam_array``           word context, clock gates, four lanes, incoherent
                             sum, selection of a channel's shifts
``ftb_beam_lane``            second register stage of the weight bus, four
                             ``ftb_cmac``, product registers, carry-save
                             accumulation and the carry-propagate add of one beam
``ftb_cmac``                 the four 4 by 8 bit products of one station and beam
``ftb_accumulator``          ten-row (beam) or six-row (incoherent) carry-save
                             accumulator
``ftb_incoherent_sum``       station powers and their accumulation
``ftb_detector``             requantization, squares, sum and scaling
``ftb_requantize``           magnitude of a requantized beam component
``ftb_power_scale``          rounding and saturation of a power to 8 bits
``ftb_square``               square of a magnitude in carry-save form
===========================  ===================================================

Pipeline
~~~~~~~~

Edge 0 is the edge at which a word enters the port registers, and cycle ``n``
follows edge ``n``. Every kept word passes the stages below. The accumulator
holds a channel's whole sum after its quad 7, and only that word continues
past the accumulator.

=====  =================  =====================================================
Cycle  Stage              Contents
=====  =================  =====================================================
0      input register     the word, its position and ring position
1      delay              second weight stage, a copy of the sample, word
                          context (first and last quad, channel, ring, set)
2      product            ``wr*xr``, ``wi*xi``, ``wr*xi``, ``wi*xr`` of every
                          beam and station, 12 bits each, and station powers
3      accumulate         carry-save sums, 18 bits for I and Q of each beam,
                          13 bits for the incoherent sum
4      carry-propagate    ``I_b``, ``Q_b``, ``P_inc`` and the shifts of the
                          channel's set
5      requantize         ``|I8_b|`` and ``|Q8_b|``, 0 to 128
6      square             ``I8_b^2`` and ``Q8_b^2``, each as a sum and a
                          carry row
7      sum                ``I8_b^2 + Q8_b^2``, at most 32,768
8      scale              the five 8-bit powers, ``power_valid``
=====  =================  =====================================================

The power latency P is therefore 8: ``power_valid`` is 1 in cycle 8 after
edge 0 of a channel's quad 7, for every channel whose eight quads were kept.

Input stage
~~~~~~~~~~~

Each stream input goes to its port register without logic. ``s_axis_tvalid``
also reaches the ``fill_notice`` flop through one gate, because that notice
must be valid in cycle 0. ``s_axis_tready`` comes from a flop in the reset
control, which is 0 in every cycle in which ``compute_reset`` is 1 and in the
cycle after the last of them, and 1 otherwise. It therefore falls at the edge at which
``compute_reset`` rises, and no word is taken at the first edge at which the
input stage is in reset. The stage's own ``ready`` flop, which it uses inside,
falls one edge later and rises at the same edge. A word is accepted at an edge
when ``s_axis_tvalid`` and ``s_axis_tready`` were both 1 in the cycle before
it.

A kept word has a position from 0 to 255 in its sample, and position ``w`` is
channel ``w / 8``, quad ``w % 8``. An accepted word is either kept or
discarded, and it ends the current sample as follows.

================================================  ==============================
Accepted word                                     Effect
================================================  ==============================
kept, position 255, ``s_axis_tlast`` 1            sample ends
kept, position below 255, ``s_axis_tlast`` 1      sample ends, framing error,
                                                  discard starts
kept, position 255, ``s_axis_tlast`` 0            sample ends, framing error,
                                                  discard starts
kept, otherwise                                   position advances
discarded, ``s_axis_tlast`` 1                     sample ends, discard stops,
                                                  the next word is position 0
discarded, ``s_axis_tlast`` 0                     none
================================================  ==============================

The stage discards after every compute reset and every framing error.
Discarded words are not counted, so a discard ends only at an
``s_axis_tlast``. Framing errors are counted in ``count_framing`` only for
kept words.

Time sample ``t`` is the sample that follows ``t`` sample ends since the
compute reset. Sample 0 is the discard after the reset, so it is always
invalid. A sample is valid when it ends on a kept word at position 255 with
``s_axis_tlast`` and ``set_valid`` was 1 at its first word. The ring position
of sample ``t`` is ``t mod 160``. ``count_samples`` counts sample ends and
wraps at 2^32. ``count_framing`` saturates at 2^32 - 1.

====================  ======================  =========================================
Signal                Cycle                   Fields
====================  ======================  =========================================
``fill_notice``       0 of every kept word    ``fill_notice_channel``,
                      at quad 0               ``fill_notice_ring``
``sample_end``        1 of the word that      ``sample_end_valid``,
                      ends a sample           ``sample_end_ring`` of the ended sample
``power_early``       7 of every kept word    ``power_early_channel``,
                      at quad 7               ``power_early_ring``
``power_valid``       8 of every kept word    ``power_channel``, ``power_ring``,
                      at quad 7               ``power_data`` (stream ``s`` in bits
                                              8s+7:8s)
====================  ======================  =========================================

``power_early``, ``power_early_channel`` and ``power_early_ring`` are the
valid flag, channel and ring position of the sum stage (cycle 7). The back
end uses them to match a power word one cycle before it arrives. The two
fields are not reset and have meaning only while ``power_early`` is 1.

Note that a channel cut short by a framing error has a fill notice and no
powers, and that a complete channel of an invalid sample still has powers. The
last ``power_valid`` of a sample comes at most 7 cycles after its
``sample_end``. The notice of a channel that has powers is at least 8 cycles
before the next notice. After a channel cut short by a framing error the next
notice can come 2 cycles later, when an ``s_axis_tlast`` on its quad 0 is
followed at once by the ``s_axis_tlast`` that ends the discard.

Weight banks
~~~~~~~~~~~~

Bank 0 and bank 1 are ``ftb_sram_weight`` macros of 64 words by 256 bits. The
bank layout is given in the weights section. Out of reset, one bank is read in
every cycle. A commit takes the port of its bank for one cycle, and the read
schedule never needs that bank while a commit is allowed.

The weights of a word must be in the second bus stage in cycle 1, and the
read data of the macro appear in the cycle after its edge, so the reads run
ahead of the words. The first bus stage holds the weights of the word expected
next, and the read in flight holds those of the word after it. An accepted word
moves the read data into the first stage and starts the read for the word two
ahead, at address ``8g + q`` of its channel group ``g`` and quad ``q``. In a
gap the same read is repeated, because the macro gives no defined data without
a read. While words are discarded, both hold word 0 of the next sample, and the
read after a sample end is word 1, so a word 0 can follow the closing
``s_axis_tlast`` in the next cycle. The 256-bit bus has two register stages,
the first beside the macros and the second in each lane.

``commit_valid`` in cycle ``n`` writes ``commit_data`` at ``commit_address`` of
the shadow bank, which is the bank other than ``active_set`` in cycle ``n``, at
edge ``n+1``, and ``commit_done`` is 1 in cycle ``n+1``. A commit must not
arrive between ``swap_valid`` and ``swap_done`` (or ``request_lost``), because
the front may then read the shadow bank.

Weight sets and swaps
~~~~~~~~~~~~~~~~~~~~~

``swap_valid`` in cycle ``n`` stores ``swap_shifts`` as the shifts of the
shadow set at edge ``n+1``. The swap takes effect at the first kept sample
whose first word is accepted at edge ``n+2`` or later. That word and every
later word use the new set. A sample whose first word comes earlier still uses
the old set, and every word of a sample uses one set. A channel is detected
with the shifts of the set whose weights formed it.

``swap_done`` is 1 for one cycle, and ``active_set`` and ``set_valid`` change
in the same cycle. That cycle is the one after the edge that accepts the last
word of the previous sample (or the ``s_axis_tlast`` that ends a discard), or
cycle ``n+2`` when ``swap_valid`` comes after that word. It is never later
than cycle 0 of the first word that uses the new set.

Inside the front a swap is pending until it is armed. It is armed at the
first edge at which the front reads weights of the next sample from the new
bank, which is after word 254 of the current sample has been accepted, or at
once while words are discarded. A swap that arrives between two samples reads
word 0 from both banks at edge ``n+1``. If no word is accepted at that edge,
it takes effect at edge ``n+2``. Otherwise the sample goes ahead with the old
set and the swap waits for the end of that sample. A sample cut short by an
early ``s_axis_tlast`` never takes a swap, because it is followed by a
discard. If ``commit_valid`` is 1 in a cycle, the swap is not armed at the
next edge, because the commit uses the bank.

If ``hreset_in_clk`` is 1 in a cycle ``m-1`` in which a swap is pending and
not armed at edge ``m``, the swap is dropped at edge ``m`` and
``request_lost`` is 1 in cycle ``m``. An armed swap is never dropped. After a
compute reset bank 1 is active and ``set_valid`` is 0. The stage is then
discarding, so the first swap is armed at once and takes effect at the first
``s_axis_tlast``.

The shifts of a channel are selected at edge 4 after its quad 7. A swap
overwrites the shifts of the set that the previous swap retired, so
``swap_valid`` must not come before the second cycle after ``swap_done``. The
round trip through the fabric is far longer.

Beam array
~~~~~~~~~~

Each of the sixteen ``ftb_cmac`` units multiplies the sample of one station by
the weight of one beam and gives the four 12-bit products ``wr*xr``,
``wi*xi``, ``wr*xi`` and ``wi*xr``. The beams are folded over the eight quads
of a channel, so the four units of a lane see the four stations of one quad in
each cycle.

Each lane keeps I and Q in carry-save form, as a sum row and a carry row of 18
bits. In each quad the two rows of the sum and the eight product terms, ten
rows in all, are reduced to two by five levels of 3:2 compressors. I takes
``wr*xr`` and the bitwise inverse of ``wi*xi``. The inverse falls short of the
negation by 1 for each of the 32 stations, so the carry row is loaded with 32
instead of 0 at quad 0. The rows wrap modulo 2^18, which is exact because
``|I_b|`` and ``|Q_b|`` are at most 65,280. The carry-propagate add is outside
the loop, in cycle 4. The incoherent sum adds the four station powers
``xr^2 + xi^2`` of each quad into a 13-bit carry-save sum in the same way.

Detector
~~~~~~~~

For ``k > 0`` the rounding rule equals ``(x >>> k) + x[k-1]``, the shifted
value plus the last bit shifted out, and both scalers use that form. Only
``I8_b^2 + Q8_b^2`` is needed, so ``ftb_requantize`` gives the magnitude of
``sat(round(I_b, shift_b))``, from 0 to 128. For a negative value the negation
is folded into the rounding increment as ``~(x >>> k) + ~x[k-1]``.

``ftb_square`` squares a magnitude ``m``. Bit 7 of ``m`` is set only for 128,
so it contributes 2^14 alone, and the low seven bits are squared as seven
folded rows, row ``i`` holding ``m_i 2^(2i)`` and the cross terms
``m_i m_j 2^(i+j+1)`` for ``j > i``. Four levels of 3:2 compressors leave a
sum and a carry row, which the next stage adds for both components in one
carry-propagate add. The scaling by ``pshift_b`` takes the last stage. The
incoherent sum travels alongside and is scaled by ``ishift`` there.

Clock gating
~~~~~~~~~~~~

Each register group without a reset is clocked through an ``ftb_clock_gate``
whose ``test_enable`` is the ``test_enable`` port. Valid flags and control
state run on ``clk`` with a synchronous reset.

=====================  =============================  ==============================
Gate                   Enable                         Registers
=====================  =============================  ==============================
``u_stage_gate``       word accepted or discarding    first weight stage
``u_shift0_gate``      ``swap_valid``, set 1 active   shifts of set 0
``u_shift1_gate``      ``swap_valid``, set 0 active   shifts of set 1
``u_delay_gate``       kept word                      second weight stage, sample
                                                      copies, word context
``u_product_gate``     cycle 1 valid                  products, station powers
``u_accumulate_gate``  cycle 2 valid                  carry-save sums
``u_result_gate``      quad 7 in cycle 3              carry-propagate results,
                                                      channel shifts
``u_requantize_gate``  cycle 4 valid                  magnitudes
``u_square_gate``      cycle 5 valid                  squares
``u_sum_gate``         cycle 6 valid                  sums
``u_scale_gate``       cycle 7 valid                  powers
=====================  =============================  ==============================

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/front/`` holds four benches of the front alone, with the file
list ``files.f``. They run from the project's root, and the clock-gate
stand-in ``build/common/ICGx2_ASAP7_75t_L.v`` takes the place of the kit's
cell::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module ftb_front_tb -Mdir build/front/sim \
      tb/unit/front/ftb_front_tb.sv -f tb/unit/front/files.f
    build/front/sim/Vftb_front_tb +verilator+seed+1

``ftb_front_tb`` drives random samples, weights and shifts, and compares every
output in every cycle with a cycle model of the rules above. It computes each
power from the formulas of the detector section with integer arithmetic. The
runs cover swaps at every distance from the end of a sample, swaps in pauses
between samples of 0 to 4 and 400 cycles, gaps and pauses of up to 400
cycles, early, missing and late ``s_axis_tlast``, commits with a swap in the
same cycle, ``hreset_in_clk`` before, during and after the arming
of a swap, and compute resets in mid-traffic. It reports ties and
saturations, and fails unless it has checked more than 1,000 powers and seen
a dropped swap, a swap taken between samples and one deferred by a word 0.

``ftb_front_case_tb`` replays a case of ``tests/cases/`` (``+case=random`` or
``+case=swap``, ``+gap=`` a percentage of empty cycles), loads and swaps each
set as the case requires, and compares the powers of every valid sample with
the case's powers file. The valid samples must be those of the model.

``ftb_front_arith_tb`` checks ``ftb_square`` for every magnitude, and
``ftb_requantize`` and ``ftb_power_scale`` for every 18-bit and 16-bit input
at every shift, against the formulas of the detector section.

``ftb_front_reset_tb`` runs under Icarus with four-state values. It holds the
stream inputs unknown through a compute reset and then drives random words,
and fails if a control output, or a channel or ring field, is unknown in any
cycle after the reset.

===========================================  ===================================
Run                                          Result
===========================================  ===================================
``ftb_front_tb``, seeds 1 to 5 and default   pass, about 8,800 powers checked per
                                             run, with ties and saturation in
                                             all three scalers
``ftb_front_case_tb``, both cases, two gaps  pass, 6,112 (``random``) and 5,984
                                             (``swap``) channel powers equal to
                                             the model, with ``+gap`` 0 and 30
``ftb_front_arith_tb``                       pass
``ftb_front_reset_tb``                       pass
===========================================  ===================================

The lint check is ``verilator --lint-only -Wall --top-module ftb_front
tb/unit/front/lint.vlt -f tb/unit/front/files.f``. The only waiver is
``SYNCASYNCNET``, which Verilator raises because the clock-gate stand-in is a
latch.

Time-frequency buffer
---------------------

The buffer is eight single-port SRAMs of 256 words by 128 bits. Each holds
the powers of its share of the 160 input rows (32 channels by 5 streams) and
of the 32 workspace rows of the stream that the tree engine is working on,
and it lends words to the tree engine's spill queue. A bank takes one read or
one write per cycle and returns read data in the cycle after the edge that
took the read.

Bank map
~~~~~~~~

Row ``r`` (a channel at the input, a tree row in the workspace) of stream
``s`` is placed in bank ``F(r) XOR s``, where

::

    F(r) = { r2 ^ r3 ^ r4,  r1 ^ r4,  r0 ^ r3 }      (bank bits 2, 1, 0)

``F`` is linear and no single row bit maps to 0, so the two rows of every
tree pair lie in different banks, and the five streams of one channel lie in
five different banks. Within a bank the four rows of one stream are told
apart by ``r[4:3]``.

===========  =========  =====================================  ======================================
Region       Addresses  Word address                           Word contents
===========  =========  =====================================  ======================================
Input ring   0-199      ``40 s + 10 r[4:3] + (t mod 160)/16``  16 samples of 8 bits, sample ``t`` in
                                                               byte ``t mod 16``
Workspace    200-247    ``200 + 12 r[4:3] + w``                8 samples of 16 bits, word ``w`` of
                                                               block ``k`` holds samples
                                                               ``64k - 32 + 8w`` to ``64k - 25 + 8w``,
                                                               lane ``i`` in bits ``16i+15:16i``
Spill        248-255    ``248 + n / 8``                        spill slot ``n`` from 0 to 63, two
                                                               output words
===========  =========  =====================================  ======================================

The ring holds the last 160 samples of every row, which is enough for block
``k`` to be read while samples ``64k + 64`` to ``64k + 127`` are written.
While block ``k`` is in stage 5, spill slots 64 to 191 also take the ring
words of stream 0 that hold samples ``64k - 32`` to ``64k + 31`` (section
Spill queue).

Valid bits
~~~~~~~~~~

One valid bit per ring position records whether the sample stored there was
valid. A compute reset clears all 160 bits, and each ``sample_end`` writes
``sample_end_valid`` into the bit at ``sample_end_ring``. Stage 1 of the tree
reads a sample whose bit is 0 as zero. Samples from before time 0, and every
sample of a sample period that ended invalid, therefore enter the tree as
zero, including channels written before a framing error.

Fill
~~~~

The fill writes the five powers of one channel with a read-modify-write of
one byte lane in each of the channel's five ring words. Every bank is
divided by cycle between the fill and the tree engine. A free-running phase
bit is 0 in the first cycle after compute reset and toggles every cycle, and
the fill may present an access at the pins of bank ``b`` only in a cycle in
which the phase bit differs from the parity of ``b`` (the XOR of its three
bits). Each fill access therefore has a choice of two adjacent cycles, and
takes whichever of them belongs to the fill.

==================  ========================================  ==========================================
Access              Cycle at the bank pins                    Timing
==================  ========================================  ==========================================
Read of old word    ``N + 10`` or ``N + 11``                  ``N`` is the cycle of ``fill_notice``
Write of new word   ``V + 1`` or ``V + 2``                    ``V`` is the cycle of ``power_valid``
==================  ========================================  ==========================================

The macro takes an access at the edge that ends its pin cycle. With
``power_valid`` at cycle ``P`` after edge 0 of the channel's last quad, the
last write is taken at edge ``P + 3``, which is edge 11 for the largest
``P`` of 8. The old words wait in eight 128-bit hold registers, one per bank,
and the power byte is merged into them at the edge after ``power_valid``.

Every fill request leaves ``ftb_fill`` from a register in the cycle before
its pin cycle, so the tree sequencer and the bank pin registers see only
flops of the fill. The reads are chosen from the notice record one cycle
ahead. The power word is matched against the held words in the cycle of
``power_early``, one cycle before ``power_valid``, and the match is
registered. A power word is written only when its channel and ring position
are those of the held words. Otherwise it is dropped, and its bank cycles are
left to the tree.

The fill needs the following from the front, which its timing guarantees:

* ``P`` is constant and lies within 6 to 8, so that the old words are held
  before the merge.
* ``power_early`` comes in cycle ``P - 1`` with the channel and ring position
  of the power word that follows.
* The notice of a channel that has powers is at least 8 cycles before the
  next notice, so that the reads of the next channel come after the writes of
  this one.

Two notice records are kept, because the next notice can arrive before the
reads of the last one.

A channel cut short by a framing error has a notice and no powers, and the
next notice can follow it by 2 cycles. The read cycles of the two notices
still do not overlap. A third notice can take the record of the first before
its reads, which then fetch the words of the third channel. No write follows
the reads of a channel without powers, and the notice that has powers is the
last of such a run, so its reads come last and reload every hold register
that its writes use. The bytes of other samples in those words are therefore
written back as they were read.

Blocks
~~~~~~

The back counts ``sample_end`` from the end of compute reset. The 64th,
128th and every further 64th ``sample_end`` completes a block, and block
``k`` (samples ``64k`` to ``64k + 63``) starts in the tree engine 16 cycles
after the ``sample_end`` that completes it, when every power of its last
sample is in its bank. Stage 1 reads the ring words of samples ``64k - 32``
to ``64k + 63``. History across blocks thus comes from the ring, and
samples from before a compute reset read as zero through the valid bits.

Tree engine
-----------

The engine runs the five streams of a block one after another, and for each
stream the five stages of the recursion in section Dedispersion. Stage 1 reads
8-bit samples from the ring and writes 16-bit samples to the workspace, stages
2 to 4 work in place in the workspace, and stage 5 sends its sums to the
output queue, either straight into the output FIFO or through the spill queue.

Stages
~~~~~~

Stage ``s`` joins row ``r`` (A, bit ``s - 1`` of ``r`` clear) with row
``r + 2^(s-1)`` (B). The pair holds trial ``n``, the bit reverse of the low
``s - 1`` bits of ``r``. Unit 0 forms trial ``2n`` as ``A[t] + B[t - n]`` and
writes it back to row ``r``, and unit 1 forms trial ``2n + 1`` as
``A[t] + B[t - n - 1]`` and writes it back to row ``r + 2^(s-1)``. After
stage ``s`` row ``r`` holds group ``r >> s`` of the recursion, trial
``bitrev_s(r mod 2^s)``.

Each stage computes only the samples that the later stages read.

=====  =========  ============  ============================  ========  =========
Stage  Reads      Writes        Samples computed              B delays  Sum width
=====  =========  ============  ============================  ========  =========
1      ring       workspace     ``64k - 32`` to ``64k + 63``  0, 1      9 bits
2      workspace  workspace     ``64k - 32`` to ``64k + 63``  0 to 2    10 bits
3      workspace  workspace     ``64k - 24`` to ``64k + 63``  0 to 4    11 bits
4      workspace  workspace     ``64k - 16`` to ``64k + 63``  0 to 8    12 bits
5      workspace  output queue  ``64k`` to ``64k + 63``       0 to 16   13 bits
=====  =========  ============  ============================  ========  =========

In stages 1 and 2 a B sample from before the window start is taken as zero.
This affects only samples before ``64k - 28`` of stage 2, which no later
stage reads.

Order of work
~~~~~~~~~~~~~

The 16 pairs of a stage run as 8 couples of two pairs, P and Q, whose four
rows never lie within the five banks of one channel's fill. Couples run in
order ``c`` = 0 to 7, and within a couple the operations alternate between P
and Q, sample group by sample group. One operation forms four consecutive
samples of both trials of a pair.

=====  ===================================  ============
Stage  Row A of the pair (bits 4 to 0)      Pair bit
=====  ===================================  ============
1      ``c2 c1 x c0 0``                     0
2      ``c2 c1 x 0 c0``                     1
3      ``c2 c1 0 c0 x``                     2
4      ``c2 0 c1 c0 x``                     3
5      ``0 c2 c1 c0 x``                     4
=====  ===================================  ============

``x`` is 0 for P and 1 for Q.

Output order
~~~~~~~~~~~~

Within one stream of one block the 512 words come out in the order of the
stage 5 operations. For couple ``c`` let ``m`` be the bit reverse of the
three bits of ``c``. Word ``i`` of the stream, from 0 to 511, is

::

    c = i / 64,  w = (i / 4) mod 16,  j = i mod 4
    trial = 2m + 16 (j / 2) + (j mod 2)

with word index ``w`` in bits 55:52. The couples therefore give the trials
{0, 1, 16, 17}, {8, 9, 24, 25}, {4, 5, 20, 21}, {12, 13, 28, 29},
{2, 3, 18, 19}, {10, 11, 26, 27}, {6, 7, 22, 23} and {14, 15, 30, 31}, word
by word. ``m_axis_tlast`` is 1 on word 511, trial 31 word 15, and on no
other word.

Register file
~~~~~~~~~~~~~

The register file holds ``RF_ENTRIES`` entries of 64 bits in four rings, one
for each row of the two pairs of a couple. An entry holds four 16-bit
samples, or eight 8-bit samples in stage 1. A bank word fills two entries
through the two write ports, the lower half and the upper half, and is
readable in the cycle after its write.

==============  ==============  ==============  ====================
``RF_ENTRIES``  A ring (words)  B ring (words)  Busy cycles per block
==============  ==============  ==============  ====================
12              1               2               11,421
16              2               2               10,171
20              2               3               9,989
==============  ==============  ==============  ====================

Busy cycles are from the cycle model with ``m_axis_tready`` always 1. Other
values of ``RF_ENTRIES`` are rejected at elaboration. The block is built with
12 entries, and the figures below are for 12. The planned size of the block
is its synthesized netlist at 12 entries before the spill queue, 54,407
cells. With the spill queue synthesis gives 55,689 (runs/spill-queue.rst).
The placed and routed block has more cells, because taps, ties, the clock
tree, hold buffers and repair buffers are added to it.

There are three read ports: the A entry, the upper B entry and the lower B
entry. Each is selected by a one-hot register written in the cycle before,
and drives an AND-OR tree, the alignment multiplexers and the operand
registers. The lower B entry of an operation is the upper B entry of the
same pair's previous operation, which a carry register per pair keeps, so
the lower port is used only for the first operation of a pair in a couple.
Both units share the A operand.

Cycle of an operation
~~~~~~~~~~~~~~~~~~~~~

An operation issues when its A word and its B words have been fetched at
least two cycles earlier. In stage 5 it also needs a place for its two words,
in the output FIFO or in a spill slot, by the issue rule of the spill queue
below. An operation of any other stage waits while a spilled word is still in
the add stages or in the write buffer, because spilled words use the same
four write buffer words. An operation reads the register file in the next
cycle, adds in the cycle after, and lands at the following edge, in the
output FIFO or in the write buffer. The write buffer keeps, for each of the
four rows, the first half of the next word and one whole word waiting for its
bank. A spilled pair of output words takes one whole write buffer word.

In every cycle the sequencer, having seen the fill's requests for the next
cycle, does the following in order:

1. It writes each waiting word, workspace or spilled, whose bank the fill
   leaves free.
2. It fetches one word into the register file, on a bank that is neither
   taken by the fill nor written, for the ring with room that holds the
   fewest words.
3. If it fetches nothing, it drains the head slot of the spill queue when
   the drain rule below allows.

A stage starts to fetch only when the previous stage has issued its last
operation and written its last word, except that stage 1 of the next stream
follows stage 5 without that wait. The tree side uses the cycles that the fill
leaves free on a bank, its own and the fill's alike, so requests meet on a
bank as follows.

==================================  ==========================================
Requests for one bank in one cycle  Outcome
==================================  ==========================================
fill and any tree access            the fill. The tree chooses after seeing the
                                    fill's request, and a waiting word waits
                                    at most one cycle for the fill
write and fetch                     the write. The fetch takes another bank or
                                    waits
write and drain                     the write. The drain waits
fetch and drain                     the fetch. A drain takes place only in a
                                    cycle without a fetch
==================================  ==========================================

Two waiting words never share a bank. The four rows of a couple lie in four
banks, and the spilled words waiting at one time are in different write
buffer words, so their slot numbers differ modulo 4 and their banks differ.
A drained pair and a direct pair never reach the FIFO at one edge, because a
stage 5 operation goes straight to the FIFO only when no drain is in flight.

Cycle budget
~~~~~~~~~~~~

================================  ==============================
Item                              Cycles per stream (ready high)
================================  ==============================
Stage 1                           438 to 447
Stage 2                           505 to 511
Stage 3                           471 to 480
Stage 4                           421 to 430
Stage 5                           347 to 360
Block, five streams               11,421 busy of 16,368 available
================================  ==============================

Stage 5 issues up to one operation, two words, per cycle, and the port takes
one word per cycle. Once the FIFO is full the spill queue takes the results,
and since the direct route needs an empty queue, nearly all of them pass
through it (94% with ``m_axis_tready`` high). The queue drains while the next
stream runs stages 1 to 4. With ``m_axis_tready`` random at half duty a block
takes 11,800 to 11,950 cycles. The figures come from ``model/cycle_model.py
--rf-entries 12`` for a block that runs beside the fill at the slower of the
fill's two phases (11,401 cycles at the other). The RTL follows the model
cycle for cycle at 12, 16 and 20 entries, with ready high, random, in square
patterns and from the reactive receiver below (runs/spill-queue.rst). The
``BUSY`` register of a run's last block reads fewer cycles, because no fill
runs beside that block. ``BUSY`` reads at each register-file size, at the two
fill phases:

=======  ======================  =========================  ===================
Entries  Ready high,             Reactive receiver,         Last block of a run,
         phase 0 and 1           phase 0 and 1              ready high
=======  ======================  =========================  ===================
12       11,421 and 11,401       13,085 and 13,179          10,984
16       10,171 and 10,198       14,898 and 14,947          9,760
20       9,989 and 9,994         15,352 and 15,272          9,580
=======  ======================  =========================  ===================

The first two columns are printed by ``model/cycle_model.py --rf-entries 12``
for all three sizes, and the last by the same command at each size.

Output queue
~~~~~~~~~~~~

Stage 5 pushes two words per operation into a 16-word FIFO, directly or
through the spill queue, and a drained slot pushes its two words in the same
way. A skid register and the output register follow, so the FIFO is read only
from registers and ``m_axis_tready`` reaches only the output and skid
registers. ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come
straight from the output register. ``m_axis_tlast`` is decoded from the word
at the head of the FIFO (trial 31, word 15, bits 60:52 all 1), so both routes
give it alike. A word once offered stays unchanged until it moves, and
``m_axis_tvalid`` is 0 from the first edge of compute reset until a word is
offered.

Spill queue
~~~~~~~~~~~

The spill queue holds stage 5 results that the port cannot take yet, so that
the next stream's stages 1 to 4 run while the port sends them. It has 192
slots. A slot is one 128-bit bank word and holds one operation's two output
words, the first (even trial) in bits 63:0 and the second in bits 127:64.
Slot ``n`` lies in bank ``n mod 8`` at line ``n / 8``.

=========  ==================================================  ==============
Line       Word address                                        Words per bank
=========  ==================================================  ==============
0 to 7     ``248 + line``                                      8 spare
8 to 23    ``10 (m mod 4) + ((B + m / 4) mod 10)``,            16 ring
           with ``m = line - 8``
=========  ==================================================  ==============

``B`` is the ring word that holds sample ``64k - 32``, the first ring word
that stage 1 reads for block ``k``, so ``B = ((64k - 32) mod 160) / 16``. It
is the register that the stage 1 address generator uses, loaded when block
``k`` becomes ready, and it is 8 for block 0 after compute reset. Lines 8 to
23 are therefore the ring words of stream 0 that hold samples ``64k - 32``
to ``64k + 31``, one in each row group of every bank.

Those ring words are free while block ``k`` is in stage 5:

* Stage 5 of any stream starts after stage 1 of stream 0 has read them, and
  no later stage of block ``k`` reads the ring.
* Block ``k + 1`` reads samples from ``64k + 32`` on.
* The fill writes those words again only for sample ``64k + 128``, and its
  first access to them is at least 10 cycles after the ``sample_end`` that
  completes block ``k + 1``. By then block ``k`` has finished with an empty
  queue or has been abandoned and its queue cleared (section Overrun).

After a compute reset the ring words may hold old spilled words, which read
as zero through the valid bits, and a spare word is always written before it
is read.

The queue keeps a head, a tail and a count. A slot is taken at the tail when
a stage 5 operation issues into the queue, so the count includes operations
still in the add stages, and it is freed at the head when its drain is
decided. Head and tail wrap from 191 to 0. A stage 5 operation issues as
follows:

1. Straight into the FIFO when the count is 0, no drain is in flight, and
   the FIFO has room for two words. Room counts the words in the FIFO, two
   for each direct operation in the add stages and two for each drain in
   flight, against 16.
2. Otherwise into the tail slot, when the count is below 192 and write
   buffer word ``tail mod 4`` holds no spilled word waiting for its bank.
3. Otherwise stage 5 waits.

The direct route is taken only behind an empty queue and slots drain in the
order they were taken, so the output order is unchanged. A spilled operation
lands in write buffer word ``slot mod 4`` and is written to its slot like any
waiting word. Four consecutive slots lie in four banks.

The head slot is drained in a cycle without a fetch when its word has left
the write buffer, its bank is neither taken by the fill nor written, and the
FIFO has room for two words by the count above. Whether the head's word has
left the write buffer is worked out in the cycle before, for the head and for
the slot after it, and registered, so the drain decision uses one flop and the
bank state. The decision is also made for both outcomes of the operation
issue, as the fetch choice is. The slot is read through the fetch's path to
the register file, which does not store it, and the word goes into a drain
register and enters the FIFO at the fourth edge after the decision.

Tolerated output stalls
~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps up with every receiver that the interface document allows
in its section Output stream, so that all 2,560 words of every block are
sent and no block is abandoned. That includes the reactive receiver, which
takes one word, holds ready low for three cycles and is ready whenever no word
is offered. It holds ready low on 47% of the cycles in stretches of three.
The cycle model shows this at 12 entries, at both fill phases and at power
latencies of 6 to 8, in 60 runs of three blocks. The figures below are for
fill phase 0 and a power latency of 8 unless stated.

====================================  ================  ===============  ========
``m_axis_tready``                     Busy per block    Words per 8,192  Overruns
====================================  ================  ===============  ========
always high                           11,421            1,280            0
random at half duty, four seeds       11,834 to 11,938  1,280            0
reactive, one word then three low     13,085            1,280            0
reactive, fill phase 1                13,179            1,280            0
low 1,024 and high 1,024, phase 512   12,905            1,280            0
longest of the 60 runs                14,038            1,280            0
====================================  ================  ===============  ========

With ready low for ``L`` cycles and high for ``L`` cycles at eight phases, the
engine finishes every block for ``L`` up to 1,408 and overruns at 1,536 (with
16 and 20 entries, up to 1,536 and overruns at 1,664). The reactive receiver
costs more at larger sizes, because drains take only cycles without a fetch,
and a block then takes up to 14,947 cycles at 16 entries and 15,352 at 20
(section Cycle budget). A receiver that takes one word and then holds ready
low for five cycles is beyond the tolerance, and at 12 entries its blocks are
abandoned with 1,215 words per 8,192 cycles sent. At 12 entries stage 5 waits on a full queue for 108 cycles per block
with ready high and 628 with the reactive receiver (725 at fill phase 1).
The command is ``python3 model/cycle_model.py --rf-entries 12`` (40 seconds
on five cores).

Overrun
~~~~~~~

Let cycle ``E`` be the cycle of the ``sample_end`` that completes block
``k + 1``. At the ports, ``sample_end`` is set at the ``clk`` edge after the
edge at which the port takes the word that ends that sample (its last word, or
the ``s_axis_tlast`` that ends a discard), so cycle ``E`` starts one edge
after that port edge. Block ``k`` has finished when its last word is in the output FIFO,
and it is abandoned at ``E`` if it has not finished by then or not yet
started. A last word that enters the FIFO at edge ``E`` is in time. The first
power of sample ``64k + 128``, which overwrites the first sample that block
``k`` reads, comes after ``E``, so no word is computed from an overwritten
sample.

Words of block ``k`` that entered the output FIFO at edge ``E`` or before are
still sent, and no other word of block ``k`` is. At ``E`` the engine:

* drops the results and drained words that would enter the FIFO at edge
  ``E + 1`` or later, and every operation in the add stages.
* clears the spill queue and the spilled words in the write buffer, and
  grants no bank to a waiting word in cycle ``E``. The last spilled word to
  reach a bank is then one granted in cycle ``E - 1``, which the bank takes
  at edge ``E + 1``. The fill's first access for sample ``64k + 128`` comes
  at least 10 cycles after ``E``.
* releases the FIFO room counted for the dropped words, since the room is
  counted from the same valid bits that the abandonment clears.

The words sent from an abandoned block are therefore a prefix of its order,
possibly empty, and the stream cut short has no ``m_axis_tlast``. The overrun
flag is set, and stays set until compute reset, and the overrun count goes
up by one, both at the second edge after cycle ``E``. Block ``k + 1`` starts
16 cycles after ``E`` as usual.

Status counters
~~~~~~~~~~~~~~~

=====================  =================================================================
Counter                Counts
=====================  =================================================================
``count_words``        words moved at the output port, one cycle after each transfer
``count_overruns``     abandoned blocks
``count_busy``         cycles of the last finished block, from its start until its
                       last word entered the output FIFO, counting the first cycle in
                       which that word is in the FIFO. It is taken at the second edge
                       after that cycle
``count_stalls``       tree accesses displaced by a fill access, which is 0 in every
                       condition
=====================  =================================================================

A snapshot captured at ``clk`` edge ``S`` holds the values that the counters
and flags have in the cycle before ``S``. A word moved at the output port, a
sample end or a framing error taken at the input port at edge ``p`` is counted
at edge ``p + 1``, so the snapshot includes every such event at edge ``S - 2``
or earlier. An overrun is counted, and ``FLAGS.OVERRUN`` set, at edge
``E + 2``, so the snapshot includes it when the port took the word that ends
block ``k + 1`` at edge ``S - 4`` or earlier. ``count_busy``
holds the last block whose figure was taken at edge ``S - 1`` or earlier.

A tree stall from a bank conflict would be a cycle in which a tree access
already chosen loses its bank to the fill. The fill uses a bank only in its
own cycles and the tree chooses every access after seeing the fill's
requests for that cycle, so no such cycle exists, with or without input
gaps, framing errors or output stalls. Spilled words and drains obey the same
rule, since they use only banks that the fill leaves free. ``count_stalls`` is
tied to 0 and no test can make it count. Waits between tree-side accesses
are part of the budget above and are not stalls: a fetch behind a write of a
workspace or spilled word, a drain behind a fetch or a write, an operation
waiting for its operands, and stage 5 waiting for a spill slot.

Fabric interface
----------------

The fabric interface, ``ftb_fabric``, joins the ``hclk`` domain of the AHB-Lite
slave to the ``clk`` domain of the compute units. It generates the compute
reset and ``s_axis_tready``, holds the staged weight word and shifts, carries commits, swaps and
snapshots across the two clocks, and keeps the snapshot registers. What
software sees is specified in the interface document.

===========================  ======  ==============================================
Module                       Clock   Function
===========================  ======  ==============================================
``ftb_reset_control``        both    reset synchronizer and stretch, reset states
                                     of each domain synchronized into the other,
                                     ``s_axis_tready``
``ftb_ahb_slave``            hclk    address and data phases, responses, read data
``ftb_register_bank``        hclk    staging, ``STATUS``, ``COMMAND``, request
                                     toggles, acknowledge receivers, snapshot
                                     registers
``ftb_compute_handshake``    clk     request receivers, capture of commit and swap
                                     data, ``commit_valid`` and ``swap_valid``,
                                     acknowledges, held snapshot
``ftb_toggle_detect``        either  two-flop synchronizer, two further stages and
                                     the last value taken, with an arrival pulse
===========================  ======  ==============================================

Every two-flop synchronizer is an ``ftb_sync2`` built without its reset
(``USE_RESET`` = 0), so its first stage sees nothing but the foreign signal,
also in a netlist that keeps the hierarchy. Every clock gate is an
``ftb_clock_gate`` with test enable ``test_enable``.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave decides the response of a transfer at the edge that ends its address
phase, because ``hreadyout`` and ``hresp`` come from flops and must be right in
the first cycle of the data phase. The refusal rules therefore depend only on
the address, the size and the state of the register bank, never on
``hwdata``. The register bank gives the slave a refusal and a read value for
the address on ``haddr``, both computed from the state after the edge. That
state includes the write whose data phase ends at the same edge, so that a
read directly after a write sees it. ``hrdata`` is loaded only on an accepted
read.

A write is recorded at the address edge (``write_strobe``, ``write_word``) and
performed at the next edge with ``hwdata``. Refused writes never raise
``write_strobe``. The inputs pass through the decode and refusal logic before
their first flop, which the AHB input budget of 1.8 ns in a 4 ns period leaves
room for.

Register bank
~~~~~~~~~~~~~

The staging registers are the held data of the commit and swap crossings. They
are written only while neither a commit nor a swap is outstanding, and they
have no reset, so they never change while the compute side captures them. An
``hclk`` reset in the middle of a capture therefore cannot corrupt a commit.
Each ``WDATA`` word and ``SHIFT`` is clocked through its own gate, enabled by
its write. ``WADDR`` and ``ISHIFT`` use plain enables.

``COMMAND`` flips the request toggles. A swap written together with a commit
is queued (``swap_queued``) and its toggle flips when the commit acknowledge
arrives. A request is outstanding while its toggle differs from the level of
its acknowledge receiver.

The snapshot registers are clocked through one gate, enabled by the arrival of
the snapshot acknowledge and during ``hresetn``. ``SNAP_VALID`` is set at the
same edge.

Handshakes
~~~~~~~~~~

Every crossing is a toggle handshake. The sending side flips a toggle and holds
the data. The receiving side passes the toggle through an ``ftb_toggle_detect``
and acts on its arrival pulse. The acknowledge is a toggle in the other
direction that takes the value of the request it answers.

=================  =============  =========================  ====================================
Crossing           Request        Data held by the sender    Acknowledge
=================  =============  =========================  ====================================
Weight commit      hclk to clk    ``WDATA0`` to ``WDATA7``,  ``commit_done`` from the front
                                  ``WADDR``
Swap request       hclk to clk    ``SHIFT``, ``ISHIFT``      ``swap_done`` from the front
Status snapshot    hclk to clk    held snapshot (clk side)   one cycle after the capture
=================  =============  =========================  ====================================

On the compute side the commit data are captured at the edge after the
arrival, and ``commit_valid`` is 1 in the following cycle with the captured
word and address. They stay unchanged until the next commit. ``commit_ack``
takes the served toggle value at ``commit_done``, so a ``commit_done`` that
comes late cannot make the toggles differ.

A swap is presented the same way. Both a commit and a swap are held while the
front still has an earlier swap (``swap_at_front``, from ``swap_valid`` to
``swap_done`` or ``request_lost``). That happens only after an ``hclk`` reset,
when the front completes a swap that it had armed before the reset and already
reads the shadow bank. The new request is then held (``commit_wanted``,
``swap_wanted``) and presented after the old swap has completed. ``swap_ack``
takes the value recorded when the swap was presented (``swap_served``), so the
old ``swap_done`` acknowledges nothing. In normal operation the ``hclk`` side
never sends a commit or a swap while a swap is outstanding, and the hold never
acts.

The snapshot captures ``count_*``, ``active_set``, ``set_valid``,
``overrun_flag`` and the sticky ``hclk_lost`` at the edge after the arrival.
``snapshot_ack`` follows one cycle later, and the ``hclk`` side copies the held
values at the edge after its own arrival pulse.

``FLAGS.HLOST`` is the sticky ``hclk_lost``. It is set by ``request_lost`` and
cleared only by ``compute_reset``.

Latencies, counted from the ``hclk`` edge that ends the ``COMMAND`` write:

=====================================  ===============================
Event                                  Delay
=====================================  ===============================
``commit_valid``, ``swap_valid``       5 to 7 ``clk`` cycles
snapshot capture                       5 to 7 ``clk`` cycles
commit or snapshot busy bit falls      7 to 9 ``hclk`` cycles
swap busy bit falls after              5 to 7 ``hclk`` cycles
``swap_done``
swap of COMMIT with SWAP presented     commit round trip, then 1
                                       ``hclk`` and 5 to 7 ``clk``
                                       cycles
=====================================  ===============================

Resets
~~~~~~

``rst_n`` enters ``u_rst_sync``. ``compute_reset`` is 1 from the ``clk`` edge
after the output of ``u_rst_sync`` falls until 32 cycles after it rises. A
pulse on ``rst_n`` that is at least one ``clk`` period wide is caught, and the
compute reset then lasts at least 32 cycles (30.2 ns). That covers the round trip that clears the ``hclk`` side:
``compute_reset`` through ``u_creset_sync`` (at most 3 ``hclk`` edges, 12 ns),
the clear of the request toggles at the next ``hclk`` edge (4 ns), and the
request receivers on ``clk`` (6 edges, 5.7 ns), 22 ns in all. The
``clk`` receivers are still cleared when the cleared toggles reach them, so no
toggle left at 1 is taken as a request.

``hresetn`` is the synchronous reset of every ``hclk`` flop. The slave serves
a transfer in the first cycle after it rises. The reset state sent to the
compute side is ``hreset_extended``, which is 1 during ``hresetn`` and for 8
``hclk`` cycles after it. An ``hclk`` reset of one cycle must otherwise end
before the compute side has cleared its acknowledges, and a stale acknowledge
could then complete a new request. The extension covers ``u_hreset_sync`` (3
``clk`` edges), the clear of the acknowledges (1 ``clk`` cycle) and the
synchronizers of the acknowledge receivers on ``hclk`` (3 edges), about 16 ns
or four ``hclk`` cycles, with a margin of two. Only the synchronizer stages
matter here, because the further stages are cleared with the receiver. During
the extension the acknowledge receivers of the ``hclk`` side stay cleared, but
the request toggles do not. A request written then is held by its toggle and
taken once the ``clk`` receivers leave their clear.

The clears of each side:

================================  ==========================================
Signal                            Clears
================================  ==========================================
``compute_reset`` or              ``clk`` receivers, ``commit_valid``,
``hreset_synced`` (clk)           ``swap_valid``, every acknowledge,
                                  ``commit_wanted``, ``swap_wanted``,
                                  ``swap_served``
``compute_reset`` only (clk)      ``swap_at_front``, ``hclk_lost``
``hresetn`` low or                request toggles, ``swap_queued``, sets
``compute_in_reset`` (hclk)       ``LOST`` when a request was outstanding
``hresetn`` low,                  ``hclk`` acknowledge receivers
``compute_in_reset`` or
``hreset_extended`` (hclk)
================================  ==========================================

``hreset_in_clk`` is ``hreset_synced`` delayed by one ``clk`` cycle. The
fabric clears its own end one cycle before the front sees the reset, so
``commit_valid`` and ``swap_valid`` are never 1 in a cycle in which
``hreset_in_clk`` is 1.

Each ``ftb_toggle_detect`` has two stages after its synchronizer. The reset
indication of the sending domain is used directly from its synchronizer, so
a toggle cleared by a reset arrives no earlier than the clear. With both
crossing paths bounded to one ``clk`` period, the two synchronizers can take
the new values up to two edges apart (one from the path delays and one from a
first stage that resolves early), and the two stages cover exactly that.

Crossing structure
~~~~~~~~~~~~~~~~~~

Instance names are given below ``u_fabric``.

Synchronizers. Each first stage takes one signal from a flop of the other
domain (or the ``rst_n`` port) and feeds only the second stage.

==========================================  ======  ===========================================
Synchronizer                                Clock   Source
==========================================  ======  ===========================================
``u_reset.u_rst_sync``                      clk     ``rst_n`` port, asynchronous
``u_reset.u_creset_sync``                   hclk    ``u_reset.compute_reset``
``u_reset.u_hreset_sync``                   clk     ``u_reset.hreset_extended``
``u_compute.u_commit_request.u_sync``       clk     ``u_bank.commit_toggle``
``u_compute.u_swap_request.u_sync``         clk     ``u_bank.swap_toggle``
``u_compute.u_snapshot_request.u_sync``     clk     ``u_bank.snapshot_toggle``
``u_bank.u_commit_ack.u_sync``              hclk    ``u_compute.commit_ack``
``u_bank.u_swap_ack.u_sync``                hclk    ``u_compute.swap_ack``
``u_bank.u_snapshot_ack.u_sync``            hclk    ``u_compute.snapshot_ack``
==========================================  ======  ===========================================

Held data. Each capture is clocked through a gate whose enable follows from
a synchronizer output of the capturing domain.

======================================  ======  ==========================================  ==========================================
Capture registers                       Clock   Source                                      Gate and enable
======================================  ======  ==========================================  ==========================================
``u_compute.commit_data``,              clk     ``u_bank.g_wdata[*].word``,                 ``u_commit_gate``, ``commit_present``
``u_compute.commit_address``                    ``u_bank.waddr``                            from ``u_commit_request``
``u_compute.swap_shifts``               clk     ``u_bank.shift``, ``u_bank.ishift``         ``u_swap_gate``, ``swap_present``
                                                                                            from ``u_swap_request``
``u_bank.snapshot_count``,              hclk    ``u_compute.snapshot_held``                 ``u_snapshot_gate``, ``snapshot_arrived``
``u_bank.snapshot_flags``                                                                   from ``u_snapshot_ack``
======================================  ======  ==========================================  ==========================================

The constraints bound these paths as follows. The two clocks are
asynchronous, so every hold check between them is cut with
``set_false_path -hold``.

==============================================  ==================  ==========================================
Paths                                           Maximum delay       Reason
==============================================  ==================  ==========================================
into every first stage from the other clock     0.94 ns (one        keeps a toggle and the reset indication
                                                ``clk`` period)     launched at one edge within two ``clk``
                                                                    edges of each other
``rst_n`` into ``u_rst_sync``                   0.94 ns (one        the port is asynchronous, and the bound
                                                ``clk`` period)     keeps the arrival within one edge
staging to the ``clk`` capture registers        0.94 ns (one        the data are stable from at least one
                                                ``clk`` period)     ``hclk`` cycle before the toggle until the
                                                                    acknowledge returns, and the capture is at
                                                                    least 4 ``clk`` edges after the toggle
held snapshot to the ``hclk`` snapshot          0.94 ns (one        the held values are stable from one
registers                                       ``clk`` period)     ``clk`` cycle before the acknowledge until
                                                                    the next request, and the copy is at least
                                                                    4 ``hclk`` edges after it
==============================================  ==================  ==========================================

``test_enable`` is static in each mode.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/fabric/ftb_fabric_tb.sv`` runs the fabric against a stand-in of the
front. The stand-in writes a commit two cycles after ``commit_valid``, arms a
swap at cycle 200 of a 256-cycle period and completes it at the end of the
period, and drops an unarmed swap while ``hreset_in_clk`` is 1. The counters
share one base, so a snapshot taken at one edge can be checked for coherence.
It is run with Icarus from the repository root::

    iverilog -g2012 -o build/fabric/tb.vvp -c tb/unit/fabric/files.f
    vvp -n build/fabric/tb.vvp +hclk_phase=211 +hclk_half=1999.37

``hclk_phase`` (ps) shifts ``hclk`` against ``clk`` and ``hclk_half`` (ps)
sets its half period, so that different runs meet the synchronizers at
different alignments. The bench covers register reads and writes, read after
write in the next cycle, size and alignment errors and the timing of every
error response, ``hready`` low from another slave, each handshake, COMMIT with
SWAP, a compute reset with a commit and with a swap outstanding, an ``hclk``
reset with a commit, an unarmed swap and an armed swap outstanding (the last
followed by COMMIT with SWAP in the first cycle after the reset), a 2 ns
``rst_n`` pulse and a one-cycle ``hresetn`` pulse after a completed commit and
swap (no request may be replayed), and an access in the first cycle after
``hresetn`` rises and after ``CRESET`` falls. The simulation has no
metastability model, so the synchronizers resolve in one edge every time.

Reference model
---------------

The reference model, ``model/ftb_model.py``, computes every output word of a
run and every intermediate value that this specification defines, bit for bit.
It needs Python 3.11 and NumPy. It has no notion of cycles. A run starts at the
end of a compute reset and contains no further reset, overrun or refused
request, so it covers the data path and the swap and validity rules but not
the output order within a stream, the overrun rule or the crossings.

Run description
~~~~~~~~~~~~~~~

``simulate(Run(samples, swaps))`` takes the time samples in order and the
swaps that take effect during the run.

===================  ==========================================================
Field                Contents
===================  ==========================================================
``Run.samples``      one entry per time sample, a list of 256 input words, or
                     ``None`` for an invalid sample
``Run.swaps``        a list of ``Swap(sample, shifts, words)``
``Swap.sample``      the first time sample that uses the new set
``Swap.words``       the words committed to the shadow bank before the swap,
                     a list of 64 words or a dictionary of address and word
``Swap.shifts``      ``Shifts(beam, power, incoherent)``, the four ``shift_b``,
                     the four ``pshift_b`` and ``ishift``
===================  ==========================================================

``Shifts.packed()`` gives the 36-bit value of ``swap_shifts``, which is also
``SHIFT`` in bits 31:0 and ``ISHIFT`` in bits 35:32. Samples before the first
swap have no active set and are invalid.

``frame(words)`` turns the accepted input words of a run, as pairs of
``s_axis_tdata`` and ``s_axis_tlast``, into the list of samples by the rules
of the time and validity section. The model reads those rules as follows. The
words discarded after the reset, up to and including the first
``s_axis_tlast``, make up sample 0, which is therefore always invalid. While
words are being discarded only ``s_axis_tlast`` ends the sample, and the
256-word limit does not apply.

Results
~~~~~~~

``simulate`` returns an object with the following arrays, where ``T`` is the
number of samples. Every intermediate value is zero in an invalid sample.

=================  =============  ===========================================
Attribute          Shape          Contents
=================  =============  ===========================================
``valid``          T              the sample is valid
``active_bank``    T              the active bank at the first word
``set_index``      T              index of the swap whose set is active, or -1
``beam_i``         T, 32, 4       18-bit sum ``I_b`` per channel and beam
``beam_q``         T, 32, 4       18-bit sum ``Q_b``
``i8``, ``q8``     T, 32, 4       requantized ``I8_b`` and ``Q8_b``
``incoherent``     T, 32          ``P_inc``
``power``          T, 32, 5       8-bit power per channel and stream
``x``              5, 32, T       tree input ``x_c[t]`` per stream
``trials``         5, 32, T       13-bit trial values per stream and trial
``blocks``         list           per whole block, the output words keyed by
                                  (stream, trial, word index)
=================  =============  ===========================================

The stages can also be taken one at a time. ``round_shift`` and ``saturate``
implement the detector rule, ``tree_stages`` returns ``R_s`` for stages 0 to 5
as arrays of group, trial and time, ``delay`` is ``D(c, d)``, and
``direct_trials`` sums every channel at its delay so that the tree can be
checked against it. ``pack_word`` and ``unpack_word`` convert output words.

The SRAM contents before the first commit are zero in the model, whereas the
hardware leaves them undefined. A case must therefore commit all 64 words of
a bank before its first use.

``model/test_model.py`` checks the model against itself: the tree against the
direct sum, the corners of ``D(c, d)``, ties in the rounding, saturation at
both ends, the bit fields of inputs, weights and output words, invalid
samples, swaps and framing. It also checks that the committed cases are those
that the generator writes.

Golden cases
~~~~~~~~~~~~

``python3 model/make_cases.py`` writes the cases to ``tests/cases/`` (or to
the directory given by ``--out``) and prints intermediate values of one
channel, the spread of the powers and the largest trial values. Each case has
192 samples, or three blocks. The background amplitude varies at random from
channel to channel and sample to sample, so that the powers cover the whole
byte. One dispersed pulse at full amplitude is added, and it collapses in a
single trial and sample.

==========  ====  =========================================================
Case        Seed  Run
==========  ====  =========================================================
``random``  1     one set from sample 0, every sample sent whole, pulse in
                  trial 19 at sample 100, invalid sample 0
``swap``    2     set 0 from sample 0 and set 1 from sample 100,
                  ``s_axis_tlast`` on word 77 of sample 150 and missing on
                  word 255 of sample 170, pulse in trial 31 at sample 127,
                  invalid samples 0, 150, 151, 170 and 171
==========  ====  =========================================================

Every file is read with ``$readmemh``. Its first line is a ``//`` comment
that names the generator, case and seed, and the line numbers below count
the data lines from 0.

======================  ======  ============================================
File                    Digits  Line contents
======================  ======  ============================================
``CASE_input.hex``      9       one accepted input word per line in order,
                                ``s_axis_tlast`` in bit 32 and
                                ``s_axis_tdata`` in bits 31:0 (49,152 lines
                                for ``random``, 48,974 for ``swap``)
``CASE_weights.hex``    64      line ``64n + a`` is the 256-bit word at
                                address ``a`` of set ``n``
``CASE_swaps.hex``      16      line ``n`` is set ``n``: first sample in
                                bits 63:48, ``ishift`` in bits 35:32 and the
                                ``SHIFT`` value in bits 31:0
``CASE_powers.hex``     10      line ``32t + c`` is ``x_c[t]`` of the five
                                streams, stream ``s`` in bits 8s+7:8s, zero
                                in invalid samples (6,144 lines)
``CASE_expected.hex``   16      line ``2560k + 512s + 16d + w`` is word ``w``
                                of trial ``d`` of stream ``s`` in block
                                ``k`` (7,680 lines)
======================  ======  ============================================

The powers file has the layout of ``power_valid`` so that the front can be
tested alone. Note that the front may still deliver the powers of channels
that came before a framing error, which read as zero here.

The testbench must load and swap set 0 after the compute reset ends and
before the first input word, and it then sends the input file unchanged. The
input stage discards sample 0, as it does after every reset. Set ``n`` from 1
on is committed while set ``n - 1`` is active, and its swap must complete on
the AHB during the sample before its first sample, at least 64 ``clk`` cycles
before that sample's first word. Output words are matched by the stream,
trial and word index fields that they carry. The block is known from the
order, because blocks and streams come out in order, and the comparison does
not depend on the order of words within a stream.

Implementation
--------------

Corydalis-FTB is implemented as one flat hard macro. Make drives Yosys and
OpenROAD through the block's own Tcl in ``flow/``, with its settings in
``flow/config.mk`` and its constraints in ``constraints/``. Every result is
written under ``build/flow/``.

Floorplan
~~~~~~~~~

The floorplan follows the data flow from west to east. Input words enter on
the west edge, between the weight banks in the south-west corner and the
buffer banks along the north edge. The 256-bit weight bus rises from the
weight banks through their channel into the beam array, which takes the
western band between the two macro groups. The detector lies east of the
beam array, below the western bank channels, and writes its powers north
into the buffer banks. The tree engine sits directly south of the buffer
banks, with the register file under the two middle bank channels and the
butterflies beside it, because every tree cycle reads and writes the banks.
The output stage takes the east strip below the keep-out, next to the output
pins on the east edge. The AHB slave, the crossings and the clock, reset and
scan pins are on the south edge east of the weight banks.

Outline
^^^^^^^

The die is a 3:2 rectangle. The core is the die less a margin of 1.08 um
(four rows) on every side, and it is sized so that the standard cells of the
scan netlist and the ten macros fill 53% of it. With a die of ``a*h`` by
``h``, a margin ``m`` and a core area ``A``::

    (a*h - 2m) (h - 2m) = A,   A = (cell area + macro area) / 0.53

The floorplan script solves this for ``h``, rounds it to whole row pairs
(0.54 um) and puts the width on the site grid (0.054 um). The cell area is
measured on the netlist after the scan flops are swapped in and is fixed in
``CELL_AREA_UM2`` from RTL freeze on, so the outline does not follow later
netlists. With ``a`` = 1.5 and ``m`` = 1.08 um the solution is
``h`` = 169.07 um, which rounds to 313 row pairs (169.02 um).

=============================  ===================  ==================================
Quantity                       Value                Source
=============================  ===================  ==================================
Standard cells, scan netlist   7,894.09 um2         frozen RTL, ``CELL_AREA_UM2``
Macros                         14,348 um2           8 x 16.72 x 84 + 2 x 33.25 x 46.8
Core area                      41,944 um2           251.37 x 166.86 um
Die                            253.53 x 169.02 um
Starting utilization           53.03%
=============================  ===================  ==================================

The macro area alone is 34% of the core, so the frozen standard-cell area
fills about 29% of the rest, and the placer spreads the cells at a target
density of 0.60. The spill queue came after the freeze and adds cells inside
the same outline. Its starting utilization has not yet been measured on a
placed layout.

Process monitor keep-out
^^^^^^^^^^^^^^^^^^^^^^^^

The keep-out is a square in the north-east corner of the die whose side is a
quarter of the short edge (42.26 um), rounded out to the site and row grid
(42.28 by 42.39 um). It holds a hard placement blockage and routing
obstructions on M1 to M4. Rows end at its west edge. The row below it also
ends there, because the shared rail of that row lies on the keep-out edge and
would otherwise be drawn inside the M1 and M2 blockage. Signals and the
power grid may cross the keep-out on M5 and above.

Macros
^^^^^^

Every macro pin lies on the left edge of the macro on M4, one pin per track.
No macro is turned by 90 degrees, since that would put the pins on 48 nm
centres along a horizontal edge where V4 cuts cannot meet their spacing.
Macros are found by master name and placed in the order of their instance
index.

=================  =====  ==============================  ===========================
Macro              Count  Place                           Orientation
=================  =====  ==============================  ===========================
fakeram_256x128    8      one row along the north edge,   MY then R0 in each pair, so
                          flush with the west core edge   the pins face the channel
fakeram7_64x256    2      south-west corner, flush with   R180 (west) and MX (east),
                          the south and west core edges   pins facing, read data on top
=================  =====  ==============================  ===========================

Banks 0 and 1, 2 and 3, 4 and 5, and 6 and 7 form the pairs. Each pair faces
across a channel of 14 um (``BANK_CHANNEL``), and the backs of neighbouring
pairs abut. The row is 8 x 16.72 + 4 x 14 = 189.76 um long. It runs from
x = 1.08 to 190.84 um and ends 20.4 um west of the keep-out at 211.248 um,
which leaves a passage from the output stage to the eastern channel. A
channel carries the 534 pins of its two banks, the pin flops and the merge
logic. Its 14 um hold 291 M5 and 218 M7 tracks, against the 256 read data
bits that leave it southward toward the tree engine. The weight channel has
the same width for the same reason, since the 256-bit weight bus leaves it
northward. The weight banks span 2 x 33.25 + 14 = 80.5 um
(``WEIGHT_CHANNEL`` between them) and stand 46.8 um tall, from y = 1.08 to
47.88 um. The buffer row starts at y = 83.904 um, so the western band
between the two is 36.0 um high.

``place_macro`` puts each macro on the M4 tracks of its pins, so the buffer
row is placed on the highest M4 track that keeps it inside the core. Its top
is at 167.904 um against a core top of 167.94 um.

Pins
^^^^

Pins are placed on M4 along the west and east edges and on M5 along the
south edge, first at the floorplan and again after the first global
placement, when the placer knows where their logic is.

==========================================  =====  ======  ========================================
Ports                                       Count  Edge    Range
==========================================  =====  ======  ========================================
``s_axis_*``                                35     west    between the weight and buffer banks, 3 um
                                                           clear of each
``m_axis_*``                                67     east    from 3 um above the south edge to 3 um
                                                           below the keep-out
AHB, ``clk``, ``hclk``, resets, scan, test  108    south   from 3 um east of the weight banks to
                                                           3 um from the east edge
==========================================  =====  ======  ========================================

Rows and taps
^^^^^^^^^^^^^

Rows are cut 2 um around every macro. ``tapcell`` places TAPCELL_ASAP7_75t_L
every 25 um in a checkerboard, and the same cell as an end cap at both ends
of every row segment. A short row beside a macro or the keep-out therefore
always has a tap at each end, within the 30 um that the kit allows.

Power grid
~~~~~~~~~~

The grid is one mesh for VDD and VSS from the cell rails to M9. The M9 straps
are the block's supply pins.

=====  ===========  =========  ========  ===================================
Layer  Direction    Width      Pitch     Use
=====  ===========  =========  ========  ===================================
M1     horizontal   0.018 um   0.54 um   cell rails, under the M2 rails
M2     horizontal   0.018 um   0.54 um   cell rails
M4     horizontal                        macro supply pins
M5     vertical     0.12 um    5.4 um    straps, also across the macros
M6     horizontal   0.288 um   5.4 um    straps
M7     vertical     0.544 um   10.8 um   risers between M6 and M8
M8     horizontal   1.6 um     10.8 um   mesh
M9     vertical     1.6 um     10.8 um   mesh and supply pins
=====  ===========  =========  ========  ===================================

Each pitch holds one strap of each net. The pitches are whole multiples of the
0.54 um row pair and of the 0.054 um site, since 5.4 um is 10 row pairs and
100 sites and 10.8 um is twice that. On M9 the first ``VSS`` strap is centred
5.4 um from the core edge (x = 6.48 um) and each ``VDD`` strap 3.2 um east of
its ``VSS`` strap, which gives 23 straps of each net across the die. M5 straps
cross every macro, where a macro grid joins them to the macro's M4 supply
stripes.

A bank channel's rails stop 2 um short of each macro, and a core M5 pair feeds
them only where both of its straps lie over the rails with a strap width of
rail beyond them, since the via stacks down to M2 need that much rail. The
core pitch puts two such pairs in some channels and only one in others, so
the flow adds M5 pairs of its own in every channel between two macros, from
west to east, until every point of the channel's rails lies within 2.7 um
(``CHANNEL_STRAP_REACH_UM``, half the core pitch) of a pair. A new pair keeps
0.3 um from any core pair. With the layout of this release the channel
between buffer banks 2 and 3 and the one between banks 4 and 5 take two
pairs each, the channel between banks 6 and 7 one, and the other two none.

Cuts between M6 and M7 use a pitch of 0.078 um and cuts between M8
and M9 a pitch of 0.114 um, because the generator's default via arrays break
the kit's spacing rules there. M8 and M9 have no resistance in the platform's
tables, so the flow sets 8.4e-3 and 8.9e-3 ohm per square from the extraction
rules to allow drop analysis.

The sign-off feeds each rail where the parent's grid lands on the M9 straps,
through the pad array that the integration notes give (section Supply pins
and straps).

Static drop is limited to 3% of the supply from the bumps to the cells. The
chip grid and the block grid are in series, so their drops add, and the
block's share of the 3% is given in the integration notes (section Static
IR drop). The locked limit of the sign-off stays at 3%, so the sign-off
figure is also compared with the share by hand. The analysis takes an
estimated fixed power for each SRAM, so every drop figure is an estimate
too. The integration notes give those powers and the figures of the last
analysis.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

Clocks
^^^^^^

==========  ===========  =============  ==================  ==============
Clock       Port         Functional     Setup uncertainty   Scan shift
==========  ===========  =============  ==================  ==============
``clk``     ``clk``      943.4 ps       28.3 ps             10 ns
``hclk``    ``hclk``     4,000 ps       120 ps              10 ns
==========  ===========  =============  ==================  ==============

Hold uncertainty is 8 ps on both clocks. The two clocks are asynchronous.
The constraints are in picoseconds and femtofarads, one file for each mode:
``constraints/func.sdc`` and ``constraints/shift.sdc``. Both apply derates of
5% early and late on cells and nets. The fakeram views are typical only and
get 10% on their cells.

Every input is driven by BUFx4_ASAP7_75t_L and every output has a 10 fF load.
Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which before the clock tree is the clock edge itself.

======================================  ======  ==========  ==========  ==========
Ports                                   Clock   Input max   Output max  Minimum
======================================  ======  ==========  ==========  ==========
``s_axis_*``, ``m_axis_tready``         clk     425 ps                  0
``s_axis_tready``, ``m_axis_*``         clk                 380 ps      0
AHB inputs, ``hresetn``                 hclk    1,800 ps                0
``hrdata``, ``hreadyout``, ``hresp``    hclk                2,000 ps    0
``scan_in[6:0]``, ``scan_out[6:0]``     clk     50%         50%         0
``scan_in[7]``, ``scan_out[7]``         hclk    50%         50%         0
``scan_en``, ``test_mode``              both    50%                     0
======================================  ======  ==========  ==========  ==========

In scan shift every port has half the 10 ns period on its own clock.

Exceptions
^^^^^^^^^^

There is no false path across a whole clock and no exception inside one
clock. Register-file paths have none.

==========================================  ==================================  ============================
Exception                                   Scope                               Reason
==========================================  ==================================  ============================
``set_max_delay`` one ``clk`` period,       ``rst_n``                           asynchronous input into its
``-ignore_clock_latency``, and                                                  synchronizer
``set_false_path -hold``
``set_max_delay`` one ``clk`` period,       from ``clk`` to ``hclk`` and back   every crossing is a toggle
``-ignore_clock_latency``, and                                                  handshake with held data,
``set_false_path -hold``                                                        and two synchronizer flops
                                                                                outlast the bound
``set_case_analysis 0``                     ``scan_en``, ``test_mode``          functional mode
``set_case_analysis 1``                     ``scan_en``, ``test_mode``          scan shift
==========================================  ==================================  ============================

In scan shift the same bounds are one 10 ns period.

The flow reads ``func.sdc`` with ``FLOW_RUN`` set, which changes four things.
The case analysis is left out, so that hold repair also covers the scan enable
and the shift paths. The test controls then arrive with the clock edge,
because they have no functional timing and half of a 10 ns period in scan
shift. Each test port delay is timed only into its own domain, because the
crossing bounds would otherwise apply to the other one. ``rst_n`` gets a zero
delay on ``clk``, because the flow stops on an endpoint that ``check_setup``
calls unconstrained, and it counts an endpoint behind an unclocked port as
such although the bound times it. Sign-off reads both files without that
variable.

Clock gates and scan
^^^^^^^^^^^^^^^^^^^^

Clock gates are ICGx2_ASAP7_75t_L instances behind ``ftb_clock_gate``, with
test enable ``test_mode | scan_en``. Synthesis maps every flop to DFFHQNx1
to x3, since DFFHQx4 has no scan twin and is kept out. After linking, the
floorplan script makes each one again as the SDFH flop of the same drive and
flavour with SE on ``scan_en``, because ``swapMaster`` refuses masters with
more pins and ``scan_replace`` does not work on this kit. SDFH has only QN,
so every stage of a chain inverts.

After the first global placement the flops are stitched into eight chains.
Chains 0 to 6 take the ``clk`` flops, cut into seven strips of equal count
from west to east, and chain 7 takes the ``hclk`` flops. Each chain runs up
and down its strip in 10 um bands. After the clock tree, each chain keeps
its registers and ends but takes them leaf by leaf, in the order in which
its leaves first appear along the chain, so that neighbours share a clock
leaf. A chain never ends on the first stage of a synchronizer. The scan
output buffers that synthesis left behind the constant ``scan_out`` repeat
the last flop of each chain.

Output drivers
^^^^^^^^^^^^^^

Before design repair at placement, the cell that drives each output port is
moved beside its pin and held there (status ``FIRM``) for the rest of the
flow. A timing model carries the wire after the last driver only as pin
capacitance and loses its delay, so the wire must lie ahead of that cell,
inside the block's own timing. Repair then buffers the long wire from the
launching register to the driver where it needs to. Each stage report gives
the largest distance between an output driver and its pin.

Clock tree
^^^^^^^^^^

The tree is built with a wire model on M5, since the platform's default
models clock wires at about 51 ohm/um, the value of M4, where the trunks run
on M5 at about 19 ohm/um. The SRAM clock pins are taken off the
clock net before the tree is built and hung on the register tree afterwards,
because the tree builder would otherwise give them a tree of their own with
a different insertion delay.

The skew target is 35 ps, about 4% of the 943 ps period. It follows from
what the shortest register-to-register paths absorb at FF without hold
buffers. Such a path has a clock-to-QN of about 29 ps and one gate of about
10 ps, 37 ps after the 5% early derate. Against a hold time of about -3 ps
and the 8 ps hold uncertainty that leaves about 32 ps of skew, so the few
shortest paths between the two ends of a 35 ps tree take hold buffers. A
scan shift path has no gate and absorbs about 25 ps, so each chain is taken
leaf by leaf after the tree, and most shift paths then join registers of one
leaf.

Hold is repaired to a margin of 10 ps at FF (``HOLD_MARGIN_PS``) and setup to
20 ps at SS (``SETUP_MARGIN_PS``), which the routed parasitics then use up.
SRAM inputs are repaired to 30 ps (``MACRO_HOLD_MARGIN_PS``), because on the
run "leaves centred, routed" their hold fell by 16 ps between global and
detailed routing, and the macro's own hold time is about 50 ps. After the tree
the constraints are read again with ``clock_tree_built`` set, so that port
delays follow the built tree before timing repair.

Flow
~~~~

==================  ============================  ===========================================
Make target         Script                        Result in ``build/flow/results/``
==================  ============================  ===========================================
``synth``           ``flow/synth.tcl`` (Yosys)    ``1_synth.v``
``floorplan``       ``flow/floorplan.tcl``        ``2_1_floorplan.odb``: outline, keep-out,
                                                  macros, scan flops, taps, pins
``pdn``             ``flow/pdn.tcl``              ``2_2_pdn.odb``
``global_place``    ``flow/global_place.tcl``     ``3_1_global_place.odb``: chains, pins,
                                                  port buffers, timing-driven placement
``place``           ``flow/detail_place.tcl``     ``3_2_place.odb``: design repair and legal
                                                  placement
``cts``             ``flow/cts.tcl``              ``4_1_cts.odb``: clock trees, macro clock
                                                  feeds, tree balance, repair at both corners
``global_route``    ``flow/global_route.tcl``     ``5_1_grt.odb``: routes, repair on routed
                                                  parasitics
``detail_route``    ``flow/detail_route.tcl``     ``5_2_route.odb``
``fill``            ``flow/fill.tcl``             ``5_3_fill.odb``
``eco``             ``flow/extract.tcl``,         ``5_3_fill.spef``, then ``5_4_eco.odb``: SLVT
                    ``flow/eco.tcl``              swaps on the worst setup paths and on the
                                                  drivers of slew and load misses
``final``           ``flow/final.tcl``            ``6_final.odb``, DEF, netlist
``gds``             KLayout ``def2stream.py``     ``6_final.gds``
``views``           ``flow/views.tcl``            ``build/views/``: GDS, abstract LEF, Liberty
                                                  at SS, TT and FF, netlists, SPEF, SDC
==================  ============================  ===========================================

Each stage writes its database and a DEF, and the next stage starts from that
database. A stage runs again only when the content of one of its inputs
changes: its scripts, its constraints, the previous stage's result, or one of
its settings. Make keeps a checksum of these for each stage under
``build/flow/stamps/``, and a file whose date alone changes reruns nothing.
``make FLOW_DIR=...`` puts a whole run elsewhere under ``build/``.

Synthesis
^^^^^^^^^

Yosys reads the RTL with ``read_slang --keep-hierarchy`` and keeps every
module, so each cell keeps its unit's name. Assertions are removed. Adders and
multipliers are left to the generic mapping (Booth multipliers) and ABC, with
no adder cell map, and ABC maps for delay against 943 ps. Only LVT cells are
used, without the platform's *xp* and *x1p* cells. Every constant bit gets a
tie cell of its own, so that a constant output of a module is driven by its
tie and never by a buffer. Buffers are inserted only where one port passes
another through. Placement then splits the ties so that each load has one
beside it.

Corners and flavours
^^^^^^^^^^^^^^^^^^^^

Every OpenROAD session reads two corners: ``slow`` with the SS Liberty and
``fast`` with the FF Liberty, each with the LVT and SLVT cells and the
fakeram views. Repair therefore acts on setup at SS and hold at FF together.
The ECO stage also reads ``typical`` with the TT Liberty, because the clock
slew limit of 60 ps applies at TT. LVT is the base flavour. SLVT is barred
through placement, allowed for setup repair from the clock tree on, and
barred again for hold repair. At most 25% of the cells may be SLVT.

Checks
^^^^^^

============================  =================================================
Command                       Checks
============================  =================================================
``make check_floorplan``      outline ratio, starting utilization, keep-out
                              blockages and emptiness, macro count, place and
                              orientation, pin edges and layers, supply pins on
                              M9, signal wires on M1 to M7, scan chains, and the
                              flow's settings for each
``make count_slvt``           cells per unit and the SLVT share, on a netlist or
                              a database
``make picture``              placement picture, one colour per unit group
============================  =================================================

``check_floorplan`` takes ``CHECK_DB=`` for another database or DEF.
A DEF carries no record of the floorplan's cell area, so its starting
utilization is judged on the cells it holds, which is right only for the
floorplan's own DEF.

Clock tree stage
^^^^^^^^^^^^^^^^

Both trees use a wire model on M5 and BUFx4 to BUFx12 buffers. The ten
macro clock pins are taken off the tree before it is built. Each pin lies at
the far end of its macro's pin edge, so it is fed by a chain of BUFx8 that
starts beside the driver of a tree net and has a repeater every 50 um
(``MACRO_CLOCK_BUFFER``, ``MACRO_CLOCK_REPEATER_UM``), which keeps the long
wire off the trunk.

The tree builder moves leaf buffers off the macros, in places up to 70 um
from their registers and into another bank channel. Each leaf buffer more
than 15 um from the median of its registers (``CLOCK_LEAF_REACH_UM``) is
therefore moved back there with its dummy loads. The builder also clusters
registers by load, so a leaf can reach registers 40 to 70 um from its
driver, whose wire breaks the clock slew limit. A register more than 20 um
from the driver of its leaf (``CLOCK_SINK_REACH_UM``) is therefore moved to
the nearest leaf below the same clock gate, when one is nearer, and the leaf
buffers are centred once more. Distances are Manhattan, between cell
origins. Before every legalization of the tree stage the clock cells are
seated on the nearest free sites within 5 um and locked, so that the other
cells make room around them.

The tree builder balances gated branches against free ones only coarsely,
so the flow balances the tree afterwards. The target of each clock is its
latest register at SS less a goal of 22 ps, plus half a step. BUFx2 delay
buffers of about 24 ps each are added from the root down, ahead of every
buffer or clock gate whose registers are all early by whole steps, and a
register that is still early after the first pass gets a buffer of its own.
The SRAM feeds aim at the earliest register, take whole steps ahead of
their first stage, and size that stage between BUFx2 and BUFx12 to take up
the rest. A second pass runs on legal positions. The clock cells are then
locked through timing repair and through every legalization of global
routing, because legalizing beside thousands of hold buffers moved clock
gates by up to 17 um.

After the tree the SDC is read again, so the port budgets count from the
built tree, and setup at SS and hold at FF are repaired with SLVT allowed
for setup only. At global routing the tree is balanced again in two rounds
on the routed parasitics, with an incremental route after each, because the
routes of the gated fill-bank branches came out longer than the wire model.
The SRAM feeds are not padded in that pass. Hold repair at global routing is
capped at 1,000 iterations, because it can keep adding buffers without
closing a few scan inputs between gated clocks. Each pin still short of the
hold margin then gets a chain of BUFx2 of its own, one for every 10 ps,
where its setup slack allows. Clock nets are routed on M4 to M7 and signal
nets on M2 to M7. Every global route assigns layers by resistance, because
without it some long clock trunks and macro feeds were put on
high-resistance layers, where their wire delay was 3 to 7 times that of the
tree's wire model.

Hold stage
^^^^^^^^^^

The routed block is extracted, and the hold stage works on that extraction
at SS, TT and FF before fill. The global-route estimate can read a long
high-fanout net far below its extracted slew, so a net that repair at global
routing left near the limit may break it once routed. Every net with a pin
over 250 ps at any corner therefore has its loads split, by halving along
the longer side of their box, into groups of at most 12, and each group is
driven by a BUFx4f at its centre. Each endpoint still within 10 ps of a hold
miss at any corner then gets a chain of BUFx2 at its pin, one for every
10 ps, in up to three rounds, as long as the path's setup slack at SS
covers 30 ps for each buffer above the setup margin of 20 ps and a guard of
5 ps. Only the new
cells are legalized. The stage then removes every signal wire, keeps the
guides, routes the new nets globally and routes the whole block again, since
the detailed router takes every net from its guides in any case.

Flavour ECO
^^^^^^^^^^^

The ECO stage works on the extracted, filled block and changes flavours
only, so no pin or wire moves and no new route is needed. It reads the SS,
FF and TT corners.

1. In up to eight rounds, the clock skew is trimmed at SS, TT and FF
   together, since the budget comes from hold at FF and SLVT and LVT cells
   do not scale alike across corners. Every sink that is later, at any
   corner, than that corner's earliest sink plus 35 ps less a guard of
   1.5 ps gives the deepest LVT cell above it the SLVT flavour. A cell stays
   LVT when a sink below it lies within 10 ps of the earliest sink at any
   corner, so that no sink moves below the SRAMs. A round is undone when it
   widens the skew of a corner to more than 33.5 ps, or lowers the worst
   hold slack at FF or TT under both its previous value and the 10 ps hold
   margin. A corner within 33.5 ps may widen by a fraction of a picosecond,
   because a swapped cell loads its driver differently, and undoing that
   would stop the trim at the other corners. Detailed routing spreads the
   branches that global routing balanced, and this step closes the spread
   without new wires.
2. In up to eight rounds, every LVT cell on a path within 30 ps of a setup
   miss at SS takes the SLVT cell of the same footprint, unless its pin has
   less than 15 ps of hold slack. The 30 ps are the sign-off goal of +20 ps
   and a margin of 10 ps.
3. In up to three rounds, the driver of every pin over its slew or
   capacitance limit takes its SLVT flavour. Register clock pins are judged
   at TT against 60 ps (``CLOCK_SLEW_LIMIT_PS``) less a guard of 0.5 ps,
   because the sign-off applies that limit at TT. SRAM clock pins are left
   out.

The stage prints each pin still over its limit. The final stage extracts
the block again with the same rules.

Status
^^^^^^

Release 1.2, built by ``make signoff`` from a clean clone, passes the whole
sign-off run with setup +32.5 ps at SS and hold +0.8 ps at FF, every own
check and the read-back of its views. The skew trim takes ``clk`` from
47.6 ps to 33.5 ps at SS with 420 clock cells in SLVT, and ``clk`` reads
30.9 ps at TT and 30.2 ps at FF. The static drop is 1.21% on VDD and 1.11%
on VSS, within the block's 1.5% share, after the channel pairs of the power
grid, and every late clock-to-output delay of the timing models lies within
0.7 ps of flat timing, after the output drivers were held at their pins.
Release 1.1 missed both (1.71% on VDD, and 22.3 ps on ``scan_out[6]``).
Release 1.0, built before the resistance-aware global routing and the trim,
missed hold on scan paths (-2.0 ps at FF), the clock slew at TT (68.3 ps),
the scan flush of chain 2 and the clock skew (135.4 ps). The register-file
read ports stand open in ``signoff/pending``.
