Corydalis-FTB verification
==========================

The block is verified by one self-checking testbench, ``tb/ftb_tb.sv``,
written from the specification and the interface document. It keeps its own
behavioural model of the block (beam sums, rounding and saturation, shifts
per weight set, sample validity, the tree with its history and the output
format) and checks every output word that appears, each tag once per block,
``m_axis_tlast`` on the last word of every stream of a block, AXI4-Stream
stability and silence during reset. The golden run ties the bench's model to
the bit-exact reference model in ``model/``. The installed ``signoff`` command
runs the bench with Verilator, and CI runs it with coverage and mutants on
every landing (``make function_check``).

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
``+test=compute_reset``    compute reset in mid-traffic with a commit and a swap pending, a
                           framing storm before it, history zero after it, ``LOST``
``+test=hclk_reset``       ``hclk`` reset in mid-traffic and inside an error response, access
                           in the first cycle after release, ``HLOST``
``+test=overrun``          ready low in 4,096-cycle stretches; block dropped, later blocks whole
``+test=saturate``         shifts 0 and 15, saturation at both ends
``+test=short_reset``      a 2 ns ``rst_n`` pulse after a swap; no false swap or commit
``+test=ahb``              every register, error responses and their timing, unmapped addresses
``+test=golden``           the ``swap`` case of ``tests/cases``, 7,680 words against the model
``+test=sparse_ready``     ready high one cycle in four; overrun behaviour (throughput is an
                           open miss)
=========================  =====================================================================

The twelve runs take about 37 s together under the sign-off's Verilator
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

Scan is not simulated yet, nor is the synthesised or routed netlist. Only
``RF_ENTRIES`` = 12, the built size, runs in the top-level bench. The unit
bench of the back end also ran 16 and 20. A wrap of ``WORDS`` or ``SAMPLES`` at
2^32 is out of reach of a short run.
