Fabric interface
================

The fabric interface, ``ftb_fabric``, joins the ``hclk`` domain of the AHB-Lite
slave to the ``clk`` domain of the compute units. It generates the compute
reset, holds the staged weight word and shifts, carries commits, swaps and
snapshots across the two clocks, and keeps the snapshot registers. What
software sees is specified in the interface document. This section gives the
structure behind it.

===========================  ======  ==============================================
Module                       Clock   Function
===========================  ======  ==============================================
``ftb_reset_control``        both    reset synchronizer and stretch, reset states
                                     of each domain synchronized into the other
``ftb_ahb_slave``            hclk    address and data phases, responses, read data
``ftb_register_bank``        hclk    staging, ``STATUS``, ``COMMAND``, request
                                     toggles, acknowledge receivers, snapshot
                                     registers
``ftb_compute_handshake``    clk     request receivers, capture of commit and swap
                                     data, ``commit_valid`` and ``swap_valid``,
                                     acknowledges, held snapshot
``ftb_toggle_detect``        either  two-flop synchronizer, two further stages and
                                     the last value taken, with an arrival pulse
===========================  ======  ==============================================

Every two-flop synchronizer is an ``ftb_sync2`` built without its reset
(``USE_RESET`` = 0), so its first stage sees nothing but the foreign signal,
also in a netlist that keeps the hierarchy. Every clock gate is an
``ftb_clock_gate`` with test enable ``test_enable``.

AHB-Lite slave
--------------

The slave decides the response of a transfer at the edge that ends its address
phase, because ``hreadyout`` and ``hresp`` come from flops and must be right in
the first cycle of the data phase. The refusal rules therefore depend only on
the address, the size and the state of the register bank, never on
``hwdata``. The register bank gives the slave a refusal and a read value for
the address on ``haddr``, both computed from the state after the edge. That
state includes the write whose data phase ends at the same edge, so that a
read directly after a write sees it. ``hrdata`` is loaded only on an accepted
read.

A write is recorded at the address edge (``write_strobe``, ``write_word``) and
performed at the next edge with ``hwdata``. Refused writes never raise
``write_strobe``. The inputs pass through the decode and refusal logic before
their first flop, which the AHB input budget of 1.8 ns in a 4 ns period leaves
room for.

Register bank
-------------

The staging registers are the held data of the commit and swap crossings. They
are written only while neither a commit nor a swap is outstanding, and they
have no reset, so they never change while the compute side captures them. An
``hclk`` reset in the middle of a capture therefore cannot corrupt a commit.
Each ``WDATA`` word and ``SHIFT`` is clocked through its own gate, enabled by
its write. ``WADDR`` and ``ISHIFT`` use plain enables.

``COMMAND`` flips the request toggles. A swap written together with a commit
is queued (``swap_queued``) and its toggle flips when the commit acknowledge
arrives. A request is outstanding while its toggle differs from the level of
its acknowledge receiver.

The snapshot registers are clocked through one gate, enabled by the arrival of
the snapshot acknowledge and during ``hresetn``. ``SNAP_VALID`` is set at the
same edge.

Handshakes
----------

Every crossing is a toggle handshake. The sending side flips a toggle and holds
the data. The receiving side passes the toggle through an ``ftb_toggle_detect``
and acts on its arrival pulse. The acknowledge is a toggle in the other
direction that takes the value of the request it answers.

=================  =============  =========================  ====================================
Crossing           Request        Data held by the sender    Acknowledge
=================  =============  =========================  ====================================
Weight commit      hclk to clk    ``WDATA0`` to ``WDATA7``,  ``commit_done`` from the front
                                  ``WADDR``
Swap request       hclk to clk    ``SHIFT``, ``ISHIFT``      ``swap_done`` from the front
Status snapshot    hclk to clk    held snapshot (clk side)   one cycle after the capture
=================  =============  =========================  ====================================

On the compute side the commit data are captured at the edge after the
arrival, and ``commit_valid`` is 1 in the following cycle with the captured
word and address. They stay unchanged until the next commit. ``commit_ack``
takes the served toggle value at ``commit_done``, so a ``commit_done`` that
comes late cannot make the toggles differ.

A swap is presented the same way. Both a commit and a swap are held while the
front still has an earlier swap (``swap_at_front``, from ``swap_valid`` to
``swap_done`` or ``request_lost``). That happens only after an ``hclk`` reset,
when the front completes a swap that it had armed before the reset and already
reads the shadow bank. The new request is then held (``commit_wanted``,
``swap_wanted``) and presented after the old swap has completed. ``swap_ack``
takes the value recorded when the swap was presented (``swap_served``), so the
old ``swap_done`` acknowledges nothing. In normal operation the ``hclk`` side
never sends a commit or a swap while a swap is outstanding, and the hold never
acts.

The snapshot captures ``count_*``, ``active_set``, ``set_valid``,
``overrun_flag`` and the sticky ``hclk_lost`` at the edge after the arrival.
``snapshot_ack`` follows one cycle later, and the ``hclk`` side copies the held
values at the edge after its own arrival pulse.

``FLAGS.HLOST`` is the sticky ``hclk_lost``. It is set by ``request_lost`` and
cleared only by ``compute_reset``.

Latencies, counted from the ``hclk`` edge that ends the ``COMMAND`` write:

=====================================  ===============================
Event                                  Delay
=====================================  ===============================
``commit_valid``, ``swap_valid``       5 to 7 ``clk`` cycles
snapshot capture                       5 to 7 ``clk`` cycles
commit or snapshot busy bit falls      7 to 9 ``hclk`` cycles
swap busy bit falls after              5 to 7 ``hclk`` cycles
``swap_done``
swap of COMMIT with SWAP presented     commit round trip, then 1
                                       ``hclk`` and 5 to 7 ``clk``
                                       cycles
=====================================  ===============================

Resets
------

``rst_n`` enters ``u_rst_sync``. While its output is 0 and for 32 cycles after
it rises, ``compute_reset`` is 1. A pulse on ``rst_n`` that is at least one
``clk`` period wide is caught, and the compute reset then lasts at least 33
cycles (31 ns). That covers the round trip that clears the ``hclk`` side:
``compute_reset`` through ``u_creset_sync`` (at most 3 ``hclk`` edges, 12 ns),
the clear of the request toggles at the next ``hclk`` edge (4 ns), and the
request receivers on ``clk`` (6 edges, 5.7 ns), 22 ns in all. The
``clk`` receivers are still cleared when the cleared toggles reach them, so no
toggle left at 1 is taken as a request.

``hresetn`` is the synchronous reset of every ``hclk`` flop. The slave serves
a transfer in the first cycle after it rises. The reset state sent to the
compute side is ``hreset_extended``, which is 1 during ``hresetn`` and for 8
``hclk`` cycles after it. An ``hclk`` reset of one cycle must otherwise end
before the compute side has cleared its acknowledges, and a stale acknowledge
could then complete a new request. The extension covers ``u_hreset_sync``
(3 ``clk`` edges), the clear of the acknowledges (1 ``clk`` cycle) and the
synchronizers of the acknowledge receivers on ``hclk`` (3 edges), about 16 ns
or four ``hclk`` cycles, with a margin of two. Only the synchronizer stages
matter here, because the further stages are cleared with the receiver. During the extension the acknowledge receivers
of the ``hclk`` side stay cleared, but the request toggles do not. A request
written then is held by its toggle and taken once the ``clk`` receivers leave
their clear.

The clears of each side:

================================  ==========================================
Signal                            Clears
================================  ==========================================
``compute_reset`` or              ``clk`` receivers, ``commit_valid``,
``hreset_synced`` (clk)           ``swap_valid``, every acknowledge,
                                  ``commit_wanted``, ``swap_wanted``,
                                  ``swap_served``
``compute_reset`` only (clk)      ``swap_at_front``, ``hclk_lost``
``hresetn`` low or                request toggles, ``swap_queued``, sets
``compute_in_reset`` (hclk)       ``LOST`` when a request was outstanding
``hresetn`` low,                  ``hclk`` acknowledge receivers
``compute_in_reset`` or
``hreset_extended`` (hclk)
================================  ==========================================

``hreset_in_clk`` is ``hreset_synced`` delayed by one ``clk`` cycle. The
fabric clears its own end one cycle before the front sees the reset, so
``commit_valid`` and ``swap_valid`` are never 1 in a cycle in which
``hreset_in_clk`` is 1.

Each ``ftb_toggle_detect`` has two stages after its synchronizer. The reset
indication of the sending domain is used directly from its synchronizer, so
a toggle cleared by a reset arrives no earlier than the clear. With both
crossing paths bounded to one ``clk`` period, the two synchronizers can take
the new values up to two edges apart (one from the path delays and one from a
first stage that resolves early), and the two stages cover exactly that.

Crossing structure
------------------

Instance names are given below ``u_fabric``.

Synchronizers. Each first stage takes one signal from a flop of the other
domain (or the ``rst_n`` port) and feeds only the second stage.

==========================================  ======  ===========================================
Synchronizer                                Clock   Source
==========================================  ======  ===========================================
``u_reset.u_rst_sync``                      clk     ``rst_n`` port, asynchronous
``u_reset.u_creset_sync``                   hclk    ``u_reset.compute_reset``
``u_reset.u_hreset_sync``                   clk     ``u_reset.hreset_extended``
``u_compute.u_commit_request.u_sync``       clk     ``u_bank.commit_toggle``
``u_compute.u_swap_request.u_sync``         clk     ``u_bank.swap_toggle``
``u_compute.u_snapshot_request.u_sync``     clk     ``u_bank.snapshot_toggle``
``u_bank.u_commit_ack.u_sync``              hclk    ``u_compute.commit_ack``
``u_bank.u_swap_ack.u_sync``                hclk    ``u_compute.swap_ack``
``u_bank.u_snapshot_ack.u_sync``            hclk    ``u_compute.snapshot_ack``
==========================================  ======  ===========================================

Held data. Each capture is clocked through a gate whose enable follows from
a synchronizer output of the capturing domain.

======================================  ======  ==========================================  ==========================================
Capture registers                       Clock   Source                                      Gate and enable
======================================  ======  ==========================================  ==========================================
``u_compute.commit_data``,              clk     ``u_bank.g_wdata[*].word``,                 ``u_commit_gate``, ``commit_present``
``u_compute.commit_address``                    ``u_bank.waddr``                            from ``u_commit_request``
``u_compute.swap_shifts``               clk     ``u_bank.shift``, ``u_bank.ishift``         ``u_swap_gate``, ``swap_present``
                                                                                            from ``u_swap_request``
``u_bank.snapshot_count``,              hclk    ``u_compute.snapshot_held``                 ``u_snapshot_gate``, ``snapshot_arrived``
``u_bank.snapshot_flags``                                                                   from ``u_snapshot_ack``
======================================  ======  ==========================================  ==========================================

The constraints bound these paths as follows. The two clocks are
asynchronous, so every hold check between them is cut with
``set_false_path -hold``.

==============================================  ==================  ==========================================
Paths                                           Maximum delay       Reason
==============================================  ==================  ==========================================
into every first stage from the other clock     0.94 ns (one        keeps a toggle and the reset indication
                                                ``clk`` period)     launched at one edge within two ``clk``
                                                                    edges of each other
``rst_n`` into ``u_rst_sync``                   0.94 ns (one        the port is asynchronous, and the bound
                                                ``clk`` period)     keeps the arrival within one edge
staging to the ``clk`` capture registers        0.94 ns (one        the data are stable from at least one
                                                ``clk`` period)     ``hclk`` cycle before the toggle until the
                                                                    acknowledge returns, and the capture is at
                                                                    least 4 ``clk`` edges after the toggle
held snapshot to the ``hclk`` snapshot          0.94 ns (one        the held values are stable from one
registers                                       ``clk`` period)     ``clk`` cycle before the acknowledge until
                                                                    the next request, and the copy is at least
                                                                    4 ``hclk`` edges after it
==============================================  ==================  ==========================================

``test_enable`` is static in each mode.

Unit testbench
--------------

``tb/unit/fabric/ftb_fabric_tb.sv`` runs the fabric against a stand-in of the
front. The stand-in writes a commit two cycles after ``commit_valid``, arms a
swap at cycle 200 of a 256-cycle period and completes it at the end of the
period, and drops an unarmed swap while ``hreset_in_clk`` is 1. The counters
share one base, so a snapshot taken at one edge can be checked for coherence.
It is run with Icarus from the repository root::

    iverilog -g2012 -o build/fabric/tb.vvp -c tb/unit/fabric/files.f
    vvp -n build/fabric/tb.vvp +hclk_phase=211 +hclk_half=1999.37

``hclk_phase`` (ps) shifts ``hclk`` against ``clk`` and ``hclk_half`` (ps)
sets its half period, so that different runs meet the synchronizers at
different alignments. The bench covers register reads and writes, read after
write in the next cycle, size and alignment errors and the timing of every
error response, ``hready`` low from another slave, each handshake, COMMIT with
SWAP, a compute reset with a commit and with a swap outstanding, an ``hclk``
reset with a commit, an unarmed swap and an armed swap outstanding (the last
followed by COMMIT with SWAP in the first cycle after the reset), a 2 ns
``rst_n`` pulse and a one-cycle ``hresetn`` pulse after a completed commit and
swap (no request may be replayed), and an access in the first cycle after
``hresetn`` rises and after ``CRESET`` falls. The simulation has no
metastability model, so the synchronizers resolve in one edge every time.
