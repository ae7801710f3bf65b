Clock skew trim
===============

On the signed-off layout of "resistance-aware, ECO" the project's own clock
check still failed on ``clk``. ``make clock_tree`` read the late arrival at
SS over the register and SRAM clock pins::

    NOTE clock_tree clk insertion delay at SS over 8452 registers: min 388.9 ps, mean 408.3 ps, max 429.7 ps, spread 40.8 ps
    NOTE clock_tree clk insertion delay at SS over 10 SRAMs: min 378.3 ps, mean 388.4 ps, max 407.5 ps, spread 29.3 ps
    FAIL clock_tree clk skew 51.4 ps over 8462 registers and SRAMs at SS, limit 35.0 ps

Cause
-----

Grouped by clock gate, the registers' mean arrivals run from 400 ps (the
beam product gate and the output FIFO entries) to 427 ps (the hold gates of
the fill banks), and the free registers from 388.9 to 423.1 ps. The groups
were within the goal at global routing (register spread 23.8 ps). Detailed
routing and the final extraction delayed some branches more than others, and
no step after global routing balances the tree again. The SRAMs are aimed
at the earliest registers by design (their inputs need about 50 ps of hold),
so the spread can only close from the top.

Adding delay cells after routing needs new wires and a further detailed
route. Making the late branches faster does not, because the SLVT flavour of
a cell has the same footprint and pins as the LVT one.

Fix
---

The ECO stage (``flow/eco.tcl``) now trims the skew before its setup and
slew repair. In each round it takes every sink later than the earliest sink
plus 35 ps less a 1.5 ps guard, walks up its clock path, and gives the
deepest LVT cell above it the SLVT flavour. A cell is left alone when a sink
below it lies within 10 ps of the clock's earliest sink, so that no sink
moves below the SRAMs. A round that lowers the worst hold slack at FF below
both its value before the round and the 10 ps hold margin is undone.

Trial
-----

The trial ran the ECO and final stages of the flow of this commit on the
filled database of "resistance-aware, ECO" (run "skew trim, ECO"), then
``make clock_tree`` and ``count_slvt`` on its final database and the
sign-off's timing, layout and logic groups (``--only timing,layout,logic``,
19 checks passed, SIGNOFF PARTIAL). The function checks, DRC and LVS did
not run on it, since only cell flavours changed.

::

    eco: clk round 0, sinks 378.3 to 429.7 ps at slow
    eco: clk round 1, sinks 378.3 to 425.7 ps at slow
    eco: clk round 2, sinks 378.3 to 421.8 ps at slow
    eco: clk round 3, sinks 378.3 to 417.8 ps at slow
    eco: clk round 4, sinks 378.3 to 413.5 ps at slow
    eco: clk round 5, sinks 378.3 to 411.7 ps at slow
    eco: hclk round 0, sinks 190.5 to 214.8 ps at slow
    eco: 735 clock cells to SLVT, clk sinks 378.3 to 411.7 ps at slow, setup 30.8 ps, hold 3.8 ps

==================================  ======================  ==================
Figure                              resistance-aware, ECO   skew trim, ECO
==================================  ======================  ==================
``clk`` skew, registers and SRAMs   51.4 ps, FAIL           33.5 ps, PASS
``clk`` registers alone             388.9 to 429.7 ps       388.9 to 411.7 ps
``hclk`` skew                       24.3 ps                 24.3 ps
Setup slack at SS (sign-off)        +19.8 ps                +30.8 ps
Hold slack at FF (sign-off)         +1.3 ps                 +3.5 ps
Worst clock slew at TT (sign-off)   32.7 ps                 30.8 ps
Port skew (sign-off)                16.1 ps                 12.9 ps
Power on the workload (sign-off)    88.0 mW                 88.2 mW
Leakage (sign-off)                  1.38 mW                 1.40 mW
IR drop on VDD (sign-off)           1.70%                   1.71%
SLVT share (``count_slvt``)         0.29%                   1.33%
==================================  ======================  ==================

The faster clock paths end on the late groups, so setup into those registers
loses slack while setup out of them gains it, and the net effect was a gain
of 11 ps. Hold at FF also rose. The 735 swapped cells add 0.2 mW on the
workload.

Not checked
-----------

The trim judges only the late arrival at SS, as the own check does. It does
not look at TT or FF, where the SLVT cells gain less. The rebuilt release
repeats the whole sign-off on the trimmed layout.
