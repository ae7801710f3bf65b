Placement with a register file of 12 entries
============================================

The first synthesis counted 54,987 cells with ``RF_ENTRIES`` = 16, and the
flow reported 58,420 cells after placement. Every legal size is above the
planned 51,000, so the register file was set to its least
size, 12 entries, which the cycle model and all twelve bench runs accept (see
cycle-model.rst). The run was ``make place FLOW_DIR=build/lead12 THREADS=6``
on that RTL.

=================================  ======================  ======================
Figure                             16 entries              12 entries
=================================  ======================  ======================
Cells at synthesis                 54,987 (first run)      54,443
Placed cells                       58,420 (flow's count)   57,822 (taps apart)
Scan netlist cell area             8,029 um2               7,901 um2
Die                                254.34 x 169.56 um      253.53 x 169.02 um
Starting utilization               53.01%                  53.04%
Setup WNS at SS, ideal clocks      +13.9 ps                -27.7 ps
Setup TNS at SS                    0                       -0.19 ns
Hold WNS at FF, before the tree    -9.3 ps                 -13.3 ps
=================================  ======================  ======================

The 16-entry column is the fourth placement of first-placement.rst, on RTL
that the later fill and counter changes had not yet reached. The 12-entry run
misses by 27.7 ps on 40 endpoints, all from the sequencer into the address and
data registers at the bank pins::

    u_back/u_sequencer   u_back/u_buffer   -27.7   40  u_back/u_sequencer/_5407_/QN -> u_back/u_buffer/_11913_/D
    u_front/u_input      u_back/u_sequencer  19.7   1  u_front/u_input/_828_/QN -> u_back/u_sequencer/_5556_/D

That is within the 47 ps allowed at placement, but the clock tree, scan and
OCV margin still have to be paid from it. The register file, butterflies and
write buffer were placed east of the middle channels (x 118 to 217 um), not
under them as the floorplan intends, which lengthens the sequencer's wires to
the banks. A fence for the engine did not fit (see first-placement.rst), and
this stays open.

Placed cells per unit:

=========================  =======  =========================  =======
Unit                       Cells    Unit                       Cells
=========================  =======  =========================  =======
u_front/u_beams            18,994   u_back/u_buffer            7,484
u_front/u_detector         4,421    u_back/u_fill              6,097
u_front/u_weights          1,592    u_back/u_regfile           4,598
u_front/u_input            549      u_back/u_output            4,150
u_fabric/u_bank            1,652    u_back/u_sequencer         3,144
u_fabric/u_compute         1,077    u_back/u_write_buffer      1,356
u_fabric/u_slave           187      u_back/u_ring_valid        898
u_fabric/u_reset           52       u_back/u_unit0, u_unit1    160 each
top-level buffers          925      other glue                 48
=========================  =======  =========================  =======

The counts include repair buffers placed inside each unit, and exclude the
5,462 tap cells, 278 tie cells and the ten macros.
