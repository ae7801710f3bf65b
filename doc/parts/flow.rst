Implementation
==============

Corydalis-FTB is implemented as one flat hard macro. Make drives Yosys and
OpenROAD through the block's own Tcl in ``flow/``, with its settings in
``flow/config.mk`` and its constraints in ``constraints/``. Every result is
written under ``build/flow/``.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle. The core is the die less a margin of 1.08 um
(four rows) on every side, and it is sized so that the standard cells of the
scan netlist and the ten macros fill 53% of it. With a die of ``a*h`` by
``h``, a margin ``m`` and a core area ``A``::

    (a*h - 2m) (h - 2m) = A,   A = (cell area + macro area) / 0.53

The floorplan script solves this for ``h``, rounds it to whole row pairs
(0.54 um) and puts the width on the site grid (0.054 um). The cell area is
measured on the netlist after the scan flops are swapped in, unless
``CELL_AREA_UM2`` fixes it. At RTL freeze that variable is set to the frozen
figure, so the outline no longer follows the netlist.

=============================  ===================  ==================================
Quantity                       Value                Source
=============================  ===================  ==================================
Standard cells, scan netlist   8,029 um2            current RTL, before freeze
Macros                         14,348 um2           8 x 16.72 x 84 + 2 x 33.25 x 46.8
Core area                      42,215 um2           252.18 x 167.40 um
Die                            254.34 x 169.56 um
Starting utilization           53.01%
=============================  ===================  ==================================

The macro area alone is 34% of the core, so the standard cells see about
a third of the remaining area and the placer spreads them at a target
density of 0.60.

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out is a square in the north-east corner of the die whose side is a
quarter of the short edge (42.39 um), rounded out to the site and row grid
(42.44 by 42.39 um). It holds a hard placement blockage and routing
obstructions on M1 to M4. Rows end at its west edge. The row below it also
ends there, because the shared rail of that row lies on the keep-out edge and
would otherwise be drawn inside the M1 and M2 blockage. Signals and the
power grid may cross the keep-out on M5 and above.

Macros
~~~~~~

Every macro pin lies on the left edge of the macro on M4, one pin per track.
No macro is turned by 90 degrees, since that would put the pins on 48 nm
centres along a horizontal edge where V4 cuts cannot meet their spacing.
Macros are found by master name and placed in the order of their instance
index.

=================  =====  ==============================  ===========================
Macro              Count  Place                           Orientation
=================  =====  ==============================  ===========================
fakeram_256x128    8      one row along the north edge,   MY then R0 in each pair, so
                          flush with the west core edge   the pins face the channel
fakeram7_64x256    2      south-west corner, flush with   R180 (west) and MX (east),
                          the south and west core edges   pins facing, read data on top
=================  =====  ==============================  ===========================

Banks 0 and 1, 2 and 3, 4 and 5, and 6 and 7 form the pairs. Each pair faces
across a channel of 14 um, and the backs of neighbouring pairs abut. The row
is 8 x 16.72 + 4 x 14 = 189.76 um long and ends 21.1 um west of the
keep-out, which leaves a passage from the output stage to the eastern
channel. A channel carries the 534 pins of its two banks, the pin flops and
the merge logic. Its 14 um hold 291 M5 and 218 M7 tracks, against the 256
read data bits that leave it southward toward the tree engine. The weight
banks span 2 x 33.25 + 14 = 80.5 um and stand 46.8 um tall, so the western
band between them and the buffer banks is 36.6 um high.

``place_macro`` puts each macro on the M4 tracks of its pins. The buffer
row therefore starts one M4 track below the core top, and the weight banks,
whose flipped pins fall half a track off, sit where the command moves them.

Pins
~~~~

Pins are placed on M4 along the west and east edges and on M5 along the
south edge, first at the floorplan and again after the first global
placement, when the placer knows where their logic is.

==========================================  =====  ======  ========================================
Ports                                       Count  Edge    Range
==========================================  =====  ======  ========================================
``s_axis_*``                                35     west    between the weight and buffer banks, 3 um
                                                           clear of each
``m_axis_*``                                67     east    from 3 um above the south edge to 3 um
                                                           below the keep-out
AHB, ``clk``, ``hclk``, resets, scan, test  108    south   from 3 um east of the weight banks to
                                                           3 um from the east edge
==========================================  =====  ======  ========================================

Rows and taps
~~~~~~~~~~~~~

Rows are cut 2 um around every macro. ``tapcell`` places TAPCELL_ASAP7_75t_L
every 25 um in a checkerboard, and the same cell as an end cap at both ends
of every row segment. A short row beside a macro or the keep-out therefore
always has a tap at each end, within the 30 um that the kit allows.

Power grid
----------

The grid is one mesh for VDD and VSS from the cell rails to M9. The M9 straps
are the block's supply pins.

=====  ===========  =========  ========  ===================================
Layer  Direction    Width      Pitch     Use
=====  ===========  =========  ========  ===================================
M1     horizontal   0.018 um   0.54 um   cell rails, under the M2 rails
M2     horizontal   0.018 um   0.54 um   cell rails
M4     horizontal                        macro supply pins
M5     vertical     0.12 um    5.4 um    straps, also across the macros
M6     horizontal   0.288 um   5.4 um    straps
M7     vertical     0.544 um   21.6 um   risers between M6 and M8
M8     horizontal   1.6 um     21.6 um   mesh
M9     vertical     1.6 um     21.6 um   mesh and supply pins
=====  ===========  =========  ========  ===================================

Each pitch holds one strap of each net. M5 straps cross every macro, where a
macro grid joins them to the macro's M4 supply stripes. Cuts between M6 and
M7 use a pitch of 0.078 um and cuts between M8 and M9 a pitch of 0.114 um,
because the generator's default via arrays break the kit's spacing rules
there. M8 and M9 have no resistance in the platform's tables, so the flow
sets 8.4e-3 and 8.9e-3 ohm per square from the extraction rules to allow
drop analysis.

Static drop is limited to 3% of the supply. The estimate below uses the
placed design, an input activity of 0.2, the fakeram views' own power and
sources on the M9 straps. It is an estimate, because the fakeram power comes
from an abstract model and the activity is not the workload's.

=====================  ==================
Quantity               Value
=====================  ==================
Power, SS corner       82 mW (30 mW in macros)
Worst drop on VDD      11.8 mV, 1.88%
Average drop on VDD    3.3 mV
=====================  ==================

Clocks and constraints
----------------------

Clocks
~~~~~~

==========  ===========  =============  ==================  ==============
Clock       Port         Functional     Setup uncertainty   Scan shift
==========  ===========  =============  ==================  ==============
``clk``     ``clk``      943.4 ps       28.3 ps             10 ns
``hclk``    ``hclk``     4,000 ps       120 ps              10 ns
==========  ===========  =============  ==================  ==============

Hold uncertainty is 8 ps on both clocks. The two clocks are asynchronous.
The constraints are in picoseconds and femtofarads, one file for each mode:
``constraints/func.sdc`` and ``constraints/shift.sdc``. Both apply derates of
5% early and late on cells and nets. The fakeram views are typical only and
get 10% on their cells.

Every input is driven by BUFx4_ASAP7_75t_L and every output has a 10 fF load.
Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which before the clock tree is the clock edge itself.

======================================  ======  ==========  ==========  ==========
Ports                                   Clock   Input max   Output max  Minimum
======================================  ======  ==========  ==========  ==========
``s_axis_*``, ``m_axis_tready``         clk     425 ps                  0
``s_axis_tready``, ``m_axis_*``         clk                 380 ps      0
AHB inputs, ``hresetn``                 hclk    1,800 ps                0
``hrdata``, ``hreadyout``, ``hresp``    hclk                2,000 ps    0
``scan_in[6:0]``, ``scan_out[6:0]``     clk     half the period         0
``scan_in[7]``, ``scan_out[7]``         hclk    half the period         0
``scan_en``, ``test_mode``              both    half the period         0
======================================  ======  ==========  ==========  ==========

In scan shift every port has half the 10 ns period on its own clock.

Exceptions
~~~~~~~~~~

There is no false path across a whole clock and no exception inside one
clock. Register-file paths have none.

==========================================  ==================================  ============================
Exception                                   Scope                               Reason
==========================================  ==================================  ============================
``set_max_delay`` one ``clk`` period,       ``rst_n``                           asynchronous input into its
``-ignore_clock_latency``, and                                                  synchronizer
``set_false_path -hold``
``set_max_delay`` one ``clk`` period,       from ``clk`` to ``hclk`` and back   every crossing is a toggle
``-ignore_clock_latency``, and                                                  handshake with held data,
``set_false_path -hold``                                                        and two synchronizer flops
                                                                                outlast the bound
``set_case_analysis 0``                     ``scan_en``, ``test_mode``          functional mode
``set_case_analysis 1``                     ``scan_en``, ``test_mode``          scan shift
==========================================  ==================================  ============================

In scan shift the same bounds are one 10 ns period.

The flow reads ``func.sdc`` with ``FLOW_RUN`` set, which changes four
things. The case analysis is left out, so that hold repair also covers the
scan enable and the shift paths. The test controls then arrive with the clock
edge, because they have no functional timing and half of a 10 ns period in
scan shift. Each test port delay is timed only into its own domain, because
the crossing bounds would otherwise apply to the other one. ``rst_n`` gets a zero delay on ``clk``, because the flow stops on
an endpoint that ``check_setup`` calls unconstrained, and it counts an
endpoint behind an unclocked port as such although the bound times it.
Sign-off reads both files without that variable.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

Clock gates are ICGx2_ASAP7_75t_L instances behind ``ftb_clock_gate``, with
test enable ``test_mode | scan_en``. Synthesis maps every flop to DFFHQNx1
to x3, since DFFHQx4 has no scan twin and is kept out. After linking, the
floorplan script makes each one again as the SDFH flop of the same drive and
flavour with SE on ``scan_en``, because ``swapMaster`` refuses masters with
more pins and ``scan_replace`` does not work on this kit. SDFH has only QN,
so every stage of a chain inverts.

After the first global placement the flops are stitched into eight chains.
Chains 0 to 6 take the ``clk`` flops, cut into seven strips of equal count
from west to east, and chain 7 takes the ``hclk`` flops. Each chain runs up
and down its strip in 10 um bands. A chain never ends on the first stage of a
synchronizer. The scan output buffers that synthesis left behind the constant
``scan_out`` now repeat the last flop of each chain.

Clock tree
~~~~~~~~~~

The tree is to be built with a wire model on M5, since the platform's default
overstates clock wire resistance. The SRAM clock pins are taken off the
clock net before the tree is built and hung on the register tree afterwards,
because the tree builder would otherwise give them a tree of their own with
a different insertion delay. The target skew is 35 ps. After the tree the
constraints are read again with ``clock_tree_built`` set, so that port delays
follow the built tree before timing repair.

Flow
----

==================  ============================  ===========================================
Make target         Script                        Result in ``build/flow/results/``
==================  ============================  ===========================================
``synth``           ``flow/synth.tcl`` (Yosys)    ``1_synth.v``
``floorplan``       ``flow/floorplan.tcl``        ``2_1_floorplan.odb``: outline, keep-out,
                                                  macros, scan flops, taps, pins
``pdn``             ``flow/pdn.tcl``              ``2_2_pdn.odb``
``global_place``    ``flow/global_place.tcl``     ``3_1_global_place.odb``: chains, pins,
                                                  port buffers, timing-driven placement
``place``           ``flow/detail_place.tcl``     ``3_2_place.odb``: design repair and legal
                                                  placement
==================  ============================  ===========================================

Each stage writes its database and a DEF, and the next stage starts from that
database. A stage runs again only when the content of one of its inputs
changes: its scripts, its constraints, the previous stage's result, or one of
its settings. Make keeps a checksum of these for each stage under
``build/flow/stamps/``, and a file whose date alone changes reruns nothing.
``make FLOW_DIR=...`` puts a whole run elsewhere under ``build/``.

Synthesis
~~~~~~~~~

Yosys reads the RTL with ``read_slang --keep-hierarchy`` and keeps every
module, so each cell keeps its unit's name. Assertions are removed. Adders and
multipliers are left to the generic mapping (Booth multipliers) and ABC, with
no adder cell map, and ABC maps for delay against 943 ps. Only LVT cells are
used, without the platform's *xp* and *x1p* cells.

Corners and flavours
~~~~~~~~~~~~~~~~~~~~

Every OpenROAD session reads two corners: ``slow`` with the SS Liberty and
``fast`` with the FF Liberty, each with the LVT and SLVT cells and the
fakeram views. Repair therefore acts on setup at SS and hold at FF together.
LVT is the base flavour. SLVT is barred through placement and will be
allowed for timing repair after the clock tree. At most 25% of the cells may
be SLVT.

Checks
~~~~~~

============================  =================================================
Command                       Checks
============================  =================================================
``make check_floorplan``      outline ratio, starting utilization, keep-out
                              blockages and emptiness, macro count, place and
                              orientation, pin edges and layers, supply pins on
                              M9, signal wires on M1 to M7, scan chains, and the
                              flow's settings for each
``make count_slvt``           cells per unit and the SLVT share, on a netlist or
                              a database
``make picture``              placement picture, one colour per unit group
============================  =================================================

``check_floorplan`` takes ``CHECK_DB=`` for another database or DEF.
A DEF carries no record of the floorplan's cell area, so its starting
utilization is judged on the cells it holds, which is right only for the
floorplan's own DEF.

Status
~~~~~~

The flow runs through detailed placement. The clock tree, routing, fill, the
hand-off views and the ECO scripts are not written yet, so hold is judged
with ideal clocks and every slack is before extraction. The drop estimate and
the global route above were run once by hand on a placed database and are
not part of ``make``. The power grid has not been through the layout rules,
so the cut pitches set for V6 and V8 are not yet confirmed.
