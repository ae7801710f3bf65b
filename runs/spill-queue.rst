Spill queue in the cycle model and the RTL
==========================================

Stage 5 was bound to the output port, so the reactive receiver (one word,
then ready low for three cycles) made every block miss its deadline, and
1,024 words per 8,192 cycles were sent against 1,280. The spill queue puts
stage 5 results into 192 slots of free bank words (the 8 spare words and 16
ring words of stream 0 in each bank) and drains them through the fetch's read
path while the next stream runs stages 1 to 4. The specification gives the rules,
and the design review keeps the findings on the change as cases 17 to 27.

Cycle model
-----------

``model/cycle_model.py`` now models the spill queue with the rules that the
RTL follows: slots taken at the issue, the direct route only behind an empty
queue with no drain in flight, the registered head test, drains only in
cycles without a fetch, and one cut edge at an abandonment. ``--no-spill``
keeps stage 5 bound to the port. With it the model prints the busy figures
of cycle-model.rst at 12 entries. The tree makes 44,880 bank accesses in the
fill runs rather than 44,898, and the idle read count is 201 rather than 198,
because the model no longer fetches past the last group of a block, which the
RTL never did. ``python3 -m pytest model/test_model.py`` passes
(34 tests).

``python3 model/cycle_model.py --rf-entries 12`` (40 s on five cores)
printed, in part::

    cycle budget, RF_ENTRIES 12, ready always high
      stage 5: 347 to 360 cycles per stream, 1773 per block
      busy cycles per block [11421, 11421, 11421], read port idle with room 360 per block
      phase 1: busy cycles per block [11401, 11401, 11401]
      no fill beside the block: busy [10984]
      RF_ENTRIES 12, phase 0, 1 word then 3 low: busy [13085, 13085, 13085], overruns 0, words/8192 1280.0
      RF_ENTRIES 12, phase 1, 1 word then 3 low: busy [13179, 13179, 13179], overruns 0, words/8192 1280.0
    ready low L cycles then high L cycles
      L 1408: longest busy 15235, overruns 0
      L 1536: longest busy 16358, overruns 1
    ready low at most half the time, in stretches of at most 1,024 cycles
      60 runs, lowest words/8192 1280.0, overruns 0, longest busy 14038
    bank conflicts: tree-fill 0, spill-fill 0, tree-spill 0, tree-tree 0, spill-spill 0, fill-fill 0
    ring words clashing with the fill or the next block 0, order errors 0

The same runs at 16 and 20 entries gave 60 tolerated runs without overrun
(longest busy 14,997 and 15,444), no conflict and no order error. Stage 5
waited on a full queue for 108 cycles per block with ready high and 628 with
the reactive receiver at 12 entries, and the queue reached all 192 slots in
every pattern.

Check against the RTL
---------------------

The comparison follows cycle-model.rst, on the back end rather than the top
level. A copy of ``tb/unit/back/ftb_back_tb.sv``, kept outside the repository,
adds square and reactive ready patterns, starts the input at cycle 20 or 21
for the two fill phases, and writes in every cycle the sequencer's issue and
route, the bank requests and the drain decision. It was built with Verilator
5.046 (``--binary --timing --assert``) for each value of ``RF_ENTRIES``, and
every output word of every run was checked against the recursion, in order
and with ``m_axis_tlast``, by ``tb/unit/back/check_back.py``. The model ran
the same input timing, with the RTL's ready trace for random patterns, and
the two traces were compared cycle by cycle up to the last deadline. Each run
covers four blocks of 64 samples, of which the first three have the fill
beside them.

Of 43 runs on the new RTL, all 43 agree with the model in every cycle, pass
the word check and never trip ``no_shared_bank`` or ``one_push``::

    new12_p0_reactive: cycles compared 65553, mismatching cycles 0; busy model [13085, 13085, 13085] rtl [13085, 13085, 13085]; overruns model 0; words/8192 model 1280.0 rtl 1280.0
    new12_p0_square1536_1920: cycles compared 65553, mismatching cycles 0; busy model [14435, 15462] rtl [14435, 15462]; overruns model 1; words/8192 model 1251.5 rtl 1251.5
    3 whole blocks, 1 cut short [(1, 2446)], 10126 words checked, 0 mismatches

The RTL before the change agrees with ``--no-spill`` in 42 of the 43 runs. In
the reactive run at 12 entries it granted a workspace write in the cycle of
each abandonment, which the model does not make::

    base12_p0_reactive: cycles compared 65553, mismatching cycles 3; busy model [] rtl []; overruns model 3; words/8192 model 1024.0 rtl 1024.0
      cycle 32769 (rtl 32788): banks rtl [5] model []

The new RTL grants no write in that cycle. Busy figures are per block, from
the RTL, and equal to the model's.

=======================================  =======  ======================  ======================
Run (phase 0 unless stated)              Entries  Before                  After
=======================================  =======  ======================  ======================
ready high, phases 0 and 1               12       11,842 and 11,779       11,421 and 11,401
ready high, last block without fill      12       11,462                  10,984
ready random at half duty, both phases   12       14,189 to 14,382        11,844 to 11,904
reactive, phase 0                        12       3 of 3 abandoned,       13,085, 1,280 words
                                                  1,024 words per 8,192   per 8,192
reactive, phase 1                        12       3 of 3 abandoned        13,179
square 1,024, phase 512, both phases     12       13,586 and 13,571       12,905 and 12,903
square 1,408, 8 phases                   12       no overrun, at most     no overrun, at most
                                                  15,426                  15,235
square 1,536, 8 phases                   12       2 of 8 runs overrun     1 of 8 runs overruns
one word then five low                   12       770 words per 8,192     1,215 words per 8,192
ready high, phases 0 and 1               16       10,580 and 10,620       10,171 and 10,198
reactive, phases 0 and 1                 16       1,079 and 1,078 words   14,898 and 14,947
ready high, phases 0 and 1               20       10,352 and 10,353       9,989 and 9,994
reactive, phases 0 and 1                 20       1,104 and 1,108 words   15,352 and 15,272
``count_stalls`` in every run            all      0                       0
=======================================  =======  ======================  ======================

Synthesis and timing
--------------------

``make synth FLOW_DIR=/var/cache/corydalis_ftb/spill_flow`` gives 55,689
cells against 54,407 before (21,498 um2 against 21,299 um2 with the macros).
The sequencer grew by 562 cells, the write buffer by 339 and the output stage
by 385, of which 128 are the drain register. The flops went from 8,710 to
9,018.

As a check of the drain path, the synthesized netlist was sized and buffered
by OpenROAD at the slow corner without placement or wires, which is an
estimate only. From the fill's registers through the fetch choice and the
drain to the bank pin registers the slack is +214 ps (+277 ps before), and
from the sequencer to the bank pins +26 ps (+5 ps before, in a separate
repair). The worst path, -2.7 ps, is the saturating carry chain of the
overrun counter inside the sequencer, which the same run on the old netlist
closed.

Top-level bench
---------------

``signoff run signoff/corydalis_ftb.toml --only design,bench`` passed the
design checks and 11 of the 12 bench runs. ``+test=workload`` reads ``BUSY``
12,718, against 14,595 before. ``+test=sparse_ready`` fails, because it
expects the reactive receiver to cause an overrun::

    [45705.2 ns] sparse ready: out_words_per_8192 1280, tree_conflict_stalls 0, overruns 0, ready low on 15360 of 48416 cycles
    [45705.2 ns] ERROR: the sparse ready pattern abandoned no block

The unit runs of the back end (``tb/unit/back/run.sh``, Icarus) pass all
eight, among them input gaps, power latencies of 6 and 7, framing errors with
notices 2 cycles apart and a 3,000-cycle ready stretch that abandons a block,
each with every word checked. The project's own four-state and fill latency
checks pass, and so does the simulation half of the register-file read
check, whose bench now declares the new read-path port.

Not run
-------

Placement and later stages, the power activity of the workload, gate-level
simulation, coverage, mutants and the placed half of the register-file read
check were not run. The cycle by cycle comparison used a power latency of 8
and no input gaps or framing errors, which the unit runs above only check
word by word. The bench runs that the review asks for are not written: the
last word entering the FIFO at ``E - 1``, ``E`` and ``E + 1``, ten
abandonments in a row with a drain in flight, a compute reset with the queue
in use, a framing storm and input gaps with the queue in use, end of input
with a full queue, and a four-state run from power-up with the queue in use.
