Corydalis-FTB verification
==========================

The block is verified by one self-checking testbench, ``tb/ftb_tb.sv``,
written from the specification and the interface document. It keeps its own
behavioural model of the block (beam sums, rounding and saturation, shifts per
weight set, sample validity, the tree with its history and the output format)
and checks every output word of every run as it moves. A word must carry the
stream, trial and word index that the specification gives for its place in
section Output order, so a word out of order fails at once. Its value must
equal the model's, and ``m_axis_tlast`` must be 1 on word 511 of its stream
and on no other word. In runs that abandon blocks, each block must come out as
a prefix of its own order with no ``m_axis_tlast`` on the stream cut short,
the next block must begin at its first word, and ``OVERRUNS`` must equal the
number of blocks that came out incomplete. AXI4-Stream stability is checked in
every cycle. In every run with a compute reset, ``s_axis_tready`` and
``m_axis_tvalid`` are checked against the edges that the interface gives in
its section Resets: ``s_axis_tready`` falls at edge 3 after the fall of
``rst_n`` and rises at edge 35 after the rise, and a word offered at the
output is withdrawn at edge 4, at which no input word may be taken. The golden run ties the bench's model to
the bit-exact reference model in ``model/``. The installed ``signoff`` command
runs the bench with Verilator, and CI runs it with coverage and mutants on
every landing (``make function_check``).

Runs
----

The reactive receiver below takes one word, holds ``m_axis_tready`` low for
the next three cycles and is ready whenever no word is offered.

=========================  =====================================================================
Run                        What it shows
=========================  =====================================================================
``+test=workload``         four blocks at one word per cycle, ready random at half duty in
                           stretches up to 1,024. It prints ``out_words_per_8192`` and
                           ``tree_conflict_stalls``, read over AHB
``+test=gaps``             random input gaps and a swap in a pause, with the reactive receiver.
                           Every word is correct, with no overrun and the stall counter at 0
``+test=framing``          early and missing ``s_axis_tlast`` with ready low and high in
                           alternate stretches of 1,024 cycles. It checks the discard, the time
                           advance, invalid samples read as zero, exact counters and no overrun
``+test=swap``             commands refused while a swap waits, COMMIT and SWAP in one write,
                           swaps at adjacent samples, shifts changed at a boundary
``+test=compute_reset``    compute reset while words move on both streams, status reads are in
                           flight and a commit and a swap wait, with ``hresetn`` high, after a
                           framing storm and a dropped swap that sets ``HLOST``. The reactive
                           receiver keeps the spill queue in use when the reset comes.
                           ``CRESET`` changes 2 to 3 ``hclk`` edges after ``compute_reset``,
                           registers stay readable and unchanged and ``COMMAND`` is refused in
                           reset, ``LOST`` is set, counters and flags are cleared, the first
                           word taken after release, which carries ``s_axis_tlast``, ends
                           sample 0, history reads zero, and the two blocks after the reset
                           come out whole. Then ``rst_n`` pulses of 1, 3 and 40 ``clk``
                           periods, each with the input streaming and an output word held.
                           The held word is taken at edge 3, the last edge before the reset,
                           and the next word must be withdrawn at edge 4 with
                           ``s_axis_tready`` 0 in the cycle before and no input word taken at
                           that edge. A snapshot after each reset, with no output word taken
                           since, must read ``WORDS`` 0
``+test=hclk_reset``       ``hclk`` reset with a swap waiting, with a commit and a swap waiting,
                           inside an error response, and while words move on both streams
                           with reads in flight. The streams, the active set and ``HLOST`` are
                           kept, and accesses from the first cycle after release see
                           ``STATUS`` and the snapshot registers at 0 and the staging registers
                           unchanged
``+test=overrun``          13 blocks, of which 1 to 10 are abandoned with words in the spill
                           queue and 0, 11 and 12 run with ready high. Blocks 1 and 10 meet
                           their deadline with the queue full, ready low from 5,632 cycles
                           into the block period until 512 cycles after the deadline, and
                           send 17 or 18 words after it. Ready rises 60 to 480 cycles before
                           the deadlines of blocks 2 to 9, so the queue is draining then.
                           ``OVERRUNS`` reads 10, and block 11 comes out whole with the same
                           ``BUSY`` as block 0
``+test=saturate``         shifts 0 and 15, saturation at both ends
``+test=short_reset``      a 2 ns ``rst_n`` pulse after a swap, with no false swap or commit
``+test=ahb``              every register, error responses and their timing, unmapped addresses
``+test=golden``           the ``swap`` case of ``tests/cases``, 7,680 words against the model
``+test=sparse_ready``     three blocks at one word per cycle with the reactive receiver, every
                           word in order, at least 1,280 words per 8,192 cycles over the two
                           block periods from sample 64 to sample 192, no overrun, stall
                           counter 0
=========================  =====================================================================

The runs are listed in ``design.json``, which the sign-off configuration
names. The sign-off allows twelve runs, so the spill queue cases are checks
within existing runs rather than runs of their own. Each unit also has a
bench of its own under ``tb/unit/``, run by hand during design and not in
CI.

The figures of this document that name no other run come from one run of
the sign-off's design, bench, coverage and mutant checks on the present RTL
and bench (``signoff run signoff/corydalis_ftb.toml --only
design,bench,coverage,mutants``), in which all twelve runs passed. That run
has no record in runs/. runs/spill-queue.rst records the bench run before
it, in which ``+test=sparse_ready`` failed because it still expected an
overrun. The twelve runs took 20 s of processor time together under the
sign-off's Verilator build, by Verilator's own count in each run.

Spill queue results
-------------------

The runs that exercise the spill queue gave the following at ``RF_ENTRIES`` =
12. ``BUSY`` was read by a snapshot after each block named. ``+test=workload``
gave 1,280 words per 8,192 cycles, no tree stall and a ``BUSY`` of 12,718.

=========================  ==================================================================
Run                        Result
=========================  ==================================================================
``+test=sparse_ready``     1,280 words per 8,192 cycles over 32,768 cycles, ``OVERRUNS`` 0,
                           ``STALLS`` 0. ``BUSY`` 13,085 for blocks 0 and 1, the figure of
                           the specification at fill phase 0, and 15,299 for block 2, which
                           has no fill beside it
``+test=gaps``             5,120 words checked, ``OVERRUNS`` 0, ``STALLS`` 0
``+test=framing``          7,680 words checked, ``OVERRUNS`` 0, ``STALLS`` 0
``+test=compute_reset``    5,120 words checked after the reset, ``OVERRUNS`` 0
``+test=overrun``          blocks 1 and 10 sent 1,042 words each, 18 of them after the
                           deadline, blocks 2 to 9 sent 50 to 438 words, ``OVERRUNS`` 10,
                           ``BUSY`` 11,421 for blocks 0 and 11
=========================  ==================================================================

Each check that the spill queue brought into the bench was seen to fail once
on a perturbed copy of the bench or of its stimulus, which was then
restored. These perturbed runs have no record in runs/.

==============================  ===========================================  ==========================================
Check                           Perturbation                                 Failure
==============================  ===========================================  ==========================================
1,280 words per 8,192 cycles    window and input taken on to sample 200,     1,213 words per 8,192 cycles
with the reactive receiver      into the start of the next block
no overrun with the reactive    receiver holds ready low for five cycles     block 0 cut after 382 words of stream 4
receiver                                                                     in ``sparse_ready`` and ``compute_reset``,
                                                                             ``BUSY`` 19,244 in ``gaps``
no overrun with 1,024-cycle     2,048-cycle stretches                        block 0 cut before stream 4
stretches
17 or 18 words sent after a     ready high from 300 cycles before the        4, 5 and 7 words after the deadline
deadline met with the queue     deadline of blocks 1 and 10 until 0, 2
full                            and 4 cycles before it
``BUSY`` of block 11 equal to   ready low for 3,000 cycles rather than 512   12,350 against 11,421
that of block 0                 after each stalled deadline
ten abandonments                block 5 run with ready high                  ``OVERRUNS`` 9, 9 blocks incomplete
block 11 whole                  block 11 stalled as well                     1,024 words sent, ``OVERRUNS`` 11
order of every word             expected order with words 300 and 301 of     word 300 of stream 0 fails in every run
                                each stream swapped                          tried (workload, golden, overrun,
                                                                             sparse_ready)
two blocks after a compute      one power of sample 100 raised by 1 in the   words of block 1 differ from the model
reset                           bench's model
==============================  ===========================================  ==========================================

Coverage and mutants
--------------------

The runs reach 100% of lines (911) and 99.8% of branches (410 of 411). The
missed branch is the saturation of the overrun counter in
``ftb_tree_sequencer``, which needs 2^32 - 1 dropped blocks.

The mutant check catches 28 of 30 mutants over all modules and 17 of 20 in
control logic on the default draw. A draw with ``--seed 2``, which has no
record in runs/, caught 30 of 30 and 17 of 20. The survivors below were
studied and no port-level test was found for them. Each is listed by module
and signal, with the reason.

==================================================  ==================================================
Survivor                                            Reason no test shows it
==================================================  ==================================================
``ftb_weight_banks``, enable of bank 0, its         adds reads of bank 0 whose data no register
``write`` term stuck at 1                           takes
``ftb_fill``, ``owned[4]`` inverted                 moves bank 4 accesses by a cycle. The sequencer
                                                    steps around the fill, so only output timing
                                                    changes, which the specification leaves free
``ftb_input_stage``, saturation of                  needs 2^32 - 1 framing errors
``count_framing``
``ftb_weight_banks``, ``commit_request`` in the     the fabric never delivers a commit while a
swap arm                                            swap is pending, so the guard never acts
``ftb_tree_sequencer``, ``spill_open``,             the test of write buffer word ``tail mod 4``
``spill_tail[1]`` stuck at 0 in the index of        only delays a stage 5 issue by a cycle, because
``spill_held``                                      a spilled word waits at most one cycle for its
                                                    bank and the next spill into the same word lands
                                                    three cycles after its issue. The mutant reads
                                                    the word two places away, which changes the
                                                    issue in a few cycles of the workload and
                                                    framing runs and leaves every word and every
                                                    ``BUSY`` figure as it was
``ftb_tf_buffer``, enable of bank 0 in reset        enables bank 0 during reset, where writes land
(seed 2)                                            in positions the reset marks invalid
``ftb_ring_valid``, ``sample_end`` stuck at 1 in    clears a valid bit only while that position's
``valid`` (seed 2)                                  own sample arrives, when the tree never reads it
``ftb_tree_sequencer``, ``chosen[1]`` stuck at 1    adds bank reads that nothing uses
in ``tree_enable`` (seed 2)
==================================================  ==================================================

A lost reset of the flag ``sent`` in ``ftb_output_stage``, which is not in
the default draw, would make ``WORDS`` count a word taken at the last ``clk`` edge
before a compute reset. The pulses of ``+test=compute_reset`` take a word at
that edge and read ``WORDS`` after each reset. On a copy of the RTL with that
reset removed, the run fails with 3 errors, ``WORDS`` reading 1 after each of
the three pulses, and the other eleven runs pass. That run has no record in
runs/.

Not covered
-----------

The bench ran on the synthesized and final netlists of release 1.2 in its
sign-off run, from three random starts and from all ones, and passed 24 of
24 runs (runs/release-1.2.rst). Only ``RF_ENTRIES`` = 12, the built size,
runs in the top-level bench. The unit bench of the back end also ran 16 and
20. A wrap of ``WORDS`` or
``SAMPLES`` at 2^32 is out of reach of a short run. The interface gives the
AHB outputs while ``hresetn`` is low, but no run checks them.

Some spill queue cases cannot be placed from the ports, or are left to the
unit comparison runs of the back end (runs/spill-queue.rst):

* A block whose last word enters the FIFO one cycle before, at or after its
  deadline. The bench runs blocks that end far from the deadline or are cut
  well before their last word.
* An abandonment with the head slot's word in each place (bank only, write
  buffer, add stages, each drain stage). Only a full queue and a draining
  queue are set up, and where the words are at the deadline is not seen.
* The switch between the direct route and the queue at each cycle after the
  last drain, bank meetings at each fill phase, and a read of a slot just
  after its write.
* A check that the queue base equals the first ring word of stage 1 at each
  block start, which would need the sequencer's registers.
* A framing storm with the queue in use. The storm of the compute reset run
  ends blocks every two words, before any reaches stage 5, and the framing
  run meets the queue with eight errors only.
* The queue being full when the input stops. The last block of the reactive
  runs drains through the queue after the input has stopped, but its fill is
  not seen at the ports.

Own checks
----------

Six checks of the project stand beside the sign-off command and cover what
it does not measure. Each is a make target in ``checks.mk``, and
``make own_checks`` runs all six. A target prints one PASS or FAIL line for
each item and exits with an error on any failure. A check that cannot run,
because a tool, database or report is missing or a simulation stops early,
fails. Outputs and logs are written under ``build/checks/``. Each was seen to
fail once on a bad input (runs/own-checks.rst, and runs/release-1.3.rst for
the spare check and the chain-end rule).

================  ==================================================  ============================================
Target            What it holds                                       Latest result
================  ==================================================  ============================================
``four_state``    RTL under Icarus with four-state values and no      PASS on the RTL with the spill queue
                  initial values. Both resets are applied from        (runs/spill-queue.rst). It first failed
                  power-up with both clocks running. The control      until ``m_axis_tlast`` was given a reset
                  outputs ``s_axis_tready``, ``m_axis_tvalid``,       (runs/own-checks.rst).
                  ``m_axis_tlast``, ``hreadyout`` and ``hresp`` are
                  0 or 1 in every cycle from the release on, for
                  400 ``clk`` cycles with idle inputs and then
                  through four AHB reads, and ``hrdata`` is known
                  after each read.
``fill_latency``  Every channel of six samples at one word per        PASS, 960 power bytes of 192 channels in
                  cycle. The edge at which a buffer macro takes       10 to 11 cycles (runs/own-checks.rst),
                  the write that carries a channel's power byte is    and PASS again on the RTL with the spill
                  at most 11 cycles after the edge that accepted      queue (runs/spill-queue.rst).
                  the channel's quad 7 at ``s_axis``. Each of the
                  five bytes is written once, in its ring word and
                  byte lane, with the value of the front's power
                  word.
``regfile_read``  A unit bench of ``ftb_regfile`` at 12 entries       PASS on the final database of release 1.2
                  writes 400 random words, and each is read through   (runs/release-1.2.rst): 400 words, 144
                  selects presented in the cycle after its entry      operand registers, worst setup slack
                  write. OpenSTA then reads a database with           386.7 ps from the selects and 537.3 ps
                  ``constraints/func.sdc`` at the slow corner.        from the entries.
                  Every operand register has a setup and a hold
                  check from the sequencer's select registers and
                  from the entry and carry registers against the
                  next ``clk`` edge, with no path delay, multicycle
                  or false path.
``scan_flush``    A netlist is written from a database, and each      PASS on the final database of release 1.3
                                                                      (runs/release-1.3.rst): 9,154 scan flops
                                                                      on the eight chains, every chain shifts
                                                                      its length, and the 16 ends are free. It
                                                                      fails on release 1.2's chain ends.
                  chain is traced from ``scan_in`` to ``scan_out``
                  through buffers and inverters. Every scan flop
                  must lie on a chain, and no chain may start or
                  end on a crossing register, a synchronizer's
                  first stage or a spare flop. With ``scan_en`` and
                  ``test_mode`` at 1 and both clocks at 10 ns, the
                  pattern 0110 with a run of five ones as a marker
                  must leave each ``scan_out`` after exactly the
                  traced length, inverted when the count of flops
                  and inverters on the chain is odd.
``clock_tree``    OpenSTA reads a database after the clock tree       PASS on the final database of release 1.2
                  (``CLOCK_DB``), with its SPEF when ``CLOCK_SPEF``   with its SPEF (runs/release-1.2.rst): ``clk``
                  names one and placement parasitics otherwise, at    33.5, 30.9 and 30.2 ps at SS, TT and FF over
                  SS, TT and FF, one corner a session. For each       registers and SRAMs, ``hclk`` 25.8, 21.3 and
                  clock it gives the minimum, mean and maximum late   19.5 ps. Release 1.0 had 135.4 ps on ``clk``
                  arrival at the register clock pins, and at the      at SS (runs/release-1.0.rst). Insertion delay
                  SRAM clock pins for ``clk``. The spread over both   is reported, since no limit is set.
                  must be at most 35 ps at every corner. The worst
                  launch-to-capture skew of real setup and hold
                  paths is reported too.
``spare_check``   The spare cells of a database are listed by kind    PASS on the final database of release 1.3
                                                                      (runs/release-1.3.rst), 714 spares and 34
                                                                      ties; fails on release 1.2's database and
                                                                      on a copy with an untied input and a
                                                                      driving output.
                  and cluster. Each planned spare and tie must be
                  present, of its planned function (drive and
                  flavour may change), within its cluster's box
                  and on VDD and VSS. Every logic input and flop D
                  pin must be driven by a tie cell only, a flop's
                  CLK must trace to ``clk`` or ``hclk``, SE to
                  ``scan_en`` and SI to a scan register or
                  ``scan_in``. A logic output must drive nothing,
                  and a flop's QN exactly one scan input. Every
                  unit must lie within 40 um of a cluster centre.
================  ==================================================  ============================================

The own checks are not part of CI. Run alone, ``regfile_read`` and
``scan_flush`` read the placed database and ``clock_tree`` the clock tree
stage's database (``REGFILE_DB``, ``SCAN_DB``, ``CLOCK_DB``). ``make
signoff`` runs all six on the final database and its SPEF. Scan capture is
not simulated, and ``four_state`` applies both resets together.
