Clock skew at every corner
==========================

The 35 ps skew budget comes from the hold budget of the shortest paths at FF
(specification, Clock tree). Up to release 1.1, ``make clock_tree`` measured
skew at SS only, and the ECO's skew trim judged SS only, while it mixes SLVT
and LVT cells in the tree, whose delays do not scale alike across corners.

Release 1.1 at each corner
--------------------------

The final database of release 1.1 and its SPEF were read with one corner's
libraries a session, since with several corners loaded OpenSTA's latest
arrival at a pin is always the slow one. Arrivals are late, at the clock
pins of the registers and, for ``clk``, of the SRAMs.

======  =================  ===========================  ====================  =============  ====================
Corner  ``clk`` skew       ``clk`` registers, min-max   ``clk`` SRAMs         ``hclk`` skew  ``hclk`` registers
======  =================  ===========================  ====================  =============  ====================
SS      33.5 ps            388.9-411.7 ps, mean 404.9   378.3-407.5 ps        24.3 ps        190.5-214.8 ps
TT      30.6 ps            285.9-307.9 ps, mean 297.8   277.3-300.4 ps        21.6 ps        137.1-158.8 ps
FF      29.5 ps            225.3-249.3 ps, mean 237.0   219.8-239.7 ps        20.1 ps        106.7-126.8 ps
======  =================  ===========================  ====================  =============  ====================

Every corner was within the budget. Before the trim (the filled database
with its SPEF) ``clk`` read 51.4 ps at SS, 37.8 ps at TT and 33.4 ps at FF,
so TT was over the budget too. The corners do not scale alike: the
register spread alone is 22.9 ps at SS and 24.0 ps at FF. At FF the skew is
set by the latest register (249.3 ps) against the earliest SRAM (219.8 ps).

Changes
-------

``make clock_tree`` runs ``scripts/clock_tree.tcl`` once for each of SS, TT
and FF (``CLOCK_CORNER``), each in a session of its own, and fails when any
corner is over 35 ps. Its SS figures are line for line those of the earlier
script.

The skew trim in ``flow/eco.tcl`` reads every sink's late arrival at SS, TT
and FF from the paths at the pin, since the pin's own late arrival property
is the slowest over the loaded corners. A sink counts as late when it is late
at any corner against that corner's earliest sink, and a cell keeps its
flavour when a sink below it is near the earliest sink at any corner. A round
is undone when it widens a corner's skew to more than 33.5 ps (35 ps less
the guard) or lowers hold at FF or TT below both its earlier value and the
10 ps margin.

A first version undid any round that widened any corner at all. It undid
round 2 on "skew 29.5 ps at fast against 29.5" (a fraction of a picosecond)
and left SS at 43.5 ps, so a corner within the target may now widen slightly.

Trials
------

The ECO and final stages of the new flow ran on the filled database of
release 1.1. Their DEFs are identical to the release's, and so are the 735
clock cells in SLVT::

    eco: clk round 0, ... skew 51.4 ps at slow, 37.8 ps at typical, 33.4 ps at fast
    eco: clk round 2, ... skew 43.5 ps at slow, 33.2 ps at typical, 29.5 ps at fast
    eco: clk round 5, ... skew 33.5 ps at slow, 30.6 ps at typical, 29.5 ps at fast
    eco: clk skew 33.5 ps at slow, 30.6 ps at typical, 29.5 ps at fast after the trim, hold 3.8 ps at fast, 10.4 ps at typical

A second trial with a 30 ps limit let the TT and FF sinks drive the
selection (FF from 33.4 to 27.4 ps), undid round 4 on hold ("hold 4.5 ps at
fast against 5.8, hold 7.9 ps at typical against 10.4"), and ended at 35.3
ps at SS with 1,189 cells. The new undo rule on skew has not fired in any
trial.

The check was seen to fail on a lower limit: ``make clock_tree
CLOCK_SKEW_LIMIT_PS=30`` on release 1.1 gave ``FAIL clock_tree clk skew 33.5
ps ... at SS`` and ``... 30.6 ps ... at TT``, passed FF at 29.5 ps, and
exited with status 2. An unknown ``CLOCK_CORNER`` fails the check too.

The SRAM views are typical only, so the SRAMs' own timing at SS and FF is an
estimate. Their clock pin arrivals run through standard cells and are
computed at each corner.
