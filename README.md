# Corydalis-FTB

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and an incoherent sum from 32 stations,
detects their power, and dedisperses each of the five power streams over 32
trials with a tree. It is one flat ASAP7 hard macro, `corydalis_ftb`, with ten
SRAM macros, a 32-bit AXI4-Stream input, a 64-bit AXI4-Stream output and an
AHB-Lite slave, with a 1.06 GHz compute clock.

![Routed layout](runs/layout.png)

*Routed layout of the run "re-balanced, ECO" in runs/index.rst (flow and RTL
at commit 8348b4c), from its GDS, with layers M2 to M7 shown. Signals cross
the macros on M5 to M7, and the dark areas are where only supply straps
run. The picture is made by `make layout_picture`.*

**State.** The design is not signed off. The last whole sign-off run with
`--record` is that of "leaves centred, ECO" (runs/second-signoff.rst,
`runs/signoff.csv`). The routed block of "re-balanced, ECO"
(runs/closure.rst), built at commit 8348b4c, was checked with the sign-off's
timing, clock, electrical, register-match, equivalence and crossing checks
and the project's own checks. There setup (+6.1 ps), hold (+2.5 ps), the
register match and the data slew at TT and FF pass. Open are the clock skew
of `clk` (100.5 ps against 35 ps), the clock slew on two pins (61.1 ps
against 60 ps) and the data slew on one pin at SS (324.3 ps against
320 ps). The RTL has since gained the spill queue, which meets the
throughput with the reactive receiver in the bench, but no layout of it has
been built yet. Every miss is listed with its figure in `signoff/pending`.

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
169.02 um (42,851.6 um2) with a core of 251.37 by 166.86 um. The spill
queue adds 1,282 cells at synthesis (54,407 to 55,689), which no placement
has yet checked against that outline.

## Targets and results

"Recorded" is the recorded sign-off run of "leaves centred, ECO" (flow at
commit 8f0507e, RTL at 27261e9). "Closure" is "re-balanced, ECO" (commit
8348b4c), with the sign-off's checks named in runs/closure.rst. "Spill"
is the bench at commit 2012322, with the spill queue.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 0.9434 ns | WNS +6.1 ps after 105 SLVT swaps (-33.5 ps before, +19.5 ps at global routing) | closure, sign-off slack |
| Hold at FF | 8 ps uncertainty | WNS +2.5 ps | closure, sign-off slack |
| Clock slew at TT | 60 ps | 61.1 ps on 2 of 8,710 clock pins (open) | closure, sign-off clocks |
| Data slew | 320 ps | 324.3 ps at SS on 1 pin (open); TT and FF pass | closure, sign-off electrical |
| Clock skew, registers and SRAMs | 35 ps | 100.5 ps on `clk` (61.2 ps over the registers alone), 21.3 ps on `hclk` (open) | closure, `make clock_tree`, extracted |
| Register match against the RTL | every register | passes | closure, sign-off rtl |
| Static IR drop per rail | 3% | 1.42% on VDD, 1.08% on VSS | recorded |
| Power on the workload | estimate | 87.1 mW, 62.2 mW of it in the SRAMs | recorded |
| DRC and LVS | no class beyond a stock block's | pass, 17 stock rules only; LVS pass | recorded |
| Output words per 8,192 cycles | at least 1,280 | 1,280 | spill, bench `+test=workload` |
| Tree stalls from bank conflicts | 0 | 0 | spill, bench `+test=workload` |
| Reactive receiver, ready high one cycle in four | 1,280 words per 8,192 cycles | 1,280, no overrun | spill, bench `+test=sparse_ready` |
| Longest `m_axis_tready` low stretch at half duty | 1,024 stated | 1,408 sustained | runs/spill-queue.rst |
| Fill latency, last quad to buffer write | at most 11 cycles | 10 to 11 over 192 channels | spill, `make fill_latency` |
| Cells | 54,407 planned (synthesis at 12 entries) | 55,689 at synthesis with the spill queue; 74,597 placed in "leaves centred, ECO" | spill synthesis; recorded |
| Utilization of the core | 53% at start | 56.92% routed | closure, `make check_floorplan` |
| SLVT share | at most 25% | 0.35% | closure, `make count_slvt` |
| Line and branch coverage | 90% | 100% and 99.8% | spill, sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 17 of 20 | spill, sign-off mutants |
| Control outputs known after reset | no X | all known (Icarus, four-state) | spill, `make four_state` |
| Register-file read | one cycle, no exception | every operand register single-cycle | recorded, `make regfile_read` |
| Scan chains | eight, none across a domain | 7 on `clk`, 1 on `hclk`, each flushed | closure, `make scan_flush` |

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
| `make cts`, `make global_route`, `make detail_route`, `make fill`, `make eco`, `make final` | later stages, one database each; `make eco` swaps cells on the worst setup paths to SLVT |
| `make gds`, `make views` | GDS; every hand-off view in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, SDC of `func` and `shift` |
| `make signoff` | the block from a clean checkout to GDS, the whole `signoff` run, then `make final_checks` on the final database |
| `make check_floorplan` | the placed design against the floorplan targets |
| `make count_slvt` | share of SLVT cells |
| `make own_checks` | four-state reset, fill latency, register-file read, scan flush and clock tree checks (`checks.mk`) |
| `make clock_tree` | clock skew and insertion delay at SS, on the database named by `CLOCK_DB` |
| `make picture`, `make layout_picture` | placement picture and routed layout picture |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `corydalis_ftb.sv` |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact reference model and the tree engine's cycle model |
| `tests/cases/` | golden cases generated by `model/make_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | settings and Tcl of every flow stage |
| `scripts/` | floorplan and flavour checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records |
