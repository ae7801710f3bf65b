Time-frequency buffer
---------------------

The buffer is eight single-port SRAMs of 256 words by 128 bits. Each holds
the powers of its share of the 160 input rows (32 channels by 5 streams) and
of the 32 workspace rows of the stream that the tree engine is working on. A
bank takes one read or one write per cycle and returns read data in the cycle
after the edge that took the read.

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
Spare        248-255                                           not used
===========  =========  =====================================  ======================================

The ring holds the last 160 samples of every row, which is enough for block
``k`` to be read while samples ``64k + 64`` to ``64k + 127`` are written.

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
``P`` is constant and lies within 6 to 8, so that the old words are held
before the merge, ``power_early`` comes in cycle ``P - 1`` with the channel
and ring position of the power word that follows, and the notice of a channel
that has powers is at least 8 cycles before the next notice, so that the
reads of the next channel come after the writes of this one. Two notice
records are kept, because the next notice can arrive before the reads of the
last one.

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
stream the five stages of the recursion in the specification section
"Dedispersion". Stage 1 reads 8-bit samples from the ring and writes 16-bit
samples to the workspace, stages 2 to 4 work in place in the workspace, and
stage 5 sends its sums to the output queue.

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
12              1               2               11,842
16              2               2               10,580
20              2               3               10,352
==============  ==============  ==============  ====================

Busy cycles are from the cycle model with ``m_axis_tready`` always 1. Other
values of ``RF_ENTRIES`` are rejected at elaboration. The block is built with
12 entries, the size that brings the placed design nearest the planned cell
count, and the figures below are for 12.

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
least two cycles earlier and, in stage 5, when the output queue and the
operations in flight leave room for two more words. It reads the register
file in the next cycle, adds in the cycle after, and lands at the following
edge, either in the output queue or in the write buffer. The write buffer
keeps, for each of the four rows, the first half of the next word and one
whole word waiting for its bank.

In every cycle the sequencer, having seen the fill's requests for the next
cycle, first writes each waiting word whose bank is free, and then fetches
one word into the register file, on a bank that is neither taken by the fill
nor written, for the ring with room that holds the fewest words. A stage
starts to fetch only when the previous stage has issued its last operation
and written its last word, except that stage 1 of the next stream follows
stage 5 without that wait.

Cycle budget
~~~~~~~~~~~~

================================  ==============================
Item                              Cycles per stream (ready high)
================================  ==============================
Stage 1                           439 to 447
Stage 2                           507 to 515
Stage 3                           470 to 480
Stage 4                           423 to 433
Stage 5                           510 to 511
Block, five streams               11,842 busy of 16,368 available
================================  ==============================

Stage 5 is bound by the output port at one word per cycle. With
``m_axis_tready`` random at half duty a block takes 14,200 to 14,300 cycles.
The figures come from ``model/cycle_model.py --rf-entries 12``. The RTL
followed the model cycle for cycle on an undisturbed block before the fill
requests were registered (10,580 cycles at 16 entries in both). Since then
the RTL reads a few hundred cycles fewer at 16 entries (``BUSY`` 10,342 with
ready high), and the model has not been brought back in step.

Output queue
~~~~~~~~~~~~

Stage 5 pushes two words per operation into a 16-word FIFO. A skid register
and the output register follow, so the FIFO is read only from registers and
``m_axis_tready`` reaches only the output and skid registers.
``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come straight from
the output register. A word once offered stays unchanged until it moves, and
``m_axis_tvalid`` is 0 from the first edge of compute reset until a word is
offered.

Tolerated output stalls
~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps up when ``m_axis_tready`` is low on at most half of the
cycles, in low stretches of at most 1,024 cycles. The cycle model holds this
with margin. With ready low for ``L`` cycles and high for ``L`` cycles at
every phase tried, it finishes every block for ``L`` up to 1,408 and overruns
at 1,536 (with 16 entries, up to 1,536 and overruns at 1,664). A receiver that takes
one word and then holds ready low for three cycles lets the port carry one
word in four cycles while the engine has words, which is too slow: blocks are
abandoned at every deadline and about 2,150 of the 2,560 words of each block
are sent.

Overrun
~~~~~~~

At the ``sample_end`` that completes block ``k + 1``, block ``k`` is
abandoned if it has not finished or not yet started. The first power of
sample ``64k + 128``, which overwrites the first sample that block ``k``
reads, comes after that ``sample_end``, so no word is computed from an
overwritten sample. Words of block ``k`` that entered the output FIFO before
that cycle are still sent, and no other word of block ``k`` is. The words sent
from an abandoned block are therefore a prefix of its order, possibly empty,
and the stream cut short has no ``m_axis_tlast``. The overrun flag is set and
stays set until compute reset, the overrun count goes up by one, and block
``k + 1`` starts 16 cycles later as usual.

Status counters
~~~~~~~~~~~~~~~

=====================  =================================================================
Counter                Counts
=====================  =================================================================
``count_words``        words moved at the output port, one cycle after each transfer
``count_overruns``     abandoned blocks
``count_busy``         cycles of the last finished block, from its start through the
                       cycle in which its last words entered the output FIFO
``count_stalls``       tree accesses displaced by a fill access, which is 0 in every
                       condition
=====================  =================================================================

A tree stall from a bank conflict would be a cycle in which a tree access
already chosen loses its bank to the fill. The fill uses a bank only in its
own cycles and the tree chooses every access after seeing the fill's
requests for that cycle, so no such cycle exists, with or without input
gaps, framing errors or output stalls. ``count_stalls`` is tied to 0 and no
test can make it count. Cycles in which the engine waits for an operand
while the read port is busy with other words are part of the budget above and
are not stalls.
