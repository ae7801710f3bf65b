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

The command was ``python3 model/cycle_model.py`` (three blocks, RF_ENTRIES 16,
about six minutes). It printed, in part::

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
--rf-entries 12`` printed, in part::

    cycle budget, RF_ENTRIES 12, ready always high
      busy cycles per block [11842, 11842, 11842], read port idle with room 198 per block
      RF_ENTRIES 12, ready random 50%: busy [14201, 14301], overruns 0
    ready low L cycles then high L cycles
      L 1024: longest busy 14050, overruns 0
      L 1408: longest busy 15426, overruns 0
      L 1536: longest busy 16354, overruns 2
      longest low stretch sustained at half duty: 1408 (steps of 128)

The specified stretch of 1,024 cycles is met with 384 cycles to spare, against
512 with 16 entries. The top-level bench reads ``BUSY`` 14,595 in its
workload run at 12 entries and 12,171 at 16.
