Corydalis-FTB design review
===========================

The plan was reviewed before design work began by working concrete cases
through it to break it. Cases 1 to 8 come from the first review and cases 9
to 13 from a second one. Cases 14 to 16 were found by recomputing the plan's
power, counter and reset budgets. Cases 17 to 27 come from the review of the
spill queue, a later change to the architecture that closes case 9 (section
Spill queue review), and cases 28 to 32 from the review of the release 1.3
layout plan (section Release 1.3 review). Bench runs are named by their ``+test`` argument of
``tb/ftb_tb.sv`` and runs of the flow by their name in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``m_axis_tready`` is low for 2,048 cycles and high for the next 2,048,
       which is low half the time. Stage 5 is the only source for the port and
       fills the 16-word FIFO in 8 cycles, so each block ends later than the one
       before, until the fill of block k+2 overwrites samples from ``64k-31``
       on that block k still reads.
     - serious
     - A block that is unfinished when block k+2 starts to fill is dropped from
       that point, and the sticky overrun flag is set and the event counted, so
       no word is formed from overwritten samples. The ready pattern that the
       block tolerates is derived from the cycle model and stated in the
       specification. The spill queue (case 9) later took the place of a
       queue of one stream's output, which would have needed 32 more words
       per bank.
     - ``+test=workload``, ``+test=overrun``, ``+test=sparse_ready``,
       runs/cycle-model.rst, runs/spill-queue.rst
   * - 2
     - The budget gave stage 5 1,280 cycles per block with ready high. Stage 5
       makes two words per cycle and the port takes one, so it needs 2,560.
     - minor
     - Stage 5 is budgeted at 2,560 cycles with ready high and 5,120 with ready
       high half the time. The worst block then takes 12,320 of its 16,384
       cycles (75%).
     - ``+test=workload`` (tree busy cycles per block, ``BUSY`` register)
   * - 3
     - Stage 2 runs row pairs (0,2) and (1,3) together, on banks 0 to 3 for
       stream 0. Channel 0 writes its five powers to banks 0 to 4 in one cycle
       and leaves the tree no bank. This happens for 16 of the 32 channels and
       loses about 115 reads per block, which the register-file write ports,
       busy in every cycle of stages 2 to 4, cannot make up.
     - serious
     - Every bank's cycles are divided by parity between the fill and the
       tree, and the fill's reads and writes (at cycles 10 and 11 of a
       channel) keep to the fill's own cycles. The sequencer sees the fill's
       requests from registers before it chooses, and also takes fill cycles
       that the fill leaves free. The tree therefore cannot lose a bank to the
       fill, and the stall counter is held at 0 in the RTL. A run in which the
       counter counts cannot be written, so ``+test=gaps`` checks that it
       stays 0 with input gaps.
     - runs/cycle-model.rst (all 32 fill patterns, both input phases, 20%
       input gaps), ``+test=workload`` and ``+test=gaps``
       (``tree_conflict_stalls`` is 0)
   * - 4
     - After a load and a swap both swap toggles are at 1. A pulse on
       ``hresetn`` alone returns the fabric toggle to 0, which the compute side
       reads as a new swap, and an unloaded set becomes active. After an odd
       number of commits the same pulse also commits a word of zeros.
     - serious
     - The reset state of each domain is synchronized into the other, and both
       ends of every handshake are held clear while either domain is in reset.
       A request lost to a reset is reported in ``STATUS.LOST`` or
       ``FLAGS.HLOST``.
     - ``+test=hclk_reset``, ``+test=compute_reset``
   * - 5
     - With ``hresetn`` behind a two-flop synchronizer, an address phase in the
       first cycle after release meets a slave that is still in reset. Words
       offered during a compute reset are counted, and after a compute reset
       in mid-traffic the quad and channel counters restart at an arbitrary
       word.
     - serious
     - ``hresetn`` is a synchronous reset timed as an input within the AHB
       budget. ``s_axis_tready`` is 0 during a compute reset. After every
       compute reset and framing error the input stage discards words up to
       and including the next ``s_axis_tlast``.
     - ``+test=ahb``, ``+test=compute_reset``, ``+test=hclk_reset``,
       ``+test=framing``
   * - 6
     - Set B is loaded and its swap requested, and word 0 of set C is committed
       into the same shadow bank before the boundary, so B goes active with
       C's word 0. Shifts switched when the boundary reaches the input apply in
       the detector five cycles later, so channel 31 of the last old sample is
       scaled by the new set.
     - serious
     - A commit is refused while a swap is pending (case 13). Each channel
       carries its weight-set bit down to the detector, which uses the shifts
       of that set.
     - ``+test=swap``
   * - 7
     - Weight banks turned by 90 degrees to face north put 521 M4 pins on 48 nm
       centres along a horizontal edge. V4 cuts of 24 nm on those centres are
       24 nm apart against the 34 nm rule, and the macro's M4 supply stripes
       would run parallel to the M5 straps.
     - serious
     - No macro is turned by 90 degrees. The weight banks stand in the
       south-west corner and face each other across a 14 um channel (R180 and
       MX), 80.5 by 46.8 um in all.
     - macro orientation check of ``make check_floorplan`` in CI, and the
       global route of "re-balanced, global" with no overflow
       (runs/closure.rst)
   * - 8
     - The register file under the two middle channels and the beam array
       spread over the west half were given overlapping regions.
     - minor
     - The beam array takes the western band between the weight banks and the
       buffer banks, the detector lies east of it, and the register file sits
       under the two middle channels.
     - ``make picture`` and runs/placement.png. No record of the unit
       bounding boxes exists in runs/
   * - 9
     - ``m_axis_tready`` is high for one cycle after each word and low for the
       next three. That is low on 7,680 cycles of a 16,384-cycle block period
       (47%), in stretches of three. Stage 5 then takes 10,240 cycles and the
       block 17,440, and draining the FIFO during the next stream's stages 1
       to 4 saves only about 320 of the 1,056 cycles over.
     - serious
     - Left open at first, since a queue that absorbs the worst pattern needs
       about 297 more 64-bit words, or 19 more words per bank against the 8
       spare (section Queue size for case 9), and a second workspace needs 48
       per bank. Closed by the spill queue (cases 17 to 27), which holds 384
       words in the 8 spare words and 16 ring words of each bank that no read
       needs while a block is in stage 5. With it this receiver is within the
       tolerated pattern.
     - runs/spill-queue.rst, and ``+test=sparse_ready`` (1,280 words per
       8,192 cycles, no overrun)
   * - 10
     - A 2 ns pulse on ``rst_n`` clears the compute side's last-seen swap
       toggle, but the ``hclk`` domain never sees the reset and keeps its
       toggle at 1, so a swap takes place that was not requested.
     - serious
     - The compute reset lasts 32 ``clk`` cycles (30.2 ns) past the
       synchronized release, which spans at least seven ``hclk`` edges, and
       both ends of every handshake are cleared while either domain's
       synchronized reset is active.
     - ``+test=short_reset``
   * - 11
     - A framing error leaves powers of the broken sample in the ring, or moves
       the later samples of the subband by one sample in time.
     - serious
     - Time advances at every accepted ``s_axis_tlast`` and at a 256th word
       without one, whether the sample was whole or discarded. A valid bit for
       each of the 160 ring sample positions makes every channel of a broken
       or discarded sample read as zero.
     - ``+test=framing``
   * - 12
     - After a compute reset the active weight set and the shifts in use are
       undefined, so the first output is formed from whatever the banks held.
     - serious
     - After a compute reset no set is active and samples are invalid until a
       set is committed and its swap completes, which makes bank 0 active
       first. After an ``hclk`` reset alone the compute domain keeps its active
       set and shifts.
     - ``+test=compute_reset``, ``+test=hclk_reset``
   * - 13
     - A commit held off by a pending swap keeps ``hreadyout`` low until the
       next sample boundary, which does not come while the input is stopped,
       or lets a staging write change the word that is waiting to cross.
     - serious
     - While a commit or a swap is outstanding, a commit, a swap or a staging
       write gets an immediate AHB error response and has no effect. Software
       polls ``STATUS.BUSY``.
     - ``+test=swap``, ``+test=ahb``
   * - 14
     - The block is held to the whole 3% per rail at its M9 pins, but the
       drop in the chip grid adds to it. A block at 2.5% behind a chip grid at
       1% leaves its cells 3.5% low.
     - serious
     - The block's share is a target of 1.5% per rail, which leaves 1.5% for
       the chip grid (integration notes, section Static IR drop). The locked
       limit stays at 3%, so the sign-off figure is also compared with the
       share.
     - static IR drop of release 1.0, 1.69% on VDD and 0.96% on VSS
       (runs/release-1.0.rst). VDD is over the 1.5% share, which is open.
   * - 15
     - Counters saturate at 2^32 - 1. At 1,280 words per 8,192 cycles,
       ``WORDS`` saturates 26 s after a compute reset and ``SAMPLES`` after 17
       minutes, and from then on the difference between two snapshots reads 0.
     - minor
     - ``WORDS`` and ``SAMPLES`` wrap at 2^32 and are read as differences
       between snapshots. The event counters, which should stay near 0,
       still saturate.
     - none (a wrap at 2^32 is out of reach of a short run)
   * - 16
     - The chip stops ``hclk`` and pulses ``rst_n``. No ``hclk`` edge falls
       within the 30.2 ns compute reset, so the fabric keeps its toggles. After
       an odd number of swaps the compute side leaves reset and takes a swap
       that was not requested, and likewise a commit.
     - serious
     - None in the block, because a synchronizer needs its clock. The
       integration notes require ``hclk`` to run from the assertion of
       ``rst_n`` until ``STATUS.CRESET`` reads 0.
     - none, because the testbench keeps both clocks running

Queue size for case 9
---------------------

The worst pattern keeps ``m_axis_tready`` high while the engine is in stages 1
to 4, so the queue drains, and low in stage 5 whenever the queue holds a word,
as far as the limit of half the time allows. At the point of overrun each
stream has 3,277 cycles of the 16,384-cycle block period, 1,440 of them in
stages 1 to 4 and 1,837 in stage 5, and ready may be low on 1,638 of them. A
queue of Q words ends stage 5 full, so stage 5 needs 512 - Q high cycles and
lasts (512 - Q) + 1,638 cycles. That fits in 1,837 cycles only when Q is at
least 314. The output stage holds 17 words (16 in the FIFO and one in the skid
register), so about 297 more would be needed. The spill queue gives 384.

Spill queue review
------------------

The spill queue puts stage 5 results that the port cannot take into free bank
words, so that the next stream's stages 1 to 4 overlap the output. Before its
RTL was written it was reviewed in the same way as the plan, with the ring
word reuse checked on the address sets of blocks 0 to 9. Ring word reuse,
output order with slots taken at the issue, the absence of tree stalls,
compute and ``hclk`` resets, framing errors and input gaps held. The cases
below did not, and each is fixed in the RTL and the specification.

The unit comparison runs named below are those of runs/spill-queue.rst,
which compared the back end with the cycle model cycle by cycle. They used a
copy of ``tb/unit/back/ftb_back_tb.sv`` with added ready patterns and trace
output that is not in the repository, so they cannot be repeated from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - Tail and count move when a spilled result lands. An operation that
       issues while the last spilled operation is still in the add stages
       sees an empty queue, goes straight to the FIFO and overtakes it.
     - serious
     - A slot is taken at the issue, so the count includes operations in the
       add stages. The direct route needs a count of 0 and no drain in
       flight. Head and tail wrap from 191 to 0.
     - order of every word in the unit comparison runs and in the cycle
       model (runs/spill-queue.rst)
   * - 18
     - A slot holds only the two output words, so a last-word flag carried
       with the result is lost, and a stream whose last word is spilled ends
       without ``m_axis_tlast``.
     - serious
     - The output stage decodes ``m_axis_tlast`` from the word's own fields
       at the head of the FIFO (trial 31, word 15), the same for both routes.
     - ``m_axis_tlast`` of every word in the unit comparison runs
   * - 19
     - At the deadline a spilled result lands, a drained word is on its way
       to the FIFO and a waiting word is granted its bank in the same cycle.
       Without one cut edge, words that enter the FIFO after the deadline are
       sent, or a spilled word is written into a ring word that the fill is
       about to use.
     - serious
     - One cut edge applies to every route. Words that enter the FIFO at the
       edge that starts cycle ``E`` are sent, and later ones are dropped with the
       operations in the add stages. The queue and the spilled write buffer
       words are cleared, and no write is granted in cycle ``E``. A block
       whose last word is still on its way at ``E`` is abandoned.
     - unit comparison runs that abandon blocks, each checked as a prefix
       with the overrun count, and ``+test=overrun`` with ten blocks abandoned
       while words are queued. A bench run with the last word entering at
       ``E - 1``, ``E`` and ``E + 1`` is not written.
   * - 20
     - The FIFO room reserved for a drain in flight is not given back when
       the drain is dropped at an abandonment. After about eight such
       abandonments the FIFO looks full for ever and stage 5 never issues
       again.
     - serious
     - The room is counted in every cycle from the FIFO count and the valid
       bits of the results and drains in flight, which the abandonment
       clears, so nothing is carried from one block to the next.
     - three abandonments in a row followed by a whole block in the unit
       comparison runs, and ``+test=overrun`` with ten abandonments in a row
       and the queue in use, then a whole block with the first block's busy
       cycles
   * - 21
     - The ring base of the slots kept by its own count of samples drifts
       from the ring when a 32-bit count wraps (2^32 mod 160 is 96) or after
       a compute reset, and spilled words then overwrite ring words that
       stage 1 still reads.
     - serious
     - The base is the register that the stage 1 address generator uses, the
       ring word of sample ``64k - 32``, loaded when the block becomes ready.
     - unit comparison runs over four blocks (bases 8, 2, 6 and 0) with every
       word checked, and the cycle model's check of spilled ring words against
       the fill and the next block
   * - 22
     - The figures of the change came from a model apart from the one that
       the RTL follows, with the reactive receiver at one fill phase only, and
       did not show that square stretches of 1,408 cycles still hold at 12
       entries.
     - minor
     - The spill queue is part of the cycle model that the RTL follows cycle
       for cycle. The specification gives busy figures at 12, 16 and 20
       entries for ready high, random, square stretches and the reactive
       receiver at both fill phases, and the cycles that stage 5 waits on a
       full queue. Stretches of 1,408 still hold at 12 entries.
     - ``model/cycle_model.py``, runs/spill-queue.rst
   * - 23
     - ``count_busy`` is described as ending when the last words of stage 5
       enter the FIFO, and its figures are those of stage 5 bound to the
       port. With the queue, words reach the FIFO after stage 5 has ended.
     - minor
     - ``count_busy`` counts from the block's start until its last word is in
       the FIFO, and the figures are replaced.
     - busy of every block equal in RTL and model in the unit comparison runs
   * - 24
     - The specification already calls the path to the 16-word FIFO the
       output queue, and its bank map calls addresses 248 to 255 spare and
       unused.
     - minor
     - The new structure is named the spill queue. The bank map gives the
       spill slots, and the specification has a slot map.
     - none, a change of documents
   * - 25
     - The stall text and the bank schedule name only workspace writes and
       fetches. Which request wins when a spilled write or a drain meets the
       fill, a fetch or a write is not stated, nor whether a drained pair and
       a direct pair can reach the FIFO at one edge.
     - minor
     - The specification gives the order of the bank schedule and a table of
       the requests that meet on a bank. The fill wins, a write waits at most
       one cycle for it, a write wins over a fetch or a drain, and a fetch
       wins over a drain. A drained and a direct pair cannot meet, because
       the direct route needs no drain in flight.
     - bank conflicts 0 in every cycle model run, and the ``no_shared_bank``
       and ``one_push`` assertions in every unit comparison run
   * - 26
     - The change states that no spilled write reaches the banks after the
       abandonment edge, but a waiting word granted in cycle ``E`` reaches
       its bank at edge ``E + 2``.
     - minor
     - Grants are gated in cycle ``E``. The last spilled word to reach a bank
       is one granted in cycle ``E - 1``, which the bank takes at edge
       ``E + 1``, at least 10 cycles before the fill's first access for the
       next sample.
     - unit comparison runs, in which the RTL before the change granted a
       write in cycle ``E`` that the model does not make and the RTL after
       it agrees with the model
   * - 27
     - The drain decision follows the fetch choice, which is already the
       longest path from the fill's requests to the bank pins, and the head
       test compares tags of four write buffer words and two add stages.
     - minor
     - The head test is registered a cycle ahead for the head and for the
       slot after it, and the drain decision is made for both outcomes of
       the issue, as the fetch choice is. The overrun count and ``BUSY``
       are taken a cycle late, which keeps the end-of-block test out of
       their carry chains. Synthesis gives 55,689 cells against 54,407
       before.
     - ``make synth``, and an estimate of the synthesized netlist sized by
       OpenROAD without placement (runs/spill-queue.rst). In release 1.0 this
       path was the worst at placement (-65.6 ps with ideal clocks), and
       setup is +8.2 ps after routing (runs/spill-layout.rst,
       runs/release-1.0.rst).

Release 1.3 review
------------------

The plan of release 1.3 (hold repair after routing, spare cells and free
chain ends) was read against the project as released at 1.2 and the sign-off
tool's notes before the flow was changed. Cases 28 to 32 are findings 9 to 13
of that review, in order, and each is fixed in the flow or the sign-off
configuration. The runs are those of runs/release-1.3.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - A spare flop with its clock tied leaves D unconstrained, which stops
       the flow's constraint check and fails the sign-off's ``constrained``
       item. A spare scan flop present at the stitch is rejected as
       unclocked, one added after it fails the floorplan check's scan rule
       and the scan flush, and a non-scan spare would take the next change's
       register off every chain.
     - serious
     - Spare flops are scan flops on the ``clk`` or ``hclk`` root net, made
       before the stitch, taken by the tree and stitched into the chain of
       their clock, with D tied. The spare check exempts their clock and
       scan pins from the tie rule and traces them instead.
     - ``make spare_check`` on the final database, the scan flush with the
       new chain lengths, and the sign-off's ``constrained`` item
   * - 29
     - The leaf-by-leaf reorder after the tree chooses the chain ends again,
       with only a one-place swap for a synchronizer's first stage as its
       guard. Most of the 566 ``hclk`` flops of chain 7 are crossing
       registers, so a rule at the stitch alone passes and the final chain
       can still end on one.
     - serious
     - Crossing registers, synchronizer first stages and spare flops are
       kept off both ends of every chain in the stitch and in the reorder,
       which stop with FLW-0015 when a chain has no register that may end it.
       The scan flush checks the ends again. A moved end adds at most one
       leaf change to its chain, and its hop is counted in the hold figures.
     - the scan flush's chain-end rule on the final database (it fails on
       release 1.2's, where four chains end on crossing registers), and the
       sign-off's ``crossings`` with no entry naming a scan port
   * - 30
     - One margin setting drives the tree stage's hold repair, global
       route's repair and padding, and the skew trim's undo rule, while setup
       has 12.5 ps over its floor and ``clk`` skew 1.5 ps under 35 ps.
       Raising it for the global-route estimate error pads every stage.
     - serious
     - The global-route margin is left at 10 ps and hold is repaired again
       on extracted parasitics after routing. On release 1.2, 6,482
       endpoints had less than 20 ps at global route, against 165 with less
       than 10 ps once extracted, so a global-route margin of 20 ps, still
       short of the largest loss of 19.1 ps, would pad about 40 times as
       many pins.
     - the hold stage's run record, with the endpoints, buffers, setup and
       skew before and after
   * - 31
     - The sign-off's hold bar is zero after the 8 ps uncertainty, so a
       target of +6 ps would not be judged by the verdict.
     - serious
     - Hold of at least +6 ps and setup of at least +20 ps are goals on
       ``hold_slack_ns`` and ``setup_slack_ns`` in the sign-off
       configuration.
     - the sign-off's ``goals`` check
   * - 32
     - A rule of no crossing entry that names a port would drop the reset
       entry for ``rst_n``, which the crossing search needs.
     - minor
     - The rule is that no entry names a scan port (``scan_in*``,
       ``scan_out*``). The ``rst_n`` entry stays.
     - the sign-off's ``crossings``
