Release 1.3
===========

Release 1.3 is release 1.2's RTL in a new layout with three changes: 714
spare cells for a later metal-only change, no crossing register at a scan
chain end, and a hold repair on the extracted routed block. The RTL, the
floorplan and the global-route hold margin are those of release 1.2.

Release 1.3 is not signed off. Its build ended::

    SIGNOFF FAIL corydalis_ftb (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with hold +8.1 ps at FF, +12.9 ps at TT and +20.8 ps at SS, setup +38.0 ps at
SS, and both goals met (``goals`` 6 of 6). The one failure is 50 to 57 pins
over the 320 ps slew limit, every one an A1 input in ``u_back/u_regfile``
(worst ``u_back/u_regfile/_5417_/A1``, 362.2 ps at SS, 393.1 ps at FF). The
flavour ECO's slew rounds swapped one driver to SLVT and left 57 pins over
(``eco: slew round 1, 57 pins over their limit, 0 drivers to SLVT``); the
routed, extracted block before the hold stage already had them. Release 1.2
had none, so the miss comes with the new placement of the register file
beside the spare clusters. A repair needs a resized or buffered driver and a
new route, which did not fit in this build, and no fix was tried. Release
1.2 stays the release to take.

Build
-----

``make signoff`` ran in a clean clone of commit 1271077 with an empty build
folder and stopped at the end of global routing (DPL-0033, section Spare
cells). The checkout was then fast-forwarded to 2884aa0, which also holds
89c249e (the hold stage moved ahead of fill), and ``make signoff`` was run
again in the same checkout. Synthesis, floorplan, placement and the tree
stage were not rebuilt, since their inputs were unchanged. This is a step by
hand, so the build does not meet the rule of one clean run, and no
confirmation build was made. The second run took 3 h 11 min.

=================  ===============================================================
Stage              Result
=================  ===============================================================
Placement          714 spares in 34 clusters, setup -62.6 ps with ideal clocks
Tree stage         setup +23.0 ps, hold +6.9 ps, 9,580 um2 of cells
Global route       no overflow, ``clk`` registers 417.4 to 445.2 ps at SS,
                   setup +20.4 ps, hold +10.0 ps, 9,803 um2
Detailed route     0 violations after 5 iterations (22,542 after the first), 58 min
Extracted          setup +34.4 ps, hold 0.0 ps at FF, 7.9 ps at TT
Hold stage         141 buffers at 135 endpoints, 10.3 um2, then the block routed
                   again from its guides, 0 violations
ECO                867 clock cells to SLVT for skew, 1 driver for slew
Final              70,970 placed cells, 9,654 um2 of cells, 669,350 um of wire
=================  ===============================================================

Spare cells
-----------

``flow/spares.tcl`` runs after the first global placement and makes the 34
clusters of ``SPARE_CLUSTERS``, 21 spares and a tie cell each. Each cluster's
spare flops follow the registers within 20 um of its centre, which gave nine
``hclk`` spare flops in the five clusters along the fabric::

    spares: spare_c00 at 41.0 12.0 um, 22 cells, 2 flops on hclk, 143 clk and 137 hclk registers within 20 um
    spares: spare_c01 at 95.0 12.0 um, 22 cells, 2 flops on hclk, 299 clk and 225 hclk registers within 20 um
    spares: spare_c13 at 195.0 82.0 um, 22 cells, 0 flops on hclk, 485 clk and 0 hclk registers within 20 um
    spares: 714 spare cells in 34 clusters, 9 flops on hclk

The first set of centres put clusters 6 and 13 on the east edge at 243 um,
where no standard cell was nearer to them than to another cluster, and left
the sequencer cells below the keep-out 39.4 um from the nearest centre. The
two clusters moved to 222:118 and 195:82, and the largest distance fell to
37.8 um at placement. The first placement also showed that
``global_connect`` skips a dont_touch cell, so 612 logic spares and ties had
no supply. ``flow/spares.tcl`` now connects their supply pins itself, and the
spare check has a supply rule, which failed on that database
(``FAIL spare_check supply: spare_c00_tie/VDD on nothing, not VDD``).

The first build stopped at the end of global routing::

    spare_c27_sdfhx1_1 (SDFHx1_ASAP7_75t_L) overlaps spare_c27_sdfhx1_0 (SDFHx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Timing repair had resized a spare flop in place, and the FIRM flop could not
be legalized. From global routing on, the spare flops are placed as ordinary
cells (commit 2884aa0), while the logic spares and ties stay FIRM and
dont_touch.

With their clock pins on the root nets, the tied D pins kept their setup and
hold checks and no endpoint was unconstrained. The sign-off's early run on the
placed database of a trial (the same spares) passed ``constrained`` with 19 of
19 items.

``make spare_check`` failed as it should on two bad inputs. On release 1.2's
final database, which has no spares::

    FAIL spare_check present: spare_c00_tie missing; spare_c00_sdfhx1_0 missing; ...; 728 more, 748 in all

and on a copy of the trial's placed database with one tied input opened and
one logic spare output driving a load of the output stage::

    FAIL spare_check tied inputs: spare_c05_nand2x1_0/A unconnected
    FAIL spare_check outputs: spare_c05_and2x2_0/Y on spare_c05_and2x2_0_y drives u_back/u_output/_0951_/A

On the final database ``make spare_check`` passed every rule::

    PASS spare_check present: 714 spares and 34 ties in 34 clusters
    PASS spare_check placement: 748 cells within 4 um of their cluster centres
    PASS spare_check outputs: 578 logic spares unloaded, 136 flop outputs to one scan input each
    PASS spare_check reach: 20 units within 40 um of a cluster centre, largest 37.8 um

The spares and ties are 748 of the 70,970 placed cells (1.05%) and 103.6 um2
of the 9,654 um2 of cells (1.07%). In the sign-off's power table
(``power/instances.tsv``, summed over ``spare_*`` by
``scripts/spare_share.py``) they take 172.6 uW, almost all of it the clock
pins of the 136 spare flops, 0.30% of the 56.9 mW of the cells listed and
0.19% of the block's 88.9 mW.

Chain ends
----------

The stitch and the reorder by clock leaf both keep crossing registers,
synchronizer first stages and spare flops off the first and last place of
every chain. The crossing registers are found by structure, from the D pin
back through logic to a register of the other clock and from the output
forward to a register, clock gate enable or SRAM input of the other clock.
Release 1.2's netlist has 1,004 of them (500 in the bank, 500 in the compute
side of the fabric and 4 in the reset unit)::

    scan: 1004 crossing registers
    scan: chain 7 on hclk, 575 registers, 2 ends moved
    scan: chain 7 of 575 registers reordered by leaf, leaf changes 360 before and 62 after, 1 ends moved

The stitch moved an end on five chains, and after the tree the reorder moved
one end of chain 7 again, so a rule at the stitch alone would not have held.

The scan flush now checks the chain ends on the database it is given. On
release 1.2's final database it fails on five ends of four chains, the end
of chain 7 that the crossing search named after ``scan_out[7]`` among them::

    FAIL scan_flush chain ends: chain 0 on clk starts or ends on u_fabric/u_compute/_1255_, a crossing register
    FAIL scan_flush chain ends: chain 2 on clk starts or ends on u_fabric/u_compute/_1459_, a crossing register
    FAIL scan_flush chain ends: chain 3 on clk starts or ends on u_fabric/u_compute/_1451_, a crossing register
    FAIL scan_flush chain ends: chain 7 on hclk starts or ends on u_fabric/u_bank/_2726_, a crossing register
    FAIL scan_flush chain ends: chain 7 on hclk starts or ends on u_fabric/u_bank/_2606_, a crossing register

The stitch's own stop was tried on a chain of ten staged data registers of
the bank, every one a crossing register::

    [ERROR FLW-0015] chain 7 on hclk has no two registers that may start and end it: each is a crossing register, a synchroniser's first stage or a spare

The crossing entry named after ``scan_out[7]`` is gone from the sign-off
configuration. On the trial's tree-stage database the sign-off's crossings
passed 5 of 5 items with no entry naming a scan port (``rst_n`` keeps its
entry), and equivalence passed 6 of 6.

On release 1.3's final database the sign-off's crossings passed 5 of 5
items with no entry naming a scan port, and the scan flush passed with the
new chain lengths (1,225 or 1,226 registers on chains 0 to 6, 575 on chain
7, 9,154 in all)::

    PASS scan_flush stitching: all 9154 scan flops on the 8 chains
    PASS scan_flush chain ends: the 16 ends of the 8 chains are free of the 1004 crossing registers, synchroniser first stages and spares

The hold of the hops next to the moved ends was not listed separately. Each
such hop is among the endpoints of the hold figures below, whose worst is
+8.1 ps at FF.

Hold repair
-----------

Release 1.2 ended at +0.8 ps of hold at FF. Its endpoints below 40 ps at FF
were compared between the global-route estimate and the extracted block
(``5_1_grt`` and ``6_final`` of release 1.2, 12,065 endpoints in both, by
``scripts/hold_ends.tcl`` and ``scripts/hold_loss.py``):

=====================  =======  =======  =======  ========
Loss of hold slack     Median   95%      99%      Largest
=====================  =======  =======  =======  ========
All endpoints          0.64 ps  4.46 ps  8.49 ps  19.14 ps
Scan inputs (8,925)    0.55 ps  1.98 ps  4.34 ps  12.08 ps
D pins (2,327)         1.29 ps  5.47 ps  7.97 ps  17.25 ps
=====================  =======  =======  =======  ========

The loss is small for most endpoints and large for a few, so the
global-route margin was not raised. 165 endpoints had less than 10 ps once
extracted, but 1,440 had less than 16 ps at global route and 6,482 less than
20 ps, so a margin sized to the largest loss would pad about 40 times as
many pins, and with one setting for the tree, global route and the skew
trim it would pad every stage. ``HOLD_MARGIN_PS`` stays at 10 ps and hold is
repaired a second time on extracted parasitics.

The hold stage (``flow/hold.tcl``, ``5_2_route`` to ``5_2_hold``) reads the
routed block's extraction at SS, TT and FF, pads every pin below
``HOLD_ECO_MARGIN_PS`` (10 ps) at any corner with ``BUFx2`` delay buffers at
the pin, as many as the pin's setup slack at SS allows above 25 ps, retimes,
and repeats up to three rounds. The new buffers are legalized with every other
cell locked. A new net between buffer and pin has no extracted parasitics
during the repair, which reads a few long nets optimistically: on a trial,
three port registers of the input stage lost 20.3 ps of wire delay in the
reading when a buffer joined their net, and took two or three buffers.

The router takes every net again from its guides, whatever is changed.
On a trial on release 1.2's flavour-swapped and filled block, with only the
165 touched nets cleared, detailed routing assigned all 632,000 wire pieces
again, and after two passes (37 minutes) 1,654 faults were left, 1,147 of them
M1 spacing and 482 M2 spacing, which the second pass did not reduce. A
routing of the unchanged block showed the same full track assignment. The
stage therefore clears every signal wire, keeps the guides, and routes the
block again as the routing stage does. It runs ahead of fill, so that the
skew trim and the flavour ECO act on the final wiring. This falls short of
routing only the touched nets, and costs a second detailed route. The splice
of separately routed nets into the DEF, which holds every other wire, was not
tried.

On release 1.2's routed block the stage, run up to the router, printed::

    hold: round 0, 205 endpoints below 10 ps, 205 padded with 206 buffers, 0 left, hold 25.5 ps at slow, 10.1 at typical, -0.5 at fast, setup 34.7 ps at slow
    hold: round 1, 2 endpoints below 10 ps, 2 padded with 3 buffers, 0 left, hold 25.5 ps at slow, 15.4 at typical, 10.0 at fast, setup 34.7 ps at slow
    hold: scan         87 endpoints,   88 buffers,    6.42 um2, 0 left
    hold: functional  119 endpoints,  121 buffers,    8.82 um2, 0 left
    hold: 209 buffers of BUFx2_ASAP7_75t_L, 15.24 um2, electrical misses 0 before and 0 after
    hold: 209 buffers legalised, moved at most 1.05 um

On release 1.3's routed block the stage printed::

    hold: round 0, 135 endpoints below 10 ps, 135 padded with 135 buffers, 0 left, hold 24.7 ps at slow, 15.3 at typical, 5.6 at fast, setup 34.4 ps at slow
    hold: round 1, 6 endpoints below 10 ps, 6 padded with 6 buffers, 0 left, hold 24.7 ps at slow, 15.3 at typical, 10.0 at fast, setup 34.4 ps at slow
    hold: 141 buffers of BUFx2_ASAP7_75t_L, 10.28 um2, electrical misses 47 before and 47 after

No SRAM pin was short. The second detailed route took 5 iterations to 0
violations. Against the sign-off's figures (``scripts/hold_classes.py``):

==========  =========  =======  =============  =============  ==============  ===============
Class       Endpoints  Buffers  Hold FF        Hold TT        Setup SS        Setup given up
                                before, after  before, after  before, after   at most
==========  =========  =======  =============  =============  ==============  ===============
Scan SI     65         65       +3.5, +13.6    +7.9, +21.0    +717.9, +682.3  58.3 ps
D pins      70         76       0.0, +16.6     +8.9, +29.3    +209.6, +173.1  60.2 ps
==========  =========  =======  =============  =============  ==============  ===============

The stage's table of endpoints is kept as runs/release-1.3-hold-paths.tsv
(written by ``flow/hold.tcl``).

The worst hold of the block is +8.1 ps at FF after the skew trim, on a path
that the stage did not pad, since it had more than 10 ps before the trim.
Setup at SS rose from +32.5 ps on release 1.2 to +38.0 ps, and ``clk`` skew
is 33.5, 28.0 and 25.9 ps at SS, TT and FF (``hclk`` 30.4, 27.1 and 25.0 ps).
The total wire changed from 669,572 um after the first route to 669,350 um
after the second. The setup given up on the padded paths is their own, on
paths with over 170 ps to spare.

Own checks
----------

``make final_checks`` and ``make view_check`` passed on the final database:
four-state, fill latency, register-file read, scan flush, clock tree at SS,
TT and FF, the spare check, check_floorplan 37 of 37, SLVT 1.48%, and every
timing model within 0.7 ps of flat timing.

Open
----

- Slew: 57 register-file inputs over 320 ps, so the sign-off fails.
- The build needed a restart in its checkout, and no confirmation build was made.
- The hold stage routes the whole block again, not only the touched nets.
- The hold of the hops at moved chain ends was not listed on its own.
