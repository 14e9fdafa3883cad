Release 1.1: decap, spare cells and grid current density
=========================================================

Release 1.1 adds three things to the base layout of release 1.0. Spare groups
are placed after global placement, decap cells before detailed routing, and
an own check holds every segment and via of the core grid to the kit's DC
current-density limits. The RTL is unchanged.

Third run
---------

A fresh clone of commit 7c319a6 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` once, from 06:50 UTC, with the four
ECO rounds of the flow (commits fdf9f1f and eb834b8). The clone did not change
while it ran, and no stage was started, stopped or copied by hand. Only
scratch jobs at lower priority shared the machine: a partial sign-off and a
power report on the trial's fourth-round database, a partial run of the
routing check on the same database (ended after 20 minutes by the time limit
of the shell command that started it, so it gave no result), and a stricter antenna probe (below).

Every stage up to the finish rebuilt the second run's databases byte for byte
(``4_place.odb`` and ``final.odb`` have the same MD5 sums), and
so did its first three ECO rounds: ``eco1.odb``, ``eco2.odb`` and
``eco3.odb`` equal the second run's ``eco1``, ``eco2`` and ``eco`` databases,
whose scripts give these rounds the same hold margins (0.04, 0.04 and
0.06 ns). The fourth round's ``eco.odb`` and netlist equal those of the
fourth-round trial of the second run (``eco4``), and its parasitics differ
from the trial's only in the date line. The partial sign-off and the power
report that were run on the trial's database are therefore those of this
run's ECO database.

The flow's ECO rounds, in its own extraction::

    ECO: setup WNS -0.923 to -0.266 ns, hold WNS -0.015 to 0.007 ns, 260 cells changed, 0 DRC markers
    ECO: setup WNS -0.266 to -0.154 ns, hold WNS 0.007 to 0.008 ns, 49 cells changed, 0 DRC markers
    ECO: setup WNS -0.154 to 0.064 ns, hold WNS 0.008 to 0.018 ns, 77 cells changed, 0 DRC markers
    ECO: setup WNS 0.064 to 0.101 ns, hold WNS 0.018 to 0.060 ns, 4 cells changed, 0 DRC markers

The flow's own final slack is +0.101 ns setup and +0.060 ns hold (+0.153 ns
hold at the slow corner), over both of the flow's bars (+50 ps and +20 ps).
The first round buffered five slow drivers and routed the partially extracted
tie net again, and no later round found a partially annotated net. The ECO
database holds 64,963 cells (1,043,741 um2 without fill).

A partial sign-off run on the fourth-round trial's database, equal to this
run's ECO database, ``signoff run signoff/sheetra_chip.toml -j 3 --only
slack,clocks,parasitics`` with its own output folder, passed all three::

    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  slack        48 of 48 items passed, 234 s
    PASS  clocks       21 of 21 items passed, 447 s
    figures: period_ns=8.333 setup_slack_ns=0.25199 hold_slack_ns=0.075668

The fourth round took sign-off's hold from +0.042 to +0.076 ns and left
setup at +0.252 ns. It left the clock figures of the third round: clock slew
149.34 ps against 150 ps (``u_nco.freq[20]``), shift port skew 1.437 ns
against 1.5 ns (``u_sequencer.state[6]``) and capture port skew 0.475 ns
against 0.5 ns (``u_spi_slave.frame_addr[0]``). The slew and the shift skew
come from the clock tree stage and the ECO's leaf-net choices, not from the
fourth round, and they pass with 0.66 ps and 63 ps to spare.

Stage times at 8 threads on 15 cores:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, grid, placement and its timing reports
     - 9.6
   * - clock tree
     - 22.3
   * - global route with decap
     - 35.6
   * - detailed route
     - 54.3
   * - finish
     - 4.8
   * - first to fourth ECO round
     - 43.8, 29.5, 31.3 and 17.9

The stream with seal ring and fill took 62 minutes, and the sign-off command
started at 12:02 UTC beside the own checks, the package checks and the
floorplan check, and ended at 13:40 UTC, after 98 minutes::

    PASS  lvs          25 of 25 items passed, 3281 s
    PASS  drc          3 of 3 items passed, 5870 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN sheetra_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 0 at 13:40 UTC, 6 h 50 min after it started. The
verdict meets release 1.0's bar: SIGNOFF OPEN with only the routing 'tool:'
row open (``top_layer``, tried again with signoff 1.6d, unchanged). The 28
checks that passed include slack (setup +0.252 ns, hold +0.076 ns), clocks
(clock slew 149.34 ps, port skew 0.122 ns in func, 1.437 ns in shift and
0.475 ns in capture), parasitics, electrical (worst load 281.1 fF of 300 fF),
IR (VDD 0.687%, VSS 0.443%), power (96.95 mW in the workload), DRC (main,
extra and density rules; the decks ended 81 minutes after they started), LVS
(25 of 25 items, 238,388 instances and 64,297 nets compared), equivalence,
structure, crossings, gate simulation, coverage (97.4% of lines, 92.1% of
branches) and the goals (1,024 pass cycles, die area at its limit).

The mutants check passed its bars with 26 of 30 mutants caught (one more
proved equivalent) and 18 of 20 in control logic (two more proved
equivalent). It names six survivors: 4, 18, 30, 93 and 98, which are the
five that runs/mutants.rst studies, and 9 (``rtl/spi_slave.sv:80``,
``u_spi_slave.frame_write`` never reset), which the second run's log names
too and release 1.0's record does not. The RTL and the testbench are
unchanged, so the sign-off command's mutant outcome differs between the
releases; the cause was not looked into, and mutant 9 was not studied and has
no better test yet.

Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - third run
   * - ``scan_shift``
     - four chains of 1,779, 1,780, 1,779 and 1,780 flops
   * - ``reset_xstate``, RTL and netlist
     - no control output unknown in 421 cycles
   * - ``sram_enables``
     - every SRAM enable lies in its pass, capture word or host copy
   * - ``power_ratios``
     - idle 3.89% and capture-only 4.87% of 59.21 mW
   * - ``gated_flops``
     - 98.72% (7,027 of 7,118)
   * - ``ir_drop`` at 1.25 times, groups A and B
     - VDD 0.865% and 0.840%, VSS 0.499% and 0.483%
   * - ``current_density`` at 1.25 times
     - worst 59.8% of the limit (a Metal1 rail, VDD, ``cancel_b``)
   * - ``tm2_spacing``
     - no violation
   * - ``mbist_netlist``, ``mbist_fault_netlist``
     - 5,107 cycles from MBIST_START to ``irq``; both stuck bits found
   * - ``test_mode_change``, RTL and netlist
     - clean start after leaving test mode by rule
   * - ``routing_layers``
     - 921,102 signal and clock shapes on 63,248 nets, none above Metal5
       outside the pads
   * - ``check_pinout``
     - 44 bond pads within 0.001 um of their slots
   * - ``check-floorplan``
     - utilization 52.7%, spares 1.88% of cell area, farthest logic cell
       137.3 um from a group, spares within 20.1 um of their group centre

The run's ``make picture`` drew ``runs/final.png`` and
``runs/spares_decap.png``, and both are byte-identical to the pictures drawn
from the trial's copy of the database. ``runs/signoff.csv`` is this run's
record.

What decap and spares cost, release 1.0 (clean run of 23e3771) against this
run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, third run
   * - global-route track use, overflow, wire length
     - 15.81%, 0, 4,827,765 um
     - 15.90%, 0, 4,859,539 um
   * - setup WNS at global route and after detailed routing (flow)
     - -0.822 and -0.330 ns
     - -1.055 and -0.923 ns
   * - ECO rounds, cells changed
     - 2, 296
     - 4, 390
   * - flow's own final setup and hold
     - +0.075 and +0.040 ns
     - +0.101 and +0.060 ns
   * - sign-off setup and hold
     - +0.237 and +0.059 ns
     - +0.252 and +0.076 ns
   * - sign-off clock slew, shift port skew, capture port skew
     - 126 ps, 1.397 ns, 0.433 ns
     - 149.34 ps, 1.437 ns, 0.475 ns
   * - standard-cell power in the pass, idle and capture-only ratios
     - 59.04 mW, 3.81%, 4.80%
     - 59.21 mW, 3.89%, 4.87%
   * - IR drop at 1.25 times, VDD and VSS, group A (own check)
     - 0.865% and 0.500%
     - 0.865% and 0.499%
   * - cells in the ECO database
     - 63,444 placed
     - 64,963, of which 1,392 spares, and 62,935 decap cells
   * - flow to the end of the ECO stream, 8 threads, 15 cores
     - 1 h 58 min
     - 5 h 11 min
   * - sign-off command, of which DRC
     - 53 min, of which the DRC deck 3,151 s
     - 98 min, DRC ending 5,870 s after the start
   * - whole ``make signoff``
     - 2 h 51 min
     - 6 h 50 min

Timing costs most: the spare groups displace the NCO's placement, the routed
setup WNS starts 0.59 ns worse, and the ECO needs four rounds and clock delay
cells on the NCO ``phase`` registers to close, which uses most of the clock
slew and shift skew margins. Decap costs run time: every detailed route has
62,935 more fixed instances, and the DRC and LVS decks read their devices.
Congestion and power change little.

Stricter antenna probe
~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck passes most gates that a higher metal alone joins to
their driver, and sign-off's antenna check does not see them either. A
stricter view of the kit's deck, made at run time in a scratch folder, exempts
a net only where a diode of over 0.16 um2 joins it and holds every other net to
the limits without a protection diode. It was run with KLayout on the second
run's filled stream
(``eco.gds``, 57.8 million polygons). It took 4,472 s and 4.3 GB and wrote no
marker on any rule (Ant.a to Ant.i). The third run's stream differs from it
only by the fourth round's four cells and their nets, which the probe did not
see. The probe is not part of the flow or of ``make signoff``.

Second run
----------

The first run (below) ended in SIGNOFF FAIL on the clock checks at the NCO
``phase`` registers and the parasitics check on one spare tie net. Three
changes to the ECO stage answer them. The design, the floorplan and every
stage before the ECO are unchanged.

- **Slow drivers.** The first ECO round buffers each data output on a path
  within the setup margin whose slow-corner edge exceeds 0.5 ns and whose cell
  has no larger drive (the kit has one drive of ``nand3``). The NCO carry
  ``sg13g2_nand3_1`` ``_69825_``, which drove 96 fF at a 1.31 ns edge, was
  one of five. The buffer's gain shows only once its nets are routed again, so
  the first round leaves clock delay to the second.
- **Clock delay.** The step now measures each register's clock arrival again
  after every delay cell and adds one only while the register stays within
  1.1 ns of this stage's shift mean, with 0.15 ns kept for a buffer at the end
  of the chain. A chain whose edge at the clock pin exceeds 0.15 ns at the slow
  corner ends with an ``sg13g2_buf_2``. It aims at 0.15 ns of setup, not
  0.07 ns, because routing the touched nets again moves paths.
- **Split extraction.** The stage lists the nets that the timer finds
  partially annotated after reading the extraction
  (``report_parasitic_annotation``), destroys their wires and routes them
  again, and checks its own extraction the same way. ``spare_g34_tie_2`` was
  split already in the finish stage's extraction, so the first round routed
  it again, and it extracted whole.
- **Hold margin.** The last round repairs hold to 0.06 ns, the others to
  0.04 ns (in the clean run, with three rounds).

Trials on the first run's routed database (a byte-identical ``final.odb``),
each round run by hand with the stage script in a scratch folder at 8 threads,
found the last two changes:

.. list-table:: ECO rounds, flow's extraction, setup and hold WNS in ns
   :header-rows: 1

   * - script
     - first round
     - second round
     - third round
   * - commit a3e0069
     - -0.266, +0.007
     - -0.590, +0.036
     - -0.096, +0.025
   * - commit 2d553f9
     - -0.266, +0.007
     - -0.154, +0.008
     - +0.062, +0.016
   * - commit a68a97f
     - -0.266, +0.007
     - -0.154, +0.008
     - +0.064, +0.018

With a3e0069 the second round buffered three more slow drivers and so left
clock delay to the last round, whose rerouted nets then moved ``phase[27]``
and ``phase[26]`` from within the margin to -0.096 and -0.01 ns. Commit
2d553f9 buffers slow drivers in the first round alone and aims clock delay at
0.15 ns. Its second round gave the NCO ``phase[28..31]`` registers and two
others one delay cell each (0.68 ns after the shift mean at most). Its second
round also left ``u_peak.entry[*]`` at -0.154 ns behind a repair buffer
(``fanout27421``, an ``sg13g2_buf_1`` on 192 fF of routed wire), which the
third round sized. Its third round ended 4 ps short of the flow's hold bar, on
the scan input of ``phase[27]``, to which the round had just given a clock
delay cell.

The clean run. A fresh clone of commit a3e0069 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. While its detailed route
ran, the clone was fast-forwarded to 2d553f9, and while its second ECO round
ran, to a68a97f. Only ``flow/eco.tcl`` and this document changed in those
commits, and git replaces a file rather than rewriting it, so a stage that had
started kept reading the script it had opened. The first and second rounds
thus ran 2d553f9's script and the third a68a97f's. A68a97f changes only the
last round, so its script gives the first two rounds the same databases. Every
stage before the ECO rebuilt the first run's databases byte for byte
(``4_place.odb`` and ``final.odb`` have the same checksums), and the first
round's database equals the trial's.

The clean run's ECO rounds gave the trial's figures to the last digit::

    ECO: setup WNS -0.923 to -0.266 ns, hold WNS -0.015 to 0.007 ns, 260 cells changed, 0 DRC markers
    ECO: setup WNS -0.266 to -0.154 ns, hold WNS 0.007 to 0.008 ns, 49 cells changed, 0 DRC markers
    ECO: setup WNS -0.154 to 0.064 ns, hold WNS 0.008 to 0.018 ns, 77 cells changed, 0 DRC markers

The flow's own final slack is +0.064 ns setup, over the bar of +50 ps, and
+0.018 ns hold, 2 ps under the bar of +20 ps. The worst hold path is the scan
input of ``u_nco.phase[27]``, fed straight from ``u_nco.freq[21]/Q`` at the
fast corner::

    1.554   data arrival time   (freq[21]/Q to phase[27]/SCD, no cell between)
    1.536   data required time  (phase[27]/CLK at 1.689 ns behind its new delay cell)
    0.018   slack

The last round gave ``phase[27]`` its clock delay cell and then repaired hold
(66 and 2 hold buffers in the two passes), ending at +0.060 ns on its own
estimate, which has no wires for the nets it changed (EST-0027, wire-load
models). It put no cell on this input, so the routed wires took 0.042 ns from
this path. The higher margin of the last round (77 changed cells against 13
at 0.04 ns) moved it by only 2 ps.
A partial sign-off run on the clean run's ECO database while its stream was
filled, ``signoff run signoff/sheetra_chip.toml -j 4 --only
slack,clocks,parasitics`` with its own output folder, passed all three::

    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  slack        48 of 48 items passed, 219 s
    PASS  clocks       21 of 21 items passed, 349 s
    figures: period_ns=8.333 setup_slack_ns=0.25206 hold_slack_ns=0.042115

Sign-off's hold is +0.042 ns where the flow reads +0.018 ns. Three clock
figures pass with little to spare: clock slew 149.34 ps against 150 ps (at
``u_nco.freq[20]``, driven by the tree buffer ``clkbuf_3_3_0`` of the NCO
load clock, not by a delay cell), shift
port skew 1.437 ns against 1.5 ns (``u_sequencer.state[6]``, 1.44 ns ahead of
the mean on the leaf ``clknet_4_5_0_clk_p2c_regs``, which the ECO left
undelayed because its launch slack, 0.154 ns, is under a delay cell's delay), and capture port skew 0.475 ns against 0.5 ns.

A fourth round, run by hand with a68a97f's stage script on the trial's
third-round database (the same figures as the clean run's), with
``ECO_INPUT=eco ECO_OUTPUT=eco4 ECO_HOLD_MARGIN=0.06``, read the routed wires of the new delay cells, put in three hold buffers and
sized one cell::

    ECO: eco to eco4, starting from setup WNS 0.064 ns, hold WNS 0.018 ns
    ECO: setup WNS 0.064 to 0.101 ns, hold WNS 0.018 to 0.060 ns, 4 cells changed, 0 DRC markers

That meets both of the flow's bars. The flow now runs it as its fourth
round (commit fdf9f1f), and its third and fourth rounds repair hold to
0.06 ns, so that the four rounds repeat these trials. The clean run had three rounds; no run
of the four-round flow through sign-off was made.

The whole sign-off command of the second run started on the filled stream at
04:36 UTC, beside the own checks. The own checks' make is a make of its own,
and it found ``flow/eco.tcl`` changed since the first ECO round had run (the
clone had moved to a68a97f), so it started the first round again. That round
was stopped after four minutes. It had overwritten the first round's log, so
that round's figures come from its report file (``reports/eco1.txt``), the
trial's log, and the lines that ``make`` printed, which are quoted above. The
hash files of the first two rounds were then written as the Makefile's rule
writes them, from the current script, and their outputs' dates set after
them: a68a97f's script gives those rounds the same databases, as the
trials show. The own checks that the stopped round had held back (scan shift,
SRAM enables, current density, MBIST on the netlist with and without faults,
the test-mode change rule on the netlist) then ran in a second ``make -k`` in
the same build folder, while the sign-off command went on. No ECO stage ran
again.

When this record was committed, at 06:08 UTC, the sign-off command had
passed every check that had ended, and its DRC decks were still running (they
took 4,971 s in the first run)::

    OPEN  routing      4 of 5 items passed   (top_layer, the 'tool:' row, tried again with signoff 1.6d, unchanged)
    PASS  parasitics   3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          25 of 25 items passed, 3605 s

and lock, design, size, structure, antenna, equiv, bench, placement,
electrical, crossings, corners, grid, exceptions, constrained, sdc, coverage,
power, macros, rtl, gatesim, ir and mutants passed. DRC and the goals had not
ended, so the run has no verdict here, and runs/signoff.csv was not replaced.
Every own check passed: idle and capture-only power 3.89% and 4.87% of the
pass, 98.72% of flops gated, IR drop at 1.25 times VDD 0.865% and 0.840% and
VSS 0.499% and 0.483% (groups A and B), current density 59.8% of the limit at
worst, four scan chains, SRAM enables, MBIST on the netlist (5,107 cycles from
MBIST_START to ``irq``) and with faults, the test-mode change rule on RTL and
netlist, reset, TopMetal2 spacing, routing layers, bond pads and the
floorplan check of the spares (1.88% of cell area, farthest logic cell
137.3 um, spread 20.1 um).

Release 1.1 is still not closed: the sign-off verdict is missing, the flow's
own hold slack (+0.018 ns) is 2 ps under its bar, the run was not one
``make`` of one commit, and the four-round flow that meets the flow's bars in
a trial has not been run through sign-off.

First run
---------

A fresh clone of commit 50e4611 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``. It was stopped in the first ECO round,
because the round's shift-skew step printed a mean clock arrival of ``-inf``
and delayed no leaf net. The tied clock pins of the spare flops have no
arrival, and the step averaged them in, so the shift port skew would have been
left at about 1.5 ns. Commit 01d300f leaves registers without an arrival out
of the mean. The clone was updated to 01d300f and ``make signoff`` was started
again in the same build folder. The stages up to the finish stage had
unchanged inputs by content hash, so the run went on from the first ECO round,
which then delayed ten leaf nets as in release 1.0. A fresh run of 01d300f
rebuilds the same databases, because every stage before the ECO reads the same
inputs and the flow repeats exactly at 8 threads. That was shown for release
1.0 (runs/clean_signoff.rst) and was not repeated here.

The two ECO rounds ended at -0.451 ns setup in the flow's extraction (see
Timing below), so the run was stopped again before its stream was filled.
Commit 03025f4 adds a third round. The old second round became ``eco2``, whose
outputs were copied from the stopped run, because the same script had made
them from the same first-round database. The third round had already been run
by hand with the committed script, at 8 threads, on a copy of that database
(``ECO_INPUT=eco ECO_OUTPUT=eco3`` in a scratch folder), and its outputs were
placed in the build folder as the ``eco`` stage. The hash files of both stages
were written with the Makefile's own rule, so ``make signoff`` went on from the
ECO stream. Neither copied stage was computed again by make. While the copies
were prepared, ``make`` started the second round once by mistake and was
stopped after 30 minutes; that overwrote the second round's log, so its
figures come from its report file.

The whole sign-off command then ran on the filled stream beside the own
checks. Every own check and package check passed, and the floorplan check
passed. The sign-off command passed 24 checks before its DRC decks had ended,
among them LVS (25 of 25 items), power, IR (VDD and VSS within their limit),
placement, grid, antenna, equivalence, RTL match, structure, crossings, gate
simulation, coverage and mutants. ``routing`` stays open on its 'tool:' row
alone. Two checks fail:

- ``clocks``, as in the partial run below
- ``parasitics``, on one net: ``spare_g34_tie_2: 1 of 62914 loaded nets have
  no or partial parasitics (unrouted or open?)``, at every corner. The routing
  trace of the same run finds no open on any net and LVS passes, so the net is
  connected, but the extraction leaves part of it without parasitics. It is
  the tie net of a spare ``sg13g2_mux2_1`` whose ``A0``, ``A1`` and ``S`` pins
  share it with five other pins. The cause was not found.

The DRC decks then passed (3 of 3 items, main, extra and density rules,
4,971 s against 3,151 s on release 1.0, since the decap cells add their
devices), and both goals passed (1,024 pass cycles). The whole run ended::

    SIGNOFF FAIL sheetra_chip (not signed off): 26 passed; failed: parasitics, clocks;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

Before that, a partial sign-off run on the ECO database,
``signoff run signoff/sheetra_chip.toml -j 4 --only slack,clocks,electrical,equiv,structure``
with its own output folder, gave::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        48 of 48 items passed
    FAIL  clocks       17 of 21 items passed
            fail slew/func/typ_1p20V_25C: 157.29 ps (at most 150), u_core.u_datapath.u_nco.phase[29]$_SDFF_PP0_/CLK; 2 of 7118 pins over
            fail port_skew/shift/slow_1p08V_125C/clk: 1.8482 ns (at most 1.5), u_core.u_datapath.u_nco.phase[29]$_SDFF_PP0_/CLK at 4.813, mean 2.965; 3 of 7118 port registers over
            fail slew/shift/typ_1p20V_25C: 157.29 ps (at most 150), ...
            fail slew/capture/typ_1p20V_25C: 157.29 ps (at most 150), ...
    figures: period_ns=8.333 setup_slack_ns=0.21533 hold_slack_ns=0.059613

Setup (+0.215 ns) and hold (+0.060 ns) pass in every mode and corner, and the
spares pass equivalence and structure.

The own checks were also run on the ECO database ahead of the stream, with
``make -k own-checks CHECKS_DIR=`` set to a scratch folder, while the stream
was filled:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1 (ECO database, ahead of the stream)
   * - ``scan_shift``, ``reset_xstate``, ``sram_enables``
     - pass
     - pass
   * - ``power_ratios``: idle and capture-only against the pass
     - 3.81% and 4.80% of 59.04 mW
     - 3.88% and 4.85% of 59.23 mW
   * - ``gated_flops``
     - 98.72% (7,027 of 7,118)
     - 98.72% (7,027 of 7,118, the 87 spare flops left out)
   * - ``ir_drop`` at 1.25 times, groups A and B
     - VDD 0.865% and 0.825%, VSS 0.500% and 0.489%
     - VDD 0.865% and 0.839%, VSS 0.499% and 0.483%
   * - ``current_density`` at 1.25 times
     - no check
     - pass, worst 59.8% of the limit (a Metal1 rail)

``tm2_spacing`` needs the filled stream and failed there for want of it, as it
must. In the whole run on the filled stream every own check passed, with the
same figures, and ``tm2_spacing``, MBIST (5,107 cycles from MBIST_START to
``irq``), the MBIST fault run, the test-mode change rule, the routing layers
and the bond pads passed too. The clock checks fail at the NCO
``phase`` registers, and release 1.1 is therefore not closed.

Clock failures
--------------

The first ECO round gave ``phase[31]`` four clock delay cells, ``phase[30]``
and ``phase[29]`` three each and ``phase[28]`` two. The step guards the shift
skew by adding the nominal delay of the chosen cell to the register's shift
arrival for every cell in the chain (0.6 ns for ``sg13g2_dlygate4sd3_1``).
At the slow corner a chain of these cells adds more than that, so
``phase[29]`` ends 1.85 ns after the shift mean against the 1.5 ns bar, and
the last cell of the chain drives the clock pin with a 157 ps slew at the
typical corner against 150 ps. Release 1.0 needed one delay cell on
``phase[28]`` alone. Here the first round started from -0.923 ns after
routing, against -0.330 ns in release 1.0, so the step stacked cells.

The fix is in the ECO step, not in the design: read the register's shift
arrival again after each inserted cell instead of adding nominal delays, and
end a chain of two or more delay cells with a buffer that restores the slew,
or take the remaining setup by sizing the carry chain (the ``sg13g2_nand3_1``
``_69825_``) first. Neither was run in this session.

Spares and decap
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - spare groups, cells
     - 87 groups of 16, 1,392 cells
     - placement log
   * - spare area
     - 1.88% of 907,336 um2 of placed standard cells (bound 2%)
     - ``make check-floorplan``
   * - farthest logic cell from a group centre
     - 137.3 um (bound 150 um)
     - ``make check-floorplan``
   * - farthest spare from its group centre
     - 20.1 um (bound 25 um)
     - ``make check-floorplan``
   * - decap cells
     - 52,597 ``sg13g2_decap_8`` and 10,338 ``sg13g2_decap_4`` on 409,531 of 843,717 free sites (48.5%)
     - detailed-route log
   * - decap capacitance
     - 2.05 nF (typical, from the simulated cells)
     - power document, Decoupling capacitance
   * - decap leakage
     - 46.3 uW at the typical corner
     - same

The decap counts by region came from a query of the ECO database that reused
the region rules of the decap step (datapath column 1075.65 to 1728.99 um,
40 um pin edge bands). It was a scratch script and is not in the repository:
367,000 um2 of decap in the column, 45,500 um2 at the pin edges and 330,600 um2
elsewhere.

What they cost
--------------

Release 1.0's figures come from a rebuild of d0d8392 through global route on
the same machine (run beside this one, at lower priority), and from its clean
run for the later stages.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup and hold WNS after placement (estimate)
     - -2.301 and -0.651 ns
     - -2.301 and -0.651 ns
   * - setup and hold WNS after the tree
     - -0.559 and +0.038 ns
     - -0.547 and +0.038 ns
   * - setup and hold WNS at global route (estimate)
     - -0.822 and -0.041 ns
     - -1.055 and -0.009 ns
   * - global-route track use, overflow
     - 15.81%, 0
     - 15.90%, 0
   * - global-route wire length
     - 4,827,765 um
     - 4,859,539 um (+0.7%)
   * - cells and cell area at global route
     - 63,117 and 1,021,191 um2
     - 64,489 and 1,037,715 um2
   * - setup and hold WNS after detailed routing (flow extraction)
     - -0.330 and -0.025 ns
     - -0.923 and -0.015 ns
   * - first ECO round, flow's extraction
     - +0.098 and +0.020 ns, 282 cells changed
     - -0.073 and -0.209 ns, 276 cells changed
   * - second ECO round, flow's extraction
     - +0.075 and +0.040 ns, 14 cells changed
     - -0.451 and +0.036 ns, 50 cells changed
   * - third ECO round, flow's extraction
     - no third round
     - +0.088 and +0.041 ns, 6 cells changed
   * - sign-off setup and hold, every mode and corner
     - +0.237 and +0.059 ns
     - +0.215 and +0.060 ns (partial run)
   * - sign-off clock slew, shift port skew
     - 126 ps, 1.397 ns
     - 157 ps, 1.848 ns (both over their bars)
   * - clock tree, global route, detailed route (minutes)
     - 11, 13, 25.5
     - 18, 25, 47
   * - finish, first and second ECO rounds (minutes)
     - 1.5, 14.5, 8.6
     - 4.7, 39, 41
   * - detailed routes in each ECO round (first route and antenna rounds)
     - not kept
     - 3 and 3

The release 1.0 figures of the tree and global route come from the rebuild of
d0d8392, and those of the later stages from its clean run and the ECO closure
record (the first ECO round's starting point is the routed figure). Run times are not a clean comparison. The rebuild of d0d8392 ran at
lower priority beside this run's clock tree and global route, the landing
checks ran beside its first ECO round, and scratch timing reports ran beside
its detailed route. Part of the growth is real all the same: every detailed
route now has 62,935 more fixed instances, and each ECO round routed three
times, because the antenna repair found new violations twice.

Timing
------

The flow ends 0.451 ns short of setup, against the bar of +50 ps, with hold
at +0.036 ns against +20 ps. The worst path is the NCO phase adder from
``u_nco.freq[1]`` to ``u_nco.phase[31]``, as in release 1.0, but it is
0.23 ns worse at global route (-1.055 against -0.822 ns) and reads -0.923 ns
after routing, against -0.330 ns. The spare groups and the cells that their placement displaced
change the NCO's placement, which is the likely cause. It was not isolated.
Two things in the ECO rounds decide the result::

    0.096    1.309    1.071    9.013 v _69825_/Y (sg13g2_nand3_1)
    0.039    0.265    0.897   12.567 ^ hold27445/X (sg13g2_dlygate4sd3_1)

The first round gave ``phase[31]`` four clock delay cells and ``phase[29]``
three, which took setup to -0.073 ns and left hold at -0.567 ns on the short
paths into the same registers at the slow corner. The second round's hold
repair then put 30 delay cells on those paths. One of them, ``hold27445``, sits
after ``_69945_``, where the long carry path and the short path share the
``D`` input, and adds 0.90 ns to the long path. The hold repair printed
EST-0027 (no estimated parasitics, wire load models used) before each pass, so
it judged the setup slack of the nets it touched without their wires. The
``sg13g2_nand3_1`` that drives 96 fF of wire in the carry chain with a 1.31 ns
slew was never sized up. Its slew is under the limit, so ``repair_design``
leaves it, and the setup repair of the second round stopped once its one
endpoint passed.

A third round on the second round's database, run by hand with the same
script, found two endpoints short, sized two cells up and routed 11 nets
again::

    ECO: eco to eco3, starting from setup WNS -0.451 ns, hold WNS 0.036 ns
    ECO: setup WNS -0.451 to 0.088 ns, hold WNS 0.036 to 0.041 ns, 6 cells changed, 0 DRC markers

That meets the flow's own bars of +50 ps and +20 ps, and it is the third round
of the flow from commit 03025f4. The cause stays in the flow: hold repair on
shared register inputs can still take back setup that an earlier round won.

Global route
------------

The estimate at global route is 0.14 ns more pessimistic than the flow's
extraction on this layout (runs/rc_calibration.rst, Check on the release 1.1
layout). The release 1.0 rebuild gave -0.822 ns at global route, where this
layout gives -1.055 ns. Both worst paths are the NCO phase adder, whose
``sg13g2_nand3_1`` (``_69825_``) drives a long wire in both layouts (68 fF
estimated in release 1.0, 83 fF here), and the ECO's clock delay cells at the
``phase`` registers close it in both.

Not run or not met
------------------

- Sign-off's clock checks fail at the NCO ``phase`` registers (clock slew
  157 ps against 150 ps, shift port skew 1.848 ns against 1.5 ns).
- Sign-off's parasitics check fails on the spare tie net ``spare_g34_tie_2``.
- The run was made with ``--record``, but runs/signoff.csv was not replaced,
  because its figures come from a layout that fails sign-off.
- The supply droop estimate (12.7% per cycle) is over its 5% allowance (power
  document, Decoupling capacitance).
- The two copied ECO stages were not computed again by ``make``.
- The cause of the 0.23 ns worse NCO path at global route was not isolated.
- The ECO stage's hold repair still runs without parasitic estimates on the
  nets it changes (EST-0027).
