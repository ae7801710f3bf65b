Release 1.0
===========

Release 1.0 is the block built from a clean clone of commit 4b57d3e, with
a new, empty build folder, by ``make signoff``: synthesis to GDS, the views,
the whole sign-off run with ``--record`` and the project's own checks on the
final database. The flow of that commit has the register moves of the tree
stage and the slew repair of the ECO (spill-layout.rst), and its global
routing is the one without resistance-aware layers.

Two things were done by hand during the build. After detailed routing,
``make signoff`` was started again with ``SIGNOFF_JOBS=4``, because a second
layout was being routed on the machine and twelve sign-off jobs beside it
would not have fitted in memory. The stages already built were kept, since
their inputs had not changed. Before the sign-off step, ``signoff/pending``
was replaced by that of commit 0cf7a46: the ECO had left no data pin over
its slew limit, so the data-slew row had to go, and the clock-slew row now
names the four pins still over. The other files of the checkout were those
of 4b57d3e.

Build
-----

=================  ===============================================================
Stage              Result
=================  ===============================================================
Synthesis          55,679 cells
Placement          setup -65.6 ps with ideal clocks, 55% of the core
Tree stage         73 registers moved to a nearer leaf, setup +20.0 ps, hold +0.1 ps
Global route       no overflow, setup -3.8 ps, hold +9.6 ps
Detailed route     0 violations after 8 iterations (27,454 after the first)
Extracted          setup +4.1 ps
ECO                13 cells to SLVT for setup, 2 drivers to SLVT for slew
Final              72,972 placed cells, 9,786 um2 of cells, 57.9% of the core
=================  ===============================================================

The flow's own hold figure after the ECO (-9.1 ps at FF) differs from the
sign-off's and was not used. The four clock pins that the ECO could not bring under the
limit are registers of the detector's requantization gate, up to 26 um from
a leaf buffer that has no nearer neighbour below the same gate::

    eco: slew round 1, 4 pins over their limit, 0 drivers to SLVT
    eco: still over its limit, u_front/u_detector/_2195_/CLK

Sign-off
--------

The whole run ended::

    SIGNOFF FAIL corydalis_ftb (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.002047 ns (at least 0), scan_in[2] to u_fabric/u_compute/_1459_/SI; 6 of 19312 endpoints miss, by 0.008548 ns in all
    fail hold/func/TT: -0.000712 ns (at least 0), u_back/u_sequencer/_6243_/QN to u_back/u_write_buffer/_2852_/SI; 1 of 19312 endpoints miss, by 0.000712 ns in all
    fail slew/func/TT: 68.283 ps (at most 60), u_front/u_detector/_2195_/CLK; 4 of 9018 pins over [open]

The same misses stand in mode ``shift``. Every other check passed:

============================  ==========================================================
Figure                        Value
============================  ==========================================================
Setup slack, SS               +8.2 ps (TT +162.7 ps, FF +218.5 ps)
Hold slack                    -2.0 ps at FF on 6 endpoints, -0.7 ps at TT on 1, +5.3 ps at SS
Clock slew at TT              68.3 ps on 4 of 9,018 register clock pins
Port skew                     24.9 ps
Static IR drop                1.69% on VDD (11.8 mV), 0.96% on VSS
Power on the workload         89.3 mW, 62.3 mW of it in the SRAMs
DRC                           0 violations (66,250 markers in 18 stock rules, not judged)
LVS                           pass, 0 shorts, 0 of 73,748 nets open
Bench, RTL and both netlists  16 of 16 runs on the RTL, 24 of 24 on the netlists
Coverage                      100% of lines, 99.8% of branches
Mutants                       28 of 30, and 17 of 20 in control logic
Register match, equivalence   pass
Output words per 8,192        1,280, no tree conflict stall
============================  ==========================================================

The six hold misses at FF are scan paths, and five of them start at the
``scan_in`` ports. The flow's own timing disagrees with the sign-off on
them. Read in a session of the flow's setup with the final database, its
SPEF and the flow's constraints, hold at FF is +2.5 ps, and the worst hold
path from ``scan_in[2]`` ends at ``u_back/u_sequencer/_5429_/SI`` with
+19.3 ps, although the database connects ``scan_in[2]`` through five
buffers to ``u_fabric/u_compute/_1459_/SI``, the endpoint of the sign-off's
-2.0 ps. The registers that the two take as the port reference are 0.2 ps
apart, so the reference does not explain it. The cause is not yet traced,
and until it is, the flow's hold repair cannot be trusted on these ports.

Own checks
----------

``make final_checks`` on the final database::

    PASS four_state hrdata: 4 reads returned known data, ID 0x46544231
    PASS fill_latency cycles: 10 to 11 from quad 7 at the port to the write (limit 11)
    PASS regfile_read select to operand: 288 setup and hold checks single-cycle with no exception, worst setup slack 346.6 ps
    PASS scan_flush stitching: all 9018 scan flops on the eight chains
    FAIL scan_flush chain 2: out after 1207 cycles (counted 1208), not inverted (counted not inverted), 0 bits wrong
    FAIL clock_tree clk skew 135.4 ps over 8462 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 24.2 ps over 566 registers at SS, limit 35.0 ps
    check_floorplan: 37 passed, 0 failed
    count_slvt: PASS, 0.52% of cells are SLVT, limit 25%

Chain 2 delivers its pattern one cycle early, as if one of its registers
were passed through in the same cycle. Its head, ``u_fabric/u_compute/_1459_``,
is the endpoint of the worst hold miss above, which is the likely cause. The
other seven chains shift correctly. The registers of ``clk`` span 485.3 to 546.5 ps at SS and
its SRAMs 411.1 to 457.7 ps.

Views
-----

``make views`` wrote every view into ``build/views/``: the GDS, the abstract
LEF, Liberty at SS, TT and FF, the netlist with and without physical cells,
the SPEF of each corner and the SDC of ``func`` and ``shift``. The views were
built but not read back into a parent in this release.

Open
----

The release is not signed off. Its open items, with their figures, are in
``signoff/pending`` and the README: the hold misses on scan paths, the clock
slew on four detector pins, the scan flush of chain 2, the clock skew of
``clk``, the drop on VDD against the block's 1.5% share and the three
register-file read ports. The flow has since changed
its global routing (spill-layout.rst), and the next release is to be built
from it.

The floorplan script's own check that the buffer-bank row ends west of the
keep-out subtracts one bank channel too many (it takes the row's end as
176.84 um where the row ends at 190.84 um), so it would let an overlap of
up to 14 um pass. The row ends 20.4 um west of the keep-out, so this build
is not affected, and the check is not yet mended.
