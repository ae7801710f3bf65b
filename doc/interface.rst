Corydalis-FTB interface
=======================

``corydalis_ftb`` takes one 32-bit input word per compute cycle, sends
1,280 output words per 8,192 cycles on average, and is programmed over an
AHB-Lite slave. The word formats and the dedispersion are defined in the
Corydalis-FTB specification.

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
``scan_en``            in   1      both    scan shift enable, 0 in functional operation
``test_mode``          in   1      both    test mode, forces clock gates open, 0 in
                                           functional operation
``scan_in``            in   8      both    chain inputs, chains 0 to 6 on clk, 7 on hclk
``scan_out``           out  8      both    chain outputs
=====================  ===  =====  ======  ============================================

Every input goes straight to a flop and every output comes straight from a
flop. The scan chains are stitched after placement. In the RTL ``scan_in``
is not read and ``scan_out`` is 0, so the chains can be checked only on a
netlist of the layout.

Input stream
------------

The input has no backpressure. ``s_axis_tready`` is 1 whenever the compute
domain is out of reset, and a word is taken on every cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. Word order, framing by
``s_axis_tlast`` and the discard after a framing error are given in the
specification (sections Input format and Time and validity).

Output stream
-------------

The output follows AXI4-Stream. A word moves when ``m_axis_tvalid`` and
``m_axis_tready`` are both 1, and a word once offered stays unchanged until it
moves. ``m_axis_tdata`` has no meaning while ``m_axis_tvalid`` is 0.

Blocks come out in order, the five streams of a block in order, and the 512
words of a stream in the order given in the specification, section Output
order.
``m_axis_tlast`` is 1 on word 511 of each stream (trial 31, word 15) and on
no other word.

The receiver may hold ``m_axis_tready`` low in stretches of at most 1,024
cycles, each followed by at least as many cycles high. A receiver that takes
one word, then holds ``m_axis_tready`` low for three cycles, and is ready
whenever no word is offered, is also allowed. Under either rule every word of
every block is sent, 1,280 words per 8,192 cycles, and ``OVERRUNS`` stays 0. The rule is derived in the
specification, section Tolerated output stalls.

If the receiver holds ``m_axis_tready`` low for longer, a block can be
abandoned. The words sent from an abandoned block are then a prefix of
its order, possibly empty, and the stream cut short ends without
``m_axis_tlast``. ``OVERRUNS`` goes up by one, ``FLAGS.OVERRUN`` is set, and
the next block is sent from its first word.

AHB-Lite slave
--------------

The slave samples an address phase at an ``hclk`` edge at which ``hsel``,
``htrans[1]`` and ``hready`` are all 1. SEQ and NONSEQ transfers are treated
alike. It takes word transfers only (``hsize`` = 2, ``haddr[1:0]`` = 0).

An OKAY response has no wait state. Read data and ``hreadyout`` = 1 are
presented in the cycle after the address phase, and write data is taken at
the end of that cycle. An ERROR response takes two cycles, the first with
``hreadyout`` = 0 and ``hresp`` = 1 and the second with ``hreadyout`` = 1 and
``hresp`` = 1. A transfer that gets an error response has no effect. The next
address phase can be sampled at the end of the second cycle.

Whether a transfer is refused is decided from the state at the end of its
address phase. That state includes a write whose data phase ends at the same
edge, and reads return the same state. A read in the cycle after a write to
the same register therefore returns the written value, and a read of
``STATUS`` in the cycle after a ``COMMAND`` write shows the new request as
outstanding.

======================================================  =====================================
Transfer                                                Response
======================================================  =====================================
``hsize`` other than 2, or ``haddr[1:0]`` not 0         ERROR
write to ``COMMAND`` while ``STATUS.BUSY`` or           ERROR, whatever the data
``STATUS.CRESET`` is 1
write to ``WADDR``, ``SHIFT``, ``ISHIFT`` or            ERROR
``WDATA0`` to ``WDATA7`` while ``COMMIT_BUSY`` or
``SWAP_BUSY`` is 1
read or write of an address with no register            OKAY, reads 0, writes ignored
write to a read-only register                           OKAY, ignored
any other word transfer                                 OKAY
======================================================  =====================================

``hrdata`` changes only at the end of the address phase of an accepted read.
The slave serves transfers from the first cycle after ``hresetn`` rises.
Staging registers and snapshot registers can be read and the staging
registers written while the compute domain is in reset.

Registers
---------

=======  =============  ====  ========  ==============================================
Offset   Name           Type  Reset     Contents
=======  =============  ====  ========  ==============================================
0x000    ``ID``         RO              0x4654_4231
0x004    ``STATUS``     RO    below     live status, below
0x008    ``COMMAND``    WO              bit 0 COMMIT, bit 1 SWAP, bit 2 SNAPSHOT,
                                        bit 3 CLEAR, reads 0
0x00C    ``WADDR``      RW    kept      weight address for the next commit, bits 5:0
0x010    ``SHIFT``      RW    kept      staged ``shift_b`` in bits 4b+3:4b and
                                        ``pshift_b`` in bits 16+4b+3:16+4b, b = 0 to 3
0x014    ``ISHIFT``     RW    kept      staged ``ishift``, bits 3:0
0x020    ``WDATA0``     RW    kept      staged weight word bits 31:0
...      ...            RW    kept      ...
0x03C    ``WDATA7``     RW    kept      staged weight word bits 255:224
0x040    ``STALLS``     RO    0         tree stall cycles from bank conflicts
0x044    ``OVERRUNS``   RO    0         blocks dropped by overrun
0x048    ``WORDS``      RO    0         output words sent
0x04C    ``FRAMING``    RO    0         framing errors
0x050    ``BUSY``       RO    0         cycles of the last finished block, from
                                        its start until its last word was in the
                                        output FIFO
0x054    ``SAMPLES``    RO    0         time samples counted
0x058    ``FLAGS``      RO    0         compute-side flags, below
=======  =============  ====  ========  ==============================================

The registers from 0x040 to 0x058 are snapshot registers. Unused bits read 0.
"Reset" is the value after an ``hclk`` reset. The staging registers
(``WADDR``, ``SHIFT``, ``ISHIFT``, ``WDATA0`` to ``WDATA7``) are not reset by
either reset and keep their values. After power-up they are undefined until
written. Counters count from the end of a compute reset and are not cleared by
a snapshot. ``WORDS`` and ``SAMPLES`` wrap at 2^32, so that software reads
rates as differences between snapshots. ``STALLS``, ``OVERRUNS``, ``FRAMING``
and ``BUSY`` saturate at 2^32 - 1.

``STATUS`` bits:

====  ================  ===========================================================
Bit   Name              Meaning
====  ================  ===========================================================
0     ``BUSY``          a commit, swap or snapshot is outstanding
1     ``COMMIT_BUSY``   a commit is outstanding
2     ``SWAP_BUSY``     a swap is outstanding, waiting for its commit or the end of a sample
3     ``SNAP_BUSY``     a snapshot is outstanding
4     ``SNAP_VALID``    the snapshot registers hold a completed snapshot
5     ``CRESET``        the compute domain is in reset
6     ``LOST``          a request was lost to a compute reset, cleared by CLEAR
====  ================  ===========================================================

After an ``hclk`` reset every bit is 0 except ``CRESET``, which follows the
compute domain through any ``hclk`` reset. ``CRESET`` rises 2 to 3 ``hclk``
cycles after the compute domain enters reset and falls 2 to 3 ``hclk`` cycles
after it leaves reset. A transfer whose address phase ends in the first cycle
in which ``CRESET`` is 0 is served normally.

``FLAGS`` bits, captured in the compute domain:

====  ================  ==========================================================
Bit   Name              Meaning
====  ================  ==========================================================
0     ``ACTIVE_SET``    the active bank
1     ``SET_VALID``     a set has been made active since the compute reset
2     ``OVERRUN``       sticky, a block was dropped
3     ``HLOST``         sticky, a swap was dropped because of an ``hclk`` reset,
                        cleared only by a compute reset
====  ================  ==========================================================

Commands
--------

``COMMAND`` bits act as follows. COMMIT writes the staged word to the shadow
bank at ``WADDR``. SWAP takes the staged shifts and makes the shadow set
active. A swap takes effect at the end of a sample (its last word, or the
``s_axis_tlast`` that ends a discard), which is its boundary, or at once if it
arrives between two samples, and the next sample uses the new set. Two swaps
written in one pause of the input both take effect, and the first set is used
by no sample. A swap whose ``COMMAND`` write ends at least 64 ``clk`` cycles
before the first word of a sample is accepted is used by that sample. With
less time it is used there or from the next sample, and every word of one
sample uses one set. SNAPSHOT copies the
compute-side counters and flags into the snapshot registers. CLEAR clears
``STATUS.LOST``. Several bits may be set in one write. SNAPSHOT and CLEAR then
act independently of the others. When COMMIT and SWAP are set together, the
swap request is sent only after the commit has completed, so the committed
word belongs to the set that becomes active. Such a swap takes effect at a
sample that starts after the write, at the latest the first sample that starts
at least 128 ``clk`` cycles after it. A write
to ``COMMAND`` is refused as a whole while ``BUSY`` or ``CRESET`` is 1,
including a write that only sets CLEAR.

With both domains out of reset, a commit or a snapshot completes, and its busy
bit falls, within 12 ``hclk`` cycles of the write. A swap completes within
12 ``hclk`` cycles of taking effect, at its boundary or at once between two
samples.

A snapshot samples every counter and flag at one ``clk`` edge, which lies 5
to 7 ``clk`` cycles after the ``hclk`` edge that ends the ``COMMAND`` write.
The snapshot registers keep the previous snapshot while ``SNAP_BUSY`` is 1 and
take the new one in the cycle in which ``SNAP_BUSY`` falls and ``SNAP_VALID``
rises. A read that follows a read of ``STATUS`` showing ``SNAP_BUSY`` = 0
therefore returns the new snapshot.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the ``hclk`` domain.
Either may be asserted alone, and the two may be asserted and released in
either order. The compute domain is in reset from the ``clk`` edge after the
synchronized ``rst_n`` falls until 32 ``clk`` cycles after it rises. In the
table, edges of a compute reset are counted from the first ``clk`` edge that
samples ``rst_n`` low, and from the first that samples it high. The first edge
of the reset, at which the compute registers first take their reset state, is
edge 4 after the fall, and its last edge is edge 34 after the rise.

=======================  ==========================================  =====================================
Item                     Compute reset                               ``hclk`` reset
=======================  ==========================================  =====================================
Input stream             ``s_axis_tready`` falls at edge 3 after     unaffected
                         the fall of ``rst_n``, one edge ahead of
                         the reset, so no word is taken at its
                         first edge, and rises at edge 35 after the
                         rise. A pulse of one ``clk`` period holds
                         it at 0 for 33 cycles. After release,
                         words are discarded up to and including
                         the next ``s_axis_tlast``, which ends
                         sample 0
Output stream            ``m_axis_tvalid`` and ``m_axis_tlast`` are  unaffected
                         0 from the first edge of the reset until a
                         word is offered after it
Weight set and shifts    none active (``FLAGS.SET_VALID`` 0) until   kept
                         the first swap, which makes bank 0 active
Sample history           samples before the reset read as zero       kept
Counters and ``FLAGS``   cleared in the compute domain, except       kept, but the snapshot registers
                         ``FLAGS.ACTIVE_SET``, which reads 1, and    read 0 and ``SNAP_VALID`` is 0 until
                         seen at the next snapshot                   the next snapshot
AHB-Lite slave           ``STATUS.CRESET`` is 1, ``COMMAND`` writes  ``hreadyout`` 1, ``hresp`` 0 and
                         are refused, staging and snapshot           ``hrdata`` 0 from the first ``hclk``
                         registers stay readable and unchanged       edge with ``hresetn`` low, and a
                                                                     transfer whose address phase ends
                                                                     then has no effect. A staging write
                                                                     whose data phase ends at that edge
                                                                     is performed, and a ``COMMAND``
                                                                     write then has no effect
Staging registers        kept                                        kept
Outstanding requests     lost, ``STATUS.LOST`` set (below)           abandoned on the ``hclk`` side
                                                                     (below)
=======================  ==========================================  =====================================

Requests and resets
-------------------

A compute reset abandons every outstanding request. ``STATUS.LOST`` is set
when ``CRESET`` rises while a commit, swap or snapshot is outstanding,
including one whose ``COMMAND`` write ends in the same cycle. ``LOST`` can
also be set for a commit or swap that the compute domain completed just before
the reset, when its acknowledge had not yet reached the ``hclk`` domain. The
busy bits are 0 once ``CRESET`` has risen. ``LOST`` is cleared by CLEAR and by
an ``hclk`` reset.

An ``hclk`` reset abandons every outstanding request on the ``hclk`` side and
leaves the compute domain running. In the compute domain its effect depends on
how far the request had got:

=====================================================  ===========================================
Request at the ``hclk`` reset                          Outcome
=====================================================  ===========================================
commit written less than about 7 ns before the reset   may be written or not
commit written earlier                                 written to the shadow bank
swap still waiting for its boundary                    dropped, ``FLAGS.HLOST`` set
swap whose boundary is being reached as the reset      takes effect at that boundary
arrives
swap written less than about 7 ns before the reset     may be dropped without ``HLOST``
snapshot                                               abandoned, ``SNAP_VALID`` stays 0
=====================================================  ===========================================

A request written in the first 8 ``hclk`` cycles after ``hresetn`` rises is
accepted and is served once the compute domain has cleared its end of the
crossing, about 10 ``hclk`` cycles after the release, so it takes up to that
much longer. A commit or swap written after an ``hclk`` reset is held until a
swap that had begun to take effect before the reset has completed, so that no
word is written into the bank that is becoming active.
