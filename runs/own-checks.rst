Own checks on good and bad inputs
=================================

The four checks of ``checks.mk`` were run on the RTL at ``RF_ENTRIES`` 12
and on the placed database of the ``RF_ENTRIES`` 12 run, and then each on a
bad input made for the purpose under ``build/checks/demo/``. Every check
failed on its bad input and exited with an error. The bad inputs are not
kept.

Results
-------

================  ==========================  ===========================================
Target            Good input                  Bad input
================  ==========================  ===========================================
``four_state``    FAIL, then PASS (below)     FIFO count without reset: FAIL,
                                              ``m_axis_tvalid`` and ``m_axis_tlast``
``fill_latency``  PASS, 10 to 11 cycles       ``FILL_LIMIT=10``: FAIL, 11 cycles
``regfile_read``  PASS, slack 314.8 ps        entries read a cycle late: FAIL, 400 of 400
                                              words. Multicycle from the sequencer to
                                              the register file: FAIL, 144 of 288 checks
``scan_flush``    PASS, eight chains          one SI disconnected in the database: FAIL,
                                              chain 1 cut after register 16. One SI tied
                                              to 0 in the netlist: FAIL, chain 1
``clock_tree``    PASS on a trial tree,       the flow's tree: FAIL, 89.2 ps on ``clk``.
                  31.9 ps and 24.7 ps         The trial tree with
                                              ``CLOCK_SKEW_LIMIT_PS=25``: FAIL, 31.9 ps
================  ==========================  ===========================================

Four-state reset
----------------

On the RTL as it stands the check fails on one item::

    PASS four_state s_axis_tready: known in every clk cycle after reset
    PASS four_state m_axis_tvalid: known in every clk cycle after reset
    FAIL four_state m_axis_tlast: unknown in clk cycle 1 after reset
    PASS four_state hreadyout: known in every hclk cycle after reset
    PASS four_state hresp: known in every hclk cycle after reset
    PASS four_state hrdata: 4 reads returned known data, ID 0x46544231

``ftb_output_stage`` loads ``m_axis_tlast`` from the FIFO head in every
cycle in which the output register is free, and the FIFO entries have no
reset, so ``m_axis_tlast`` follows the unknown head while no word is offered.
With a copy of the RTL in which ``m_axis_tlast`` is cleared by the compute
reset and loaded as ``skid_valid ? skid_last : pop && head_last``, every item
passed. The output stage then took that change, and on the RTL with it every item
passes.

For the bad input, the reset of ``count`` was taken out of ``ftb_fifo`` in
that corrected copy, and the run was
``make four_state CHECK_RTL="$(ls build/checks/demo/no_fifo_reset/*.sv)"``::

    PASS four_state s_axis_tready: known in every clk cycle after reset
    FAIL four_state m_axis_tvalid: unknown in clk cycle 36 after reset
    FAIL four_state m_axis_tlast: unknown in clk cycle 36 after reset
    PASS four_state hreadyout: known in every hclk cycle after reset
    PASS four_state hresp: known in every hclk cycle after reset
    PASS four_state hrdata: 4 reads returned known data, ID 0x46544231
    make: *** [checks.mk:11: four_state] Error 1

Cycle 36 is the first cycle after the compute reset ends. A first attempt
removed the reset of ``hreadyout`` and ``hresp`` in ``ftb_ahb_slave`` and
passed, because an unknown condition takes the else branch in simulation and
the next edge loads 1 and 0. Such a reset cannot be shown missing by a
four-state simulation.

Fill latency
------------

``make fill_latency`` passed with 960 power bytes of 192 channels, written
10 or 11 cycles after quad 7 depending on the phase of the bank. With
``make fill_latency FILL_LIMIT=10``::

    NOTE fill_latency: limit set to 10 cycles
    PASS fill_latency writes: 960 power bytes of 192 channels at their ring words, 960 known
    FAIL fill_latency cycles: 11 from quad 7 at the port to the write, sample 1 channel 0 (limit 10)
    make: *** [checks.mk:15: fill_latency] Error 1

Register-file read
------------------

The unit bench was run on a copy of ``ftb_regfile`` in which each entry is
read through one more register, with
``make regfile_read CHECK_RTL="... ftb_regfile.sv ... ftb_clock_gate.sv"``::

    NOTE regfile_read: B word 1 read xxxxxxxxxxxx xxxxxxxxxxxx, written 0484d60931f0566386b97b0dc6df998d
    NOTE regfile_read: A word 0 half 1 read 2af7e5bd2277, written ae58495c5e8e28bd16ab582d32a72665
    FAIL regfile_read next cycle: 400 of 400 words not read back in the cycle after their write
    make: *** [checks.mk:20: regfile_read] Error 1

The timing part was run with a copy of ``constraints/func.sdc`` that ends in
``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold`` from
``u_back/u_sequencer/*`` to ``u_back/u_regfile/*``, given in
``REGFILE_SDC``::

    FAIL regfile_read select to operand: 144 of 288 setup and hold checks multicycle, under an exception or missing, worst setup slack 1258.2 ps
    NOTE regfile_read u_back/u_regfile/_8487_/D max: required at 1834.4 ps, not within one period
    PASS regfile_read entry to operand: 288 setup and hold checks single-cycle with no exception, worst setup slack 542.4 ps
    make: *** [checks.mk:21: regfile_read] Error 1

On the unchanged constraints the worst setup path from a select register
runs from ``u_back/u_sequencer/_5586_`` through the select buffer and four
levels of the AND-OR tree to ``u_back/u_regfile/_8442_/D``, with an arrival
of 576.2 ps against a required time of 891.0 ps.

Scan shift
----------

For the structural part, the SI pin of ``u_back/u_sequencer/_5465_`` was
disconnected in a copy of the placed database and the check was run with
``SCAN_DB`` on that copy::

    FAIL scan_flush chain 1: cut after register 16
    make: *** [checks.mk:27: scan_flush] Error 1

For the simulation, the netlist written from the good database was copied,
the same SI pin was tied to ``1'b0``, and the bench was run on the copy with
the lengths counted on the good database::

    PASS scan_flush chain 0: pattern out after 1163 cycles, inverted, as counted
    FAIL scan_flush chain 1: out after 1138 cycles (counted 1163), not inverted (counted inverted), 46 bits wrong
    PASS scan_flush chain 2: pattern out after 1164 cycles, not inverted, as counted

The constant behind the cut reaches ``scan_out[1]`` as a run of equal bits,
which the bench first takes for the marker and then rejects on the bits
that follow. The good run shifts 1,228 cycles in about two minutes of Icarus.

Not checked
-----------

The checks ran on the placed database only. The clock tree, routing and
extraction were not in this run, so the slacks are estimates and the scan
chains have not been simulated on a routed netlist. The reset of one domain
alone is left to the testbench.

Clock skew and insertion delay
------------------------------

``make clock_tree`` was added later and run on three tree-stage databases
with placement parasitics. On the tree of the flow as it stood (the run
"tree, tlast reset")::

    NOTE clock_tree clk insertion delay at SS over 8144 registers: min 359.5 ps, mean 403.8 ps, max 436.6 ps, spread 77.1 ps
    NOTE clock_tree clk insertion delay at SS over 10 SRAMs: min 347.5 ps, mean 365.3 ps, max 383.4 ps, spread 36.0 ps
    FAIL clock_tree clk skew 89.2 ps over 8154 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 34.4 ps over 566 registers at SS, limit 35.0 ps

On the tree of the skew trial 10 (clock-skew.rst) both clocks passed, with
31.9 ps on ``clk`` and 24.7 ps on ``hclk``. The same database with
``CLOCK_SKEW_LIMIT_PS=25`` failed on ``clk`` at 31.9 ps. The check ignores a
limit above 35 ps. Its parasitics branch for a SPEF file was not run here.
