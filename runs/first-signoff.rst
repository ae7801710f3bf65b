First whole sign-off run
========================

The frozen RTL was taken through the flow to GDS with a tie for each
constant bit (constant-ties.rst) and the flow's own clock tree, and
``signoff run signoff/corydalis_ftb.toml -j 12`` then ran every check on
the routed database in both modes at every corner. The run took 20 minutes.
The detailed router took 1 h 56 min and ended with no violation after its
fourth iteration (24,695 after the first, 4,375, 3,469, then 0). It was
started with eight threads, but the shared setup script set the count back
to the flow's four, which was found later. Extraction and the final report
gave the same slacks as the sign-off, -21.0 ps at SS and -5.4 ps at FF.

Verdict::

    SIGNOFF FAIL corydalis_ftb (not signed off): 22 passed; failed: gatesim, rtl, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The gate-level simulations all passed. That check failed only because the
pending list still held a row for it, which was then removed. The record
check failed because ``runs/signoff.csv`` did not yet exist, and the next
run was made with ``--record``.

Results
-------

===========  ======  ============================================================
Check        Result  Figure
===========  ======  ============================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16, 1,280 words per 8,192 cycles, no tree stall
coverage     pass    100% of lines, 99.7% of branches
mutants      pass    90% of 30 and 90% of 20 in control logic
gatesim      pass    every run on both netlists from four starts
size         pass    54,435 synthesised cells
equiv        pass    final netlist equal to the synthesised one
rtl          fail    80 of 9,404 registers' next states not matched
structure    pass    one listed unread input (``htrans[0]``)
crossings    pass    5 of 5 schemes, 503 crossings
placement    pass    70,315 placed cells, 9,386.8 um2, 56.97% of the core
macros       pass    11 of 11
grid         pass    7 of 7
routing      pass    674,405 um of wire, 792,335 vias, no open or short
antenna      n/a     the kit has no antenna rules
power        pass    86.4 mW on the workload, 62.2 mW of it in the SRAMs
ir           fail    4.88% on VDD, 6.88% on VSS, against 3%
drc          pass    89 of 442 windows, 46,326 markers in 17 stock rules only
lvs          pass    7 of 7, metal and vias traced to the cells' pins
corners      pass    11 of 11
parasitics   pass    3 of 3
slack        fail    setup -21.0 ps at SS (7 endpoints), hold -5.4 ps at FF (3)
clocks       fail    clock slew 184.4 ps at TT on 126 of 8,710 pins, limit 60
electrical   fail    4 pins over the 320 ps slew limit at SS, worst 342.5 ps
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        pass    2 of 2
record       fail    no ``runs/signoff.csv`` yet
===========  ======  ============================================================

Other figures of the run: clock latency 358.5 ps on ``clk`` at SS, clock
skew 108.9 ps, port skew 33.6 ps, wire capacitance 122.6 pF, leakage
1.38 mW at TT. The DRC and power figures rest on the abstracts and
typical-only views of the fakeram macros and are estimates.

Worst setup path
----------------

The seven setup misses all run from the tree sequencer to the buffer's
bank-address registers. Two hold buffers sit on the launching register's
output, and the last stage is a 76 ps wire into the bank register::

    0.3978 ^ u_back/u_sequencer/_5392_/CLK (SDFHx1_ASAP7_75t_SL)
    0.4527 v u_back/u_sequencer/_5392_/QN (SDFHx1_ASAP7_75t_SL)
    0.4811 v hold18198/Y (BUFx2_ASAP7_75t_L)
    0.5024 v hold13812/Y (BUFx2_ASAP7_75t_L)
    ...
    1.1974 v place4535/Y (BUFx24_ASAP7_75t_L)
    1.2733 v u_back/u_buffer/_11900_/D (SDFHx1_ASAP7_75t_L)
                                        -0.021037 slack (VIOLATED)

The hold misses are three write-data pins of weight bank 0, from
``u_fabric/u_compute/_1103_``.

Register match
--------------

The ``rtl`` check matches registers by name. The tree sequencer drives
``even_select`` and ``odd_select`` from equal logic, and synthesis merged
them, so ``odd_select`` has no partner in the netlist and the next states of
the operand registers behind it cannot be matched (32 differ and 48 are
unmatched). One register for both selects in the RTL gives the same logic.
That change was written and synthesised, but it renames the netlist, so it
was left for the next full pass rather than landed without a layout.

ECO trial
---------

``flow/eco.tcl`` was tried on a copy of the filled database. It extracts
the routes, repairs setup by sizing and flavour and hold by a buffer ahead
of each late pin, legalizes only the changed cells, and routes again. A
first version with rebuffering stopped in the resizer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_back/u_sequencer/_2698_/Y' and net 'u_back/u_sequencer/_0723_' at grid (72675, 61845): found route to 1 pins, expected 5

Without rebuffering the repair resized 79 cells (70 flavour swaps) and
buffered 41 hold pins. The script then found no wire to rip up on the
changed cells' nets, for a reason not yet traced, and the detailed router
worked over the whole block and reached 2.6 million violations in its first
iteration. It was stopped.

A third version, ``flow/eco.tcl`` as committed, allows only flavour swaps
within one footprint (``repair_timing -setup -match_cell_footprint`` with
buffering, cloning, pin swaps, buffer removal and downsizing skipped), so
that no wire has to move. It stopped with a segmentation fault inside
``repair_timing`` on the extracted database, before any swap was reported.
The cause was not traced. The ECO stage is not in the flow and ``make``
does not run it.

Open
----

Every miss stands in ``signoff/pending`` with its figure. The largest
classes are the static drop (6.88% on VSS at weight bank 0), the clock slew
at the fill banks' registers, the clock skew, and the setup paths into the
bank-address registers.
