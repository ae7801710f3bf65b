First global route
==================

The first global route took the clock tree database of the RTL with
``RF_ENTRIES`` at 12, before the reset was added to ``m_axis_tlast``. Signals
used M2 to M7 with a capacity adjustment of 0.25 on every layer, and clock
nets M4 to M7.

The first pass overflowed, and the router cleared it in 14 extra iterations
(7.6 minutes in all). The final route has no overflow::

    Total          4634797       1295734           27.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 893126 um

M2 carries the most at 40%, and M7 the least at 9%. A trial route of the
database without hold buffers (``RF_ENTRIES`` 16) had needed 10 extra
iterations for 25.5%, so the 7,500 hold buffers of the clock tree stage cost
2.5 points of usage.

Repair on the routed parasitics started from a setup WNS of -97.7 ps (TNS
-13.3 ns at SS) and ended at +9.9 ps, by sizing and swapping 104 cells to
SLVT. Hold repair then found 1,464 endpoints and stopped on a few scan inputs
in the fill unit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_back/u_fill/_09479_/SI (SDFHx1_ASAP7_75t_L)  316.10  294.54  -21.56 (VIOLATED)

The stage report also showed 709 slew violations, up to 1.73 ns at SS, and
the worst 40 nets were all ``u_back/slot_word`` bits. Each is driven by one
BUFx2 in the write buffer and reaches the merge logic of all eight banks in
the four channels. They remained after ``repair_design`` had fixed 421 slew
violations on the first route, and one of them (``slot_word[349]``, 140 um
long from the channel of banks 0 and 1 to that of banks 6 and 7, at
y = 150 um) has guides on every layer from M2 to M7. With placement
parasitics the same database has no slew violation at all.

The stage now repairs slew and hold once more on the final routes, followed
by a second incremental route. On the RTL with the reset on ``m_axis_tlast``
that second round found 15 slew violations and placed 134 hold buffers, and
the stage ended with hold met at FF. The stage report still lists 653 slew
violations, mostly on ``u_back/slot_word``, so they appear again with the last
incremental route and have not been cured. Whether they are real is left to
the extracted parasitics of the routed database.

==========================  ============  ============  ================
Figure                      Repair start  First stage   With second round
==========================  ============  ============  ================
Setup WNS, SS (ps)          -97.7         +9.9          +2.9
Setup TNS, SS (ns)          -13.3         0             0
Hold WNS, FF (ps)           -86.2         -21.6         +9.9
Slew violations             421           709           653
Overflow                    0             0             0
Usage                                     27.96%        27.86%
Cell area (um2)             9,282         9,616         9,602
==========================  ============  ============  ================

The first stage's database went on to a trial only, because the RTL changed
before the run was complete. Its detailed route reached 25,936 violations
early in the second iteration at 24.8 GB and was stopped, so that the main
route would have the memory. The second database is the one routed.
