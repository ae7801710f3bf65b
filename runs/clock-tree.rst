Clock tree and the macro clocks
===============================

The clock tree was built on the placed database with a wire model on M5 and
the ten macro clock pins taken off ``clk``. The first runs were made on the
database of the committed RTL with ``RF_ENTRIES`` at 16, the last one on the
RTL with 12 entries.

The first version hung each macro clock pin on the leaf net whose driver lay
nearest the pin. Every fakeram clock pin is the top pin of the macro's pin
edge, at the far end of its channel from the logic (y = 168 um for the buffer
banks), so the nearest leaf driver was 44 to 111 um away. The macros were
clocked far later than the registers, and hold repair stalled on their write
data::

    -582.59 target latency u_back/u_buffer/g_bank[0].u_sram/u_macro/clk ^
     355.84 source latency u_back/u_buffer/_11833_/CLK ^
    -276.99 hold skew
        2650 |       0 |    8094 |            0 |    +2.5% | -148.301 | -93777.070 | u_back/u_buffer/g_bank[0].u_sram/u_macro/wd_in[58]

That run was stopped. Each macro then got a buffer beside its pin, fed from
the net above the nearest leaf and moved up the tree until the macro was no
later than the registers' mean. The macros came within 50 ps of the mean, but
the buffers drew 90 um wires from the trunk nets, and the free registers
under those trunks moved from 360 to 440 ps to 440 to 520 ps at SS. That run
completed with 11,341 hold buffers.

The macro feed is now a chain of BUFx4 that starts beside the driver of the
tapped tree net and has a repeater every 60 um up to the pin, so the trunk
sees one input pin and the register latencies stay where the tree builder
put them. On the same database the hold TNS at FF before repair went from
-50.7 to -20.7 ns, and the setup WNS before repair from -83.8 to -25.0 ps.

The tree builder treats the 53 clock gates of ``clk`` as macro sinks and
balances them against the free registers coarsely: the gated groups arrived
up to 62 ps before the free registers. Each gate whose registers come early
now gets BUFx2 delay buffers ahead of its clock pin, one for every 20 ps.
That took 40 buffers on ``clk`` and 9 on ``hclk``, and put the ``clk``
registers within 380 to 440 ps at SS.

================================  ==============  ==============  ============  ============
Run (RF_ENTRIES)                  Macro clock     Free registers  Hold buffers  Setup WNS SS
                                  at SS (ps)      at SS (ps)                    after repair
================================  ==============  ==============  ============  ============
leaf net at the pin (16)          480 to 583      400 to 520      stopped       not reached
buffer at the pin (16)            364 to 413      440 to 520      11,341        +7.3
chain from the tap, gates (12)    344 to 375      380 to 440      7,321         +7.1
================================  ==============  ==============  ============  ============

Slack is from placement parasitics. The last run left -2.7 ps of hold at FF on
the write data of buffer bank 1, which global route repair takes up. Only 26
cells are SLVT after the setup repair (0.04%). The skew between registers is
still about 60 ps at SS, against the 35 ps target, because of the tree
builder's own spread within each group, and it has not been reduced further.
