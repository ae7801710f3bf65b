# Corydalis-FTB

Corydalis-FTB is a fast-transient beamformer for one 132 MHz subband of 32
channels. It forms four coherent beams and an incoherent sum from 32 stations,
detects their power, and dedisperses each of the five power streams over 32
trials with a tree. It is one flat ASAP7 hard macro, `corydalis_ftb`, with ten
SRAM macros, a 32-bit AXI4-Stream input, a 64-bit AXI4-Stream output and an
AHB-Lite slave, closed at 1.06 GHz.

![Placed design](runs/placement.png)

*Detailed placement at RF_ENTRIES 12 (run "RF_ENTRIES 12 placement" in
runs/index.rst). Grey: the eight buffer banks along the north edge and the two
weight banks in the south-west corner. Red outline: the process-monitor
keep-out. Yellow: fill logic in the bank channels. Light blue: beam array.
Green: detector. Dark orange: register file and butterflies. Pink: sequencer
and write buffer. Dark blue: output stage. Purple: fabric interface.*

**State.** The design is not signed off. The RTL, the testbench, and the flow
through clock tree and global routing are in place, and the bench, coverage,
the mutant check and the early sign-off pass. Detailed routing, GDS and the
whole sign-off run are the next work, and RTL freeze is not declared. Every
known miss is listed in `signoff/pending`. The
figures below come from main at the commit that adds this table; each names
its run, and the layout figures come from the database of that run, not from
a sign-off extraction.

## RTL freeze

The RTL is frozen at the state of `rtl/` in this commit. The outline was then
fixed from the scan netlist's standard-cell area, 7,894.09 um2
(`CELL_AREA_UM2` in `flow/config.mk`), and the ten macros' 14,348 um2 at 53%
starting utilization: a die of 253.53 by 169.02 um (42,851 um2) with a core of
251.37 by 166.86 um. A later RTL change needs a reason from a report, a review
or a failing test, and coverage stays in CI (`make function_check`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 0.9434 ns | WNS +2.9 ps after global route, propagated clocks (placed with ideal clocks: -27.7 ps) | runs/global-route.rst, second global route |
| Hold at FF | 8 ps uncertainty | WNS +9.9 ps after global route | runs/global-route.rst, second global route |
| Output words per 8,192 cycles | at least 1,280 | 1,280 | bench `+test=workload` |
| Tree stalls from bank conflicts | 0 | 0 | bench `+test=workload` |
| Fill latency, last quad to buffer write | at most 11 cycles | 10 to 11 over 192 channels | `make fill_latency` |
| Longest `m_axis_tready` low stretch at half duty | 1,024 stated | 1,408 sustained | runs/cycle-model.rst |
| Ready high one cycle in four | 1,280 words per 8,192 cycles | 1,070, every block overruns (open) | bench `+test=sparse_ready` |
| Placed standard cells | about 51,000 | 57,822 (54,443 at synthesis) | RF_ENTRIES 12 placement |
| Starting utilization | 53% | 53.04% | RF_ENTRIES 12 placement |
| SLVT share | at most 25% | 0% at placement; 104 cells (0.2%) after global-route repair | `make count_slvt`, runs/global-route.rst |
| Static IR drop per rail | 3% | 1.88% estimate before routing, not yet measured by the sign-off | doc/specification.rst, "Power grid" |
| Line and branch coverage | 90% | 100% and 99.7% | `make function_check` |
| Control outputs known after reset | no X | all known (Icarus, four-state) | `make four_state` |
| Register-file read | one cycle, no exception | 144 operand registers, single-cycle, worst slack 314.8 ps placed | `make regfile_read` |
| Scan chains | eight, none across a domain | 7 on `clk` of 1,163 or 1,164, 1 on `hclk` of 566, flushed | `make scan_flush` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make function_check` |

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
| `make check_floorplan` | the placed design against the floorplan targets |
| `make count_slvt` | share of SLVT cells |
| `make picture` | placement picture |
| `make cts`, `make global_route`, `make detail_route`, `make gds` | later stages, not yet run to the end |
| `make own_checks` | four-state reset, fill latency, register-file read and scan flush checks (`checks.mk`) |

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
