Cycle model of the buffer and tree engine
=========================================

``model/cycle_model.py`` models the bank schedule of the time-frequency
buffer cycle by cycle: the fill's reads and writes in the fill's own cycles of
each bank, the tree engine's operation issue, its fetches into the register
file rings, the write buffer, the output FIFO with its skid register, and
the ready pattern at the port. It carries no data. It was written and run
before the tree RTL, and the sequencer in ``rtl/ftb_tree_sequencer.sv``
implements the same decisions, so the RTL and the model give the same busy
figure (10,580 cycles) for a block that runs beside the fill with ready high.
They still agree cycle for cycle after the fill requests were registered (see
the check against the RTL below).

The command was ``python3 model/cycle_model.py`` (three blocks, RF_ENTRIES 16,
30 seconds on one core). It printed, in part::

    fill against tree, 3 blocks, ready random at half duty
      phase 0 P 6: tree 44904 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [12980, 13030, 13066], overruns 0
      phase 0 P 8: tree 44904 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [13139, 13095, 13151], overruns 0
      phase 1 P 6: tree 44904 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [12942, 12894, 12932], overruns 0
      phase 1 P 8: tree 44904 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [13057, 13164, 13109], overruns 0
      input gaps 20%: tree-fill conflicts 0, fill-fill 0, busy [12919], overruns 0
      channel fill bank sets: 8 distinct

    cycle budget, RF_ENTRIES 16, ready always high
      stage 1: 384 to 388 cycles per stream, 1924 per block
      stage 2: 429 to 440 cycles per stream, 2173 per block
      stage 3: 407 to 419 cycles per stream, 2059 per block
      stage 4: 368 to 374 cycles per stream, 1860 per block
      stage 5: 511 to 514 cycles per stream, 2561 per block
      busy cycles per block [10580, 10580, 10580], read port idle with room 211 per block
      phase 1: busy cycles per block [10620, 10620, 10620]
      no fill beside the block: busy [10262]
      RF_ENTRIES 12, ready random 50%: busy [14201, 14301], overruns 0
      RF_ENTRIES 16, ready random 50%: busy [12972, 13040], overruns 0
      RF_ENTRIES 20, ready random 50%: busy [12760, 12730], overruns 0

    ready low L cycles then high L cycles
      L 1408: longest busy 15234, overruns 0
      L 1536: longest busy 16354, overruns 0
      L 1664: longest busy 16226, overruns 9
      longest low stretch sustained at half duty: 1536 (steps of 128)

    ready high one cycle after each word, then low three
      low fraction 0.30, busy [], overruns 3, words sent 6462 in 65554 cycles

Every sample period of the input carries all 32 channel fill patterns (eight
distinct sets of five banks), and both phases of the input against the
phase bit were run for power latencies of 6, 7 and 8, and once with 20% of
input cycles empty. No tree access met a fill access on a bank, and no two
fill accesses met. The tree cannot lose a bank to the fill, because the fill
keeps to its own cycles and the tree sees the fill's requests before it
chooses.

The engine finishes a block in 10,580 of the 16,368 cycles available with
ready high and in about 13,000 with ready random at half duty. With ready low
and high in equal stretches it sustains stretches of 1,536 cycles at every
phase tried, which covers the 1,024 that the specification allows. The
adversarial receiver, high for one cycle after each word and low for three,
fails as expected. It lets one word through in four cycles, so stage 5 alone
would need over 10,000 cycles per block. Every block is abandoned, about
2,150 of its 2,560 words are sent, and ready is low on 30% of the cycles
rather than the 47% it would reach if every word were sent.

The scheduling rules were settled with the model. The busy figure of one
block with ready high moved as follows:

=========================================================================  ===========
Schedule                                                                   Busy cycles
=========================================================================  ===========
strict division of bank cycles, second B word held in the register file,   13,013
a write must finish before the next word of its row completes
writes before fetches, which bounds the wait of a finished word            12,453
lower B entry from a carry register, so one B word per operation is held   11,533
tree also uses fill cycles that the fill leaves free (``--no-borrow``       10,483
gives 12,144 for the final schedule)
ring room counted after this cycle's releases, priority from the           10,580
registered occupancy, which shortens the decision path
=========================================================================  ===========

With room counted before this cycle's releases as well, the figure was
11,085 and stretches of 1,536 overran. That variant was not kept.

The model leaves out the data path, resets, and framing errors, which can
end samples early and bring block deadlines closer together. It places
``sample_end`` one cycle after the last word of a sample and ``fill_notice``
with quad 0, as the unit boundary allows. It does not time the sequencer's
one-cycle decision path, from the fill's requests and the operation issue
through the fetch choice to the bank pins. A trial synthesis of ``ftb_back``
alone, sized and buffered by OpenROAD without placement or wires, left that
path and every other register-to-register path within the clock at the slow
corner. The only miss was 63 ps from ``sample_end`` with an assumed input
delay of 200 ps, which is a register in the front. This is not a placed
result. SRAM timing comes from the abstract macro model, so any figure that
depends on it is an estimate.

Placed timing of the decision path
----------------------------------

Global placement of the whole block (``make global_place``, slow corner,
ideal clocks) missed the clock on that path. The fill compared
``power_channel`` and ``power_ring`` with the held notice and turned the
result into a bank request in the same cycle, and the sequencer chose its
fetch after that request::

    u_front/u_detector -> u_back/u_buffer     -201.0 ps   69 endpoints
    u_front/u_detector -> u_back/u_sequencer  -183.6 ps   55 endpoints
    u_back/u_fill      -> u_back/u_buffer      -64.6 ps    3 endpoints

The fill now matches the power word a cycle ahead, on ``power_early`` from
the detector's sum stage, and every fill request comes from a register. The
longest path then ran from the operation issue through the ring room to the
fetch choice and the fetch state (-66 ps). The sequencer now makes the choice
for both outcomes of the issue and lets the issue select one at the end, and
it updates each ring's fetch state from the one-hot choice. No bank access
moves by a cycle, so the schedule and the figures above stand and the model
was not run again. The unit runs give the same busy counts before and after
the sequencer change.

=========================================  ==========  ==========  ==========
Unit pair, worst setup slack               First run   Fill        Sequencer
=========================================  ==========  ==========  ==========
``u_front/u_detector`` to ``u_back``       -201.0 ps   +276 ps     met
``u_back/u_fill`` to ``u_back/u_buffer``   -64.6 ps    met         met
``u_back/u_sequencer`` to itself           met         -65.9 ps    met
``u_back/u_sequencer`` to ``u_buffer``     met         -61.3 ps    -43.0 ps
Whole design (``scan_en`` port paths)      -201.0 ps   -67.0 ps    -49.0 ps
=========================================  ==========  ==========  ==========

The last placement leaves 18 endpoints of the bank pin registers between
-43.0 and 0 ps, on the path from the sequencer's state through the fetch
address to the pin flops beside the banks. The worst paths of the whole
design start at the ``scan_en`` port. Clock tree, scan and OCV are not yet
applied.

Register file of 12 entries
---------------------------

The block is built with ``RF_ENTRIES`` = 12, which brings the placed design
nearest the planned 51,000 cells. ``python3 model/cycle_model.py
--rf-entries 12`` (25 seconds on one core) printed, in part::

    fill against tree, 3 blocks, ready random at half duty
      phase 0 P 8: tree 44898 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [14256, 14336, 14317], overruns 0
      phase 1 P 8: tree 44898 and fill 81920 bank accesses, tree-fill conflicts 0, fill-fill 0, busy [14164, 14409, 14227], overruns 0
      input gaps 20%: tree-fill conflicts 0, fill-fill 0, busy [14147], overruns 0

    cycle budget, RF_ENTRIES 12, ready always high
      stage 1: 439 to 447 cycles per stream, 2213 per block
      stage 2: 507 to 515 cycles per stream, 2555 per block
      stage 3: 470 to 480 cycles per stream, 2374 per block
      stage 4: 423 to 433 cycles per stream, 2144 per block
      stage 5: 510 to 511 cycles per stream, 2553 per block
      busy cycles per block [11842, 11842, 11842], read port idle with room 198 per block
      phase 1: busy cycles per block [11779, 11779, 11779]
      no fill beside the block: busy [11462]
      RF_ENTRIES 12, ready random 50%: busy [14201, 14301], overruns 0
    ready low L cycles then high L cycles
      L 1024: longest busy 14050, overruns 0
      L 1408: longest busy 15426, overruns 0
      L 1536: longest busy 16354, overruns 2
      longest low stretch sustained at half duty: 1408 (steps of 128)

    ready high one cycle after each word, then low three
      low fraction 0.28, busy [], overruns 3, words sent 6144 in 65554 cycles

The fill against tree runs at 12 entries gave no tree-fill or fill-fill
conflict at any phase and power latency, nor with input gaps. The specified
stretch of 1,024 cycles is met with 384 cycles to spare, against 512 with 16
entries. The adversarial receiver lets 2,048 words of each block through,
against about 2,150 with 16 entries. The top-level bench reads ``BUSY``
14,595 in its workload run at 12 entries and 12,171 at 16. Those are figures
of the last block of the run, with ready low in random stretches and no fill
beside the block, and the model gives the same when it is driven in the same
way (see below).

Check against the RTL
---------------------

The fill requests now leave ``ftb_fill`` from registers, and a channel's
powers reach the buffer 10 or 11 cycles after its last quad. The RTL was
measured again at 12 entries because the model was thought to have fallen a
few hundred cycles behind it.

The measurement used a copy of ``tb/ftb_tb.sv`` with one added run, the
workload with ``m_axis_tready`` always 1, and probes on
``u_back.u_sequencer`` that print ``count_busy`` when each block finishes,
the cycles of each stage of each stream, and the fill's phase bit at each
``sample_end`` that completes a block. It was built with Verilator 5.046
(``--binary --timing --threads 1``) over ``rtl/``, ``tb/models/`` and
``tests/icg_model.sv`` for each value of ``RF_ENTRIES``. A pause of one cycle
in the input moves the sample ends to the other phase. Phase 0 of the model
is the input timing at which the phase bit is 1 in the cycle of that
``sample_end``. For other ready patterns the model was driven with the
ready trace of the RTL run, aligned on the ``sample_end`` that completes block
0, and the last block was modelled without fill, because the bench stops
the input after sample 256. The copy of the bench is not kept in the
repository. At 12 entries the RTL printed, in part::

    PROBE block_ready at cycle 16375 overruns 0 phase 1
    PROBE busy 11842 at cycle 28232
    PROBE block_ready at cycle 32759 overruns 0 phase 1
    PROBE busy 11842 at cycle 44616
    PROBE block_ready at cycle 49143 overruns 0 phase 1
    PROBE busy 11842 at cycle 61000
    PROBE block_ready at cycle 65527 overruns 0 phase 1
    PROBE busy 11462 at cycle 77004
    FIGURE tree_busy_cycles 11462
    BENCH PASS

=======================================  ==========  ==================================  =========
Run                                      Entries     RTL busy per block                  Model
=======================================  ==========  ==================================  =========
ready high, phase 0                      12          11,842                              equal
ready high, phase 1                      12          11,779                              equal
ready high, last block without fill      12          11,462                              equal
ready high, phase 0, phase 1, no fill    16          10,580, 10,620, 10,262              equal
ready high, phase 0, phase 1, no fill    20          10,352, 10,353, 10,072              equal
ready random at half duty, three runs    12          14,115 to 14,267, last 13,848       equal
                                                     to 13,978
``+test=workload``                       12          14,808, 14,449, 14,026, 14,595      equal
``+test=workload``                       16          13,020, 12,048, 13,015, 12,171      equal
ready low 1,408, high 1,408, 8 phases    12          at most 15,438, no overrun          equal
ready low 1,536, high 1,536, 8 phases    12          one overrun in each of 2 phases     equal
=======================================  ==========  ==================================  =========

The cycles of every stage of every stream agree as well. In phase 0 at 12
entries both give 447, 507, 480, 430 and 511 cycles for stages 1 to 5 of
stream 0.

No rule of the model differs from the RTL. The model already placed the fill
where the RTL now puts it: the reads 10 or 11 cycles after
``fill_notice``, the writes 1 or 2 cycles after ``power_valid``, each in
the one of the two cycles that the fill owns on the bank, with P of 8 in the
budget runs. The apparent gap came from comparing different blocks.
``BUSY`` holds the last finished block, and the last block of a bench run
has no fill beside it, so the tree has every bank cycle. The fill costs the
tree 380 cycles per block at 12 entries in phase 0 (317 in phase 1) and 318
at 16 (358 in phase 1). The budget also ran in phase 0 only, while the
bench's input can fall in either phase, and at 12 entries phase 0 is the
slower by 63 cycles. A figure of 10,342 cycles at 16 entries with ready high
was quoted in the specification, but no run of the current RTL reproduced
it. The unit bench of ``ftb_back`` (``+samples=192 +ready=100``) also gives
10,580 beside the fill and 10,262 for the last block.

The model's rules are unchanged. The cycle budget now also prints the busy
figure in phase 1 and for a block without fill beside it
(``run_blocks(..., fill=False)``), which is the figure that ``BUSY`` shows
at the end of a bench run with ready high. Every figure the model printed
before is the same.

=========================================  ===========  ===========  ==================
Figure at 12 entries                       Before       After        RTL
=========================================  ===========  ===========  ==================
busy, ready high, phase 0                  11,842       11,842       11,842
busy, ready high, phase 1                  not printed  11,779       11,779
busy, no fill beside the block             not printed  11,462       11,462
busy, ready random at half duty            14,201,      14,201,      not run with this
                                           14,301       14,301       pattern
longest low stretch at half duty           1,408        1,408        1,408 held, 1,536
                                                                     overran
tree-fill conflicts                        0            0            0 (assertion)
=========================================  ===========  ===========  ==================

``count_stalls`` is tied to 0, so the RTL cannot count a tree-fill conflict.
The ``no_shared_bank`` assertion in ``ftb_tf_buffer`` was compiled into every
run above and into ``+test=workload`` and ``+test=gaps``, and never failed.
The busy figures were not compared with the RTL under input gaps or framing
errors, at power latencies of 6 and 7 (the top level has P of 8), or with the
receiver that holds ready low for three cycles after each word.
