Flow and check scripts for release 1.2
======================================

These changes leave the layout as it was, and each was shown to do so on
release 1.1's databases before the rebuild.

Floorplan bank-row check
------------------------

``flow/floorplan.tcl`` stops when the row of buffer banks would run into the
process monitor keep-out. It took the row's east end as the first bank's
edge plus four pair pitches less one channel, but the pairs abut, so the row
ends at four whole pitches (190.84 um), and the check let a row 14 um too
long pass. With the keep-out moved west to 185.06 um
(``KEEPOUT_FRACTION=0.405``), the earlier script placed bank 7 across the
keep-out without a message, and the corrected one stops::

    floorplan: keep-out 68.472 x 68.580 um at (185.058, 100.440)
    [ERROR FLW-0004] buffer banks end at 190.840 um, past the keep-out at 185.058 um

With the project's settings the floorplan is unchanged.

Scan chains and scan ports
--------------------------

The chain count is the number of ``scan_in`` ports of the RTL, read from the
design in ``flow/scan_stitch.tcl``, ``flow/scan_order.tcl`` and
``scripts/scan_chains.tcl``, the last chain on ``hclk`` and the others on
``clk``. Both SDC files take the scan ports from a query in the same way.

===========================================  ================================================
Comparison on release 1.1                    Result
===========================================  ================================================
SDC written back by OpenSTA, old and new,    byte-identical, with equal timing reports
func (with and without the flow's setting)   (setup 30.787 ps in func, 3927.563 ps in shift)
and shift
Global placement DEF of the new flow, with   identical, the eight ``scan: chain`` lines equal
the old and new ``flow/scan_stitch.tcl``
Chain order after ``flow/scan_order.tcl``    identical (9,026 lines), equal to release 1.1's
                                             tree stage, ``scan:`` lines equal
``make scan_flush``, ``make regfile_read``   PASS, 8 of 8 chains, 346.3 ps
===========================================  ================================================

On bad inputs the query of an SDC that matches no port stopped ``read_sdc``,
``flow/scan_order.tcl`` stopped with ``FLW-0013`` when no ``scan_in`` port
was left, and ``scripts/scan_chains.tcl`` reported ``FAIL scan_flush
stitching: 8452 of 9018 scan flops on the 7 chains`` with one port renamed.
The guard in ``flow/scan_stitch.tcl`` (``FLW-0014``, fewer than two ports)
was run on a bad input after release 1.2: the pdn database of the
confirmation build (``2_2_pdn.odb``, commit 699639f) was read with
``flow/setup.tcl``, the ports ``scan_in[1]`` to ``scan_in[7]`` were removed
with ``odb::dbBTerm_destroy``, and ``flow/scan_stitch.tcl`` was sourced
through ``make run_script``. It stopped before any chain was stitched::

    [ERROR FLW-0014] 1 scan_in ports, against one chain for each clock at least

With all eight ports, the same stage stitches eight chains in every build.

Shared result procedure and the flavour count
---------------------------------------------

``scripts/result.tcl`` holds the ``result`` procedure of ``clock_tree``,
``regfile_read`` and ``view_check``. Each check still failed on a bad input
(a lowered skew limit, a multicycle path added to the SDC, a pin layer that
misses the outline edge). ``scripts/count_slvt.py`` now splits names only at
unescaped slashes, so clock buffers whose names hold escaped slashes count
under ``top``, where they stand in the design, and no longer as 246 units of
their own. The total (70,921 cells, 943 SLVT, 1.33%) is unchanged, and the
output on the synthesized netlist is byte-identical. On a flat Verilog
netlist the escapes are lost, so such names still split there.

Clock tree stage
----------------

``flow/cts.tcl`` now reads as a sequence of tool commands. The steps used
once (moving far registers to a nearer leaf, removing a macro feed, adding a
dummy load) are written out in place, and ``flow/clock.tcl`` keeps only
repeated work. No variable is shared between the two files: each procedure
takes what it needs and returns what it changes, such as the next delay
buffer index.

The old and new scripts were run from the same inputs, two clones apart.

=========================================  =========================================
Comparison                                 Result
=========================================  =========================================
Tree stage from release 1.1's placement    DEF identical (257,463 lines), 48 summary
                                           lines and stage report identical
Global route from release 1.1's tree       DEF identical (243,823 lines), 17 summary
                                           lines and stage report identical
Old script against release 1.1             both DEFs identical
=========================================  =========================================

Floorplan picture
-----------------

``make floorplan_picture`` draws the final database with the ten macros, the
five channels between them, the keep-out, each port group on its edge, and
the cell density in 2 um tiles. It stops with a message on a missing,
empty or unreadable database and on a folder as output.
