Closure, first round
====================

This round starts from the recorded sign-off of "leaves centred, ECO"
(second-signoff.rst) and takes the open classes one at a time. The block was
synthesized again after the register-match fix below and taken through the
tree stage and three global-route trials, the last of which went on to
detailed routing and the sign-off run described at the end.

Register match
--------------

The sign-off's ``rtl`` check listed 64 differing points, all of them bits of
``u_back.even_operand`` and ``u_back.odd_operand``::

    differs registers u_back.even_operand[0]
    differs registers u_back.odd_operand[12]

Only the low eight bits of each 12-bit lane differ, which are the bits that
the byte selects (``even_select[5:4]``) reach. In the synthesized sequencer
these two select bits have no flop of their own::

    .A(a_lane_select[1]),
    .Y(even_select[4])

The byte selects of the A operand and of the B operands load the same value
in every cycle, so synthesis merged them, and the check then had no register
for ``even_select[5:4]`` to match from an arbitrary start state. This is the
same cause as the merge of the even and odd selects fixed in the second pass.
It was not an X and not a real difference. The RTL now keeps one register,
``byte_select``, for all three operands (commit 2cbb471). The check was run
on the tree-stage netlist of this round with ``signoff run --only rtl`` and a
trial flow folder::

    FAIL  rtl          7 of 8 items passed, 302 s
            fail pending/registers: nothing fails under the pending row corydalis_ftb:rtl:registers: remove the row

The pending row stays until a routed sign-off run confirms it.

Scan order and hold buffers
---------------------------

The chains were stitched by location before the tree, so neighbours often
hung on different leaves. The tree stage now walks each chain and takes its
registers leaf by leaf, in the order in which the leaves first appear along
the old chain (``flow/scan_order.tcl``). Chain membership, lengths and ends
are unchanged::

    scan: chain 0 of 1163 registers reordered by leaf, leaf changes 783 before and 179 after
    scan: chain 7 of 566 registers reordered by leaf, leaf changes 365 before and 59 after

================================  ==============  ==============
Tree stage                        Second pass     This round
================================  ==============  ==============
Hold endpoints before repair      6,404           2,723
Hold buffers inserted             9,069           4,883
Design area                       23,834 um2      23,538 um2
Setup WNS at SS                   +20.3 ps        +21.7 ps
Hold WNS at FF                    +9.0 ps         +10.0 ps
================================  ==============  ==============

``make scan_flush`` was not run on this round's netlist.

Clock skew after routing
------------------------

The arrival of every register clock pin at SS was read on the second pass's
databases with the tree-stage, global-route and extracted parasitics:

==============  ===========  =============  ==========
Stage           clk spread   hclk spread    clk range
==============  ===========  =============  ==========
tree            29.3 ps      21.3 ps        392.9 to 422.2 ps
global route    105.8 ps     66.4 ps        404.0 to 509.8 ps
extracted       117.4 ps     46.2 ps        362.0 to 479.4 ps
==============  ===========  =============  ==========

So the skew is lost at global routing, not at detailed routing. By leaf, the
leaves of the gated subtrees of the fill banks (``g_bank[*].hold_clk``) and
of ``u_compute/commit_clk`` came out 60 to 87 ps later at global route than
at the tree, and the rest about 12 ps later. The clock path of
``u_back/u_fill/_09413_`` shows why: the net of its last tree buffer went
from 14.4 fF at the tree to 26.2 fF on global routes, and that stage from
40.2 to 87.9 ps::

    tree:  7   14.4   24.0   40.2   401.0 ^ clkbuf_4_15__f_u_back/u_fill/g_bank[2].hold_clk/Y (BUFx12_ASAP7_75t_L)
    route: 7   26.2   36.9   87.9   482.7 ^ clkbuf_4_15__f_u_back/u_fill/g_bank[2].hold_clk/Y (BUFx12_ASAP7_75t_L)

Over all 2,314 clock nets the global routes are 1.34 times the nets'
bounding boxes, but the fill-bank nets between the buffer banks take 2 to 3
times theirs (``clknet_3_2_0_u_back/u_fill/g_bank[5].hold_clk``: 55.0 um of
box, 144.4 um of route guides). The M4 tracks there carry the SRAM pin
escapes.

Two fixes were tried at global routing:

1. Clock nets kept to M5 and above (``MIN_CLOCK_ROUTING_LAYER``). The first
   global route did not converge in 50 extra iterations and stopped::

       M6              696898        174331           25.02%             4 /  0 / 158
       Total          4595359       1376241           29.95%            12 /  8 / 199
       [ERROR GRT-0116] Global routing finished with congestion.

   Clock nets start on M4 again.
2. The tree balanced again on global-route parasitics, in two rounds of the
   tree stage's top-down delay insertion followed by an incremental route
   (``rebalance_on_routes`` in ``flow/clock.tcl``)::

       route: round 0, clk registers 408.6 to 497.2 ps at slow, SRAMs 399.5 to 480.7 ps
       clock: clk on routes, target 487.2 ps, 724 delay buffers
       route: round 1, clk registers 417.7 to 536.6 ps at slow, SRAMs 416.8 to 498.0 ps
       clock: clk on routes, target 526.6 ps, 774 delay buffers
       route: balanced, clk registers 466.1 to 536.5 ps at slow, SRAMs 511.5 to 537.2 ps

   The spread fell from 88.6 to 70.4 ps, but each incremental route moved
   the latest registers later (by 39 ps after the first round), so the
   target moved with them, and the insertion delay rose by 40 ps. The SRAM
   feeds were padded toward half a step below the target, on the assumption
   that the early registers would reach it. They did not, and the SRAMs
   ended 45 to 70 ps after the earliest registers, which turned into hold
   misses of up to -36.7 ps on SRAM data inputs. Hold repair stood at
   -14.9 ps after 2,288 buffers, and the run was stopped during the padding
   that follows it.
3. The same two rounds without padding the SRAM feeds. This is the flow's
   global-route stage now::

       route: balanced, clk registers 470.8 to 536.7 ps at slow, SRAMs 436.3 to 517.5 ps
       timing: 5_1_grt slow setup wns 19.5 tns 0.0, hold wns 18.0 ps
       timing: 5_1_grt fast setup wns 193.2 tns 0.0, hold wns 10.0 ps

   The registers of ``clk`` spread by 65.9 ps and ``hclk`` by 20.9 ps, but
   with the SRAMs, which are now early, the spread of ``clk`` is 100.4 ps.
   Setup is met at global routing with its 20 ps margin (the second pass had
   -45.0 ps there), and there is no overflow.

None of the three meets the 35 ps target. The re-balance chases a target
that the incremental routes move, because the routes of the crowded bank
channels change each time their neighbours are routed again. What is left
to try is at the cause: fewer detours for the fill-bank clock nets (room
for their routes in the bank channels, or their leaf buffers on the far side
of the M4 pin escapes), and the SRAM feeds aimed at the registers' low as
measured after the last incremental route.

Hold at SRAM inputs
-------------------

The sign-off's worst hold paths ran from a register clocked at 218.0 ps at
FF to an SRAM clocked at 245.6 ps, through a macro feed of four BUFx4
stages whose last stage had a slew of 79 ps. The SRAM's 50 ps hold and the
8 ps uncertainty then left -6.6 ps. The feeds now use BUFx8 stages every
50 um, and the padding at global routing holds SRAM inputs to a margin of
30 ps in place of 10 ps, because they lost 16 ps between global and detailed
routing. At global routing 520 pins were padded in the first round and 63 in
the second, and hold ended at +10.0 ps at FF.

Cells
-----

The cells of the second pass's final database and of this round's global
route, counted by instance name (``_N_`` names from synthesis; ``clkbuf``,
``clkload`` and ``delaybuf`` names and the clock gates as clock cells;
``hold`` names as hold buffers; ``input`` and ``output`` names as port
buffers; other inserted names as repair buffers):

====================  ==================  ========================
Cells                 Second pass, final  This round, global route
====================  ==================  ========================
Synthesized logic     53,991              53,985
Ties                  975                 975
Clock gates and tree  3,156               4,688
Hold buffers          12,480              7,663
Repair buffers        3,791               3,979
Port buffers          204                 203
Taps                  5,462               5,462
====================  ==================  ========================

The synthesized netlist has 54,407 cells, which the specification now takes
as the planned size of the block.

Routed block
------------

The global route of trial 3 went on through detailed routing, fill,
extraction, the flavour ECO and the final stage (run "re-balanced, routed"
in the table). Detailed routing took about 100 minutes on 12 threads and
ended with no violation after its seventh iteration (27,262 after the
first, then 5,201, 4,133, 229, 1, 1 and 0). On the extracted block setup
was -33.5 ps at SS, 53 ps worse than at global routing, and the ECO swapped
105 cells to SLVT::

    timing: 5_3_fill_extracted slow setup wns -33.5 tns -151.7, hold wns 14.5 ps
    eco: round 0, 105 cells to SLVT, setup 6.1 ps at slow, hold 2.5 ps at fast

The timing, clock, electrical and register checks of the sign-off were run
on the final database with ``signoff run --only
corners,parasitics,slack,clocks,electrical,rtl,equiv,crossings``. The other
checks (DRC, LVS, routing, grid, IR drop, power, bench on netlists, mutants
and coverage) were not run on this layout, and the recorded sign-off in
``runs/signoff.csv`` is still that of "leaves centred, ECO"::

    figures: period_ns=0.9434 setup_slack_ns=0.006141 hold_slack_ns=0.002532
    fail slew/func/SS: 1 pins over; worst u_back/u_buffer/_11898_/D 0.3243 ns (at most 0.32)
    fail slew/func/TT: 61.112 ps (at most 60), u_back/u_fill/_09909_/CLK; 2 of 8710 pins over
    fail pending/registers: nothing fails under the pending row corydalis_ftb:rtl:registers: remove the row

The project's own checks on the final database (``make clock_tree`` with
its SPEF, ``check_floorplan``, ``count_slvt`` and ``scan_flush``)::

    NOTE clock_tree clk insertion delay at SS over 8144 registers: min 440.2 ps, mean 472.9 ps, max 501.4 ps, spread 61.2 ps
    NOTE clock_tree clk insertion delay at SS over 10 SRAMs: min 400.9 ps, mean 430.8 ps, max 492.5 ps, spread 91.6 ps
    FAIL clock_tree clk skew 100.5 ps over 8154 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 21.3 ps over 566 registers at SS, limit 35.0 ps
    check_floorplan: 37 passed, 0 failed
    count_slvt: PASS, 0.35% of cells are SLVT, limit 25%
    PASS scan_flush stitching: all 8710 scan flops on the eight chains

=====================================  ======================  ======================
Class                                  Leaves centred, ECO     Re-balanced, routed
=====================================  ======================  ======================
Setup at SS after the ECO              +12.2 ps                +6.1 ps
Setup at SS before the ECO             -39.0 ps                -33.5 ps
Setup at SS at global routing          -45.0 ps                +19.5 ps
Hold at FF                             -6.6 ps, 12 endpoints   +2.5 ps
Clock slew at TT                       116.6 ps, 6 pins        61.1 ps, 2 pins
Data slew at SS                        332.7 ps, 3 pins        324.3 ps, 1 pin
Data slew at TT and FF                 1 and 17 pins over      none over
Register match                         64 points differ        passes
Skew, clk registers and SRAMs          117.4 ps                100.5 ps
Skew, clk registers alone              117.4 ps                61.2 ps
Skew, hclk                             46.2 ps                 21.3 ps
Hold buffers                           12,480                  7,663 (global route)
=====================================  ======================  ======================

The skew of ``clk`` is still three times the target, and the SRAMs are now
its early end. The remaining clock-slew pins and the data-slew pin were not
read in this round.
