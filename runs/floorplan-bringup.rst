Floorplan bring-up on a stand-in netlist
========================================

The first runs took the top level with stand-in parts (real ports, the ten
macros, registers and a few multipliers) from synthesis to detailed placement
at an assumed 7,000 um2 of cells. Three faults showed and were fixed before
the real RTL arrived.

The scan swap failed at once::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L u_back/_26115_

``swapMaster`` refuses a master with more pins. The swap now makes each
instance again under the same name and reconnects its pins. Its first version
kept only pins of signal type, which dropped every CLK connection, and chain
stitching then stopped with ``FLW-0010 u_back/_26115_ is clocked from ''``.
Clock pins are now kept as well.

The power grid check failed on VSS::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_455_9_5326/VSS at location (217.890um, 124.200um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The row just below the keep-out ran under it, and its top rail lay on the
keep-out edge inside the M1 and M2 blockage, so pdngen left it out and the
taps of that row had no VSS. That row now ends at the keep-out too.

``place_macro`` moved the buffer banks up by 36 nm onto the M4 tracks of
their pins, past the core top. The row is now placed one M4 track lower.

=========================  ==============  ============
Check                      Before          After
=========================  ==============  ============
scan swap                  stopped         3,735 flops
check_power_grid VSS       3 unconnected   connected
buffer bank top (um)       164.736         164.688
core top (um)              164.700         164.700
=========================  ==============  ============
