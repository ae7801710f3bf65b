# Corydalis-FTB

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and an incoherent sum from 32 stations,
detects their power, and dedisperses each of the five power streams over 32
trials with a tree. It is one flat ASAP7 hard macro, `corydalis_ftb`, with ten
SRAM macros, a 32-bit AXI4-Stream input, a 64-bit AXI4-Stream output and an
AHB-Lite slave, with a 1.06 GHz compute clock.

![Floorplan](runs/floorplan.png)

*Floorplan of release 1.2 (run "release 1.2, ECO" in runs/index.rst), from
its final database: the eight buffer banks along the north edge in facing
pairs, the two weight banks in the south-west corner, the five 14 um
channels between macros, the process monitor keep-out in the north-east
corner, the ports by edge, and the cell density in 2 um tiles. The picture
is made by `make floorplan_picture`. The routed layout with layers M2 to M7
is in runs/layout.png (`make layout_picture`).*

## State

**Release 1.3 is not signed off, and release 1.2 (commit 35578a2) stays the
release to take.** Main holds release 1.3's flow: 714 spare cells in 34
clusters for a metal-only change, no crossing register at a scan chain end,
and a hold stage on the extracted routed block (runs/release-1.3.rst). Its
build, run again in its checkout after a stop at global routing, ended
`SIGNOFF FAIL corydalis_ftb: 27 passed; failed: electrical`, with hold
+8.1 ps at FF and +12.9 ps at TT and setup +38.0 ps at SS, which meet the new
sign-off goals of +6 ps and +20 ps. The failure is 57 register-file inputs
over the 320 ps slew limit, which no stage repaired. Every own check, the
spare check and the read-back passed on its final database. The spares and
their ties are 748 of its 70,970 placed cells, 103.6 um2 of its 9,654 um2 of
cells and 0.17 mW of its 88.9 mW. `runs/signoff.csv` keeps release 1.2's
figures.

**Release 1.2 is signed off.** It was built by `make signoff` in a clean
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

| Item | Target | Release 1.2 |
|---|---|---|
| Register-file read ports | 4 | 3, because the fourth has no operand to read |

`make signoff` in a checkout of commit 3af61d7 builds release 1.2. Later
commits change the flow, the sign-off configuration and the RTL.

## Releases

| Release | Commit | Verdict | Record |
|---|---|---|---|
| 1.3 | 2884aa0, restarted in its checkout after 1271077 | SIGNOFF FAIL, 27 passed: 57 register-file pins over the slew limit; hold +8.1 ps, setup +38.0 ps, own checks, spare check and read-back pass | runs/release-1.3.rst |
| 1.2 | 35578a2, sign-off configuration of 3af61d7 | SIGNOFF PASS, own checks and read-back pass; confirmation build repeats it | runs/release-1.2.rst |
| 1.1 | 0c6ca15 | SIGNOFF PASS, own checks pass; read-back misses six scan outputs, VDD drop over the block's share | runs/release-1.1.rst |
| 1.0 | 4b57d3e | SIGNOFF FAIL, 26 passed: hold -2.0 ps at FF, clock slew 68.3 ps at TT, scan chain 2 one cycle short, `clk` skew 135.4 ps | runs/release-1.0.rst |

Release 1.0 predates the resistance-aware global routing of commit d062657
and the skew trim, and is not signed off.

## RTL freeze

The RTL was frozen at commit b9c95ef. It has changed three times since, each
for a report or a failing run:

| Commit | Change | Reason |
|---|---|---|
| 27261e9 | the even and odd alignment selects became one register | sign-off register match (runs/first-signoff.rst) |
| 2cbb471 | the byte selects of the three operands became one register | sign-off register match (runs/closure.rst) |
| e37a6ce | the spill queue: stage 5 results queued in free buffer words | 1,070 words per 8,192 cycles with the reactive receiver (runs/spill-queue.rst) |

The outline was fixed from the scan netlist's standard-cell area at the
freeze, 7,894.09 um2 (`CELL_AREA_UM2` in `flow/config.mk`), and the ten
macros' 14,348 um2 at 53% starting utilization: a die of 253.53 by
169.02 um (42,851.6 um2) with a core of 251.37 by 166.86 um. With the spill
queue the layout of release 1.2 fills 57.4% of the core when routed.

## Targets and results

Every figure is from release 1.2 (commit 35578a2): its sign-off run,
`make final_checks` on its final database, or its flow logs. The figures of
earlier runs are in runs/.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 0.9434 ns | WNS +32.5 ps | sign-off slack |
| Hold at FF and TT | 8 ps uncertainty | +0.8 ps (TT +7.5 ps) | sign-off slack |
| Clock slew at TT | 60 ps | 38.0 ps worst register clock pin | sign-off clocks |
| Data slew and load | Liberty limits | pass at SS, TT and FF | sign-off electrical |
| Port skew | 5% or 30 ps | 15.7 ps | sign-off clocks |
| Clock skew, registers and SRAMs, at SS, TT and FF | 35 ps | 33.5, 30.9 and 30.2 ps on `clk`, 25.8, 21.3 and 19.5 ps on `hclk` | `make clock_tree`, extracted |
| Register match against the RTL | every register | passes | sign-off rtl |
| Static IR drop per rail | 3%, of which 1.5% is the block's share | 1.21% on VDD, 1.11% on VSS | sign-off ir |
| Power on the workload | estimate | 88.3 mW, 62.3 mW of it in the SRAMs | sign-off power |
| DRC and LVS | no class beyond a stock block's | 0 violations, 17 stock rules only; LVS pass | sign-off drc, lvs |
| Output words per 8,192 cycles | at least 1,280 | 1,280 | bench `+test=workload` |
| Tree stalls from bank conflicts | 0 | 0 | bench `+test=workload` |
| Reactive receiver, ready high one cycle in four | 1,280 words per 8,192 cycles | 1,280, no overrun | bench `+test=sparse_ready` |
| Fill latency, last quad to buffer write | at most 11 cycles | 10 to 11 over 192 channels | `make fill_latency` |
| Cells | 54,407 planned (synthesis at 12 entries, before the spill queue) | 55,679 at synthesis, 70,063 placed | sign-off size and placement |
| Utilization of the core | 53% at start | 57.4% routed | sign-off placement |
| SLVT share | at most 25% | 0.86%, 420 of them clock cells of the skew trim | `make count_slvt` |
| Line and branch coverage | 90% | 100% and 99.8% | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 17 of 20 | sign-off mutants |
| Bench on the netlists | every run | 24 of 24 | sign-off gatesim |
| Control outputs known after reset | no X | all known (Icarus, four-state) | `make four_state` |
| Register-file read | one cycle, no exception | every operand register single-cycle | `make regfile_read` |
| Scan chains | eight, each shifting its length | 8 of 8 | `make scan_flush` |
| Views read back | models within 5 ps of flat timing | within 0.7 ps at SS, TT and FF | `make view_check` |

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
| `make cts`, `make global_route`, `make detail_route`, `make hold`, `make fill`, `make eco`, `make final` | later stages, one database each; `make hold` pads short hold paths of the extracted routed block (`5_2_route.odb`, kept) and routes it again; `make eco` gives SLVT cells to the late clock branches, the worst setup paths and the drivers of slew misses |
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
