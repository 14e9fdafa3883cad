Release 1.3: a new layout run
=============================

Release 1.3 mends the validity test of a SEARCH entry. The sequencer formed
the end bin, first bin plus bin count, in five bits, so a sum of 32 to 46
wrapped to 0 to 14 and passed the test for at most 16. A sum of 32 then ran
passes without end, because the last-bin test never matched an end of 0, and
a larger sum ran over bins wrapped past 15 and ended with DONE but without
ERR_JOB. The sum and the last-bin test are now formed in six bits, and such an
entry ends the list with ERR_JOB (interface document, Job entries). No other
sum or comparison of job-entry fields truncates: the pass count test is in
nine bits against a nine-bit field, the phase tests are in twelve and thirteen
bits, and the carrier word wraps modulo 2^32 by design.

The ``jobfull`` bench run now records a short PRN 1 burst, fills the 16 PRN 1
results entries at phase 2050, and runs the entries with first bin 1 and 15
and bin count 31. Each must end the list at once with STATUS reading exactly
DONE and ERR_JOB, and leave every PRN 1 entry as it was::

    [jobfull]  1134.666 us  STATUS 0x00000042 for first bin 1 plus 31 bins
    [jobfull]  1485.666 us  STATUS 0x00000042 for first bin 15 plus 31 bins
    [jobfull]  1804.216 us  527 checks, 0 failed
    BENCH PASS

With the five-bit end bin the run fails on either entry alone::

    BENCH FAIL [jobfull] at 1141595.5 ns: no irq within 2000 clk cycles for first bin 1 plus 31 bins
    BENCH FAIL [jobfull] at 1141595.5 ns: no irq within 2000 clk cycles for first bin 15 plus 31 bins

Why a new run
-------------

Release 1.2's build folder was not on the machine of this run, so a metal ECO
would have had to rebuild the release 1.1 database first, which is the whole
flow from synthesis. A new run from the mended RTL costs the same, takes
release 1.2's ``irq`` change into the RTL instead of the spares, and leaves
every spare group unused. A second metal change would also have taken spares
round the sequencer, where release 1.2 had already left 418 logic cells out
of the reach of an unused group. The release 1.2 patch therefore moved into
``rtl/``, ``tb/`` and the model, ID bits 15:8 read 0x03, and ``make signoff``
signs off ``signoff/sheetra_chip.toml`` on the flow's final database again.
Release 1.2's ECO scripts, patch and configuration stay in ``eco/`` and run at
commit a82f58e.

Formal proofs
-------------

With the six-bit end bin, ``mbist_quiet`` hit its 20-minute time-out with ABC
PDR still open on four of its outputs, where it had passed in 32 s on the
five-bit RTL. The same run with the old ``sequencer.sv`` and the new
``host_regs.sv`` passed at once, so the sequencer's end bin was the cause.
The proof now cuts ``search_bin_end``, which only adds behaviour, and
``make formal`` passed every proof and rejected every bad input, with
``mbist_quiet`` done in 29 s (runs/mutants.rst).

Flow run
--------

The flow ran in a fresh clone of c24a976 with an empty build folder, at the
flow's 8 threads on 15 cores at 2.0 GHz, with ``make eco``. Until its
global route ended, only the formal proofs, the bench runs of the new test and
the landing checks shared the machine.

.. list-table:: Stage times and figures
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synthesis
     - 0.8
     - 47,398 cells, 44,328 without buffers (47,314 in release 1.2)
   * - floorplan, grid, placement and its timing reports
     - 5.5
     - utilization 52.8%; setup WNS +0.103 ns, hold WNS -0.656 ns before the
       tree
   * - clock tree
     - 16.5
     - setup WNS +0.049 ns, hold WNS +0.019 ns, SRAM clock lead 0.343 to
       0.881 ns
   * - global route with decap
     - 88.0
     - setup WNS -0.541 ns, TNS -1.0 ns, hold WNS -0.094 ns, overflow 0
       (release 1.2's run: -1.055 ns, -5.6 ns, -0.009 ns in 37.0 minutes)
   * - detailed route
     - 80.0
     - setup WNS -0.050 ns, TNS -0.0 ns, hold WNS -0.040 ns, 0 DRC markers,
       0 antenna violations (release 1.2's run: -0.923 ns, -4.4 ns, -0.015 ns)
   * - finish
     - 9.2
     - as detailed route
   * - first ECO round
     - 63.6
     - setup WNS -0.050 to -0.472 ns, hold -0.040 to -0.029 ns, 233 cells
       changed, 0 DRC markers
   * - second ECO round
     - 52.2
     - setup WNS -0.472 to +0.157 ns, hold -0.029 to +0.031 ns, 37 cells
       changed, 0 DRC markers
   * - third ECO round
     - 44.2
     - setup WNS +0.157 to -0.805 ns, hold +0.031 to +0.057 ns, 72 cells
       changed, 0 DRC markers
   * - fourth ECO round
     - 41.5
     - setup WNS -0.805 to -0.327 ns, hold +0.057 to +0.046 ns, 14 cells
       changed, 0 DRC markers; the make was then stopped in the fill, which
       left no ``eco.gds``

The global route stage took more than twice as long as in release 1.2's run,
most of it in the functional hold repair, which began from 606 endpoints and
-0.774 ns (the worst at a scan data pin, ``acc_i[3]`` of lane 2) and routes
incrementally after every move. Release 1.2's logs are not on this machine, and
its record gives only the stage's total, so the two cannot be compared step by
step.

ECO rounds do not converge
--------------------------

The scripted ECO rounds, which took release 1.1's layout from -0.923 ns to
+0.101 ns, swing on this layout. Every miss after the first and third rounds
is a recovery check from the core reset flop to the reset pins of the job
list, for example after the third round::

    0.291    1.704 ^ shift_skew_426360/X (sg13g2_dlygate4sd1_1)
    0.353    2.241 ^ u_core.u_clock_reset.core_rst_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.613    2.855 ^ hold26110/X (sg13g2_dlygate4sd3_1)
    0.603    3.458 ^ hold23724/X (sg13g2_dlygate4sd3_1)
    0.639    4.182 v hold23725/X (sg13g2_dlygate4sd3_1)
    0.447    6.306 ^ fanout26316/X (sg13g2_buf_4)
    1.057    7.363 ^ fanout26793/X (sg13g2_buf_1)
    0.847    8.210 ^ place13994/X (sg13g2_buf_1)
    ...      (six more sg13g2_buf_1 from placement, about 0.43 ns each)
   11.215   data arrival time
   -0.805   slack (VIOLATED)

On the final database the worst recovery slack was +0.736 ns. Three causes
add up. The first round's shift-skew step put a 0.29 ns delay cell ahead of
the leaf that clocks ``core_rst_q``, because it read that register's launch
slack (0.626 ns) after the round's ``repair_design`` had put in its fanout
buffer, whose wire the round had not yet routed. Each round's
``repair_design`` buffers the reset net for fanout with a ``sg13g2_buf_1``
(``fanout26316`` in the first round, ``fanout26793`` in the third) at about
1.1 ns. Every fanout miss that ``repair_design`` found on the final database,
20 nets, the reset net among them, was over the Liberty limit of 8 only
because of antenna diodes, which sign-off does not count as fanout. The second round's
``repair_timing`` sized the first of them up and reached +0.157 ns, and the
third round's ``repair_design`` added the next. The reset reaches the 1,024
job-list flops through a chain of seven ``sg13g2_buf_1`` that placement
built and three hold delay cells that the tree stage put behind the flop.

The stages up to ``final.odb`` were not affected, so the change below reran
only the ECO rounds. The stream, the fill and the sign-off of this first ECO
run were not made.

ECO stage change
----------------

Commit a4158c6 marks the nets that exceed the fanout limit only by antenna
diodes dont_touch while the ECO round's ``repair_design`` runs, and clears the
mark after it, so that slew and load are still repaired on every net and the
load check of the round still judges them. A trial of ``repair_design`` on
``final.odb`` with the mark inserted 7 buffers in place of 39, and none of the
20 marked nets missed a slew or load limit on the extracted wires.

Second ECO run
--------------

A clone of ec25c7d on the same build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. The stages up to ``final.odb`` had unchanged inputs
by content hash, and the four ECO rounds ran again. The flow's figures, setup
at the slow corner and hold at the fast one (``build/flow/reports/eco*.txt``):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS
     - hold WNS
     - cells changed
     - nets rerouted
     - DRC markers
     - time
   * - first (``eco1``)
     - +0.141
     - -0.024
     - 201
     - 396
     - 0
     - 3,825 s
   * - second (``eco2``)
     - +0.167
     - +0.031
     - 27
     - 54
     - 0
     - 2,513 s
   * - third (``eco3``)
     - -0.277
     - +0.060
     - 63
     - 126
     - 0
     - 3,692 s
   * - fourth (``eco``)
     - +0.167
     - +0.060
     - 2
     - 4
     - 0
     - 1,952 s

The first round kept 20 nets out of fanout repair, delayed 18 leaf nets for
shift skew and buffered three slow drivers. The worst setup endpoint was
positive after every round but the third, and after the third it was
``u_sequencer.pass_freq[31]`` (-0.277 ns), the register that the second round
had given a clock delay cell; the third round changed only hold buffers, and
the fourth round sized one cell and brought that endpoint to +0.166 ns. No
round's worst path was on the core reset tree. The
stream and fill followed (fill 4,915 s, every density and window within its
limits).

Early sign-off of the second ECO run
------------------------------------

Beside the full sign-off, ``signoff run signoff/sheetra_chip.toml -j 8
--only logic,layout,timing`` with its own output folder judged the fourth
round's database (runs/release_1_3_early_signoff.txt)::

    PASS  slack        48 of 48 items passed, 284 s
    FAIL  clocks       17 of 21 items passed, 477 s
        fail slew/func/typ_1p20V_25C: 218.69 ps (at most 150), u_core.u_datapath.u_store.r2[98]$_DFF_P_/CLK; 7 of 7118 pins over
        fail port_skew/shift/slow_1p08V_125C/clk: 2.0328 ns (at most 1.5), u_core.u_datapath.u_canceller.w1[105]$_SDFF_PN1_/CLK at 5.041, mean 3.009; 245 of 7118 port registers over
    figures: ... setup_slack_ns=0.3334 hold_slack_ns=0.075021 ...
    SIGNOFF FAIL sheetra_chip (not signed off): 18 passed; failed: clocks; open: routing; ...

Setup and hold pass at every corner and mode, but the clock tree fails two
limits, and both misses were already on ``final.odb`` (read with the flow's
timer at the slow corner; the ECO rounds did not make them):

- Shift port skew. The canceller's clock passes three gates: the canceller's
  unit gate, then, from a leaf of the unit gate's branch, the w1, y and front
  gates. The unit gate drives two ``sg13g2_buf_16`` 340 and 680 um away over
  0.115 pF of wire, a 0.94 ns edge at the slow corner (0.83 ns in the gate,
  0.40 ns in the slowed buffer after it). The w1 gate takes its clock from a
  leaf at 3.545 ns, and its own tree of eight buffers adds 1.79 ns. The flow
  reads the w1 registers 2.14 ns after its shift mean of 3.195 ns, the y
  registers 1.71 ns and the front registers 1.40 ns after it (400 registers
  more than 1.3 ns after the mean).
- Clock slew. Two leaf buffers of the store's r2 branch,
  ``clkbuf_5_20_0`` and ``clkbuf_5_21_0``, sit 280 um from their three and four
  registers, with 0.23 pF of wire: 289 ps at the slow corner, 219 ps at the
  typical one.

The full ``make signoff`` of this database started at 08:42 and was ended
with the session before it finished; it left no verdict.

Clock tree repair stage
-----------------------

A new stage, ``flow/eco_clock.tcl`` (commits 6bc2178, 63da883 and 2cf21c4), runs
between the third and fourth timing rounds, and a fifth round follows the
fourth. On the third round's extracted wires it raises each clock gate whose
registers arrive more than 1.3 ns after the shift mean to the output of the
root buffer of its parent branch (the same clock net, so the gating is
unchanged), buffers a gate output whose edge exceeds 0.4 ns where a register
below it is that late, and buffers each clock net whose edge at register
clock pins exceeds 0.17 ns at the slow corner at the centre of those pins.
Its first run on ``eco3.odb`` stopped at the third step on a lookup by name.
Up to there it had raised the front, w1 and y gates (about 0.90, 0.78 and
0.78 ns earlier by the input's arrivals) and buffered the unit gate, and it
left the lane 2 accumulator gate (a 0.995 ns edge) and three bank gates
(0.400 to 0.421 ns) as they were, since no register below them is late. The
second run (63da883) made the same changes, buffered the two r2 leaves and
the clock net of ``pass_freq[31]`` (0.193 ns) at their registers, and stopped
in legalization: no room for the ``sg13g2_buf_16`` beside the unit gate among
the fixed decap. The gate buffer is now an ``sg13g2_buf_8``.

The run of 2cf21c4 from ``eco3.odb`` on the same build folder (``make
signoff SIGNOFF_FLAGS=--record``, started 19:30) made the same changes, routed
the 11 touched nets with 0 DRC markers and ended, in the flow's timer::

    Clock ECO: after shift mean 3.071 ns, latest 1.362 ns after it (u_core.u_datapath.g_lane\[2\].g_other.u_lane.acc_i\[8\]$_DFF_P_), earliest 1.529 ns before it (u_core.u_sequencer.finish_err_job$_DFFE_PN0P_)
    Clock ECO: setup WNS -0.277 to -0.700 ns, hold WNS 0.060 to -0.004 ns, latest shift arrival 2.143 to 1.362 ns after the mean, worst register clock edge 0.164 ns, 0 DRC markers

The sign-off command's timing group, run on this database with a scratch copy
of the configuration that names the stage (not committed), passed the clock
check, 21 of 21 items, and failed setup on two endpoints, the worst
-0.508 ns from the NCO to the canceller's ``y_q[49]``, whose clock the raised
y gate now brings 0.78 ns earlier (runs/release_1_3_clock_stage_timing.txt)::

    FAIL  slack        46 of 48 items passed, 329 s
    PASS  clocks       21 of 21 items passed, 528 s
    figures: period_ns=8.333 setup_slack_ns=-0.50768 hold_slack_ns=0.024109 ...

The fourth round then gave ``y_q[49]`` and three w1 registers a clock delay
cell each and changed 39 cells (3,345 s)::

    ECO: setup WNS -0.700 to 0.178 ns, hold WNS -0.004 to 0.059 ns, 39 cells changed, 0 DRC markers

Sign-off's timing group on the fourth round's database, again through a
scratch copy of the configuration, passed all eight of its checks
(runs/release_1_3_eco4_timing.txt)::

    PASS  slack        48 of 48 items passed, 349 s
    PASS  clocks       21 of 21 items passed, 545 s
    figures: period_ns=8.333 setup_slack_ns=0.34543 hold_slack_ns=0.075017 ...
    port_skew/shift/slow_1p08V_125C/clk 1.4349 ns (at most 1.5), u_core.u_sequencer.finish_err_job$_DFFE_PN0P_/CLK at 1.457, mean 2.892
    port_skew/capture/slow_1p08V_125C/clk 0.40143 ns (at most 0.5)
    slew/func/typ_1p20V_25C 110.5 ps (at most 150)

The shift port skew now has its worst on the early side, 0.065 ns inside the
limit. The fifth round sized one cell (1,459 s)::

    ECO: setup WNS 0.178 to 0.177 ns, hold WNS 0.059 to 0.060 ns, 1 cells changed, 0 DRC markers

With the committed configuration, ``signoff run signoff/sheetra_chip.toml -j 8
--only logic,layout,timing`` on the fifth round's database, beside its stream
and fill, passed 19 checks and left only the routing 'tool:' row open
(runs/release_1_3_early_signoff_2.txt)::

    PASS  slack        48 of 48 items passed, 211 s
    PASS  clocks       21 of 21 items passed, 471 s
    OPEN  routing      4 of 5 items passed, 1449 s
    figures: ... power_mw=96.538 period_ns=8.333 setup_slack_ns=0.34625 hold_slack_ns=0.075017 ...
    SIGNOFF PARTIAL sheetra_chip (not signed off): 19 passed; open: routing; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

Its clock items: shift port skew 1.435 ns against 1.5 ns (``finish_err_job``,
early), capture 0.401 ns and func 0.292 ns against 0.5 ns, clock slew
110.5 ps against 150 ps. The stream, the fill and the full ``make signoff``
followed (Sign-off below). The flow's earliest shift register,
``finish_err_job``, lies 1.529 ns before the flow's mean, where the ECO's
shift-skew step keeps its leaf for want of launch slack (0.192 ns); sign-off
passed that item on this database, since its arrivals read lower than the
flow's. By the estimate of a trial on the
fourth round's database with placement parasitics, raising the three gates
alone takes the latest shift arrival from 1.63 to 1.36 ns after the mean.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 7da3cd4,
whose flow files are those of 2cf21c4, on the same build folder. Every stage
up to the fifth ECO round was kept by its content hash; the stream (31 s) and
the fill (4,978 s) ran, then the sign-off command at 12 jobs with the own
checks, the package checks, the floorplan check and the formal proofs beside
it. The command ended in SIGNOFF OPEN with 28 checks passed and only the
routing 'tool:' row open (runs/release_1_3_signoff.txt)::

    OPEN  routing      4 of 5 items passed, 1973 s
    PASS  lvs          25 of 25 items passed, 2621 s
    PASS  drc          3 of 3 items passed, 6924 s
    figures: ... cell_area_um2=1.0495e+06 wire_length_um=3.8108e+06 power_mw=96.538 period_ns=8.333 setup_slack_ns=0.34625 hold_slack_ns=0.075017 ...
    SIGNOFF OPEN sheetra_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing item fails only ``top_layer``, on the 24 signal pad nets at the
kit's pad pins and bond pads on TopMetal2, as in every earlier release; the
own ``routing_layers`` check found 926,151 signal and clock shapes on 63,571
nets and none above Metal5 outside the pads. The clock items: port skew
0.292 ns in func, 0.401 ns in capture at the slow corner and 0.486 ns at the
fast one (``miso_q``), 1.435 ns in shift (``finish_err_job``, early), and a
clock slew of 110.5 ps. The command wrote 22 figures to ``runs/signoff.csv``.

Every own check passed but ``supply_droop``, which is listed open::

    supply_droop: FAIL 93.0 mV (7.75%) at the step, 2 nH a pad, over the 5% allowance (64 s)
    own checks: supply_droop failed and is listed as open
    own checks: PASS, 1 listed open

On this database the droop model has 2,884.9 pF of die capacitance
(1,992.3 pF of decap) and a pass current of 82.22 mA, against 2,940.6 pF and
81.53 mA on release 1.1's, and it reaches the 5% allowance at 1.14 nH a pad
(1.16 nH on release 1.1's). The floorplan check passed at 52.8% utilization,
with 89 spare groups in 1.92% of the cell area and every logic cell within
138.2 um of a group at placement. The formal proofs all passed, and each bad
input failed.

In a second clone of 7da3cd4 with its own build folder, ``make antenna-strict
FINAL_GDS=<the run's eco.gds>`` ran beside the command. It first stopped
because that build folder had no log folder for its time file, which the
target now creates. Its second start wrote 16 markers: two nets, each at the
two gate shapes of one scan flop input, over the ratio of 200 for cumulative
Metal1 to Metal4 area (Ant.b), and counted again on Metal5, TopMetal1 and
TopMetal2::

    u_core.u_datapath.g_lane[1].g_other.u_lane.group_q[26]  sum_m1_m4 200.811  (Metal4 194.7, Metal3 4.5)
    u_core.u_datapath.u_nco.index_e3[61]                    sum_m1_m4 200.830  (Metal4 132.4, Metal3 66.5)

Release 1.2's stream had none. Sign-off's antenna check reported 0 nets
over a rule on this database; the kit's unmodified antenna deck was not run
on its own. The two nets stay as listed misses; no repair was made.

``make picture`` on the same build folder wrote ``runs/final.png`` and
``runs/spares_decap.png`` from this database. The picture rules followed the
files' dates, so the sign-off run had kept the pictures of the checkout; they
now follow the content hash of their inputs, like the stages.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of 7e3430e with an empty ``HOME`` and an
empty build folder, with no other run on the machine, passed 7 of 7 steps in
740 s: function 366 s, formal 732 s, flow to placement 536 s, early sign-off
91 s and the floorplan checks 34 s and 79 s, in three lanes side by side.

``bash .ci/run`` in a fresh clone of ec25c7d with an empty ``HOME``, at nice
10 beside the second ECO run, passed 7 of 7 steps in 1,151 s; the function
step took 587 s, where it took 2,368 s at 4716446, because the testbench now
builds in about a minute (Testbench build time below).

``bash .ci/run`` in a fresh clone of 4716446 with an empty ``HOME`` passed 7
of 7 steps in 2,369 s, beside the flow run. Bench 17 of 17 items, coverage
97.4% of lines and 92.1% of branches, and mutants 26 of 30 (18 of 20 in
control), with the same six survivors as before (4, 9, 18, 30, 93 and 98),
which ``make formal`` covers. The function step alone took 2,368 s.

Testbench on the kit's SRAM models
----------------------------------

``make bench-kit-models`` in a clone of 46abf8b, after the own-model logs were
written with ``make -f tb/bench.mk bench BENCH_DIR=build/kit_models/own
THREADS=4`` (all 12 runs passed), ran the 11 runs that the kit's models allow.
Each passed with a log equal to the own models' log, the new ``jobfull``
checks included. The target ends with ``FAILED``, because ``mbist_fault``
needs the own models' stuck-bit hook and is counted as not run::

    jobfull      passed   log as on the own models
    mbist_fault  not run  the PDK model has no stuck-bit hook
    bench-kit-models: FAILED, not every run passed on the PDK models


Testbench build time
--------------------

Verilator built the whole testbench as one process, whose test dispatch and
register-frame tasks it inlined into a C++ function of 84,480 lines; gcc took
about 16 minutes over it. Commit ec25c7d runs each test of the final dispatch
and the SPI transfer of each register frame in a ``fork ... join`` of its own,
which Verilator builds as separate coroutines. The build now takes 64 s, its
largest function has 9,303 lines, every one of the 12 runs writes a log equal
to the earlier one but for the line number of ``$finish``, and sign-off's
``bench`` check, run alone, passed 17 of 17 items in 96 s. Verilator's
``/*verilator no_inline_task*/`` was refused on these tasks (they are impure),
and forcing it gave wrong results. Icarus cannot compile this testbench either
way (an unpacked struct in an SRAM fault package), so the change was not
checked there.
