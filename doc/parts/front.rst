Front end
=========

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
--------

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
                          beam and station, 12 bits each; station powers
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
-----------

Each stream input goes to its port register without logic. ``s_axis_tvalid``
also reaches the ``fill_notice`` flop through one gate, because that notice
must be valid in cycle 0. ``s_axis_tready`` comes from a flop. It is 0 in every cycle
that follows an edge at which ``compute_reset`` is 1, and 1 otherwise. A word
is accepted at an edge when ``s_axis_tvalid`` and ``s_axis_tready`` were both 1
in the cycle before it. A word that meets the first edge of a compute reset is
dropped, although ``s_axis_tready`` was still 1.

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
``sample_end``. The
notice of a channel that has powers is at least 8 cycles before the next
notice. After a channel cut short by a framing error the next notice can come
2 cycles later, when an ``s_axis_tlast`` on its quad 0 is followed at once by
the ``s_axis_tlast`` that ends the discard.

Weight banks
------------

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
---------------------

``swap_valid`` in cycle ``n`` stores ``swap_shifts`` as the shifts of the
shadow set at edge ``n+1``. The swap takes effect at the first kept sample
whose first word is accepted at edge ``n+2`` or later: that word and every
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
----------

Each of the sixteen ``ftb_cmac`` units multiplies the sample of one station by
the weight of one beam and gives the four 12-bit products ``wr*xr``,
``wi*xi``, ``wr*xi`` and ``wi*xr``. The beams are folded over the eight quads
of a channel, so the four units of a lane see the four stations of one quad in
each cycle.

Each lane keeps I and Q in carry-save form, as a sum row and a carry row of 18
bits. In each quad, ten rows are reduced to two by five levels of 3:2
compressors: the two rows of the sum and the eight product terms. I takes
``wr*xr`` and the bitwise inverse of ``wi*xi``. The inverse falls short of the
negation by 1 for each of the 32 stations, so the carry row is loaded with 32
instead of 0 at quad 0. The rows wrap modulo 2^18, which is exact because
``|I_b|`` and ``|Q_b|`` are at most 65,280. The carry-propagate add is outside
the loop, in cycle 4. The incoherent sum adds the four station powers
``xr^2 + xi^2`` of each quad into a 13-bit carry-save sum in the same way.

Detector
--------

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
------------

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
--------------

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
between samples of 0 to 4 and 400 cycles, gaps and pauses of up to 400 cycles, early, missing and late ``s_axis_tlast``, commits with a
swap in the same cycle, ``hreset_in_clk`` before, during and after the arming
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
