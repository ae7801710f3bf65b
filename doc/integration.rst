Corydalis-FTB integration notes
===============================

``corydalis_ftb`` is a flat ASAP7 hard macro that forms four coherent beams and
one incoherent sum from 32 stations and dedisperses the five power streams,
for one 132 MHz subband of 32 channels. The back-end ASIC places four
instances, one per subband. Each instance takes its subband from the
corner-turn on a 32-bit input stream, sends its trials to the second-stage
dedisperser on a 64-bit output stream, and is configured over an AHB-Lite
slave of its own.

Integration takes release 1.4, which is signed off (runs/release-1.4.rst).
It has release 1.2's floorplan, pins and power grid, the RTL with
``s_axis_tready`` lowered one ``clk`` edge ahead of a compute reset, and
release 1.3's spare cells and chain-end rule. Its sign-off run ended
``SIGNOFF PASS`` with 28 checks passed, setup +31.2 ps at SS and hold +8.2 ps
at FF, and every own check and the read-back passed on its final database.
The figures below that name release 1.2 were not measured again on release
1.4, apart from those in its run record.

Release 1.2, the release before it, is also signed off. It was built by
``make signoff`` in a clean clone of commit 35578a2, from synthesis to GDS
and the views. Against release 1.1 (runs/release-1.1.rst) its flow adds M5
supply pairs in the channels between the macros (runs/ir-channel.rst), moves
the driving cell of every output port beside its pin at placement and holds
it there (runs/output-drivers.rst), and trims and checks the clock skew at
SS, TT and FF (runs/skew-corners.rst). Its ECO stage gives 420 clock cells
the SLVT flavour after routing.

The first sign-off run failed the ``crossings`` check on the staged data
register that ends scan chain 7, which the check names after ``scan_out[7]``
because its QN also drives that port, and which had no crossing entry under
that name. That run was stopped. The clone was fast-forwarded to commit
3af61d7, which adds the entry and changes nothing else, and ``make signoff``
was started again on the built views, as runs/release-1.2.rst records. The
whole sign-off run of release 1.2 ended::

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every check of ``make final_checks`` and ``make view_check`` on its final
database passed (``four_state``, ``fill_latency``, ``regfile_read``,
``scan_flush``, ``clock_tree``, ``check_floorplan``, ``count_slvt`` and
``view_check``). The figures of the views, the pins, the timing models, the
scan chains and the tables under Figures and Open items are taken from
release 1.2, and each names it. A confirmation build, ``make signoff`` in
another clean clone with no step by hand, repeated the verdict, every
recorded figure and the own checks (runs/release-1.2.rst, Confirmation
build).

Release 1.0, the earlier clean build (runs/release-1.0.rst), is not signed
off. Its sign-off run ended ``SIGNOFF FAIL`` on hold at FF and TT on scan
paths and on the clock slew at TT, and its own checks failed on the scan
flush of chain 2 and a ``clk`` skew of 135.4 ps. Releases 1.1 and 1.2 have
none of these misses. Release 1.1 is also signed off, but its timing models
give six scan outputs too early (section Read-back check).

Placement of the instances
--------------------------

The outline is a 3:2 rectangle of 253.53 by 169.02 um (42,851.6 um²), fixed
at RTL freeze. The input budget assumes that the corner-turn's output
registers are next to the west edge, and the output budget assumes a short
path from the east edge to the second stage's input registers. The four
instances are therefore placed as a column between the corner-turn on the
west and the second stage on the east. The channel along the south edge of
each instance carries its AHB, clock, reset and scan wiring, and the north
edge has no pins.

The views describe the block in R0. An instance may also be placed in MX, MY
or R180, which move the pin edges, the keep-out and the supply straps with
it. It must never be turned by 90 degrees, because the pins of the west and
east edges are on the horizontal layer M4 and those of the south edge on the
vertical layer M5.

Each instance has its own stream ports, its own ``hsel`` and its own scan
ports. It decodes ``haddr[11:0]``, so it takes a 4 KB region of the fabric,
and its ``hrdata``, ``hreadyout`` and ``hresp`` go to the fabric's response
multiplexer like those of any other AHB-Lite slave. The clocks, the resets,
``scan_en``, ``test_mode`` and the AHB address, control and write data can be
shared between the instances.

Pins
----

Every signal pin is a 24 nm wide, 84 nm deep rectangle on the edge of the
outline. The LEF view gives the exact position of each. The spans below are
read from the LEF view of release 1.2, because the pins are placed again after
the first global placement of every run.

=========  ===========================================  =====  =====  ======================
Edge       Ports                                        Count  Layer  Span
=========  ===========================================  =====  =====  ======================
West       ``s_axis_tdata``, ``s_axis_tvalid``,         35     M4     y = 50.9 to 64.8 um
           ``s_axis_tlast``, ``s_axis_tready``
East       ``m_axis_tdata``, ``m_axis_tvalid``,         67     M4     y = 56.6 to 100.8 um,
           ``m_axis_tlast``, ``m_axis_tready``                        below the keep-out
South      AHB-Lite slave, ``clk``, ``rst_n``,          108    M5     x = 84.6 to 224.2 um
           ``hclk``, ``hresetn``, ``scan_en``,
           ``test_mode``, ``scan_in``, ``scan_out``
North      none
=========  ===========================================  =====  =====  ======================

In every run the flow keeps the west pins between y = 50.88 and 80.90 um,
the east pins between y = 3 and 123.77 um, and the south pins between
x = 84.58 and 250.53 um.

The block routes its signals on M1 to M7 and carries its power mesh on M8 and
M9. The LEF view obstructs M1 to M8 over the whole outline, except the
keep-out corner on M1 to M4, so chip wiring must go around the instance or
cross it on M9 between the supply straps, where the chip grid leaves room.

In the timing models of release 1.2 the input pin capacitance at SS is
at most 2.3 fF, except ``clk`` (19.1 fF), ``s_axis_tvalid`` (6.1 fF),
``hclk`` (5.8 fF), ``s_axis_tdata[10]`` (5.5 fF) and ``m_axis_tready``
(3.0 fF). The outputs show at most 0.25 fF, because the driving cell of
every output stands within 1.69 um of its pin (runs/output-drivers.rst).
``htrans[0]`` is not connected inside, because the slave serves SEQ and
NONSEQ transfers alike.

Process-monitor keep-out
------------------------

The northeast corner holds a keep-out for the chip's process monitor. It is a
quarter of the short edge on a side, rounded out to the row and site grid, so
it spans x = 211.248 to 253.53 um and y = 126.63 to 169.02 um (42.28 by
42.39 um). The block places no cells or macros there, its rows end at its
west edge, and it blocks M1 to M4 over it.

Block signals may cross the corner on M5 to M7, and the power mesh crosses it
on M8 and M9. The LEF view therefore leaves the corner open on M1 to M4 and
on the implant layers and obstructs it on M5 to M8. The monitor must be
built and wired on M1 to M4 alone, and its supply must also come in on those
layers, because no rail of the block reaches the corner and the straps above
it cannot be reached through M5 to M8. Two sides of the square lie on the
north and east edges of the outline, so the monitor's wiring can leave across
them without running under block logic. Each instance has its own corner, so
the chip can place up to four monitors.

Supply pins and straps
----------------------

The supply pins are the M9 straps of ``VDD`` and ``VSS``, the top layer of the
block's M8 and M9 mesh. The straps run the full height of the outline.

====  ==========  ==========  ========  =====  ====================================
Net   Layer       Width       Pitch     Count  Centres
====  ==========  ==========  ========  =====  ====================================
VSS   M9          1.6 um      10.8 um   23     x = 6.48 + 10.8 k um, k = 0 to 22
VDD   M9          1.6 um      10.8 um   23     x = 9.68 + 10.8 k um, k = 0 to 22
====  ==========  ==========  ========  =====  ====================================

The chip grid must connect to the straps at least as densely as the block's
drop analysis assumed. That analysis feeds each rail through 16 um pads on an
array of 21.6 by 42.3 um, the rails alternating along each row and from row to
row, which gives 24 pads a rail, and each pad feeds its strap at four points
4 um apart.

Static IR drop
--------------

The static IR-drop limit of 3% per rail covers the path from the bumps to the
cells, and the drops in the chip grid and in the block add. The block's share
is a target of 1.5% per rail, from its M9 straps to any cell or macro pin,
and the chip grid has the other 1.5%, from the bumps to the straps of each
instance. The sign-off holds the block to the locked 3%, so the share is
checked by reading its figure.

The analysis takes a fixed power of 3 mW for each 256x128 SRAM and 4 mW for
each 64x256 SRAM, which are estimates, so every drop and power figure below
is an estimate as well.

=========================  ==========================  ==================================
Item                       Figure                      Run
=========================  ==========================  ==================================
Static IR drop, block      1.21% on VDD (8.5 mV),      release 1.2, sign-off ir
                           1.11% on VSS (7.7 mV),
                           both within the 1.5% share
Power on the workload      88.3 mW per instance,       release 1.2, sign-off power,
                           62.3 mW of it in the SRAMs  activity of the sustained bench
                                                       run
=========================  ==========================  ==================================

In release 1.2 the worst drop of both rails lies at a clock buffer of the
weight banks' stage clock (``clkbuf_0_u_front/u_weights/stage_clk``), near
x = 84 um and y = 44 um.

Clocks
------

=========  =====================  ================  =============================
Clock      Functional             Scan shift        Source
=========  =====================  ================  =============================
``clk``    0.9434 ns (1.06 GHz)   10 ns (100 MHz)   chip compute clock, also
                                                    clocking the corner-turn
                                                    output and the second-stage
                                                    input
``hclk``   4.0 ns (250 MHz)       10 ns (100 MHz)   clock of the AHB-Lite fabric
                                                    that drives the slave
=========  =====================  ================  =============================

The two clocks are asynchronous, and the block needs no phase relation between
them. The block is signed off at the rated frequencies, and either clock may
run slower as long as the ``hclk`` period stays between 0.8 and 6.5 ``clk``
periods (``hclk`` at least 163 MHz with ``clk`` at 1.06 GHz). Outside that
range the reset arguments of the specification (section Resets) fail, and a
short ``rst_n`` pulse can leave a toggle set and start a swap that software
did not request. Rules of the interface that count cycles of both clocks, such
as the 12 ``hclk`` cycles in which a request completes, hold at the rated
frequencies. In scan shift both come from the tester. Inside the block, the port
budgets count from the mean clock arrival at the registers, not from the clock
pin. The chip must therefore balance its clock to the corner-turn and the
second stage against the block's insertion delay, which the timing models give
as a minimum and a maximum clock tree path for each clock and corner (see
Timing models). The constraints carry a setup uncertainty of 3% of each period
and 8 ps for hold, and the jitter delivered at the clock pins must fit within
them.

Resets
------

``rst_n`` is asynchronous and active low. The block passes it through a
two-flop synchronizer on ``clk`` and holds the compute domain in reset from
the ``clk`` edge after the synchronized ``rst_n`` falls until 32 ``clk`` cycles
after it rises. A pulse on ``rst_n`` must be at least one ``clk`` period wide to
be caught, and the compute reset then lasts at least 32 cycles (30.2 ns). A
shorter pulse may be missed. ``s_axis_tready`` falls one edge ahead of the
reset and rises one edge after it, at the edges that the interface gives
(section Resets). Every flop has a synchronous reset or none, so ``clk`` must run while
``rst_n`` is low. ``hclk`` must also run, from the assertion of ``rst_n`` until
``STATUS.CRESET`` reads 0, because the fabric side clears its ends of the
handshakes on ``hclk`` edges. A compute reset with ``hclk`` stopped can leave a
toggle set and start a swap or a commit that software did not request. The
path from ``rst_n`` to its synchronizer is bounded inside the block to one
compute period, so the chip needs no timing on it.

``hresetn`` follows the AHB convention and is active low. The block uses it as
a synchronous reset with no synchronizer, so both of its edges must come from
a flop on ``hclk`` within the AHB input budget of 1.8 ns, and it must be low
across at least one rising edge of ``hclk``. ``clk`` must run during an
``hclk`` reset, because the compute side clears its ends of the handshakes on
``clk`` edges. The slave accepts a transfer in the first cycle after release.
At other times either clock may be stopped, and an outstanding request then
completes once both run.

Either reset may be asserted alone, and the two may be asserted and released
in either order. What each reset does at the ports and registers is given in
the interface (sections Resets and Requests and resets).

Port timing
-----------

===========================================================  =====  ==============  ==============
Ports                                                        Clock  Input delay     Output delay
===========================================================  =====  ==============  ==============
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``        clk    425 ps
``s_axis_tready``                                            clk                    380 ps
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``        clk                    380 ps
``m_axis_tready``                                            clk    425 ps
AHB-Lite inputs and ``hresetn``                              hclk   1.8 ns
AHB-Lite outputs                                             hclk                   2.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``                          clk    50% of period   50% of period
``scan_in[7]``, ``scan_out[7]``                              hclk   50% of period   50% of period
``scan_en``, ``test_mode``                                   both   50% of period
``rst_n``                                                    none   asynchronous
===========================================================  =====  ==============  ==============

The figures are maximum external delays in the ``func`` mode. In ``shift``
every port has 50% of the 10 ns period. The minimum external delay is 0 at
every port. Inputs are characterized as driven by ``BUFx4_ASAP7_75t_L`` and
outputs as driving 10 fF. Every input goes straight to a flop and every output
comes straight from a flop.

Streams
-------

The input stream has no backpressure. ``s_axis_tready`` is 1 except during a
compute reset, and words offered then are lost. After every compute reset and
every framing error the block discards words up to and including the next
``s_axis_tlast``, so the corner-turn needs no restart sequence.

The output stream follows AXI4-Stream. The block emits 2,560 words per block
of 16,384 cycles, 1,280 words per 8,192 cycles on average. The second stage
must keep ``m_axis_tready`` within the pattern that the interface allows
(section Output stream), low in stretches of at most 1,024 cycles, each
followed by at least as many cycles high, or the reactive receiver given
there, and every word of every block is then sent. While the port
is held, the spill queue keeps stage 5 results in free buffer words and the
next stream's work goes on. The specification derives the pattern and gives
the longer stretches at which blocks are abandoned (section Tolerated output
stalls), and the bench runs ``+test=workload`` and ``+test=sparse_ready``
show it with the spill queue.

When the engine overruns, the block drops the rest of the block in progress,
sets ``FLAGS.OVERRUN`` and counts the event in ``OVERRUNS``. Words already in
the output FIFO are still sent, and no word is formed from overwritten
samples. The stream, trial and word index in each word let the second stage
find the words that are missing.

Scan and test mode
------------------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
0 to 6 are on ``clk`` and chain 7 is on ``hclk``, so no chain crosses a clock
domain. The chains are stitched after placement, so they exist only in the
netlists of the views, where every stage of a chain inverts. In release 1.3
chains 0 to 6 hold 1,225 or 1,226 registers each and chain 7 holds 575,
9,154 in all with the 136 spare flops, as the chain walk of ``make
scan_flush`` counts them in its final database, and a pattern shifted
through each of the eight chains comes out after that many cycles. No chain
starts or ends on a crossing register, a synchronizer's first stage or a
spare flop. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` holds
every clock gate open, since the test enable of each gate is
``test_mode | scan_en``. In functional operation both must be 0.

Spare cells
-----------

The block carries 714 spare cells in 34 clusters for a change made in metal
only (specification, Spare cells). Each cluster has four ``SDFHx1`` scan
flops, three ``INVx1``, two each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``OR2x2`` and ``XNOR2x2``, one each of ``AO21x1``, ``OA21x2``, ``AO22x1`` and
``BUFx2``, and the tie cell ``spare_cNN_tie``. The cells of cluster ``NN``
lie within 4 um of its centre.

==========================  ============================================  ========
Area                        Centres (x, y in um)                          Clusters
==========================  ============================================  ========
South band                  41, 95, 125, 155, 185, 215 at y = 12          00 to 05
Middle band                 41, 95, 125, 155, 185, 215 at y = 36          07 to 12
North band                  12 to 236 by 28 at y = 62                     14 to 22
Bank channels               24.8, 72.2, 119.7, 167.1 at y = 100           23 to 26
Bank channels               24.8, 72.2, 119.7, 167.1 at y = 140           27 to 30
East of the banks           (205, 100), (235, 100), (201, 145)            31 to 33
East of the banks           (222, 118), (195, 82)                         06, 13
==========================  ============================================  ========

Nine spare flops are on ``hclk``, in the clusters along the fabric: two each
in clusters 00, 01 and 07, and one each in clusters 02, 03 and 08. The other
127 are on ``clk``. Every spare flop is on a scan chain, so a register that
a change takes from a spare stays scanned. A change that uses one of them
must keep its SI and QN on the chain.

AHB programming sequence
------------------------

After a compute reset no weight set is active and every sample reads as zero
until software loads a set and swaps it in. After an ``hclk`` reset alone the
compute domain goes on with its active set. A commit or swap that was in
progress may or may not have completed, and a load that was under way leaves
the shadow bank partly written, so software loads and swaps a set in the same
way. The sequence is:

1. Wait until ``STATUS.CRESET`` is 0.
2. For each weight address from 0 to 63, wait until ``STATUS.BUSY`` is 0,
   write ``WDATA0`` to ``WDATA7`` and ``WADDR``, and then write ``COMMAND``
   with COMMIT set.
3. Wait until ``STATUS.BUSY`` is 0, write ``SHIFT`` and ``ISHIFT``, and then
   write ``COMMAND`` with SWAP set.
4. Wait until ``STATUS.BUSY`` is 0. The swap takes effect at the end of the
   sample in progress, or at once if it arrives between two samples, and the
   next sample uses the new set. After a compute reset the block is discarding
   words, and the swap takes effect at the ``s_axis_tlast`` that ends the
   discard, so the input stream must then be running.
5. Write ``COMMAND`` with CLEAR and SNAPSHOT set, wait until ``STATUS.BUSY``
   is 0, and check that ``FLAGS.SET_VALID`` is 1.

The first swap after a compute reset makes bank 0 active. A commit, a swap or
a staging write made while a request is outstanding gets an error response
and has no effect. Each output sample reads the 31 samples before it, so the
output words of the first 31 samples after the swap are formed partly from
zeros.

Views
-----

``make views`` writes every view into one folder, ``build/views/`` (the
variable ``VIEWS_DIR`` moves it). It builds the final database and the GDS
first if they are missing or out of date. Each OpenROAD session leaves its log
in ``build/flow/logs/views_*.log``.

============================  =====================  ==============================================
File                          Make target            Contents
============================  =====================  ==============================================
``corydalis_ftb.gds``         ``make gds``, copied   routed and filled block with the kit's cell
                              by ``make views``      layouts, in which the fakeram macros have no
                                                     layout and stay empty for the chip to merge
``corydalis_ftb.lef``         ``make views``         abstract with the outline, 210 signal pins
                                                     on their edges and layers, ``VDD`` and ``VSS``
                                                     on the M9 straps, and obstructions on M1 to
                                                     M8 with the keep-out corner open on M1 to M4
``corydalis_ftb_ss.lib``      ``make views``         timing model at SS 0.63 V 100 C
``corydalis_ftb_tt.lib``      ``make views``         timing model at TT 0.70 V 25 C
``corydalis_ftb_ff.lib``      ``make views``         timing model at FF 0.77 V 0 C
``corydalis_ftb.v``           ``make views``         final netlist without the physical-only cells
                                                     (taps and fill), as used for timing
``corydalis_ftb_physical.v``  ``make views``         final netlist with every cell, taps and fill
                                                     included, and ``VDD`` and ``VSS`` connected
``corydalis_ftb_ss.spef``,    ``make views``         extracted parasitics of the final layout, one
``corydalis_ftb_tt.spef``,                           file for each corner
``corydalis_ftb_ff.spef``
``corydalis_ftb_func.sdc``,   ``make views``         constraints of the modes ``func`` and
``corydalis_ftb_shift.sdc``                          ``shift`` in the form for integration
============================  =====================  ==============================================

The final database has no decap cells, so the physical netlist differs from
the other by the taps and fill cells alone. The fakeram Liberty views have
no supply pins, so a timer that links the physical netlist warns about the
``VDD`` and ``VSS`` connections of the ten SRAM instances.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session of its own, because
with several corners loaded the fast model takes the slow clock-to-output
delays. The sign-off uses SS for setup, FF for hold and TT for power and
clock slew.

======  ==============  ==========================================  ===========
Corner  Model           Cell libraries                              Use
======  ==============  ==========================================  ===========
SS      ``_ss.lib``     ``SLOW_LIBS``, LVT and SLVT at SS           setup
TT      ``_tt.lib``     ``TYPICAL_LIBS``, LVT and SLVT at TT        power,
                                                                    clock slew
FF      ``_ff.lib``     ``FAST_LIBS``, LVT and SLVT at FF           hold
======  ==============  ==========================================  ===========

Each list also holds the fakeram views, which are the same typical-only file
(0.7 V, 25 C) at every corner, used with a 10% derate.

The models describe the ``func`` mode. They hold setup and hold checks at the
inputs, clock-to-output tables at the outputs over loads of 1.44 to 92.16 fF,
the minimum and maximum clock tree path of each clock, the pin capacitances,
``VDD`` and ``VSS`` as supply pins, and the outline's area. ``scan_en`` and
``test_mode`` have no arcs, because the mode holds them at 0. The setup arc on
``rst_n`` comes from its one-period bound and does not make it a synchronous
input.

The models are written from the constraints without their port driving cells
and with ideal input edges, because the writer counts a port's driving cell
into every arc from that port, the clock's included. The chip times its own
drivers against the pin capacitance. The figures are nominal delays without
the block's 5% derates, so the chip applies its own derates to the model as
to any other cell.

Every port is registered, so no data arc of the models passes through an
SRAM. The ``clk`` tree also feeds the ten SRAM clock pins, so its minimum and
maximum clock tree paths can end at an SRAM and rest on the typical-only
fakeram views. Those two figures are therefore estimates at every corner, as
is every other figure of these notes that includes an SRAM.

Figures from the models of release 1.2, in ps, counted from the clock pin of
the block, at 1.44 fF on the outputs:

=================================================  ===============  ===============  ===============
Figure                                             SS               TT               FF
=================================================  ===============  ===============  ===============
``clk`` clock tree path, minimum to maximum        327 to 407       247 to 302       201 to 246
(estimate)
``hclk`` clock tree path, minimum to maximum       157 to 220       116 to 153       92 to 118
Stream outputs, clock to output                    455 to 569       338 to 417       271 to 331
Stream inputs, worst setup and worst hold          17 and 278       4 and 211        8 and 173
AHB outputs, clock to output                       284 to 319       207 to 229       162 to 179
AHB inputs, worst setup and worst hold             584 and 119      399 and 88       307 and 75
=================================================  ===============  ===============  ===============

On the SS model of release 1.2 the clock-to-output delay of
``m_axis_tvalid`` at 1.44 fF is 527.1 ps, against 527.7 ps for the same path
timed in its final database without derates and 554.1 ps with them.

The hold requirements are large because the inputs reach their registers
quickly while the clock reaches them through the tree. Each is below the
minimum clock tree path of its clock at the same corner, so a chip clock that
is balanced against the clock tree paths launches the input data late enough
to meet them.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow extracts the final layout once, with the kit's only set of
extraction rules (``rcx_patterns.rules``), and the sign-off reads that one
extraction at every corner. The three SPEF files are therefore copies of the
same extraction under each corner's name, and only the Liberty differs between
the corners.

The SDC views are written by OpenROAD after reading ``constraints/func.sdc``
and ``constraints/shift.sdc`` on the final database with its parasitics and
propagated clocks, and without the flow's own settings. They therefore hold
the case analysis of each mode, half a period of delay on the test controls
and the bound on ``rst_n``. Each port delay names, as its reference pin, the
register clock pin nearest the mean clock arrival over the three corners, so
the views need no extra Tcl procedures. They keep the driving cell and the 10 fF
load of every port. They serve to time the block alone in its context, with
the final netlist and the SPEF views. At the chip level the timing models take
their place.

Read by ``make view_check`` on the final database of release 1.2 with the
SPEF view of each corner, ``corydalis_ftb_func.sdc`` gives a worst setup
slack of +32.5 ps at SS and a worst hold slack of +0.8 ps at FF and +7.5 ps
at TT, the same as the sign-off of release 1.2.

Read-back check
~~~~~~~~~~~~~~~

``make view_check`` reads the views back as a parent reads them and holds the
timing models against flat timing of the final database. It has no
prerequisites and builds nothing, so ``VIEWS_DIR`` must name the views and
``VIEW_DB`` the database that they were built from (by default
``6_final.odb`` of the flow folder). Each step below is an OpenROAD session
of its own that loads one corner at most, and leaves its log in
``VIEW_CHECK_DIR`` (by default ``build/checks/view_check/``). The target
fails when any step reports a miss.

====================  ============================================================
Step                  Checks
====================  ============================================================
``abstract``          The tech, cell and block LEF are read together. Every port of
                      ``corydalis_ftb.v`` must be a signal pin with the same
                      direction, on an edge of the outline and on that edge's
                      layer. ``VDD`` and ``VSS`` must be full-height straps on M9
                      alone, every routing layer below M9 must carry obstructions
                      and M9 must carry none.
``flat_<corner>``     The final database is timed with its own extraction, which
                      must be the same file as the corner's SPEF view. The figures
                      of every data port are recorded for the model step.
``model_<corner>``    The cell and fakeram Liberty of the corner and
                      ``corydalis_ftb_<corner>.lib`` are read, a parent that ties
                      every port of the block to a port of its own is linked, and
                      the model's figures are compared with the flat ones. The
                      parent's interface timing is then reported.
``context_<corner>``  The final database is timed with the corner's SPEF view and
                      ``corydalis_ftb_func.sdc``, whose clock periods must be those
                      of ``constraints/func.sdc``.
====================  ============================================================

The figures are taken under the same bare constraints in the flat and the
model step: propagated clocks at the periods of ``constraints/func.sdc``, no
derate, uncertainty or driving cell, every data input at zero delay on its
own clock and 10 fF on every output. For each input they give the setup and
hold requirement at the pin, and for each output the late and the early
clock-to-output delay. A model figure must lie within 5 ps of the flat one,
and a figure that only one side has is a miss. The early delay is reported
but not judged, because the models hold late tables only. ``rst_n`` is left
out, because its arc comes from the bound on its synchronizer.

The parent reads ``corydalis_ftb_func.sdc`` with every reference register
replaced by a virtual clock (``clk_chip``, ``hclk_chip``) whose latency is
the middle of the model's minimum and maximum clock tree path for the rising
edge. This stands for a chip clock balanced against the block. The clock
ports lose their driving cell, and the 5% derates apply to the model as to
any other cell. Setup is judged at SS and hold at FF.

The check was run on the views of release 1.2 and its final database, and
passed. Every setup and hold requirement of the models matches flat timing
to within 0.1 ps at every corner, and the late clock-to-output delay of every
output, the scan outputs included, lies within 0.7 ps of it.

========================================  =======================  =======================  =======================
Figure                                    SS                       TT                       FF
========================================  =======================  =======================  =======================
Setup and hold requirement, 95 inputs,    0.0 ps                   0.0 ps                   0.0 ps
largest difference
Late clock to output, 109 outputs,        0.7 ps                   0.7 ps                   0.7 ps
largest difference (``hrdata[13]``)
Outputs beyond 5 ps                       none                     none                     none
Early clock to output, model later by     18.3 ps                  12.3 ps                  9.0 ps
up to                                     (``m_axis_tvalid``)      (``m_axis_tdata[60]``)   (``m_axis_tdata[43]``)
``clk`` chip clock, against the mean      348.2 against            264.4 against            217.0 against
register arrival                          356.2 ps                 268.6 ps                 217.4 ps
``hclk`` chip clock, against the mean     173.3 against            128.6 against            102.8 against
register arrival                          171.0 ps                 127.3 ps                 102.4 ps
========================================  =======================  =======================  =======================

===========================================  =============================  =============================
Ports of the parent                          Worst setup slack at SS        Worst hold slack at FF
===========================================  =============================  =============================
``clk`` inputs (stream, ``scan_in[6:0]``)    +120.2 ps (``m_axis_tready``)  +36.3 ps (``s_axis_tdata[14]``)
``clk`` outputs (stream, ``scan_out[6:0]``)  +130.7 ps (``scan_out[0]``)    +41.8 ps (``m_axis_tdata[61]``)
``hclk`` inputs (AHB, ``hresetn``,           +1,321.3 ps (``haddr[3]``)     +20.4 ps (``hwdata[0]``)
``scan_in[7]``)
``hclk`` outputs (AHB, ``scan_out[7]``)      +1,694.2 ps (``hrdata[6]``)    +53.5 ps (``hresp``)
===========================================  =============================  =============================

Because the models hold no early clock-to-output table, a parent takes the
late delay for the early one, and output hold through the models is
optimistic by up to the figure in the table (9.0 ps at FF). The worst output
hold slack of the parent at FF, +41.8 ps, is larger than that.

The middle of the ``hclk`` clock tree paths lies within 2.3 ps of the mean
register arrival at every corner. For ``clk`` it lies 8.0 ps before the mean
arrival at SS, 4.2 ps at TT and 0.4 ps at FF. The skew trim of the ECO stage
shortens the latest branches, which set the maximum path, and moves the mean
arrival much less. A chip clock balanced to the middle therefore launches
and captures the ``clk`` port data up to 8.0 ps earlier than the block's
port budgets place them. The parent slacks above include this offset.

On the views of release 1.1 the check failed. The late clock-to-output delay
of ``scan_out[1]`` and ``scan_out[3]`` to ``scan_out[7]`` came out up to
22.3 ps early in the models (FF, ``scan_out[6]``), because their drivers
stood up to 119.3 um from their pins and a model carries that wire as pin
capacitance and loses its delay into the load. On ``scan_out[6]`` at SS the
flat path of release 1.1 had 61.7 ps of wire after its output buffer at
10 fF, and that of release 1.2 has none.

The check was also run once on a copy of the earlier views of
"resistance-aware, ECO" in which the LEF lacks the pin ``hsel`` and the SS
model lacks the setup arc of ``s_axis_tvalid``.
Besides the scan outputs above, it reported::

    FAIL view_check abstract: 209 signal pins for the 210 ports of corydalis_ftb.v, missing {hsel}, extra {}
    FAIL view_check model ss: setup of hsel only in the flat timing
    FAIL view_check model ss: setup of s_axis_tvalid only in the flat timing
    FAIL view_check model ss: hold of hsel only in the flat timing

The parent is linked through the block LEF, so the missing pin also left
``hsel`` unconnected in the parent at TT and FF, where the same lines for
``hsel`` appear. The check does not read the GDS, the physical netlist or
``corydalis_ftb_shift.sdc``.

Figures
-------

The SRAM figures come from abstract models and are estimates.

===========================  ================================  ==================================
Figure                       Value                             Run
===========================  ================================  ==================================
SRAM area                    14,348 um² (8 of 16.72 by 84 um,  abstract model, estimate
                             2 of 33.25 by 46.8 um)
Standard-cell area           9,561 um² routed                  release 1.2, sign-off placement
Cells                        70,063 placed, with the 10 SRAMs  release 1.2, sign-off placement
                             besides
Setup slack at SS            +32.5 ps                          release 1.2, sign-off slack
Hold slack at FF             +0.8 ps (+7.5 ps at TT)           release 1.2, sign-off slack
Clock slew at TT             38.0 ps against 60 ps             release 1.2, sign-off clocks
``clk`` skew                 33.5 ps at SS, 30.9 ps at TT and  release 1.2, ``make clock_tree``
                             30.2 ps at FF over registers and
                             SRAMs, against 35 ps
SLVT share                   0.86% of cells against 25%        release 1.2, ``make count_slvt``
Static IR drop               1.21% on VDD, 1.11% on VSS        release 1.2, sign-off ir
Power on the workload        88.3 mW, 62.3 mW in the SRAMs     release 1.2, sign-off power
Sustained output             1,280 words per 8,192 cycles,     release 1.2, sign-off bench
                             no tree conflict stall            (``+test=workload``)
===========================  ================================  ==================================

Open items
----------

The item below stands in ``signoff/pending``.

============================  ==============================================  =============================
Item                          Figure                                          Effect on integration
============================  ==============================================  =============================
Register-file read ports      3 built against the 4 that the requirements     none
                              name
============================  ==============================================  =============================

The static IR-drop share is closed and no longer stands in
``signoff/pending``. On release 1.1 the VDD drop reached
1.71% (11.9 mV) at ``clkbuf_macro_3_2``, in the channel between buffer banks
2 and 3, whose rails reached the mesh through one M5 pair only. Release 1.2
adds M5 pairs in every channel between two macros (runs/ir-channel.rst), and
its sign-off gives 1.21% on VDD and 1.11% on VSS, so the chip grid has its
full 1.5% on both rails (section Static IR drop).

The late clock-to-output delay of the scan outputs in the timing models is
closed and no longer stands in ``signoff/pending``. The placement stage of
release 1.2 moves the driving cell of every output port beside its pin and
holds it there (runs/output-drivers.rst), so the models carry no output wire
and ``make view_check`` passes on its views (section Read-back check).

Release 1.3's layout keeps +8.1 ps of hold at FF and +12.9 ps at TT after
the 8 ps hold uncertainty (runs/release-1.3.rst). A parent's flat timing has
read hold inside an ASAP7 block 4 to 6 ps worse than the block alone, so it
can expect +2 to +4 ps to be left at FF. Release 1.3 is not signed off,
because 57 register-file inputs exceed the 320 ps slew limit.

Hold inside the block has little margin at FF: +0.8 ps on release 1.2,
after the 8 ps hold uncertainty. The thinnest three paths are scan hops in
shift (QN to the next register's SI), the thinnest of them between two fill
registers on the gated branches of buffer banks 2 and 1, and the thinnest
path to a D pin has +4.5 ps (runs/release-1.2.rst, Hold at FF). A chip that
times the block flat with more hold margin than the specification's 8 ps,
or with a larger derate on the block's cells, meets these paths first.

The clock skew of ``clk`` (51.4 ps on "resistance-aware, ECO", 135.4 ps on
release 1.0) is closed and no longer stands in ``signoff/pending``. Since
release 1.2 the ECO's skew trim and ``make clock_tree`` judge SS, TT and FF
alike (runs/skew-corners.rst). On release 1.2 ``make clock_tree``
reported::

    PASS clock_tree clk skew 33.5 ps over 8462 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 25.8 ps over 566 registers at SS, limit 35.0 ps
    PASS clock_tree clk skew 30.9 ps over 8462 registers and SRAMs at TT, limit 35.0 ps
    PASS clock_tree hclk skew 21.3 ps over 566 registers at TT, limit 35.0 ps
    PASS clock_tree clk skew 30.2 ps over 8462 registers and SRAMs at FF, limit 35.0 ps
    PASS clock_tree hclk skew 19.5 ps over 566 registers at FF, limit 35.0 ps

The ``clk`` registers arrive from 397.8 to 422.8 ps and the SRAMs from 389.3
to 417.1 ps at SS. The skew trim that closes it also moves the ``clk`` chip
clock against the mean register arrival (section Read-back check).
