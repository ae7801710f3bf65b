Release 1.4
===========

Release 1.4 is the RTL with the input-stream reset repair, laid out anew
with release 1.3's flow and two closure changes. The compute reset now lowers
``s_axis_tready`` at the ``clk`` edge at which ``compute_reset`` rises, one
edge ahead of the first edge at which the input stage is in reset, so the
port takes no word that the reset would drop. The hold stage splits the
loads of nets near the slew limit before it pads hold, and the flavour ECO
swaps paths within 30 ps of a setup miss, not 5 ps. Its whole sign-off run
ended::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +31.2 ps at SS, hold +8.2 ps at FF, +13.9 ps at TT and +22.1 ps
at SS, both goals met (``goals`` 6 of 6), no pin over the slew limit (worst
253.1 ps at SS against 320 ps), DRC and LVS clean, a static drop of 1.20% on
VDD and 1.11% on VSS, and 89.0 mW on the workload.

Build
-----

``make detail_route`` ran in a clean clone of commit 1eea5a8 (the RTL
change) with an empty build folder, and the routed block's extraction was
made there by ``make build/flow/results/5_2_route.spef``. The checkout was
then fast-forwarded to 3a7c089, which changes the hold stage, the ECO margin,
the bench and the documents, and ``make signoff`` was run in it. Make found
synthesis to that extraction up to date by content, since no input of those
stages differs between the two commits, and started at the hold stage. The
result is that of the flow at 3a7c089, reached in three commands in one
checkout, and no confirmation build was made. runs/floorplan.png and
runs/layout.png are now the pictures of this build's final database and GDS,
made by ``make floorplan_picture`` and ``make layout_picture``, and
runs/signoff.csv holds its recorded figures.

=================  ===============================================================
Stage              Result
=================  ===============================================================
Placement          714 spares in 34 clusters, setup -47.8 ps with ideal clocks
Tree stage         setup +21.3 ps, hold +5.6 ps, 9,655 um2 of cells
Global route       no overflow, setup +20.4 ps, hold +10.0 ps, 9,885 um2
Detailed route     0 violations after 8 passes (24,421 after the first), 75 min
Extracted          setup +15.7 ps, hold +3.9 ps at FF, no pin over 320 ps
Hold stage         34 split buffers on 12 nets, 199 pads at 199 endpoints, then
                   the block routed again from its guides, 0 violations, 90 min
ECO                661 clock cells to SLVT for skew, setup +31.2 ps, no cell
                   swapped for setup, no slew miss
Final              71,982 placed cells, 9,744 um2 of cells, 681,831 um of wire
=================  ===============================================================

Reset repair
------------

``s_axis_tready`` came from the input stage's ``ready`` flop, which
``compute_reset`` resets, so the port fell one edge after the logic behind it
had entered reset, and the word taken at that edge was dropped. It now comes
from a flop in ``ftb_reset_control`` loaded from the next value of
``compute_reset``. The input stage keeps its own ``ready`` for its timing.

The bench's ``compute_reset`` test checks the edges exactly and adds
``rst_n`` pulses of 1, 3 and 40 ``clk`` periods with the input streaming and
an output word held. On the RTL before the change (4aba0b6) it failed with
17 errors, among them::

    ERROR: s_axis_tready fell at clk edge 4 after rst_n fell, expected edge 3
    ERROR: an input word was taken at clk edge 4 after rst_n fell, at which a compute reset withdrew the output word

and on the new RTL every pulse printed::

    s_axis_tready fell at clk edge 3 after rst_n fell and rose at edge 35 after it rose, the output word was withdrawn at edge 4, s_axis_tready before that edge 0, input words taken at it 0

In the sign-off run the bench passed 16 of 16 items, the runs on the
synthesized and final netlists 24 of 24, coverage 3 of 3, and mutants 28 of
30 and 17 of 20, the survivors being those the verification document lists.

Slew split
----------

Release 1.3 failed on 57 register-file inputs over 320 ps. At global
routing the same kind of net read about 220 ps in this build, just under the
repair's 30% margin (``u_back/a_lane_select[2]``, an INVx2 with 34 loads
over 50 um, 219.3 ps at SS), so the estimate let them through, not the
repair. The hold stage now reads the extracted routed block with the limit
lowered to 250 ps and splits the loads of each net over it into groups of at
most 12, each behind a BUFx4f at the group's centre. In this build the routed
block had no pin over 320 ps, and 12 nets over 250 ps::

    hold: slew split u_back/u_regfile/net7266, 85 loads in 8 groups
    hold: slew split u_front/u_weights/net5257, 128 loads in 16 groups
    hold: 12 nets over 250 ps split behind 34 buffers of BUFx4f_ASAP7_75t_L, setup 15.7 ps at slow

The final block's worst slew is 253.1 ps at SS, on ``u_back/u_fill/_05950_/A``.

Hold and setup
--------------

The hold stage padded 199 endpoints, 100 scan inputs and 99 D pins, with
199 BUFx2 (14.5 um2), and left none below 10 ps before the second route::

    hold: round 0, 194 endpoints below 10 ps, 194 padded with 194 buffers, 0 left, hold 21.1 ps at slow, 15.1 at typical, 8.4 at fast, setup 15.7 ps at slow
    hold: 199 buffers of BUFx2_ASAP7_75t_L, 14.51 um2, electrical misses 0 before and 0 after

The extracted routed block read setup +15.7 ps at SS, on a path from a fill
register in ``u_back/u_fill`` to the write buffer whose capture clock arrives
62 ps before its launch clock. With the old ECO margin of 5 ps, no cell of
that path would have been swapped and the block would have missed the +20 ps
goal. The skew trim of the ECO stage took ``clk`` from 50.2 ps to 33.5 ps
at SS with 661 clock cells, and setup rose to +31.2 ps with it, so the
setup swap, now at 30 ps, found no path to change.

===================  ===========  ===========
Figure               Release 1.3  Release 1.4
===================  ===========  ===========
Setup at SS          +38.0 ps     +31.2 ps
Hold at FF           +8.1 ps      +8.2 ps
Hold at TT           +12.9 ps     +13.9 ps
Worst data slew, SS  362.2 ps     253.1 ps
Clock slew at TT     not kept     34.8 ps
Port skew            not kept     13.0 ps
Power                88.9 mW      89.0 mW
Placed cells         70,970       71,982
Cell area            9,654 um2    9,744 um2
===================  ===========  ===========

Own checks
----------

``make final_checks`` and ``make view_check`` passed on the final database:
four-state, fill latency (10 to 11 cycles), register-file read, the scan
flush of 9,155 scan flops with all 16 chain ends free of crossing registers,
synchronizer first stages and spares, the spare check, check_floorplan 37 of
37, SLVT 1.16% (832 of 71,982 cells), and every timing model within 0.8 ps
of flat timing (``scan_out[3]`` at FF). The clock tree check read:

=======  ================================  =========
Corner   ``clk``, registers and SRAMs      ``hclk``
=======  ================================  =========
SS       33.5 ps                           21.2 ps
TT       31.1 ps                           15.4 ps
FF       30.2 ps                           13.7 ps
=======  ================================  =========

The spares and their ties take 172.6 uW of the 57.0 mW that the sign-off's
power table lists by instance (``scripts/spare_share.py``).

Open
----

- No confirmation build was made, and the build took three commands in one
  checkout.
- The hold stage routes the whole block again, not only the touched nets.
- The hold of the hops at moved chain ends was not listed on its own.
- The register-file read ports stay at 3 against 4 (``signoff/pending``).
