First placements of the RTL
===========================

The flow took each landing of the RTL through synthesis, floorplan, power
grid, global and detailed placement, timed at SS and FF with 5% derates, the
specification's uncertainty and ideal clocks. Scan flops and clock gates were
in, and chains were stitched. LVT only, so no SLVT cell was used.

The first placement missed setup by 794 ps. Its worst paths ran from a fill
register through the fill's bank claim logic and the sequencer's arbitration
into a buffer-bank register, about 26 levels in one cycle::

    u_back/u_fill           u_back/u_buffer       -794.5   96  u_back/u_fill/_9871_/QN -> u_back/u_buffer/_11913_/D
    u_back/u_fill           u_back/u_sequencer    -788.7   61  u_back/u_fill/_9871_/QN -> u_back/u_sequencer/_4999_/D

The RTL then moved the claim earlier (``power_early``). The second placement
missed by 200 ps on the path from a detector register through the same fill
and sequencer logic, and the third by 67 ps at global placement.

A global route of the second placement ended with no overflow at 27.5% usage,
but took 8.5 minutes of extra iterations. Its first pass overflowed mostly in
horizontal edges over the buffer banks (y 100 to 160 um), on
``u_back/slot_word`` and ``u_back/read_data``. The tree engine's register
file, butterflies and write buffer had drifted east toward the output stage,
so the 512 write-data wires to all eight banks and the 1,024 read-data wires
crossed the bank row on M6 over the macros. A fence that holds the engine
under the two middle channels was tried and stopped in global placement::

    [INFO GPL-0015] Region area:                  1896.960 um^2
    [ERROR GPL-0301] Utilization 752.919 % exceeds 100%.

with 1,138 um2 of engine cells, as an inclusive and as an exclusive region.
It was taken out again and remains open.

The next run showed that the flow's own endpoint check counts the first stage
of the ``rst_n`` synchronizer as unconstrained, although its bound times it::

    Warning: There is 1 unconstrained endpoint.
      u_fabric/u_reset/u_rst_sync/_4_/D

The flow now gives ``rst_n`` a zero delay on ``clk`` in its own reading of the
constraints. That run missed by 40 ps, and only on paths from ``scan_en`` into
the SE pins, timed at the functional period with half of it taken by the port
budget. Functional mode holds ``scan_en`` by case analysis and scan shift runs
at 10 ns, so the flow now times the test controls as arriving with the clock
edge. The fourth run met setup at SS with ideal clocks, and its global route
took 2.2 minutes with no overflow.

=====================  =========  =========  =========  =========
Figure                 First      Second     Third      Fourth
=====================  =========  =========  =========  =========
Cells after placement  60,434     58,709                58,420
Setup WNS, SS (ps)     -794.5     -199.9     -39.8      +13.9
Setup TNS, SS (ns)     -104.1     -18.2      -8.3       0
Hold WNS, FF (ps)      -2.9       -11.8      -3.0       -9.3
Global route overflow  0          0          not run    0
Global route usage     25.4%      27.5%                 24.4%
=====================  =========  =========  =========  =========

Not run: clock tree, routing, extraction, sign-off timing. Hold is with ideal
clocks and before any hold repair.
