Output drivers at their pins
============================

On release 1.1, ``make view_check`` failed on the late clock-to-output delay
of six scan outputs. The check was run again for this record on the views
and final database of release 1.1, with this commit's script::

    FAIL view_check model ss: late over 109 ports within 5.0 ps of flat timing, largest difference 16.8 ps at scan_out[6], model 530.6 ps, flat 547.5 ps
    FAIL view_check model tt: late over 109 ports within 5.0 ps of flat timing, largest difference 20.0 ps at scan_out[6], model 391.8 ps, flat 411.7 ps
    FAIL view_check model ff: late of scan_out[1], model 336.0 ps, flat 341.0 ps
    FAIL view_check model ff: late of scan_out[6], model 312.5 ps, flat 334.8 ps
    FAIL view_check model ff: late over 109 ports within 5.0 ps of flat timing, largest difference 22.3 ps at scan_out[6], model 312.5 ps, flat 334.8 ps

Every input requirement matched within 0.1 ps, and every stream and AHB
output within 5 ps.

Cause
-----

A timing model ends each output arc at the last driving cell, and carries
the wire from that cell to the pin as pin capacitance. The delay of that
wire into the external load is lost. On release 1.1 the driver of
``scan_out[4]`` stood 119.3 um from its pin, of ``scan_out[6]`` 114.4 um,
of ``scan_out[5]`` 105.2 um, and of ``scan_out[7]``, ``scan_out[3]`` and
``scan_out[1]`` 70.7, 67.2 and 35.0 um. Nine outputs in all had their
driver more than 10 um away, the other three being ``m_axis_tdata`` bits at
10.7 to 12.9 um. The port buffers that the flow inserts at global placement
are placed by the placer with the rest of the logic, and the last scan flop
of each chain lies wherever the chain ends. For ``scan_out[4]`` the design
repair had also put a buffer of its own after the port buffer.

Fix
---

The placement stage (``flow/detail_place.tcl``) now moves the driving cell
of every output port beside its pin before design repair, and holds it there
(``FIRM``) for the rest of the flow. The wire from the launching register
then runs ahead of the driver, inside the block's timing, and design repair
buffers it where it needs to. Every stage report prints the furthest driver.
On the release 1.1 placement the new stage gave::

    timing: 3_2_place output drivers within 1.69 um of their pins
    timing: 3_2_place slow setup wns -65.6 tns -855.8, hold wns 7.9 ps

with the same slack as before. The distance counts from the pin to the
nearest edge of the cell.

Release 1.2
-----------

In release 1.2 (release-1.2.rst) every stage from placement to the final
database reported its output drivers within 1.69 um of their pins, and
``make view_check`` passed at every corner::

    PASS view_check model ss: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 332.4 ps, flat 333.1 ps
    PASS view_check model tt: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 239.2 ps, flat 239.9 ps
    PASS view_check model ff: late over 109 ports within 5.0 ps of flat timing, largest difference 0.7 ps at hrdata[13], model 185.9 ps, flat 186.6 ps

======================================  ==============  ==============
Late clock-to-output, largest miss      Release 1.1     Release 1.2
======================================  ==============  ==============
SS                                      16.8 ps         0.7 ps
TT                                      20.0 ps         0.7 ps
FF                                      22.3 ps         0.7 ps
Outputs beyond 5 ps                     6               0
======================================  ==============  ==============

Setup at SS came out at +32.5 ps and the port skew at 15.7 ps (12.9 ps on
release 1.1), within its limit.
