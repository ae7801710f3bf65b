Corydalis-FTB interface
=======================

This document gives what is seen at the ports and registers of
``corydalis_ftb``. Formats and the dedispersion itself are in the
specification.

Ports
-----

=====================  ===  =====  ======  ============================================
Port                   Dir  Width  Clock   Function
=====================  ===  =====  ======  ============================================
``clk``                in   1              compute clock, 1.06 GHz
``rst_n``              in   1      async   compute reset, active low
``s_axis_tdata``       in   32     clk     four station samples of one channel
``s_axis_tvalid``      in   1      clk     word valid
``s_axis_tlast``       in   1      clk     last word of a time sample
``s_axis_tready``      out  1      clk     0 only while the compute domain is in reset
``m_axis_tdata``       out  64     clk     output word
``m_axis_tvalid``      out  1      clk     output word valid
``m_axis_tlast``       out  1      clk     last word of one stream of one block
``m_axis_tready``      in   1      clk     receiver ready
``hclk``               in   1              fabric clock, 250 MHz
``hresetn``            in   1      hclk    fabric reset, active low, released in step
``hsel``               in   1      hclk    AHB-Lite slave select
``haddr``              in   12     hclk    byte address
``htrans``             in   2      hclk    transfer type
``hwrite``             in   1      hclk    write
``hsize``              in   3      hclk    transfer size, word only
``hwdata``             in   32     hclk    write data
``hready``             in   1      hclk    previous transfer complete
``hrdata``             out  32     hclk    read data
``hreadyout``          out  1      hclk    slave ready
``hresp``              out  1      hclk    error response
``scan_en``            in   1      both    scan shift enable
``test_mode``          in   1      both    test mode, forces clock gates open
``scan_in``            in   8      both    chain inputs, chains 0 to 6 on clk, 7 on hclk
``scan_out``           out  8      both    chain outputs
=====================  ===  =====  ======  ============================================

Every input goes straight to a flop and every output comes straight from a
flop.

Input stream
------------

The input has no backpressure. ``s_axis_tready`` is 1 whenever the compute
domain is out of reset, and a word is taken on every cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1.

Output stream
-------------

The output follows AXI4-Stream: a word moves when ``m_axis_tvalid`` and
``m_axis_tready`` are both 1, and a word once offered stays unchanged until it
moves.

AHB-Lite slave
--------------

The slave takes word transfers only (``hsize`` = 2). It inserts no wait
states on an OKAY response. An error response takes two cycles, the first with
``hreadyout`` = 0, as AHB-Lite requires. A transfer of another size gets an
error response and has no effect. An address with no register reads 0 and
ignores writes.

Registers
---------

=======  =============  ====  =========================================================
Offset   Name           Type  Contents
=======  =============  ====  =========================================================
0x000    ``ID``         RO    0x4654_4231
0x004    ``STATUS``     RO    live status, below
0x008    ``COMMAND``    WO    bit 0 COMMIT, bit 1 SWAP, bit 2 SNAPSHOT, bit 3 CLEAR;
                              reads 0
0x00C    ``WADDR``      RW    bits 5:0, weight address for the next commit
0x010    ``SHIFT``      RW    staged shifts: bits 4b+3:4b ``shift_b``,
                              bits 16+4b+3:16+4b ``pshift_b``, b = 0 to 3
0x014    ``ISHIFT``     RW    bits 3:0, staged ``ishift``
0x020    ``WDATA0``     RW    staged weight word bits 31:0
...      ...            RW    ...
0x03C    ``WDATA7``     RW    staged weight word bits 255:224
0x040    ``STALLS``     RO    snapshot: tree stall cycles from bank conflicts
0x044    ``OVERRUNS``   RO    snapshot: blocks dropped by overrun
0x048    ``WORDS``      RO    snapshot: output words sent
0x04C    ``FRAMING``    RO    snapshot: framing errors
0x050    ``BUSY``       RO    snapshot: tree busy cycles of the last finished block
0x054    ``SAMPLES``    RO    snapshot: time samples counted
0x058    ``FLAGS``      RO    snapshot: compute-side flags, below
=======  =============  ====  =========================================================

Counters count from the end of a compute reset, saturate at 2^32 - 1, and are
not cleared by a snapshot.

``STATUS`` bits:

====  ================  ==========================================================
Bit   Name              Meaning
====  ================  ==========================================================
0     ``BUSY``          a commit, swap or snapshot is outstanding
1     ``COMMIT_BUSY``   a commit is outstanding
2     ``SWAP_BUSY``     a swap is outstanding, waiting for its boundary
3     ``SNAP_BUSY``     a snapshot is outstanding
4     ``SNAP_VALID``    the snapshot registers hold a completed snapshot
5     ``CRESET``        the compute domain is in reset
6     ``LOST``          a request was lost to a compute reset; cleared by CLEAR
====  ================  ==========================================================

``FLAGS`` bits, captured in the compute domain:

====  ================  ==========================================================
Bit   Name              Meaning
====  ================  ==========================================================
0     ``ACTIVE_SET``    the active bank
1     ``SET_VALID``     a set has been made active since the compute reset
2     ``OVERRUN``       sticky: a block was dropped
3     ``HLOST``         sticky: a request was lost to an ``hclk`` reset
====  ================  ==========================================================

``COMMAND`` bits act as follows. COMMIT writes the staged word to the shadow
bank at ``WADDR``. SWAP takes the staged shifts and makes the shadow set
active at the next sample boundary. SNAPSHOT copies the compute-side counters
and flags into the snapshot registers. CLEAR clears ``STATUS.LOST``. Several
bits may be set in one write, and their requests then start together. Any
write with COMMIT, SWAP or SNAPSHOT set while ``BUSY`` is 1 or while the
compute domain is in reset gets an error response and has no effect. A write to
``WADDR``, ``SHIFT``, ``ISHIFT`` or ``WDATA*`` while ``COMMIT_BUSY`` or
``SWAP_BUSY`` is 1 gets an error response and has no effect.
