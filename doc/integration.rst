Corydalis-FTB integration notes
===============================

``corydalis_ftb`` is a flat ASAP7 hard macro that forms four coherent beams and
one incoherent sum from 32 stations and dedisperses the five power streams,
for one 132 MHz subband of 32 channels. The back-end ASIC places four
instances, one per subband. Each instance takes its subband from the
corner-turn on a 32-bit input stream, sends its trials to the second-stage
dedisperser on a 64-bit output stream, and is configured over its own AHB-Lite
slave. Every instance needs its own connection to each of the ports below.

Outline and pins
----------------

The outline is a 3:2 rectangle of 253.53 by 169.02 um, fixed at RTL freeze
from the area of the scan netlist at 53% starting utilization. The LEF view
gives it with every pin position and layer.

=========  ===================================================================
Edge       Ports
=========  ===================================================================
West       ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
           ``s_axis_tready``
East       ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
           ``m_axis_tready``, all below the keep-out
South      AHB-Lite slave, ``clk``, ``rst_n``, ``hclk``, ``hresetn``,
           ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
North      none
=========  ===================================================================

The input budget assumes that the corner-turn's output registers are next to
the west edge, and the output budget assumes a short path from the east edge
to the second stage. The block routes signals on M1 to M7 and carries its
power mesh on M8 and M9, so chip wiring must go around it.

Process-monitor keep-out
------------------------

The northeast corner holds a square keep-out for the chip's process monitor,
41 um on a side, which is a quarter of the short edge and follows the outline
if that changes at RTL freeze. The block places no cells or macros there and
blocks M1 to M4 over it. Only those layers are blocked, so block signals on M5
to M7 and the M8 and M9 mesh can pass over the corner, and the monitor must be
built and wired on M1 to M4 alone. Two sides of the square lie on the north and
east edges of the outline, so the monitor can be wired out across them without
running under block logic.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, the top layer of the
block's M8 and M9 mesh. The chip grid must connect to every strap. The LEF view
gives their width, pitch and offset. The block's drop was judged with each
rail landing on its straps through 16 um pads on an array of 21.6 by 42.3 um,
the rails alternating along each row and from row to row, so the chip grid
must land on the straps at least that densely.

The static IR-drop budget of 3% per rail covers the path from the bumps to the
cells, and the drops in the chip grid and in the block add. The block's share
is a target of 1.5% per rail, from its M9 straps to any cell or macro pin. The
chip grid has the other 1.5%, from the bumps to the straps of each instance.

=========================  ==========================  ==========================
Item                       Figure                      Basis
=========================  ==========================  ==========================
Buffer SRAMs (256x128)     3 mW each, 8 per instance   estimate
Weight SRAMs (64x256)      4 mW each, 2 per instance   estimate
SRAMs in all               32 mW per instance          estimate
Standard cells             24.9 mW per instance        activity of the sustained
                                                       run (``+test=workload``)
Static IR drop, block      1.42% on VDD, 1.08% on VSS  sign-off, fed through the
                                                       pads above, within the
                                                       1.5% target
=========================  ==========================  ==========================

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
them. In scan shift both come from the tester. The stream ports are timed
against ``clk`` at the block's ``clk`` pin, so the chip must balance its clock
to the corner-turn and the second stage against the insertion delay of the
block, which is to be measured and will be given in the Liberty view. The
block's constraints carry a setup uncertainty of 3% of each period and 8 ps for
hold, and the jitter delivered at the clock pins must fit within them.

Resets
------

``rst_n`` is asynchronous and active low, and it may be asserted and released
at any time for any width. The block passes it through a two-flop synchronizer
on ``clk`` and holds the compute domain in reset for 32 ``clk`` cycles after
the synchronized release. Every flop has a synchronous reset, so ``clk`` must
run while ``rst_n`` is low. ``hclk`` must also run, from the assertion of
``rst_n`` until ``STATUS.CRESET`` reads 0, because the fabric side clears its
ends of the handshakes on ``hclk`` edges. A compute reset with ``hclk`` stopped
can leave a toggle set and start a swap or a commit that software did not
request.

``hresetn`` follows the AHB convention and is active low. The block uses it as
a synchronous reset with no synchronizer, so both of its edges must come from
a flop on ``hclk`` within the AHB input budget, and it must be low across at
least one rising edge of ``hclk``. The slave accepts a transfer in the first
cycle after release.

Either reset may be asserted alone, and the two may be asserted and released
in either order.

=======================  ===================================  ====================
Item                     Compute reset                        ``hclk`` reset alone
=======================  ===================================  ====================
Input stream             ``s_axis_tready`` is 0, and after    unaffected
                         release words are discarded up to
                         and including the next
                         ``s_axis_tlast``
Output stream            ``m_axis_tvalid`` is 0               unaffected
Weight set and shifts    none active (``FLAGS.SET_VALID``     kept
                         is 0)
Sample history           reads as zero                        kept
AHB-Lite slave           commit, swap and snapshot get an     in reset
                         error response, staging and held
                         status stay available
Outstanding request      lost, ``STATUS.LOST`` is set         abandoned on the
                                                              ``hclk`` side, see
                                                              the interface
                                                              (Requests and
                                                              resets)
Counters                 restart from 0                       kept
=======================  ===================================  ====================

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
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``        both   50% of period   50% of period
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

The output stream follows AXI4-Stream. The second stage must keep
``m_axis_tready`` within the pattern that the specification allows (section
Overrun). Ready low on less than half of the cycles is not enough by itself,
because short low stretches in step with the words can still overrun the
engine (design review, case 9). When that happens the block drops the rest of
the block in progress, sets ``FLAGS.OVERRUN`` and counts the event in
``OVERRUNS``. Words already in the output FIFO are still sent, and no word is
formed from overwritten samples. The stream, trial and word index in each word
let the second stage find the words that are missing.

Scan and test mode
------------------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains
0 to 6 are on ``clk`` and chain 7 is on ``hclk``, so no chain crosses a clock
domain. In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 100 MHz. ``test_mode`` holds every clock gate open, since the test
enable of each gate is ``test_mode | scan_en``. In functional operation both
must be 0. The chains are stitched by location after placement, and their
lengths are to be measured.

Software after a reset
----------------------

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
4. Wait until ``STATUS.BUSY`` is 0. The swap takes effect at the first word of
   a sample, so the input stream must be running.
5. Write ``COMMAND`` with CLEAR and SNAPSHOT set, wait until ``STATUS.BUSY``
   is 0, and check that ``FLAGS.SET_VALID`` is 1.

The first swap after a compute reset makes bank 0 active. A commit, a swap or
a staging write made while a request is outstanding gets an error response
and has no effect. Each output sample reads the 31 samples before it, so the
output words of the first 31 samples after the swap are formed partly from
zeros.

Figures
-------

The SRAM figures come from abstract models. Their Liberty views hold one
typical table (0.7 V, 25 C), used at both the SS and the FF corner, so every
area, timing and power figure that includes an SRAM is an estimate.

===========================  ================================  ==========================
Figure                       Value                             Basis
===========================  ================================  ==========================
SRAM area                    14,348 um² (8 of 16.72 by 84 um,  abstract model, estimate
                             2 of 33.25 by 46.8 um)
Standard-cell area           9,716 um² routed                  sign-off
Placed cells                 74,597 routed, taps included      sign-off
SRAM clock to output         218 ps                            abstract model, estimate
SRAM input setup and hold    50 ps                             abstract model, estimate
Clock insertion delay        366.6 ps at SS                    sign-off
Setup and hold slack         to be measured
Scan chain lengths           to be measured
Sustained output             to be measured                    target 1,280 words per
                                                               8,192 cycles
===========================  ================================  ==========================
