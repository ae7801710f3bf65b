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
