Spill-queue layout
==================

This round takes the RTL with the spill queue (commit 2012322) through the
flow for the first time. Two flow changes went in before the tree stage,
each for a miss of the last routed block, and a third was found at global
routing. The release build of the block is the clean rebuild described in
release-1.0.rst, which used the first two changes.

Placement
---------

Synthesis gives 55,689 cells, and the placed design has 8,607 um2 of
standard cells in the frozen outline (22,955 um2 with the SRAMs, 55% of the
core). Setup at placement with ideal clocks was -65.6 ps, against -23.4 ps
before the spill queue. The worst path runs from the tree sequencer through
20 cells of the spill and address logic into a bank address register of the
buffer::

    timing: 3_2_place slow setup wns -65.6 tns -855.8, hold wns 7.9 ps
    u_back/u_buffer/_11840_/D (SDFHx1_ASAP7_75t_L)  870.43  936.02  -65.59 (VIOLATED)

Repair at the tree stage, with SLVT allowed, brought setup to +20.0 ps.

Registers far from their leaf
-----------------------------

The two clock-slew pins of "re-balanced, ECO" are registers of the fill
bank 0 gate at x = 42 um on a leaf whose buffer stands at x = 86.5 um. The
tree builder clusters registers by load, and the leaf buffer was centred on
the median of its registers, so these two hung on 45 um of wire (18.9 fF of
the net's 22.6 fF), which gave 61.1 ps at TT. On the tree-stage database of
that run, 167 registers stood more than 15 um from their leaf buffer, 36 more
than 25 um, and the farthest 70 um.

The tree stage now moves a register that is more than 20 um from its leaf
buffer, after the buffers are centred, to the leaf nearest to it below the
same clock gate, and centres the buffers again (``rehang_far_registers`` in
``flow/clock.tcl``). On this placement it moved 73 registers::

    clock: 87 leaf buffers moved to the middle of their registers
    clock: 73 registers moved to a nearer leaf below the same gate

The same placement was taken through the tree stage and global routing with
and without the moves (runs "no register moves" and "release 1.0" in the
table of runs):

==================================  =====================  =====================
Stage                               Without the moves      With the moves
==================================  =====================  =====================
Tree, setup at SS                   +21.6 ps               +20.0 ps
Tree, hold at FF                    +5.0 ps                +0.1 ps
Global route, second re-balance     overflow, GRT-0116     routed, no overflow
Global route, setup at SS           stopped                -3.8 ps
Global route, hold at FF            stopped                +9.6 ps
==================================  =====================  =====================

Without the moves, the incremental route after the second re-balance
(674 delay buffers) stopped with congestion. With them, the run routed, and
it became the release build.

Slew repair in the ECO
----------------------

The ECO stage now gives the SLVT flavour to the driver of every pin over its
slew or load limit, after the setup swaps. Register clock pins are judged at
TT against the sign-off's 60 ps, so that stage loads the typical corner as
well. Run on the filled block of "re-balanced, routed", it did the same 105
setup swaps as before and then::

    eco: slew round 0, 3 pins over their limit, 2 drivers to SLVT

The data pin ``u_back/u_buffer/_11898_/D`` fell from 324.3 to 306.0 ps at SS
and the two clock pins from 61.1 to 59.9 ps at TT. The clock pins stay
within 0.5 ps of the limit, so the stage still lists them.

Clock skew at global routing
----------------------------

In the release build the registers of ``clk`` were within 420.0 to 448.7 ps
at the tree stage, but the first global route spread them over 432.3 to
552.3 ps, and the two re-balance rounds left 524.1 to 593.6 ps, with the
SRAMs at 446.8 to 491.0 ps. On the worst setup path at global routing the
launch register was clocked 64 ps after the capture register::

    559.4  559.4   clock network delay (propagated)     launch, u_back/u_sequencer/_6509_
    495.7 1439.1   clock network delay (propagated)     capture, u_back/u_buffer/_11845_
                     -3.8   slack (VIOLATED)

The tree-stage database was read again with the tree's wire model and with
a fresh global route, and the arrival of every register compared. The rise
is nearly the same for every register below one gate (69.3 ps for all 128 of
fill bank 3, 67.7 to 70.7 ps), so it comes from the nets above the leaves.
Of the 222 clock nets longer than 30 um, the median wire delay rose 1.22
times, but a few trunks and macro feeds rose 3 to 7 times:

=================================  ========  ==========  ===============
Net                                Box (um)  Tree model  Global route
=================================  ========  ==========  ===============
``clknet_4_7__leaf_clk_regs``      153.1     35.5 ps     87.2 ps
``clknet_macro_3_1``               68.5      9.1 ps      60.9 ps
``clknet_leaf_1_clk``              65.1      5.7 ps      42.9 ps
``clknet_macro_1_1``               60.1      7.4 ps      41.8 ps
=================================  ========  ==========  ===============

The global router assigns layers without regard to resistance unless asked.
The same tree-stage database routed with ``-resistance_aware`` gave, before
any repair or re-balance::

    exp resist, clk registers 404.3 to 442.1 ps at slow, SRAMs 397.5 to 417.1 ps
    exp: -5.7 ps setup at slow

against 431.8 to 539.7 ps and -160.7 ps without it, with no overflow and the
same wire length (841,838 um against 842,691 um). Every global route of the
flow now uses the option (commit d062657). The release build predates it.

Global routing with resistance-aware layers
-------------------------------------------

The tree-stage database of the release build was taken through the global
route stage again with the option (run "resistance-aware, global"):

================================  =======================  =======================
Global route stage                Release build            Resistance-aware
================================  =======================  =======================
First route, clk registers        432.3 to 552.3 ps        404.6 to 441.8 ps
First route, SRAMs                436.3 to 485.1 ps        398.3 to 418.2 ps
Delay buffers, two re-balances    980 and 797              309 and 4
After re-balance, clk registers   524.1 to 593.6 ps        418.0 to 441.8 ps
After re-balance, SRAMs           446.8 to 491.0 ps        398.3 to 418.2 ps
hclk registers                    208.4 to 232.7 ps        201.9 to 224.7 ps
Setup at SS                       -3.8 ps                  +20.4 ps
Hold at FF                        +9.6 ps                  +10.0 ps
Design area                       24,293 um2               24,121 um2
================================  =======================  =======================

The registers of ``clk`` now spread over 23.8 ps at global routing, and the
tree no longer grows by 100 ps between the tree stage and global routing.
The SRAMs are the early end, by up to 20 ps, because their feeds are aimed
at the registers' low at the tree stage and are not padded afterwards.
This run went on through detailed routing, fill, extraction, the ECO and the
final stage (runs "resistance-aware, routed" and "resistance-aware, ECO").
Detailed routing ended with no violation after six iterations (23,860,
3,811, 2,806, 128, 6 and 0). Extracted, setup was +19.8 ps at SS, so the ECO
swapped no cell, and no pin was over its slew or load limit::

    timing: 5_3_fill_extracted slow setup wns 19.8 tns 0.0, hold wns 14.6 ps
    eco: 0 cells swapped to SLVT
    eco: slew round 0, 0 pins over their limit, 0 drivers to SLVT

The sign-off's timing, clock and electrical checks (``--only
corners,parasitics,slack,clocks,electrical``) passed on its final database
with setup +19.8 ps and hold +1.3 ps. They failed only on the pending rows
of release 1.0, under which nothing failed any more::

    figures: period_ns=0.9434 setup_slack_ns=0.019803 hold_slack_ns=0.001314
    fail pending/hold/*/FF: nothing fails under the pending row corydalis_ftb:slack:hold/*/FF: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row corydalis_ftb:clocks:slew/*/TT: remove the row

The project's own checks on it::

    NOTE clock_tree clk insertion delay at SS over 8452 registers: min 388.9 ps, mean 408.3 ps, max 429.7 ps, spread 40.8 ps
    NOTE clock_tree clk insertion delay at SS over 10 SRAMs: min 378.3 ps, mean 388.4 ps, max 407.5 ps, spread 29.3 ps
    FAIL clock_tree clk skew 51.4 ps over 8462 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 24.3 ps over 566 registers at SS, limit 35.0 ps
    PASS scan_flush chain 2: pattern out after 1208 cycles, not inverted, as counted

All eight chains shift their counted length, so the chain 2 miss of the
release is gone with its hold miss.

======================================  ==================  ==================
Routed block                            Release 1.0         Resistance-aware
======================================  ==================  ==================
Setup at SS before the ECO              +4.1 ps             +19.8 ps
Setup at SS, sign-off                   +8.2 ps             +19.8 ps
Hold, sign-off                          -2.0 ps, 6 at FF    +1.3 ps
Clock slew at TT                        68.3 ps, 4 pins     within 60 ps
Skew, clk registers and SRAMs           135.4 ps            51.4 ps
Skew, clk registers alone               61.2 ps             40.8 ps
Skew, hclk                              24.2 ps             24.3 ps
Scan flush                              chain 2 short       8 of 8
Detailed-route iterations               8                   6
======================================  ==================  ==================

The skew of ``clk`` is still over the 35 ps target. The SRAMs are its early
end by up to 10 ps, and the registers spread over 40.8 ps.

Sign-off of the resistance-aware layout
---------------------------------------

The whole sign-off run was then made on the final database of
"resistance-aware, ECO" (``signoff run ... -D flow=FOLDER -j 12 --record``,
with the pending rows of the release removed, since nothing failed under
them any more). It wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +19.8 ps at SS, hold +1.3 ps at FF, a worst register clock slew
of 32.7 ps at TT, port skew 16.1 ps, static drop 1.70% on VDD and 0.98% on
VSS, 88.0 mW on the workload, 70,921 placed cells at 57.5% of the core, no
DRC violation beyond the 18 stock rules, LVS clean, 24 of 24 bench runs on
the netlists and 28 of 30 and 17 of 20 mutants caught. The drop on VDD is
over the block's 1.5% share, which the sign-off does not judge, and the
skew of ``clk`` is over its 35 ps target. Both stay open in
``signoff/pending``.

This layout was built in a build folder of the working checkout, from
stages whose inputs are the committed files of commit 8dd5c01, and not from
a clean clone, so it is not a release.

The project's own checks on the same database: ``four_state``,
``fill_latency``, ``regfile_read`` (worst setup slack 346.3 ps from the
selects), ``scan_flush`` (8 of 8 chains), ``check_floorplan`` (37 of 37)
and ``count_slvt`` (0.29%) pass, and ``clock_tree`` fails on ``clk`` at
51.4 ps as above.
