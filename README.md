# Corydalis-FTB

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and an incoherent sum from 32 stations,
detects their power, and dedisperses each of the five power streams over 32
trials with a tree. It is one flat ASAP7 hard macro, `corydalis_ftb`, with ten
SRAM macros, a 32-bit AXI4-Stream input, a 64-bit AXI4-Stream output and an
AHB-Lite slave, with a 1.06 GHz compute clock.

![Floorplan](runs/floorplan.png)

*Floorplan of release 1.4 (run "release 1.4, hold and ECO" in runs/index.rst), from
its final database: the eight buffer banks along the north edge in facing
pairs, the two weight banks in the south-west corner, the five 14 um
channels between macros, the process monitor keep-out in the north-east
corner, the ports by edge, and the cell density in 2 um tiles. The picture
is made by `make floorplan_picture`. The routed layout with layers M2 to M7
is in runs/layout.png (`make layout_picture`).*

## State

**Release 1.4 is signed off and is the release to take.** It is the RTL
with the input-stream reset repair (`s_axis_tready` falls one `clk` edge
ahead of the compute reset, so no word is taken at its first edge), laid
out with the flow of commit 3a7c089: release 1.3's spare cells and chain-end
rule, and a hold stage on the extracted routed block that also splits the
loads of nets near the slew limit (runs/release-1.4.rst). Its whole sign-off
run ended

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +31.2 ps at SS, hold +8.2 ps at FF and +13.9 ps at TT, which meet
the sign-off goals of +20 ps and +6 ps, no slew miss, DRC and LVS clean
(`runs/signoff.csv`). Every own check passes on its final database, the
clock skew of 33.5, 31.1 and 30.2 ps on `clk` at SS, TT and FF included, and
`make view_check` finds every timing model within 0.8 ps of flat timing. The
build ran `make detail_route` in a clean clone of 1eea5a8, made the routed
block's extraction there, and was then fast-forwarded to 3a7c089 for `make
signoff`, which found every earlier stage up to date by content. No
confirmation build was made. `make signoff` at 3a7c089 or any later commit
builds release 1.4.

Release 1.3 (runs/release-1.3.rst) is not signed off. It failed on 57
register-file inputs over the 320 ps slew limit. The hold stage now splits
the loads of every net over 250 ps on the extracted routed block, and
release 1.4's worst data slew is 253.1 ps.

**Release 1.2 is also signed off**, with the RTL before the reset repair. It
was built by `make signoff` in a clean
clone with an empty build folder, with the flow of commit 35578a2
(runs/release-1.2.rst), and its whole sign-off run ended

    SIGNOFF PASS corydalis_ftb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +32.5 ps at SS, hold +0.8 ps at FF, no slew miss, DRC and LVS
clean (`runs/signoff.csv`). The project's own checks pass on its final
database, the clock skew at SS, TT and FF included, and `make view_check`
finds every timing model within 0.7 ps of flat timing.

The first sign-off run of that build failed the crossing search, which named
the staged data register that now ends scan chain 7 after its scan output.
Commit 3af61d7 lists it with the other staged words, and changes only the
sign-off configuration. The clone was fast-forwarded to it and `make
signoff` was run again in the same checkout, with no stage of the flow
rebuilt. A confirmation build, `make signoff` in another clean clone (commit
699639f, the same flow and sign-off configuration) with no step by hand,
ended with the same verdict, an unchanged `runs/signoff.csv` and a
byte-identical floorplan picture, and every own check and the read-back
passed again (runs/release-1.2.rst, Confirmation build).

Against release 1.1, the static drop on VDD falls from 1.71% to 1.21% and
the timing models' worst late clock-to-output error from 22.3 ps to 0.7 ps,
so both leave `signoff/pending`. One target stands open there:

| Item | Target | Releases 1.2 and 1.4 |
|---|---|---|
| Register-file read ports | 4 | 3, because the fourth has no operand to read |

`make signoff` in a checkout of commit 3af61d7 builds release 1.2. Later
commits change the flow, the sign-off configuration and the RTL.

## Releases

| Release | Commit | Verdict | Record |
|---|---|---|---|
| 1.4 | 3a7c089, fast-forwarded from 1eea5a8 after routing | SIGNOFF PASS, 28 passed; setup +31.2 ps, hold +8.2 ps, own checks and read-back pass | runs/release-1.4.rst |
| 1.3 | 2884aa0, restarted in its checkout after 1271077 | SIGNOFF FAIL, 27 passed: 57 register-file pins over the slew limit; hold +8.1 ps, setup +38.0 ps, own checks, spare check and read-back pass | runs/release-1.3.rst |
| 1.2 | 35578a2, sign-off configuration of 3af61d7 | SIGNOFF PASS, own checks and read-back pass; confirmation build repeats it | runs/release-1.2.rst |
| 1.1 | 0c6ca15 | SIGNOFF PASS, own checks pass; read-back misses six scan outputs, VDD drop over the block's share | runs/release-1.1.rst |
| 1.0 | 4b57d3e | SIGNOFF FAIL, 26 passed: hold -2.0 ps at FF, clock slew 68.3 ps at TT, scan chain 2 one cycle short, `clk` skew 135.4 ps | runs/release-1.0.rst |

Release 1.0 predates the resistance-aware global routing of commit d062657
and the skew trim, and is not signed off.

## RTL freeze

The RTL was frozen at commit b9c95ef. It has changed four times since, each
for a report or a failing run:

| Commit | Change | Reason |
|---|---|---|
| 27261e9 | the even and odd alignment selects became one register | sign-off register match (runs/first-signoff.rst) |
| 2cbb471 | the byte selects of the three operands became one register | sign-off register match (runs/closure.rst) |
| e37a6ce | the spill queue: stage 5 results queued in free buffer words | 1,070 words per 8,192 cycles with the reactive receiver (runs/spill-queue.rst) |
| 1eea5a8 | `s_axis_tready` from a flop in the reset control, one edge ahead of the compute reset | the port took a word at the first edge of a compute reset, which the input stage dropped (runs/release-1.4.rst) |

The outline was fixed from the scan netlist's standard-cell area at the
freeze, 7,894.09 um2 (`CELL_AREA_UM2` in `flow/config.mk`), and the ten
macros' 14,348 um2 at 53% starting utilization: a die of 253.53 by
169.02 um (42,851.6 um2) with a core of 251.37 by 166.86 um. With the spill
queue the layout of release 1.4 fills 57.8% of the core when routed.

## Targets and results

Every figure is from release 1.4 (commit 3a7c089): its sign-off run,
`make final_checks` on its final database, or its flow logs. The figures of
earlier runs are in runs/.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 0.9434 ns | WNS +31.2 ps | sign-off slack |
| Hold at FF and TT | 8 ps uncertainty, goal +6 ps | +8.2 ps (TT +13.9 ps) | sign-off slack |
| Clock slew at TT | 60 ps | 34.8 ps worst register clock pin | sign-off clocks |
| Data slew and load | Liberty limits | pass at SS, TT and FF, worst slew 253.1 ps against 320 ps | sign-off electrical |
| Port skew | 5% or 30 ps | 13.0 ps | sign-off clocks |
| Clock skew, registers and SRAMs, at SS, TT and FF | 35 ps | 33.5, 31.1 and 30.2 ps on `clk`, 21.2, 15.4 and 13.7 ps on `hclk` | `make clock_tree`, extracted |
| Register match against the RTL | every register | passes | sign-off rtl |
| Static IR drop per rail | 3%, of which 1.5% is the block's share | 1.20% on VDD, 1.11% on VSS | sign-off ir |
| Power on the workload | estimate | 89.0 mW | sign-off power |
| DRC and LVS | no class beyond a stock block's | 0 violations, 17 stock rules only; LVS pass | sign-off drc, lvs |
| Output words per 8,192 cycles | at least 1,280 | 1,280 | bench `+test=workload` |
| Tree stalls from bank conflicts | 0 | 0 | bench `+test=workload` |
| Reactive receiver, ready high one cycle in four | 1,280 words per 8,192 cycles | 1,280, no overrun | bench `+test=sparse_ready` |
| Fill latency, last quad to buffer write | at most 11 cycles | 10 to 11 over 192 channels | `make fill_latency` |
| Cells | 54,407 planned (synthesis at 12 entries, before the spill queue) | 55,603 at synthesis, 71,982 placed | sign-off size and placement |
| Utilization of the core | 53% at start | 57.8% routed | final flow log |
| SLVT share | at most 25% | 1.16%, 832 cells, 661 of them clock cells of the skew trim | `make count_slvt` |
| Line and branch coverage | 90% | 100% and 99.8% | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 17 of 20 | sign-off mutants |
| Bench on the netlists | every run | 24 of 24 | sign-off gatesim |
| Control outputs known after reset | no X | all known (Icarus, four-state) | `make four_state` |
| Register-file read | one cycle, no exception | every operand register single-cycle | `make regfile_read` |
| Scan chains | eight, each shifting its length | 8 of 8 | `make scan_flush` |
| Views read back | models within 5 ps of flat timing | within 0.8 ps at SS, TT and FF | `make view_check` |

Figures that rest on the SRAM macros come from their abstract models and are
estimates.

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, Python 3 with pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the sign-off of this project.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's checks, the bench and mutant checks of
`signoff`, the flow through detailed placement, the floorplan and flavour
checks, and `signoff --early` on the placed database.

| Target | Result |
|---|---|
| `make synth` | synthesised netlist, `build/flow/results/1_synth.v` |
| `make place` | placed database, `build/flow/results/3_2_place.odb` |
| `make cts`, `make global_route`, `make detail_route`, `make hold`, `make fill`, `make eco`, `make final` | later stages, one database each; `make hold` splits the loads of nets near the slew limit and pads short hold paths of the extracted routed block (`5_2_route.odb`, kept), and routes it again; `make eco` gives SLVT cells to the late clock branches, the worst setup paths and the drivers of slew misses |
| `make gds`, `make views` | GDS; every hand-off view in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, SDC of `func` and `shift` |
| `make view_check` | the views read back into a parent, with the timing models held against flat timing of the final database |
| `make signoff` | the block from a clean checkout to GDS, the whole `signoff` run, then `make final_checks` and `make view_check` on the final database |
| `make check_floorplan` | the placed design against the floorplan targets |
| `make count_slvt` | share of SLVT cells |
| `make own_checks` | four-state reset, fill latency, register-file read, scan flush (with the chain ends), clock tree and spare-cell checks (`checks.mk`) |
| `make spare_check` | the spare cells of the database named by `SPARE_DB` by kind and cluster, with their ties, clocks, chains and reach |
| `make clock_tree` | clock skew and insertion delay at SS, TT and FF, on the database named by `CLOCK_DB` |
| `make picture`, `make layout_picture`, `make floorplan_picture` | placement picture, routed layout picture, and the floorplan of the final database (macros, bank channels, keep-out, ports by side) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corydalis_ftb.sv` |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact reference model and the tree engine's cycle model |
| `tests/cases/` | golden cases generated by `model/make_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | settings and Tcl of every flow stage |
| `scripts/` | own checks, floorplan and flavour checks, the spare check, and the hold diagnosis of release 1.2 (`hold_paths.tcl`, `net_caps.tcl`, `net_caps_compare.py`) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records |
