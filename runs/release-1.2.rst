Release 1.2
===========

Release 1.2 is the block built by ``make signoff`` in a clean clone of
commit 35578a2 with a new, empty build folder. It adds the M5 pairs in the
bank channels (ir-channel.rst), the output drivers held at their pins
(output-drivers.rst), the skew trim and check at SS, TT and FF
(skew-corners.rst), and the script changes of flow-cleanup.rst, and
``make signoff`` now runs ``make view_check`` as well. It is signed off, the
project's own checks pass on its final database, and the views read back
within 5 ps.

The first sign-off run of the build failed one check and was stopped before
it ended. The crossing search named the last flop of scan chain 7, a staged
data register, after the port that its output also drives::

    FAIL  crossings    4 of 5 items passed, 156 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_out[7] (hclk) to commit_data[99] (clk).

The register (``u_fabric/u_bank/_2606_``) holds a bit of the staged data
that the listed qualified crossing already covers. The new placement moved
the end of chain 7 onto it, since the chains are stitched by location.
Commit 3af61d7 gives that name the same qualified entry, and the search then
checked the crossing's structure and passed 6 of 6 on the release's netlist.
The same run was stopped after 15 of its 28 checks had reported: a second
build's detailed route ran beside it, and a guard script ended the sign-off
run when free memory fell to 2.3 GB. The clone was
fast-forwarded to 3af61d7, which changes only the sign-off configuration, so
no stage of the flow ran again, and ``make signoff`` was started once more in
the same checkout. It ran the whole sign-off run, the own checks and the
read-back. No file was edited by hand.

The second build, in another clean clone of 35578a2, gave line for line the
same synthesis netlist and the same DEF at every stage up to global routing.
It was stopped during detailed routing, since two detailed routes and a
sign-off run do not fit the machine's memory together, and it was not run
again in that session. A later confirmation build, in a third clean clone,
ran to the end with no step by hand and repeated the verdict and every
recorded figure (Confirmation build, below).

Build
-----

=================  ===============================================================
Stage              Result
=================  ===============================================================
Synthesis          55,679 cells, the same netlist as release 1.1
Power grid         5 M5 pairs added in the bank channels
Placement          setup -84.5 ps with ideal clocks, output drivers within
                   1.69 um of their pins
Tree stage         64 registers moved to a nearer leaf, setup +19.9 ps, hold +5.5 ps
Global route       no overflow, ``clk`` registers 422.9 to 449.3 ps at SS,
                   setup +20.5 ps, hold +10.0 ps
Detailed route     0 violations after 16 iterations (23,162 after the first)
Extracted          setup +34.7 ps, hold -0.0 ps at FF in the flow's figure
ECO                420 clock cells to SLVT for skew, none for setup or slew
Final              70,063 placed cells, 9,561 um2 of cells, 57.4% of the core
=================  ===============================================================

The ECO stage printed::

    eco: clk round 0, sinks 389.3 to 436.8 ps at slow, skew 47.6 ps at slow, 38.9 ps at typical, 34.6 ps at fast
    eco: clk round 3, sinks 389.3 to 422.8 ps at slow, skew 33.5 ps at slow, 30.9 ps at typical, 30.2 ps at fast
    eco: hclk round 0, sinks 190.1 to 216.0 ps at slow, skew 25.8 ps at slow, 21.3 ps at typical, 19.5 ps at fast
    eco: 420 clock cells to SLVT, clk sinks 389.3 to 422.8 ps at slow, setup 32.5 ps, hold 0.8 ps

Sign-off
--------

The whole run ended::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ===========================================================  ==========================
Figure                        Release 1.2                                                  Release 1.1
============================  ===========================================================  ==========================
Setup slack, SS               +32.5 ps (TT +167.2 ps, FF +223.7 ps)                        +30.8 ps
Hold slack                    +0.8 ps at FF, +7.5 ps at TT, +10.5 ps at SS                 +3.5 ps at FF
Clock slew at TT              38.0 ps worst register clock pin                             30.8 ps
Port skew                     15.7 ps                                                      12.9 ps
Static IR drop                1.21% on VDD (8.47 mV), 1.11% on VSS (7.75 mV)               1.71% on VDD, 1.01% on VSS
Power on the workload         88.3 mW, 62.3 mW of it in the SRAMs, 1.40 mW leakage         88.2 mW
DRC                           0 violations (77,956 markers in 17 stock rules, not judged)  0 violations
LVS                           pass, 0 shorts, 0 of 70,836 nets open                        pass
Bench, RTL and both netlists  16 of 16 runs on the RTL, 24 of 24 on the netlists           the same
Coverage                      100% of lines, 99.76% of branches                            the same
Mutants                       28 of 30, and 17 of 20 in control logic                      the same
Register match, equivalence   pass                                                         pass
============================  ===========================================================  ==========================

Both drops peak beside the clock root of ``u_weights``, east of weight bank 1.

The run wrote its figures to signoff.csv. Hold at FF has less margin
than on release 1.1. The flow's own figure after the ECO was the
same +0.8 ps, and the routed, extracted block stood at -0.0 ps before the
skew trim took it up.

Own checks
----------

``make final_checks`` on the final database passed every check::

    PASS clock_tree clk skew 33.5 ps over 8462 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree clk skew 30.9 ps over 8462 registers and SRAMs at TT, limit 35.0 ps
    PASS clock_tree hclk skew 25.8 ps over 566 registers at SS, limit 35.0 ps
    PASS scan_flush chain 7: pattern out after 566 cycles, not inverted, as counted
    PASS fill_latency cycles: 10 to 11 from quad 7 at the port to the write (limit 11)
    PASS regfile_read select to operand: 288 setup and hold checks single-cycle with no exception, worst setup slack 386.7 ps
    PASS clock_tree clk skew 30.2 ps over 8462 registers and SRAMs at FF, limit 35.0 ps
    check_floorplan: 37 passed, 0 failed
    count_slvt: PASS, 0.86% of cells are SLVT, limit 25%

All eight scan chains shift their counted length, and the four-state check
finds every control output known after reset. ``hclk`` reads 25.8, 21.3 and
19.5 ps at SS, TT and FF.

``make view_check`` on the views and final database passed every step. Every
input requirement matched flat timing within 0.1 ps, and every late
clock-to-output delay within 0.7 ps::

    PASS view_check model ss: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 332.4 ps, flat 333.1 ps
    PASS view_check model tt: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 239.2 ps, flat 239.9 ps
    PASS view_check model ff: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 185.9 ps, flat 186.6 ps

Against release 1.1
-------------------

======================================  ==================  ==================
Item                                    Release 1.1         Release 1.2
======================================  ==================  ==================
Static IR drop on VDD (share 1.5%)      1.71%               1.21%
Static IR drop on VSS                   1.01%               1.11%
Late clock-to-output, models vs flat    22.3 ps             0.7 ps
``clk`` skew at SS, TT, FF (35 ps)      33.5, 30.6, 29.5    33.5, 30.9, 30.2
Hold slack at FF                        +3.5 ps             +0.8 ps
Setup slack at SS                       +30.8 ps            +32.5 ps
Clock cells in SLVT after the trim      735                 420
======================================  ==================  ==================

Confirmation build
------------------

``make signoff`` was run once more in a new clean clone of main at commit
699639f, which has the flow of 35578a2 and the sign-off configuration of
3af61d7 (the commits between change documents and records only), with a new,
empty build folder and nothing run beside it. No step was run by hand. It
took 2 h 44 min of wall time: 47 minutes to global routing, 76 minutes of
detailed routing (0 violations after 16 iterations, 23,162 after the first,
peak 30.4 GB), 13 minutes from fill to the views, 17 minutes of sign-off and
11 minutes of own checks and read-back. make ended with status 0, and the
sign-off run printed::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every stage printed the same figures as the release build: setup -84.5 ps
after placement, +19.9 ps after the tree, +20.5 ps at global route, +34.7 ps
extracted, and the same four ECO rounds down to a ``clk`` skew of 33.5,
30.9 and 30.2 ps at SS, TT and FF with 420 clock cells to SLVT. The
``--record`` run left signoff.csv unchanged, so setup (+32.5 ps), hold
(+0.8 ps), power (88.3 mW), cell area, the 55,679 synthesized cells and the
681,891 um of wire equal the release's. The sign-off report gives the same
drop (1.2099% on VDD, 8.47 mV, and 1.1069% on VSS, at the ``u_weights``
clock root), clock slew 38.0 ps and port skew 15.7 ps. ``make
floorplan_picture`` on its final database wrote a file byte-identical to
floorplan.png, which draws every macro, port and cell density tile of the
release. For a later build to compare against, the SHA-256 sums of its
synthesis netlist, final DEF and abstract LEF were::

    dc54a545da6e93ab46f9c53c9bcb2f97ac5c9eaaa5eb373c7e4d34b194156abd  build/flow/results/1_synth.v
    d688f5b8110ded63d871e466fe62c6891ea36b5889455b526c59157398b01fc1  build/flow/results/6_final.def
    9c06a2d157ead473d68b7bca6a4f250644280d4fe3ee950d3d040743c89fb108  build/views/corydalis_ftb.lef

``make final_checks`` passed every check with the lines of the release
build above (the same skew at the three corners, scan_flush 8 of 8 chains,
check_floorplan 37 of 37, SLVT 0.86%), and ``make view_check`` again found
every late clock-to-output within 0.7 ps of flat timing at SS, TT and FF.

Hold at FF
----------

The sign-off's hold report of the confirmation build (``timing/func/FF``
and ``timing/shift/FF``, which list the same paths) shows where the 0.8 ps
stands. The three thinnest paths are scan hops, register output QN to the
next register's SI, and the thinnest functional path, to a D pin, has
+4.5 ps:

=======  ==============================================  ==============================================
Slack    From                                            To
=======  ==============================================  ==============================================
+0.8 ps  ``u_back/u_fill/_09463_``                       ``u_back/u_fill/_09606_/SI``
+2.8 ps  ``u_front/u_beams/u_incoherent/_812_``          ``u_front/u_beams/u_incoherent/u_accumulate/_454_/SI``
+3.0 ps  ``u_back/u_sequencer/_6244_``                   ``u_back/u_write_buffer/_2748_/SI``
+4.5 ps  ``u_back/u_output/_1663_``                      ``u_fabric/u_compute/_1456_/D``
=======  ==============================================  ==============================================

The worst hop joins two registers of the fill unit on different gated
branches: the launching register is clocked through the hold gate of bank 2
at 213.3 ps, the capturing one through that of bank 1 at 251.4 ps, so
38.1 ps of clock arrives between them before 8.4 ps of reconvergence credit,
against 42.8 ps of data delay (one QN with 2.0 ps of wire). The flow pads
hold only at global route, to a margin of 10 ps (``HOLD_MARGIN_PS``); the
routed, extracted block stood at -0.0 ps, and the skew trim, which undoes a
round that takes hold below the lower of its margin and the slack before the
round, left +0.8 ps. No stage after detailed routing pads hold.

Of the 19,421 hold checks at FF in the sign-off's ``sta.tsv``, 4 have less
than 5 ps, 49 less than 8 ps and 168 less than 10 ps, the same in both
modes. The same four paths had 10.0 to 15.1 ps at global route, where the
flow pads hold, so the margin of 10 ps was spent between the global-route
estimate and the extraction. The worst hop, timed at FF by
``scripts/hold_paths.tcl`` through ``make run_script`` on the confirmation
build's databases (``5_1_grt`` with ``estimate_parasitics
-global_routing``, ``5_3_fill`` and ``6_final`` with their SPEF):

==============================  ==============  ==============  ==============
Part of the path (ps)           Global route    Extracted       After the ECO
==============================  ==============  ==============  ==============
Launch clock at CLK             219.6           213.3           213.3
CLK to QN (load on QN, fF)      47.1 (9.26)     40.8 (6.08)     40.8
Wire QN to SI                   3.2             2.0             2.0
Capture clock at CLK            257.5           252.5           251.4
Reconvergence credit            9.1             8.4             8.4
Library hold time               2.7             4.0             4.0
Slack                           +10.8           -0.0            +0.8
==============================  ==============  ==============  ==============

The estimate put 3.2 fF more on the QN net than the extraction found, and
with it 6.3 ps on the register's own delay. A comparison of 39,114 signal
nets between ``5_1_grt`` and ``5_3_fill`` (``scripts/net_caps.tcl`` for the
wire capacitance at FF of every net that the database names plainly,
``scripts/net_caps_compare.py`` for the bins, which stops on an unparsed
line) shows the cause in general: nets whose
extracted wire is below 0.5 fF, 25,345 of them, carry 1.87 times that
capacitance in the estimate, nets of 1 to 5 fF 1.07 to 1.09 times, and
nets above 20 fF 0.90 times. The estimate is pessimistic for setup on the
short nets and optimistic for hold on them, and the shortest paths, which
hold repair judges, are made of such nets. A fix would pad hold against the
extracted parasitics after routing, as a scripted ECO stage with an
incremental route, or hold a global-route margin sized to this error; it
changes the layout, so it belongs to a new release, and was not tried.

Open
----

The register-file read ports (3 against 4) stay in ``signoff/pending``. The
IR share and the timing-model rows have left it. A flow that stitches chains
by location can end a chain on a crossing register, as it did here, and the
crossing entry names that register by its scan output, so a later placement
that moves the chain end needs the entry again. Keeping such registers off
chain ends in ``flow/scan_stitch.tcl``, as synchronizer first stages already
are, would remove the entry, and was not done. Hold at FF has 0.8 ps of
slack, on a scan hop between two gated branches (Hold at FF, above). The
confirmation build repeated the release. The hold figures of the flow and
the sign-off agree on this release (+0.8 ps at FF in both).
