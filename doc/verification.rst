Corydalis-FTB verification
==========================

The block is verified by one self-checking testbench, ``tb/ftb_tb.sv``,
written from the specification and the interface document. It keeps its own
behavioural model of the block (beam sums, rounding and saturation, shifts
per weight set, sample validity, the tree with its history and the output
format) and checks every output word that appears, each tag once per block,
``m_axis_tlast`` on the last word of every stream of a block and AXI4-Stream
stability. In every run with a compute reset, ``s_axis_tready`` must fall at
most four ``clk`` edges after ``rst_n`` falls (two synchronizer stages,
``compute_reset`` and the port flop), ``m_axis_tvalid`` must be 0 from that
cycle on, and both stay 0 until 32 cycles after ``rst_n`` rises. The golden run
ties the bench's model to the bit-exact reference model in ``model/``. The
installed ``signoff`` command runs the bench with Verilator, and CI runs it
with coverage and mutants on every landing (``make function_check``).

Runs
----

=========================  =====================================================================
Run                        What it shows
=========================  =====================================================================
``+test=workload``         four blocks at one word per cycle, ready random at half duty in
                           stretches up to 1,024; prints ``out_words_per_8192`` and
                           ``tree_conflict_stalls``, read over AHB
``+test=gaps``             random input gaps and a swap in a pause; every word correct, stall
                           counter 0
``+test=framing``          early and missing ``s_axis_tlast``; discard, time advance, invalid
                           samples read as zero, counters exact
``+test=swap``             commands refused while a swap waits, COMMIT and SWAP in one write,
                           swaps at adjacent samples, shifts changed at a boundary
``+test=compute_reset``    compute reset while words move on both streams, status reads are in
                           flight and a commit and a swap wait, with ``hresetn`` high, after a
                           framing storm and a dropped swap that sets ``HLOST``. ``CRESET``
                           changes 2 to 3 ``hclk`` edges after ``compute_reset``, registers stay
                           readable and unchanged and ``COMMAND`` is refused in reset, ``LOST``
                           is set, counters and flags are cleared, history reads zero, and the
                           first word taken after release, which carries ``s_axis_tlast``,
                           ends sample 0
``+test=hclk_reset``       ``hclk`` reset with a swap waiting, with a commit and a swap waiting,
                           inside an error response, and while words move on both streams
                           with reads in flight. The streams, the active set and ``HLOST`` are
                           kept, and accesses from the first cycle after release see
                           ``STATUS`` and the snapshot registers at 0 and the staging registers
                           unchanged
``+test=overrun``          ready low in 4,096-cycle stretches; block dropped, later blocks whole
``+test=saturate``         shifts 0 and 15, saturation at both ends
``+test=short_reset``      a 2 ns ``rst_n`` pulse after a swap; no false swap or commit
``+test=ahb``              every register, error responses and their timing, unmapped addresses
``+test=golden``           the ``swap`` case of ``tests/cases``, 7,680 words against the model
``+test=sparse_ready``     ready high one cycle in four; overrun behaviour (throughput is an
                           open miss)
=========================  =====================================================================

The twelve runs take about 45 s together under the sign-off's Verilator
build. Each unit also has a bench of its own under ``tb/unit/``, run by hand
during design and not in CI.

Coverage and mutants
--------------------

The runs reach 100% of lines and 99.7% of branches. The missed branch is the
saturation of the overrun counter, which needs 2^32 - 1 dropped blocks.

The mutant check catches 27 of 30 mutants over all modules and 18 of 20 in
control logic on the default draw, and 29 of 30 and 17 of 20 with
``--seed 2``. The survivors below were studied and no port-level test was
found for them. Each is listed with the reason.

================================================  ================================================
Survivor                                          Reason no test shows it
================================================  ================================================
``ftb_weight_banks.sv:192``, bank 0 enable        adds reads of bank 0 whose data no register
stuck at 1                                        takes
``ftb_fill.sv:47``, ``owned[4]`` inverted         moves bank 4 accesses by a cycle; the sequencer
                                                  steps around the fill, so only output timing
                                                  changes, which the specification leaves free
``ftb_write_buffer.sv:51``, ``low_odd[44]``       bit 12 of a workspace lane, which sums of at
stuck at 1                                        most 4,080 never reach and the butterfly never
                                                  reads
``ftb_input_stage.sv:145``, saturation of         needs 2^32 - 1 framing errors
``count_framing``
``ftb_weight_banks.sv:62``, ``commit_request``    the fabric never delivers a commit while a
in the swap arm                                   swap is pending, so the guard never acts
``ftb_write_buffer.sv:30`` (seed 2)               corrupts a word only after four cycles of
                                                  waiting for its bank; writes drain in one or two
``ftb_tf_buffer.sv:27`` (seed 2)                  enables bank 0 during reset, where writes land
                                                  in positions the reset marks invalid
``ftb_ring_valid.sv:17`` (seed 2)                 clears a valid bit only while that position's
                                                  own sample arrives, when the tree never reads it
``ftb_tree_sequencer.sv:605`` (seed 2)            adds bank reads that nothing uses
================================================  ================================================

Not covered
-----------

The bench does not run on the synthesised or routed netlist yet. Only
``RF_ENTRIES`` = 12, the built size, runs in the top-level bench. The unit
bench of the back end also ran 16 and 20. A wrap of ``WORDS`` or ``SAMPLES`` at
2^32 is out of reach of a short run. The AHB outputs while ``hresetn`` is low
are not checked, because the interface gives no values for them. A word that
meets the first edge of a compute reset is dropped, but the reset clears every
count that could show it, so no run can see it at the ports.

Own checks
----------

Five checks of the project stand beside the sign-off command and cover what
it does not measure. Each is a make target in ``checks.mk``, and
``make own_checks`` runs all five. A target prints one PASS or FAIL line for
each item and exits with an error on any failure. A check that cannot run,
because a tool, database or report is missing or a simulation stops early,
fails. Outputs and logs are written under ``build/checks/``. Each was seen to
fail once on a bad input (runs/own-checks.rst).

================  ==================================================  ========================================
Target            What it holds                                       Latest result
================  ==================================================  ========================================
``four_state``    RTL under Icarus with four-state values and no      PASS, once ``m_axis_tlast`` was given a
                  initial values. Both resets are applied from        reset. Before that it was unknown from
                  power-up with both clocks running. The control      the first cycle after reset until the
                  outputs ``s_axis_tready``, ``m_axis_tvalid``,       first word was offered.
                  ``m_axis_tlast``, ``hreadyout`` and ``hresp`` are
                  0 or 1 in every cycle from the release on, for
                  400 ``clk`` cycles with idle inputs and then
                  through four AHB reads, and ``hrdata`` is known
                  after each read.
``fill_latency``  Every channel of six samples at one word per        PASS: 960 power bytes of 192 channels,
                  cycle. The edge at which a buffer macro takes       10 to 11 cycles.
                  the write that carries a channel's power byte is
                  at most 11 cycles after the edge that accepted
                  the channel's quad 7 at ``s_axis``. Each of the
                  five bytes is written once, in its ring word and
                  byte lane, with the value of the front's power
                  word.
``regfile_read``  A unit bench of ``ftb_regfile`` at 12 entries       PASS: 400 words. 144 operand registers,
                  writes 400 random words, and each is read through   29 select registers, 872 entry and carry
                  selects presented in the cycle after its entry      registers. Worst setup slack 314.8 ps
                  write. OpenSTA then reads the placed database       from the selects and 542.4 ps from the
                  with ``constraints/func.sdc`` at the slow corner.   entries (placed, ideal clocks).
                  Every operand register has a setup and a hold
                  check from the sequencer's select registers and
                  from the entry and carry registers against the
                  next ``clk`` edge, with no path delay, multicycle
                  or false path.
``scan_flush``    A netlist is written from the placed database,      PASS: chains 0 to 6 of 1,163 or 1,164
                  and each chain is traced from ``scan_in`` to        registers, chain 7 of 566, all 8,710
                  ``scan_out`` through buffers and inverters. Every   scan flops on a chain.
                  scan flop must lie on a chain. With ``scan_en``
                  and ``test_mode`` at 1 and both clocks at 10 ns,
                  the pattern 0110 with a run of five ones as a
                  marker must leave each ``scan_out`` after exactly
                  the traced length, inverted when the count of
                  flops and inverters on the chain is odd.
``clock_tree``    OpenSTA reads a database after the clock tree       FAIL on the flow's tree: 98.8 ps on
                  (``CLOCK_DB``), with its SPEF when ``CLOCK_SPEF``   ``clk`` over registers and SRAMs,
                  names one and placement parasitics otherwise, at    32.1 ps on ``hclk``. Insertion delay
                  the slow corner. For each clock it gives the        is reported, since no limit is set.
                  minimum, mean and maximum late arrival at the
                  register clock pins, and at the SRAM clock pins
                  for ``clk``. The spread over both must be at most
                  35 ps. The worst launch-to-capture skew of real
                  setup and hold paths is reported too.
================  ==================================================  ========================================

The checks read the placed database until a routed one exists, so their
slacks are placement estimates with ideal clocks at the slow corner. Scan
capture is not simulated, and ``four_state`` applies both resets together.
