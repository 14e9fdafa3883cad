# Sheetra-SBP

Sheetra-SBP is a snapshot GNSS baseband processor with successive interference
cancellation, built as a complete IHP SG13G2 chip for a 120 MHz core clock. It
records a 4 ms burst of 2-bit I/Q samples from an RF front end into eight
two-port 512x32 SRAMs, searches it with six correlator lanes, removes the
strongest satellite by regenerating it at its measured amplitude and phase,
searches the residual for weak satellites, and raises `irq` when the job list
that the host loaded over SPI is done. The die is 2.805 x 2.805 mm with a
64-slot pad ring, a seal ring and fill, and holds nine SRAMs.

![routed layout](runs/final.png)

## Status

The chip is **not signed off**. No run has given SIGNOFF PASS, and every miss is
listed in `signoff/pending` with its figure and cause. The RTL is frozen at
commit 4134c7d.

Two layouts stand behind the figures below. The **first-pass layout** is the
routed ECO database of the flow scripts of commit 5866de0. The first whole
`signoff run` (every check, mode and corner) was made on it, streamed and
filled by the fill script of commit 54916cf and judged against the constraints,
testbench and SRAM models of that commit. It ended in SIGNOFF FAIL with 23
checks passed, DRC and LVS clean, and the misses listed below
(runs/second_pass.rst). The **second-pass layout** is what the committed flow
builds: it answers the timing, clock and electrical misses of the first pass in
the constraints and the flow. It was built to its ECO database with the flow
scripts of commit 702cfef, and the sign-off command's timing, clock,
electrical, constraint, placement, routing and antenna checks were run on its
routed database before the ECO and after it. Its ECO stream and fill were
finished too late for the sign-off command's DRC, LVS, IR, logic and
gate-simulation checks, which were not run on the second-pass layout. The fill
report of that stream gives every metal at least 26.6% in its emptiest 800 um
window.
The project's own checks were run on its netlist. The picture above is the
second-pass routed database before the ECO.

| target | requirement | measured | source |
|---|---|---|---|
| pass length | at most 1,030 cycles | 1,024.00 cycles | bench `workload`, `bench_pass_cycles`, whole run |
| testbench on RTL | every run passes | 12 of 12 runs, 17 of 17 items | whole run |
| coverage | 90% of lines and branches | 97.4% of lines, 92.1% of branches | whole run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | whole run |
| gate simulation | synthesized and final netlist | 24 of 24 items | whole run |
| equivalence, structure, crossings | clean | pass | whole run |
| setup, every mode, slow corner | no negative slack | second pass: -0.304 ns on one MBIST endpoint after the ECO, -0.069 ns on one code-generator endpoint before it; first-pass layout: -1.72 ns in capture | `--only slack` on the second-pass databases; whole run |
| hold, every mode, slow and fast corners | no negative slack | second pass after the ECO: met in every mode, +0.065 ns at the fast corner (-0.007 ns on one endpoint before the ECO); first-pass layout: -3.02 ns | `--only slack` on the second-pass databases; whole run |
| port budgets against the clock pad | the specification's budgets | pass (`sdc`), budgets counted from the pad edge | whole run |
| clock tree, slew, load, fanout | tool limits | second pass after the ECO: port skew up to 1.04 ns (MISO flop in capture, limit 0.5 ns), 483 ps of clock slew on 17 pins, 24 slew and 5 load misses, two clock buffers with a fanout of 16 | `--only clocks,electrical` on the second-pass ECO database, open |
| placement, macros, grid, antennas | clean | pass | whole run |
| routing layers | signal routing on Metal1 to Metal5 | routed wires on Metal2 to Metal5; 24 pad nets reach TopMetal2 only at the kit's pad pins and bond pads | whole run, pending as a `tool:` row |
| DRC and LVS | no marker | DRC clean (main, extra and density rules), LVS 25 of 25 | whole run |
| static IR drop | 2% per rail at 1.25 x cancellation power (1.6% at 1.0 x) | first-pass layout: VDD 0.67%, VSS 0.46% at 1.0 x (sign-off). Second-pass netlist at 1.25 x over the group-A half: VDD 1.05%, VSS 2.15%, over the limit at one cluster of clock buffers (estimate: typical-only SRAM Liberty) | whole run; `make ir_drop`, open |
| flops behind clock gates | at least 92% | 98.72% | `make gated_flops` on the second-pass netlist |
| idle and capture-only power | at most 12% and 20% of full load | 3.68% and 4.68% of 57.6 mW of standard-cell power | `make power_ratios` on the second-pass netlist |
| SRAM enables in a netlist simulation | only in a pass or capture | no enable outside its window, no BIST enable in the workload | `make sram_enables` on the second-pass netlist |
| control outputs after reset (four-state) | none unknown | none unknown in 421 cycles, RTL and netlist | `make reset_xstate` on the second-pass netlist |
| scan shift through every chain | every chain | 4 chains of 1,779 and 1,780 flops pass | `make scan_shift` on the second-pass netlist |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation in the first pass | `make tm2_spacing` |
| utilization at the floorplan | 53% | 52.9% | `make check-floorplan` |
| placed cells | about 31,000 (estimate) | 63,066 in the second-pass ECO database, 44,101 logic cells after synthesis | `--only placement`; whole run |

Cells: synthesis gave 48,179 cells without buffers at `LANES` = 8 and 44,175 at
`LANES` = 6, so the design uses six lanes, the setting nearest the estimate of
31,000. The canceller (about 7,900 cells), the job list (1,024 flops) and the
6,600 tie cells that hold the reset pins of flops without a reset make the
difference. The tree, repair buffers and hold cells bring the routed count to
about 63,000.

The design has one level, `sheetra_chip`, so there is no flat timing across a
hierarchy to run.

## Using the repository

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its 12 runs on RTL |
| `python3 model/sheetra_model.py` | regenerates the test cases in tests/cases/ from the reference model |
| `make place` | synthesis, floorplan, power grid and placement (build/flow/4_place.odb) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make gds` | clock tree, routing, finish and the final GDS with seal ring and fill |
| `make eco` | the scripted ECO stage on the routed database, with its own stream and fill |
| `make signoff` | everything from the checkout to the ECO stream, then the sign-off command and the own checks |
| `make own-checks` | the project's own checks (scan shift, reset X, SRAM enables, power ratios, gated flops, IR drop, TopMetal2 spacing) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff/ |
| `bash .ci/run` | the landing checks |

The test command is `bash .ci/run`. It runs the model's self-test,
`signoff run signoff/sheetra_chip.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (which fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), `signoff run --early` on
the placed database and the floorplan check, and ends with a line
`N passed, N failed`.

The project needs the installed tools `signoff` (the sign-off command, whose
SIGNOFF PASS alone signs the design off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The bond pad view is read from the
OpenROAD platform in `$FLOW_HOME`, because the kit ships none. `build/` is not
committed.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, resets, floorplan and budgets
- doc/interface.rst: pins, SPI frame, registers, job words and the outcome of conflicting requests
- doc/design_review.rst: review findings, fixes and the tests that cover them
- doc/pinout.rst: the pad slot of every signal and supply
- doc/integration.rst: notes for the package and board teams
- runs/: the runs table and a record of each run that decided something
