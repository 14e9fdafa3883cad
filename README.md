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

The chip is **not signed off**: the sign-off command ends in SIGNOFF OPEN,
with only its routing item open, which it cannot judge for a padded chip.
Release 1.3 is the current design: a SEARCH entry whose first bin plus bin
count is 32 to 46 ends the list with ERR_JOB, and ID bits 15:8 read the
revision 0x03 (doc/interface.rst, Job entries and ID register). Its RTL also
holds release 1.2's change, `irq` on a refused command, which release 1.2 made
in metal. Release 1.3 is laid out by a new run of the whole flow from
synthesis, with five scripted ECO rounds and a clock-tree repair stage
between the third and the fourth (runs/release_1_3.rst).

The figures below come from release 1.3's `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of 7da3cd4, except where the source says otherwise
(runs/release_1_3.rst, Sign-off). That run used a build folder whose
databases earlier runs had built from the same stage inputs: the stages up
to the finish at c24a976, the ECO rounds at ec25c7d and 2cf21c4, each kept
by its content hash. It streamed, filled and signed off the fifth
ECO round's database. The sign-off command passed 28 checks, among them
setup (+0.346 ns), hold (+0.075 ns), DRC, LVS, bench, coverage, mutants and
gate simulation, and left only the routing item open. That item stands in
`signoff/pending` as a 'tool:' row: the command counts the kit's pad pins and
bond pads on TopMetal2 as routing above Metal5, and the own `routing_layers`
check, which measures the routed wires, passes in its place. The own checks
all passed but `supply_droop`, which is listed open in `signoff/pending`.

After that run the bench gained two checks, with no RTL change: the
`watchdog` run records and searches a whole burst after the watchdog ends a
recording, and the `jobs` case ends with a SEARCH of all 32 PRNs, so that a
one-line fault in the recording's end or in any PRN's G2 taps fails a run
(runs/mutants.rst, One-line faults outside the draw). Sign-off's bench,
coverage and mutants checks passed again on them at bc18c44 in the landing
checks; its gate simulation was not run on them (see the open items).

The picture at the top shows release 1.3's final database, written by
`make picture` on the build folder of that run.

| target | requirement | measured | source |
|---|---|---|---|
| pass length | at most 1,030 cycles | 1,024 cycles | sign-off, bench `workload` |
| testbench on RTL | every run passes | 17 of 17 items | sign-off; again at bc18c44 with the new checks (landing checks) |
| testbench on the kit's SRAM models | every run passes | 11 of 11 runnable runs, logs identical to the own models; the fault run needs the own models' stuck-bit hook, so the target ends FAILED | `make bench-kit-models` on release 1.3's RTL and testbench at 46abf8b (runs/release_1_3.rst) |
| coverage | 90% of lines and branches | 98.9% of lines, 96.7% of branches (97.4% and 92.1% in release 1.3's sign-off, before the PRN search) | sign-off's function group at bc18c44 (landing checks) |
| mutants | 85% of all, 70% in control | 26 of 30, 18 of 20 | sign-off; the same at bc18c44 (landing checks) |
| surviving mutants | each shown to change no port | all six (4, 9, 18, 30, 93, 98) proved; every bad input fails | `make formal` |
| one-line faults outside the draw | each fails a bench run | 2 of 2 caught (`watchdog`, `jobs`); the bench of 5a1f65d caught neither | `make -f tb/faults.mk bench-faults` at bc18c44 |
| gate simulation | synthesized and final netlist | 24 of 24 items on the bench of 7da3cd4; not run with the new `watchdog` and `jobs` checks | sign-off |
| equivalence, RTL match, structure, crossings | clean | pass | sign-off |
| setup, every mode, slow corner | no negative slack | +0.346 ns | sign-off |
| hold, every mode, slow and fast corners | no negative slack | +0.075 ns | sign-off |
| flow's own final slack | 50 ps setup, 20 ps hold | +0.177 ns setup, +0.060 ns hold | the last ECO round's report |
| antennas, the kit's stricter view | no marker on the final stream | 16 markers on two nets, at a cumulative ratio of 200.81 and 200.83 against 200 (not met) | `make antenna-strict` on the run's stream, beside it |
| port budgets against the clock pad | the specification's budgets | pass (`sdc`) | sign-off |
| port skew | 0.5 ns from the mean (1.5 ns in shift) | 0.292 ns in func (`clk`), 0.486 ns in capture (fast corner), 1.435 ns in shift | sign-off |
| clock slew at register pins | 150 ps at the typical corner | 110.5 ps | sign-off |
| slew, load, fanout | tool limits | no miss; worst load 282.5 fF of 300 fF, worst pad output slew 1.175 ns of 1.2 ns | sign-off |
| placement, macros, grid, antennas | clean | pass | sign-off |
| routing layers | signal routing on Metal1 to Metal5 | no routed wire above Metal5 outside the pads (926,151 shapes on 63,571 nets) | `make routing_layers`; sign-off's item open as a `tool:` row |
| DRC and LVS | no marker | DRC clean (main, extra and density rules), LVS 25 of 25 | sign-off |
| static IR drop, sign-off | 1.6% per rail at the pass's power | VDD 0.668%, VSS 0.414% | sign-off |
| static IR drop, own check | 2% per rail at 1.25 times, each half of the pass | VDD 0.842% and 0.839%, VSS 0.473% and 0.513% (groups A and B) | `make ir_drop` |
| die area | at most 7,868,025 um2 | 7,868,025 um2 (2,805 um square) | sign-off, goal |
| utilization at the floorplan | 53%, within a point | 52.8% | `make check-floorplan` |
| spare cells | at most 2% of cell area, every logic cell within 150 um of a group | 89 groups, 1.92%, farthest 138.2 um at placement; no spare is used | `make check-floorplan` |
| grid current density | kit's DC limits at 1.25 times, each half of the pass | worst 65.6% of the limit (a Metal1 rail) | `make current_density` |
| decoupling capacitance | droop within the 5% allowance (estimate) | 1.99 nF of decap; ngspice transient of package, grid and die: 7.75% at the step and 7.70% in steady passes at an assumed 2.0 nH a core pad, 5% at 1.14 nH (open) | `make supply_droop`, pending row (doc/power.rst, Supply droop) |
| flops behind clock gates | at least 92% | 98.72% | `make gated_flops` |
| idle and capture-only power | at most 12% and 20% of full load | 3.78% and 4.72% of 58.8 mW of standard-cell power | `make power_ratios` |
| SRAM enables in a netlist simulation | only in a pass or capture | no enable outside its window | `make sram_enables` |
| MBIST on the final netlist | passes with the kit's SRAM models, finds faults | pass in 5,107 cycles from MBIST_START to `irq`; both stuck bits found with the own models | `make mbist_netlist mbist_fault_netlist` |
| test-mode change rule (design review CR-6) | clean start after test mode | 17 of 17 checks, no unknown output, RTL and netlist | `make test_mode_change test_mode_change_netlist` |
| control outputs after reset (four-state) | none unknown | none unknown in 421 cycles, RTL and netlist | `make reset_xstate` |
| scan shift through every chain | every chain | 4 chains of 1,779 and 1,780 flops pass | `make scan_shift` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation | `make tm2_spacing` |
| bond pads on their slots | the specification's slot rule | 44 of 44 within 0.001 um | `make check_pinout` |
| placed cells | about 31,000 (estimate) | 65,267 placed, decap and fill aside (1,424 of them spares), counted on the final database; 47,369 synthesized (sign-off) | sign-off and a count of the final database |

Rows marked "sign-off" come from the sign-off command in that run, and the
others from the own checks that ran beside it in the same `make signoff`,
except the kit-model row, the stricter antenna row, which ran in a second
clone on the run's stream while the command ran, and the cell count.

What stays open or unchecked:

- the routing top-layer item, a 'tool:' row, open in release 1.3's sign-off
  with signoff 1.6d as in every earlier release
- the supply droop at the start of a pass: 93.0 mV, 7.75% of the supply,
  against the 5% allowance with an assumed package of 2.0 nH and 80 mOhm a
  core pad; the lumped model reaches 5% at 1.14 nH, and the integration notes
  set 1.1 nH as the package bound (doc/power.rst, Supply droop; own check
  `supply_droop`, a pending row). It is an estimate from a lumped model
- the kit's stricter antenna view finds two nets over its ratio, by less than
  half a percent: 200.81 at the scan flop `group_q[26]` of lane 1 and 200.83
  at the NCO's `index_e3[61]`, against 200 (16 markers, rule Ant.b on Metal4
  to TopMetal2, cumulative). Sign-off's antenna check reports no net over a
  rule; no repair was made
- release 1.3's sign-off run is not one run from an empty build folder at one
  commit: its databases come from earlier runs on the same build folder, kept
  by content hash. No run of 7da3cd4 from an empty build folder was made: its
  stages took 9 h 31 min and the sign-off command 1 h 56 min on this machine
- thin clock margins of release 1.3: the shift port skew is 1.435 ns against
  1.5 ns, on the early side at `finish_err_job`, whose leaf the ECO's
  shift-skew step cannot delay for want of launch slack (0.191 ns), and the
  capture port skew at the fast corner is 0.486 ns against 0.5 ns
  (`miso_q`)
- the clock-tree stage builds nested clock-gate trees from leaves; only the
  scripted clock-tree repair after routing mends them (runs/release_1_3.rst,
  Clock tree repair stage)
- the header comment of `flow/eco.tcl` still speaks of four ECO rounds, and
  its hold-margin comment of the third and fourth; the flow now runs five
  rounds with the clock-tree stage between the third and the fourth, all
  from the third at the 0.06 ns hold margin. `flow/eco_clock.tcl` also
  repeats the legalization, rerouting and antenna steps of `flow/eco.tcl`
  instead of sharing them. Editing `flow/eco.tcl` would rerun every round,
  so both wait for the next change of the ECO stage
- the surviving mutants: all six that sign-off's mutants check names (4, 9,
  18, 30, 93 and 98) are proved to change no port from reset (`make formal`,
  runs/mutants.rst), under the shared model settings and a bound on the
  `spi_sck` pin from the interface specification; that a reset between two
  `clk` edges is covered by the unit proofs is argued, not proved. Sign-off's
  own check still counts the survivors
- the current-density check uses the kit's limits, which hold for 105 C, at
  the 125 C slow corner without derating, and judges no edge that lies only on
  a cell, SRAM or pad pin
- the flow times with the kit's standard-cell Liberty (revision 0.1.4), while
  sign-off reads the OpenROAD platform's copy (revision 0.1.3); on the same
  parasitics the flow is the more pessimistic, by 0.24 ns on the worst NCO path
- the global-route estimate is 0.14 ns more pessimistic than the routed
  extraction at the worst endpoint of the release 1.1 layout, and single
  endpoints differ by up to 0.5 ns either way (runs/rc_calibration.rst)
- the spare flops are not marked dont_touch until the clock tree is built,
  because the tree builder stops on such a flop, and the reach of the spare
  groups is measured at placement, not on the final database
- sign-off's gate simulation has not run the `watchdog` and `jobs` runs as
  they stand since bc18c44: the command needs the final database, and the
  build folder of release 1.3 is not on this machine; a rebuild takes about
  9 h 31 min of stages and 1 h 56 min of sign-off
- the twelve bench runs take 48.6 s together on this machine (12 side by
  side), above the 40 s that the sign-off command's manual advises for all
  runs together; they took 40.0 s before the two new checks
- the landing checks (`bash .ci/run`) aim at 20 minutes; a run of bc18c44
  from an empty build folder and HOME on an otherwise idle machine passed 8
  of 8 steps in 716 s, its longest lane the flow (716 s), then the formal
  proofs (657 s), the function group (340 s) and the fault lane (248 s); a
  run of 7e3430e took 740 s, and a run of ec25c7d took 1,151 s at nice 10 beside an ECO
  run (runs/release_1_3.rst, Landing checks). Two runs do not show the
  margin on a slower or shared machine

Cells: synthesis gave 48,179 cells without buffers at `LANES` = 8 and 44,175 at
`LANES` = 6, so the design uses six lanes, the setting nearest the estimate of
31,000. The canceller (about 7,900 cells), the job list (1,024 flops) and the
6,600 tie cells that hold the reset pins of flops without a reset make the
difference. The tree, repair buffers, hold cells and the 1,424 spare cells
bring the routed count to about 65,000. The locked `cells` limit of 62,000
bounds synthesized cells.

The design has one level, `sheetra_chip`, so there is no flat timing across a
hierarchy to run.

## Releases

| release | commit | ID (bits 15:8) | layout | sign-off |
|---|---|---|---|---|
| 1.0 | d0d8392 (flow of c066da5, rebuilt byte for byte by 23e3771) | 0x01 | no decap, no spare cells, plain fill | SIGNOFF OPEN, 29 passed, only the routing 'tool:' row open; setup +0.237 ns, hold +0.059 ns |
| 1.1 | 7c319a6 (the run's checkout; later commits change only documents and run records) | 0x01 | 2.05 nF of decap, 87 spare groups of 16 cells, grid current density checked | SIGNOFF OPEN, 28 passed, only the routing 'tool:' row open; setup +0.252 ns, hold +0.076 ns; flow's own +0.101 ns and +0.060 ns |
| 1.2 | a82f58e (the sign-off run's checkout; its databases were built at 8d500e0, and the commits between change no design, flow or sign-off file; later commits change the stricter antenna target, a log name and documents) | 0x02 | release 1.1's base layers with six spare cells rewired on Metal1 to Metal3 and Via1, Via2: `irq` on a refused command, metal revision 0x02 | SIGNOFF OPEN, 29 passed, only the routing 'tool:' row open; setup +0.252 ns, hold +0.076 ns; flow's own +0.101 ns and +0.060 ns; own checks pass but the pending `supply_droop` and `spare_reach` rows, so not closed |
| 1.3 | 7da3cd4 (the sign-off run's checkout; its databases were built by the same flow files at c24a976, ec25c7d and 2cf21c4 on one build folder, and the commits between change no flow or design file; later commits change the picture rules, the stricter antenna target and documents) | 0x03 | a new run of the whole flow from the release 1.3 RTL (end bin of a SEARCH in six bits, and release 1.2's `irq` change), five ECO rounds and a clock-tree repair stage; no spare used | SIGNOFF OPEN, 28 passed, only the routing 'tool:' row open; setup +0.346 ns, hold +0.075 ns; flow's own +0.177 ns and +0.060 ns; own checks pass but the pending `supply_droop` row; the stricter antenna view finds two nets at a ratio of 200.8 |

Release 1.0 in figures, from its clean run (runs/clean_signoff.rst): setup
+0.237 ns and hold +0.059 ns in sign-off, flow's own final slack +0.075 ns
and +0.040 ns, port skew in shift 1.397 ns, clock slew 126 ps, IR drop VDD
0.691% and VSS 0.444% (sign-off) and 0.865% and 0.500% at 1.25 times (own
check), idle and capture-only power 3.81% and 4.80%, 98.72% of flops gated,
63,444 placed cells.

To rebuild release 1.0, check out its own commit in a fresh clone and run the
same targets there:

    git clone <this repository> sheetra-1.0 && cd sheetra-1.0
    git checkout d0d8392
    make signoff        # or make views for the hand-off views alone

Its flow has no spare or decap step, and its checks are those of that commit.
A rebuild of d0d8392 through global route on this machine gave the setup WNS
of -0.822 ns that its records give for that stage.

Release 1.1 is rebuilt the same way from 7c319a6, or from a later commit
that changes only documents and run records: one `make signoff` from a fresh
clone of 7c319a6 rebuilt the second run's databases byte for byte.

Release 1.2 is rebuilt from a82f58e in the same way: there `make signoff`
builds the release 1.1 database first, then the metal ECO and its stream, and
signs off the ECO configuration. Its ECO scripts, its patch and its sign-off
configuration stay in eco/, and the current build and the landing checks do
not run them. A run that is stopped, with SIGTERM so that make deletes the
output of the stage that it cuts, resumes when you run the same command again
in a clone of the same commit with the same `build/`: every stage whose inputs
are unchanged and whose output exists is kept.

Release 1.3 is built from the current checkout with `make signoff`, which
runs the whole flow from synthesis and signs off `signoff/sheetra_chip.toml`.

No release is signed off, so `signoff run --release` was not run: the release
bars admit no open item, and the routing item is open.

To build every hand-off view from a clean checkout, run `make views`. It
first runs the whole flow (synthesis, floorplan, power grid, placement with
the spare groups, clock tree, global route, decap, detailed route, finish,
three ECO rounds, the clock-tree repair, two more ECO rounds, stream, seal
ring and fill). The views take about two
minutes more and land in `build/handoff/`:

| file | view |
|---|---|
| `sheetra_chip.gds` | layout with seal ring and fill |
| `sheetra_chip.v`, `sheetra_chip_pg.v` | final netlist without and with supply pins |
| `sheetra_chip.lef` | abstract of the chip |
| `sheetra_func.sdc`, `sheetra_shift.sdc`, `sheetra_capture.sdc` | constraints of each mode |
| `sheetra_chip_slow_1p08V_125C.spef`, `_typ_1p20V_25C`, `_fast_1p32V_m40C` | parasitics of each corner |
| `sheetra_chip_slow_1p08V_125C.lib`, `_typ_1p20V_25C`, `_fast_1p32V_m40C` | timing model of each corner, each written in a session of its own |

Every view but the GDS names the commit in its first line. A view is written
again only when its inputs change, so delete `build/handoff/` to stamp the
current commit. The pinout document is written from the final GDS by
`make pinout`.

### Run times

Run times scale with the machine. The flow runs OpenROAD at 8 threads (the
`thread_count` setting), the sign-off command at 12 jobs (`SIGNOFF_JOBS`) and
the own checks at 3 threads (`CHECKS_THREADS`), whatever the core count.

| run | machine | flow to the ECO stream | sign-off command | whole `make signoff` |
|---|---|---|---|---|
| release 1.0, fresh clone of 23e3771 | 15 cores, 48 GiB | 1 h 58 min | 53 min | 2 h 51 min |
| release 1.0, fresh clone of d0d8392 | a slower machine, core count not recorded | about 4 h 35 min by difference (clock tree 28 min, global route 34, detailed route 63, ECO fill about 75) | 1 h 55 min, of which the DRC decks 109 min | 6 h 30 min |
| release 1.1, fresh clone of 7c319a6 (runs/release_1_1.rst, Third run) | 15 cores, 48 GiB | 5 h 11 min (clock tree 22 min, global route 36, detailed route 54, four ECO rounds 44, 29, 31 and 18, stream and fill 62) | 1 h 38 min, the DRC decks ending at 98 min | 6 h 50 min |
| release 1.2, fresh clones of 8d500e0 and a82f58e on one build folder (runs/release_1_2.rst, Clean run) | 15 cores at 2.0 GHz, 47 GiB, a slower machine | 7 h 1 min to the metal ECO (clock tree 31 min, global route 37, detailed route 109, four ECO rounds 91, 48, 44 and 30, metal ECO 11), then the release 1.2 stream and fill 79 | 1 h 53 min, the DRC decks ending at 113 min | 12 h 11 min of run time over two sessions, of which a fill cut at the first session's end took 44 min and a first sign-off at 8d500e0, stopped, 72 min |
| release 1.3, clones of c24a976, ec25c7d, 2cf21c4 and 7da3cd4 on one build folder (runs/release_1_3.rst) | 15 cores at 2.0 GHz, 47 GiB | 9 h 31 min of stage time (clock tree 17 min, global route 88, detailed route 80, ECO rounds 64, 42 and 62, clock-tree repair 33, ECO rounds 53 and 36, stream and fill 84) | 1 h 56 min, the DRC decks ending at 115 min | over four sessions; stages cut by a session's end are not counted |

The release 1.1 times are longer because decap adds 62,935 fixed cells to
every detailed route and devices to DRC and LVS, and because the ECO needs
four rounds; only low-priority scratch jobs shared the machine during that
run (runs/release_1_1.rst, Third run).

## Using the repository

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its 12 runs on RTL |
| `python3 model/sheetra_model.py` | regenerates the test cases in tests/cases/ from the reference model |
| `make place` | synthesis, floorplan, power grid and placement (build/flow/4_place.odb) |
| `make check-floorplan` | holds the placed design to the floorplan, spare and scan targets |
| `make bad-check-floorplan` | runs the floorplan check on three bad spare layouts, each of which must fail |
| `make gds` | clock tree, routing, finish and the final GDS with seal ring and fill |
| `make eco` | the scripted ECO on the routed database: three timing rounds, the clock-tree repair, two more timing rounds, with their stream and fill |
| `make signoff` | everything from the checkout to the final stream, then the sign-off command with the own checks, the package checks, the floorplan check and the formal proofs beside it |
| `make formal` | the proofs that surviving mutants change no port (runs/mutants.rst), each with a bad input that must fail |
| `make supply_droop` | the ngspice transient of the core supply through a cancellation pass (doc/power.rst, Supply droop) |
| `make antenna-strict` | the kit's antenna deck with only real diodes exempt, on the final stream (not part of `make signoff`) |
| `make own-checks` | the project's own checks (scan shift, reset X, SRAM enables, power ratios, gated flops, IR drop and grid current density in both halves, TopMetal2 spacing, MBIST on the netlist, the test-mode change rule) |
| `python3 scripts/decap_cells.py` | capacitance and leakage of the decap cells from the kit's cell netlist and device models (doc/power.rst) |
| `make package-checks` | routing layers on the routed wires and bond pads against the slot rule |
| `make pinout` | writes doc/pinout.rst from the final GDS |
| `make power_report` | the power of every window by group and corner (doc/power.rst) |
| `make bench-kit-models` | every testbench run on the kit's SRAM models |
| `make -f tb/faults.mk bench-faults` | one-line RTL faults, each of which a named bench run must fail on |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff/ |
| `bash .ci/run` | the landing checks |

The test command is `bash .ci/run`. It runs four lanes side by side: the
model's self-test and `signoff run signoff/sheetra_chip.toml --only
lock,design,bench,coverage,mutants`; `make formal`; and the flow through placement (which fails on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the
floorplan check and its three bad spare layouts; and the one-line RTL faults
that the bench must catch. It prints each step's time
and ends with a line `N passed, N failed`, in which a step that gave no
verdict counts as failed.

The project needs the installed tools `signoff` (the sign-off command, whose
SIGNOFF PASS alone signs the design off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, ngspice
(the supply droop), SymbiYosys with Yices, Z3 and ABC (the proofs), and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The bond pad view is read from the
OpenROAD platform in `$FLOW_HOME`, because the kit ships none. `build/` is not
committed.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, resets, floorplan and budgets
- doc/interface.rst: pins, SPI frame, registers, job words and the outcome of conflicting requests
- doc/design_review.rst: review findings, fixes and the tests that cover them
- doc/pinout.rst: the pad slot of every signal and supply, generated from the GDS
- doc/power.rst: power by window, group and corner, and the supply current
- doc/integration.rst: notes for the package and board teams
- runs/: the runs table and a record of each run that decided something
