Release 1.1
===========

Release 1.1 is the block built by ``make signoff`` in a clean clone with a
new, empty build folder. It is signed off, and the project's own checks pass
on its final database.

The clone was made of commit 32b32c1. While its detailed route ran, the clone
was fast-forwarded to commit 0c6ca15, which adds the clock skew trim to the
ECO stage (skew-trim.rst) and changes nothing that an earlier stage reads.
Every stage up to the extracted, filled block therefore had the same inputs
under both commits. The running ``make`` had read the settings of 32b32c1, so
the ECO stage stopped on the new setting it lacked::

    Error: eco.tcl, 115 can't read "::env(ECO_SKEW_ROUNDS)": no such variable

``make signoff`` was then started again in the same checkout, now at
0c6ca15. It kept the stages already built and ran the ECO, the final
stage, the GDS, the views, the whole sign-off run with ``--record`` and the
own checks. No file was edited by hand.

A second build, with no step by hand, confirmed the release. ``make
signoff`` ran once in a new clean clone of commit 76e26e6 with a new, empty
build folder, and ended with the same verdict and every own check passing.
Its final DEF equals that of the first build line for line (the GDS differs
only in its time stamp), and the figures that its ``--record`` run wrote equal
those in signoff.csv. Commit 76e26e6 carries the same flow as 0c6ca15 with
comments reworded, and the rewritten views and check scripts.

Build
-----

=================  ===============================================================
Stage              Result
=================  ===============================================================
Synthesis          55,679 cells
Placement          setup -65.6 ps with ideal clocks, 55% of the core
Tree stage         73 registers moved to a nearer leaf, setup +20.0 ps, hold +0.1 ps
Global route       no overflow, ``clk`` registers 418.0 to 441.8 ps at SS,
                   setup +20.4 ps, hold +10.0 ps
Detailed route     0 violations after 6 iterations (23,860 after the first)
Extracted          setup +19.8 ps, hold +1.3 ps
ECO                735 clock cells to SLVT for skew, none for setup or slew
Final              70,921 placed cells, 9,614 um2 of cells, 57.5% of the core
=================  ===============================================================

The stages up to the extracted block repeat the run "resistance-aware, ECO"
line for line, and the ECO and final stages repeat the trial "skew trim,
ECO" (index.rst)::

    eco: 735 clock cells to SLVT, clk sinks 378.3 to 411.7 ps at slow, setup 30.8 ps, hold 3.8 ps
    timing: 6_final slow setup wns 30.8 tns 0.0, hold wns 15.2 ps
    timing: 6_final fast setup wns 226.9 tns 0.0, hold wns 3.5 ps

Sign-off
--------

The whole run ended::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==========================================================
Figure                        Value
============================  ==========================================================
Setup slack, SS               +30.8 ps (TT +174.0 ps, FF +227.9 ps)
Hold slack                    +3.5 ps at FF, +7.4 ps at TT, +12.8 ps at SS
Clock slew at TT              30.8 ps worst register clock pin
Port skew                     12.9 ps
Static IR drop                1.71% on VDD (11.9 mV at ``clkbuf_macro_3_2``),
                              1.01% on VSS
Power on the workload         88.2 mW, 62.3 mW of it in the SRAMs, 1.40 mW leakage
DRC                           0 violations (72,735 markers in 18 stock rules, not judged)
LVS                           pass, 0 shorts, 0 of 71,697 nets open
Bench, RTL and both netlists  16 of 16 runs on the RTL, 24 of 24 on the netlists
Coverage                      100% of lines, 99.76% of branches
Mutants                       28 of 30, and 17 of 20 in control logic
Register match, equivalence   pass
============================  ==========================================================

The run wrote its figures to signoff.csv. The DRC deck ran on 89 of the die's
442 windows, as the sign-off draws them, and took the SRAMs as black boxes.

Own checks
----------

``make final_checks`` on the final database passed every check::

    PASS clock_tree clk skew 33.5 ps over 8462 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 24.3 ps over 566 registers at SS, limit 35.0 ps
    PASS scan_flush chain 2: pattern out after 1208 cycles, not inverted, as counted
    PASS fill_latency cycles: 10 to 11 from quad 7 at the port to the write (limit 11)
    PASS regfile_read select to operand: 288 setup and hold checks single-cycle with no exception, worst setup slack 346.3 ps
    check_floorplan: 37 passed, 0 failed
    count_slvt: PASS, 1.33% of cells are SLVT, limit 25%

All eight scan chains shift their counted length (1,207 or 1,208 flops on
chains 0 to 6, 566 on chain 7), and the four-state check finds every control
output known after reset.

Open
----

The items of ``signoff/pending`` stay open on this release: the static IR drop
on VDD against the block's 1.5% share (1.71%), the register-file read ports
(3 against 4), and the late clock-to-output of six scan outputs in the timing
models (integration notes, Read-back check). The flow's own hold figure after
routing agreed with the sign-off's on this release (+3.5 ps at FF in both),
while on release 1.0 it did not, and that difference is still untraced
(release-1.0.rst).
