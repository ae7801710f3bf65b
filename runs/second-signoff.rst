Second whole sign-off run
=========================

The second pass took the block from synthesis to GDS with the changes that
the first sign-off run called for (first-signoff.rst):

- one register for the two alignment selects of the tree sequencer, since
  synthesis merged the pair and the register match lost a partner;
- the balanced clock tree of clock-skew.rst in the flow, with every clock
  cell locked through timing repair and global routing;
- supply straps on M7, M8 and M9 at a pitch of 10.8 um in place of 21.6 um;
- the sign-off's supply fed through 16 um pads on a 21.6 by 42.3 um array,
  24 a rail with four points each, in place of one point for each of 18
  bumps a rail;
- a setup margin of 20 ps in place of 10 ps in the repairs after the tree;
- the detailed router on 12 threads (the first pass, meant to use eight,
  ran on four, because the shared setup set the count back).

Global routing
--------------

The first global route of this pass had no overflow after 18 extra
iterations, but its hold repair did not converge. It began at -89.6 ps on
1,772 endpoints and then stood at -66.3 ps on one scan input of a fill bank
for more than 1,400 iterations while it kept inserting buffers::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         1500 |       0 |    1262 |            0 |    +0.6% | -66.333 | -1023.860 | u_back/u_fill/_09413_/SI

It was stopped. Hold repair in that stage is now capped at 1,000 iterations,
and each pin still short of the hold margin then gets a chain of BUFx2 of
its own, one for every 10 ps, where its setup slack allows. The rerun
inserted 1,507 hold buffers, padded 114 pins, and ended with setup at
+20.3 ps and hold at +3.4 ps.

Detailed routing took 58 minutes on 12 threads (peak 30 GB) and ended with
no violation after its fifth iteration (26,161 after the first, then 4,722,
3,771, 204, 10 and 0).

Sign-off before the ECO
-----------------------

``signoff run signoff/corydalis_ftb.toml -j 6`` on the routed database::

    SIGNOFF FAIL corydalis_ftb (not signed off): 23 passed; failed: ir, electrical, record; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The ``ir`` and ``record`` failures are bookkeeping: the drop now passes, so
its two pending rows had to go, and the area and wire length moved beyond
2% of the recorded figures.

==========================  ===========================  ===========================
Figure                      First run                    Second run, before ECO
==========================  ===========================  ===========================
Static drop, VDD and VSS    4.88% and 6.88%              1.44% and 1.16%
Setup at SS                 -21.0 ps, 7 endpoints        -21.0 ps, 11 endpoints
Hold at FF                  -5.4 ps, 3 endpoints         -5.0 ps, 2 endpoints
Clock slew at TT            184.4 ps, 126 pins           237.4 ps, 196 pins
Data slew over 320 ps       4 pins at SS                 63 pins at SS
Clock skew, sign-off        108.9 ps                     120.9 ps
Registers not matched       80                           64
Cell area                   9,386.8 um2                  9,631.7 um2
Wire length                 674,405 um                   698,913 um
Power                       86.4 mW                      87.0 mW
==========================  ===========================  ===========================

Flavour ECO
-----------

The worst setup path again ran from the tree sequencer into a bank-address
register of the buffer, with a 42 ps wire in its last stage. The new ECO
stage, ``flow/eco.tcl``, reads the extracted filled block and swaps every
cell on the paths within 5 ps of a miss to the SLVT cell of the same
footprint, unless the cell's pin has less than 15 ps of hold slack. A swap
moves no pin, so no wire changes and the database needs no new route. One
round swapped 81 cells::

    timing: 5_3_fill_extracted slow setup wns -21.0 tns -106.2, hold wns 19.5 ps
    eco: round 0, 81 cells to SLVT, setup 11.4 ps at slow, hold -5.0 ps at fast

The sign-off's setup check then passed, and a whole run on the database
after the ECO ended::

    SIGNOFF OPEN corydalis_ftb (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks on the final database passed except the clock skew (127.4 ps
on ``clk`` and 57.9 ps on ``hclk``), and 0.29% of the cells are SLVT. The two
hold misses, on the
address of buffer bank 1, are all LVT, so a flavour swap cannot mend them.
The macro's clock arrives 46 ps after the launching register's at FF,
through the four-stage feed of its clock pin, whose last stage drives a
37 fF wire.

Clock slew
----------

The clock slew misses are on leaf nets whose buffer the tree builder placed
far from its registers. Leaf buffers that fall on a macro are moved off it,
and 64 leaf nets had a register more than 30 um from their buffer. The worst,
a hold clock of fill bank 5, has its buffer at (167.3, 116.1) and its eleven
registers at x = 120 to 123 um, in another bank channel. Global routing gave
that net 26.5 fF of wire and 285 ps of slew at SS.

The tree stage then took two additions. After the tree is built, each leaf
buffer that lies more than 15 um from the median of its registers is moved
there with its dummy loads. Before every legalization, the clock cells are
then seated on the nearest free sites within 5 um and locked, so that the
other cells make room around them. On the same placed database this moved
55 leaf buffers and seated 1,362 of 1,437 clock cells, and the tree stage
ended at +21.1 ps of setup and +7.2 ps of hold.

Its global route took fewer hold buffers (409 in the first repair against
1,507), but the repair stopped at -30.4 ps on the address of weight bank 1,
and the padding then put four BUFx2 on that pin. The same pin ends a long
setup path from the input stage, and global routing ended at -45.0 ps of
setup. The padding allows 20 ps a buffer at SS where its buffers took 21 to
35 ps, and it does not know that hold repair had stopped there for lack of
setup slack.

Detailed routing took 1 h 32 min on 12 threads, sharing the machine with
the sign-off runs of the first tree, and ended with no violation after
eight iterations. Extracted, setup stood at -39.0 ps, and the flavour ECO
swapped 129 cells and brought it to +12.2 ps. A sign-off run of the
timing and electrical checks compared the two trees after their ECO:

==========================  ========================  ========================
Figure                      Leaf buffers as built     Leaf buffers centred
==========================  ========================  ========================
Setup at SS                 +11.4 ps                  +12.2 ps
Hold at FF                  -5.0 ps, 2 endpoints      -6.6 ps, 12 endpoints
Clock slew at TT            237.4 ps, 196 pins        116.6 ps, 6 pins
Data slew at SS             464.0 ps, 63 pins         332.7 ps, 3 pins
Data slew at FF             367.0 ps, 69 pins         328.5 ps, 17 pins
==========================  ========================  ========================

The centred tree is now the flow's tree stage. The recorded run on its
layout after the ECO (``--record``, which wrote ``runs/signoff.csv``) ended::

    SIGNOFF OPEN corydalis_ftb (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with a static drop of 1.42% on VDD and 1.08% on VSS, 74,597 placed cells,
9,715.5 um2 of cell area and 716,480 um of wire. The own checks on its final
database passed except the clock skew (117.4 ps on ``clk``, 46.2 ps on
``hclk``), and 0.37% of the cells are SLVT.

Other open items
----------------

The data slews over the limit come from long nets after routing; the worst
is a BUFx2 driving 47 fF of wire to four loads spread over 100 um of the
bank row. A repair of slew after routing needs new or larger cells and so a
new route. An ECO stage that repaired slew and hold and then routed only the
changed nets was tried on the routed database: its repair found 25 hold
endpoints and resized or added 78 cells, but the router then walked the
whole block again and was stopped after 20 minutes to free memory for the
next route.

The register match still fails with one register for the two selects: 64
operand registers' next states now differ from the RTL instead of 80 being
unmatched. The cause is not yet traced. The bench on both netlists and the
proof of the final netlist against the synthesised one pass.
