Clock skew trials
=================

The plan sets a skew under 35 ps. ``make clock_tree`` measures it as the
spread of the late clock arrival at SS over every register clock pin of a
clock, with the ten SRAM clock pins counted in the spread of ``clk``. On
the tree of the run "tree, tlast reset" it read 89.2 ps on ``clk`` (77.1 ps
over the registers alone) and 34.4 ps on ``hclk``. The tree of the run with
a tie for each constant bit reads 98.8 ps on ``clk`` and 32.1 ps on
``hclk``.

Cause
-----

Within one leaf net the registers spread by 0.7 ps on average and by 11 ps
at most. The spread lies between leaves, whose means run from 377 to 433 ps.
The tree builder balances the gated subtrees against the free registers
only coarsely, and the flow's gate balancing moved only the mean of each
gated group. The leaves of ``u_fabric/u_compute/commit_clk`` arrive at about
377 ps and those of the fill banks' hold clocks at 430 to 433 ps. Two free
registers hang directly on level-4 buffers and arrive at 359.5 and 374.9 ps.
The SRAM feeds climb to the top of the tree and arrive at 345 to 383 ps,
about 40 ps before the registers. After the tree, legalizing beside the hold
buffers moved some clock gates by up to 17 um, which shifted their groups by
+23.5 or -14.6 ps.

Trials
------

The trials ran on the placed database of "tree, tlast reset" with
``flow/cts_trial.tcl``, a copy of the tree stage with these changes:

- the tree is legalized right after it is built;
- in place of the gate balancing, BUFx2 delay buffers of about 24 ps each
  are added top-down toward a target of the latest register less a goal,
  internal nodes rounding down and leaves to nearest, and from the second
  pass a register still early gets a buffer of its own;
- the SRAM feeds aim at the earliest register, and an early feed takes whole
  steps of delay with its first stage sized among BUFx2 to BUFx12;
- after a second pass on legal positions, the clock cells are locked through
  timing repair and the last legalization.

Figures are from ``make clock_tree`` on each tree-stage database, with
placement parasitics. Setup is at SS and hold at FF after the stage's
repair.

============================  ========  ==========  ========  =======  ======  ============
Run                           clk regs  clk + SRAM  hclk      Setup    Hold    Hold buffers
============================  ========  ==========  ========  =======  ======  ============
flow's tree                   77.1      89.2        34.4      +7.2     -4.8    7,496
goal 30, SRAMs low + 12 ps    55.6      55.6        43.2      +8.8     -5.6    8,981
goal 24                       53.4      53.4        30.3      +7.2     -6.1    9,225
goal 24, second pass, lead 6  28.5      43.1        29.7      +10.9    +6.8    8,975
goal 20, lead 10              30.0      48.8        23.1      +10.2    +6.5    8,776
goal 22, feeds sized          30.4      41.7        24.7      +10.4    +6.5    8,755
goal 22, feeds padded (10)    30.4      31.9        24.7      +10.2    +6.9    9,179
============================  ========  ==========  ========  =======  ======  ============

Trial 10 meets the target at the tree stage with 988 delay buffers (about
1% of the cell area). Before repair, register-to-register hold hardly
changed, but the SRAM inputs with hold misses rose from 6 to between 680 and
760 once the SRAMs joined the registers' window. Clocking them 40 ps early
had been covering their hold need of about 50 ps, and most of the added hold
buffers go there.

Global routing on trial 10 did not confirm it. Its first hold repair began
at -74.9 ps and -7.0 ns on 1,491 endpoints (the flow's own tree: -64 ps on
924) and stood at -62.6 ps on ``u_back/u_fill/_09577_/SI`` after 540
iterations and 817 buffers, when it was stopped. The global-route stage
legalizes twice without locking the clock cells, which is a likely cause
that was not confirmed.

Clock cells locked through global routing
-----------------------------------------

The trial was then repeated on the placed database of the run with a tie
for each constant bit, followed by ``flow/global_route_trial.tcl``, a copy
of the global-route stage that locks every cell driving a clock net (2,770)
through its two legalizations. The first hold repair at global route then
converged, from 1,341 endpoints to +10.0 ps after 1,566 buffers, and the
skew held::

    NOTE clock_tree clk insertion delay at SS over 8144 registers: min 414.8 ps, mean 428.6 ps, max 444.8 ps, spread 30.0 ps
    NOTE clock_tree clk insertion delay at SS over 10 SRAMs: min 411.1 ps, mean 419.2 ps, max 433.3 ps, spread 22.2 ps
    PASS clock_tree clk skew 33.7 ps over 8154 registers and SRAMs at SS, limit 35.0 ps
    PASS clock_tree hclk skew 22.3 ps over 566 registers at SS, limit 35.0 ps

==========================  ==================  ======================
Global route, same placing  Flow's tree         Balanced tree, locked
==========================  ==================  ======================
Skew, clk (regs and SRAMs)  98.8 ps (at tree)   33.7 ps
Skew, hclk                  32.1 ps (at tree)   22.3 ps
Setup WNS at SS             +5.3 ps             -7.3 ps, 12 endpoints
Hold WNS at FF              +5.7 ps             +10.0 ps
Hold buffers, all stages    7,956               11,342
Design area                 23,894 um2          24,169 um2
Routing usage               25.51%              25.60%, no overflow
==========================  ==================  ======================

The skew figures are on placement parasitics. The setup miss is inside
beam lane 0 (``_0828_`` to ``_0934_``) and was left after the stage's
repair. Its path was not read. This run was not taken on to
detailed routing in time for the sign-off run, which used the flow's tree.

Outcome
-------

The two trial scripts then became the flow's tree and global-route stages,
``flow/cts.tcl`` and ``flow/global_route.tcl``, with the trial's settings in
``flow/config.mk``. Their first full run is recorded in second-signoff.rst.
