# Corydalis-FTB

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and an incoherent sum from 32 stations,
detects their power, and dedisperses each of the five power streams over 32
trials with a tree. It is one flat ASAP7 hard macro, `corydalis_ftb`, with ten
SRAM macros, a 32-bit AXI4-Stream input, a 64-bit AXI4-Stream output and an
AHB-Lite slave, closed at 1.06 GHz.

![Routed layout](runs/layout.png)

*Routed layout of the run "leaves centred, ECO" in runs/index.rst, from its
GDS, with layers M2 to M7 shown. Signals cross the macros on M5 to M7, and
the dark areas are where only supply straps run. The picture is made by
`make layout_picture`.*

**State.** The design is not signed off. The second whole sign-off run, on
the routed block after a flavour ECO (runs/second-signoff.rst), passes setup
and the static drop, which the first run missed. Still open are hold by
6.6 ps on twelve SRAM address pins, the clock slew on six register clock
pins, the data slew on a few long nets after routing, the register match of
64 operand registers, and the clock skew. Every miss is
listed with its figure in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit b9c95ef. It changed once since, at commit
27261e9, where the two equal alignment selects of the tree sequencer became
one register, for the sign-off's register match (runs/first-signoff.rst). The outline was then fixed from the
scan netlist's standard-cell area, 7,894.09 um2 (`CELL_AREA_UM2` in
`flow/config.mk`), and the ten macros' 14,348 um2 at 53% starting
utilization: a die of 253.53 by 169.02 um (42,851.6 um2) with a core of
251.37 by 166.86 um. A later RTL change needs a reason from a report, a
review or a failing test, and coverage stays in CI (`make function_check`).

## Targets and results

The sign-off figures are from the recorded run of `signoff run` on the
routed database of "leaves centred, ECO" (`runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 0.9434 ns | WNS +12.2 ps | sign-off, routed |
| Hold at FF | 8 ps uncertainty | WNS -6.6 ps on 12 endpoints (open) | sign-off, routed |
| Clock slew at TT | 60 ps | 116.6 ps on 6 of 8,710 clock pins (open) | sign-off, routed |
| Data slew | 320 ps | 332.7 ps at SS on 3 pins, also over at TT (1) and FF (17) (open) | sign-off, routed |
| Clock skew, registers and SRAMs | 35 ps | 117.4 ps on `clk`, 46.2 ps on `hclk` (open) | `make clock_tree`, routed and extracted |
| Static IR drop per rail | 3% | 1.42% on VDD, 1.08% on VSS | sign-off, routed |
| Power on the workload | estimate | 87.1 mW, 62.2 mW of it in the SRAMs | sign-off, routed |
| Output words per 8,192 cycles | at least 1,280 | 1,280 | sign-off bench, `+test=workload` |
| Tree stalls from bank conflicts | 0 | 0 | sign-off bench, `+test=workload` |
| Fill latency, last quad to buffer write | at most 11 cycles | 10 to 11 over 192 channels | `make fill_latency` |
| Longest `m_axis_tready` low stretch at half duty | 1,024 stated | 1,408 sustained | runs/cycle-model.rst |
| Ready high one cycle in four | 1,280 words per 8,192 cycles | 1,070, every block overruns (open) | bench `+test=sparse_ready` |
| Placed cells | about 51,000 | 74,597 with taps, tree and repair buffers (54,402 at synthesis) | sign-off, routed |
| Utilization of the core | 53% at start | 57.75% routed | sign-off, routed |
| SLVT share | at most 25% | 0.37% | `make count_slvt`, routed |
| Line and branch coverage | 90% | 100% and 99.7% | sign-off coverage |
| Control outputs known after reset | no X | all known (Icarus, four-state) | `make four_state` |
| Register-file read | one cycle, no exception | every operand register single-cycle | `make regfile_read`, routed |
| Scan chains | eight, none across a domain | 7 on `clk`, 1 on `hclk`, each flushed | `make scan_flush`, routed netlist |
| Mutants caught | 90% | 90% of 30 and 90% of 20 in control logic | sign-off mutants |
| DRC and LVS | no class beyond a stock block's | pass, 17 stock rules only; LVS pass | sign-off, routed |
| Register match against the RTL | every register | 64 of 9,404 differ (open) | sign-off rtl |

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
| `make gds`, `make views` | GDS and the block's timing views |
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
