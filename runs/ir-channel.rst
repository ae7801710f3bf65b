Supply straps in the bank channels
==================================

Release 1.1 passed the locked 3% drop limit, but on VDD it stood over the
block's 1.5% share (integration notes, Static IR drop). The sign-off's drop
analysis (``signoff/full/ir/VDD.voltage.csv``) put the worst cell pin in the
channel between buffer banks 2 and 3::

    clkbuf_macro_3_2  M1  76.7880  137.9700  0.688064
    clkbuf_macro_2_2  M1  76.7880  137.9700  0.688064

That is 11.9 mV, or 1.71% of 0.7 V. VSS reached 1.01%.

Cause
-----

A map of the worst drop in 5 um tiles showed 4 to 6 mV in every bank channel
except the east half of the one between banks 2 and 3, which rose to 9 and
12 mV at y = 135 to 140 um. Nothing else on the die passed 7 mV.

The channel runs from x = 65.24 to 79.24 um. Its M1 and M2 rails stop at the
2 um macro halos, so they span x = 67.28 to 77.22 um, and they reach the mesh
only through M5 straps with via stacks down to M2. Three core VDD straps
cross the channel, at x = 66.37, 71.77 and 77.17 um (5.4 um pitch). The
first lies inside the halo, off the rails. The third lies over the last
0.1 um of the rails, where the via stacks do not fit, and it has stacks on
31 of the 156 VDD rails in the channel. Only the strap at 71.77 um has a
stack on every rail, so the east half of the channel was fed through up to
5.4 um of 18 nm rail. The hot spot's rail has no stack at 77.17 um, and its
nearest stack is 5.0 um away.

Five BUFx8 stages of the SRAM clock feeds stand in one column at x =
76.46 um, at the east end of those rails (``clkbuf_macro_0_2``, ``1_2``,
``2_1``, ``2_2`` and ``3_2``). The last stages of banks 2 and 3 share the
rail at y = 137.97 um. At 20 uW each they are among the ten standard cells
with the most power in the block.

The other channels differ only in where the 5.4 um strap pitch falls. In
each of the other three buffer bank channels two VDD straps have a stack on
every one of the 156 rails (x = 23.17 and 28.57, 114.97 and 120.37, 163.57
and 168.97 um).

Fix
---

``flow/pdn.tcl`` now adds M5 pairs of its own in every channel between two
macros. It takes the core pairs that lie whole over the rails, with a strap
width of rail beyond them, and from the west end adds a pair wherever a
point of the rails would lie more than 2.7 um (half the core pitch,
``CHANNEL_STRAP_REACH_UM``) from one. A new pair keeps 0.3 um from every core
pair. pdngen builds the added pairs with the core grid, so they get the same
via stacks to the rails and the same vias to M6. On this floorplan the stage
prints::

    pdn: channel 17.800 to 31.800 um, core pairs over whole rails at 23.076 28.476, added at none
    pdn: channel 65.240 to 79.240 um, core pairs over whole rails at 71.676, added at 69.940 76.464
    pdn: channel 112.680 to 126.680 um, core pairs over whole rails at 120.276, added at 117.380 124.404
    pdn: channel 160.120 to 174.120 um, core pairs over whole rails at 163.476 168.876, added at 171.844
    pdn: channel 34.330 to 48.330 um, core pairs over whole rails at 39.276 44.676, added at none
    pdn: 5 channel pairs added

The feed stages were left where the tree stage puts them, since the straps
alone remove the hot spot.

Attempts
--------

The first version took 2.5 um as the reach. Core pairs 5.4 um apart then
leave 0.4 um bare between them, so it added a pair beside nearly every core
pair (14 pairs, two of them 0.6 um from a core pair). It was dropped without
a drop analysis. The second used 2.7 um but placed a new pair whenever a
core pair missed the channel's end by less than the room that a new pair
needs, and added one 0.6 um from the core pair at 23.08 um. The rule now
counts such a core pair as reaching the end.

The estimate below ran before the rebuild. The final database of release
1.1 had its grid torn down and rebuilt by the new ``flow/pdn.tcl``, and the
sign-off's drop script ran on it with the sign-off's own cell powers and
sources. A rebuild by the old script was run the same way as a control.
Signal wires overlap some new straps in that database, which the drop
analysis does not see, so the estimate says nothing about DRC.

=========================================  ===============  ==================================
Grid on the release 1.1 layout             Worst VDD drop   Worst cell
=========================================  ===============  ==================================
sign-off of release 1.1                    11.9 mV, 1.71%   ``clkbuf_macro_3_2``
old ``flow/pdn.tcl``, rebuilt (control)    11.94 mV, 1.71%  ``clkbuf_macro_3_2``
new ``flow/pdn.tcl``, rebuilt              7.24 mV, 1.03%   ``clkbuf_leaf_9_u_front/u_weights/stage_clk``
=========================================  ===============  ==================================

After the fix the channel between banks 2 and 3 has full stacks on every
rail at x = 70.04, 71.77 and 76.56 um.

Release 1.2
-----------

Release 1.2 was built with the fix (release-1.2.rst). Its sign-off put the
worst drop of both rails beside the clock root of ``u_weights``, east of
weight bank 1, and nothing in the bank channels near it:

==========  ==============================  ===============================
Rail        Release 1.1                     Release 1.2
==========  ==============================  ===============================
VDD         11.9 mV, 1.71%                  8.47 mV, 1.21%
VSS         7.1 mV, 1.01%                   7.75 mV, 1.11%
==========  ==============================  ===============================

Both rails are within the block's 1.5% share. The drop on VSS rose with the
new placement at the ``u_weights`` clock root, not in a channel. Global
routing of the release had no overflow, with the same usage per layer as
the trial that preceded it (M5 at 18.05%), and detailed routing ended with
no violation.
