Release 1.2: a metal-only change on the spares
==============================================

Release 1.2 changes the function of release 1.1 in metal alone. ``irq`` is
also high while a refusal flag is set (STATUS bits 3, 4, 5 and 7), one cycle
after the flag, and the metal revision in ID bits 15:8 reads 0x02 (interface
document, Interrupt and ID register). The RTL change is a patch that make
applies to a copy of the RTL, testbench and model, and the ECO stage builds it
from six spare cells of the release 1.1 database. The base design's RTL, flow
scripts and testbench are those of release 1.1, so ``make`` rebuilds the
release 1.1 database byte for byte before the ECO.

ECO stage
---------

The stage reads ``build/flow/eco.odb`` and writes everything under
``build/eco``:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - critical nets
     - lists the nets of every path within 0.3 ns of failing in func, shift
       and capture on the release 1.1 database and its extraction
   * - edits
     - finds the anchor cells and the address 0x00 decode by query, takes the
       nearest spare group that holds each edit's cells free, rewires them,
       removes the wires of the nets that lost a pin, and writes the edited
       database and a scratch DEF in which every other net is special
   * - routing
     - routes the 20 changed nets on Metal2 and Metal3 in the scratch view
   * - splice
     - copies the routes into the edited database; a branch is added to the
       old wires of its net
   * - timing and views
     - checks the rules round the changed nets on the real database, checks
       antennas, writes the database, DEF and netlists, extracts three
       corners and times the changed register inputs
   * - stream and fill
     - streams the DEF with the seal ring and draws the fill again

Spares, nets and masks
----------------------

Six spare cells of release 1.1 were rewired, from the three groups nearest
the logic that each edit changes. Every other spare cell is untouched and
stays tied off and marked dont_touch.

.. list-table:: Spare cells used
   :header-rows: 1

   * - cell
     - edit
     - output net
   * - ``spare_g3_nor2_1_0``
     - ``irq`` on a refusal
     - ``eco_irq_flags_3_4_n``
   * - ``spare_g3_nor2_1_1``
     - ``irq`` on a refusal
     - ``eco_irq_flags_5_7_n``
   * - ``spare_g3_nand2_1_0``
     - ``irq`` on a refusal
     - ``eco_irq_refusal``
   * - ``spare_g3_mux2_1_0``
     - ``irq`` on a refusal
     - ``eco_irq_done_term``
   * - ``spare_g15_mux2_1_0``
     - ID bit 8
     - ``eco_id_bit8``
   * - ``spare_g54_mux2_1_0``
     - ID bit 9
     - ``eco_id_bit9_term``

Twenty nets changed, which is the bound on rerouted nets in the release 1.2
configuration's goals:

.. list-table:: Changed nets
   :header-rows: 1

   * - kind
     - count
     - nets
   * - new, from a spare output
     - 6
     - the six output nets above
   * - lost a pin, routed again whole
     - 8
     - ``_32647_`` and ``_33041_``, which had fed the ``D`` pin of the
       ``rd_data[8]`` register and the ``A2`` pin of ``rd_data[9]``'s
       AND-OR-invert, ``net24582`` (the old DONE and MBIST_DONE term), and the
       tie nets ``spare_g3_tie_0``,
       ``spare_g3_tie_1``, ``spare_g3_tie_2``, ``spare_g15_tie_2`` and
       ``spare_g54_tie_2``
   * - gained a pin, old wires kept with a new branch
     - 6
     - ``status_flags[3]``, ``status_flags[4]``, ``status_flags[5]``,
       ``status_flags[7]``, the address 0x00 decode ``_32724_`` and its
       buffered copy ``net10943``

The new wires lie on Metal2 and Metal3 (1,310 um, 448 um on Metal2 and 862 um
on Metal3). The changed masks are Metal1 (Via1 landings only), Via1, Metal2,
Via2 and Metal3, with the Metal2 and Metal3 fill drawn again. Via3 and every
layer above it are held, and no net needed Metal4.

Development on release 1.1's build folder
-----------------------------------------

The stage was developed on the release 1.1 database of the clean run
(runs/release_1_1.rst, Third run), and its first complete version ran as
``make signoff`` in a clone at commit 4353627 whose ``build/`` was that clean
run's folder. Make found every base stage up to date by its input hashes and
ran the ECO and sign-off only. That run's bench still expected the release 1.1
ID and ``irq``, so its bench, coverage, mutants, power and IR checks failed or
could not run. Its layout checks decided the rest of the stage:

::

    PASS  equiv        6 of 6 items passed, 370 s
    PASS  frozen       15 of 15 items passed, 493 s
    FAIL  routing      3 of 6 items passed, 1354 s
            fail rules/Cut_Short/Via1: 5 in .../routing/violations.txt: _32724_ at 958.560 685.860 um, ...
            fail rules/Metal_Spacing/Metal2: 6 in .../routing/violations.txt: _32666_ and eco_irq_done_term at 1182.240 799.075 um, ...
    PASS  lvs          25 of 25 items passed, 2001 s

Its DRC check also failed, with 8 Metal2 spacing markers (rule M2.b), and its
setup slack was +0.218 ns in sign-off. The router had left no marker in its
scratch view, so the view was wrong in two ways:

- A branch was routed to its old net's nearest pin, with the old via and wire
  cut away round it in the scratch view. The router then dropped a new Via1
  beside the old one on the same pin (five cut shorts), and twice left the
  new Metal2 end too close to the old one.
- The path iterator that the view was built from leaves out the wire patches
  (DEF ``RECT``), so the router could not see them and ended four new wires
  125 to 170 nm from an old patch.

A branch now ends on a pin drawn on a straight piece of its old Metal2 or
Metal3 wire, the patches are read from the DEF and held as fixed shapes, and
the stage checks the rules on the spliced database with the router's own
checker round every changed net. On the same database that checker gave the
11 markers of the routing check, and after the fixes it gives none.

The design review of that database (design review, Release 1.2 review) found
that a new Metal3 wire ran 220 nm from the input of ``rd_data[5]`` for
39.6 um, which took capture setup from 0.103 to 0.039 ns at that register
while functional slack stayed at 0.101 ns. The near-critical nets now keep
new wires one more spacing away, and an own check times every mode:

.. list-table:: Flow timing of the ECO database, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - mode
     - release 1.1
     - first version
     - with the spacing
   * - func, setup
     - 0.101
     - 0.101
     - 0.101
   * - capture, setup
     - 0.101
     - 0.039
     - 0.094
   * - shift, setup
     - 2.915
     - not timed
     - 2.914
   * - hold, every mode
     - 0.060
     - 0.060
     - 0.060

Held masks
~~~~~~~~~~

``make held-masks`` compares every GDS layer and datatype of the release 1.2
stream with release 1.1's and passes only when the layers other than Metal1
to Metal3, Via1 and Via2 are equal. It takes 17 minutes and 11 GB. On the
first version's stream it passed, with 35 held layer and datatype pairs equal
and these differences::

    held_masks:   8/0   Metal1  XOR       3 polygons,        0.032 um2
    held_masks:  10/0   Metal2  XOR      79 polygons,       94.624 um2
    held_masks:  10/22  Metal2  XOR     123 polygons,      118.940 um2
    held_masks:  19/0   Via1    XOR      11 polygons,        0.353 um2
    held_masks:  29/0   Via2    XOR      91 polygons,        3.285 um2
    held_masks:  30/0   Metal3  XOR      42 polygons,      183.539 um2
    held_masks:  30/22  Metal3  XOR     130 polygons,      118.980 um2
    held_masks: PASS every layer but Metal1 to Metal3, Via1 and Via2 is the same in both streams

Release candidate run
---------------------

After the fixes, a clone of commit 8d500e0 ran ``make signoff
SIGNOFF_FLAGS=--record`` on a byte copy of the release 1.1 clean run's
``build/flow``. Make rebuilt only the release 1.2 stages. The first start of
that run at 22cc6fa stopped in the power and IR checks, because the patched
bench named its runs after its own case folder and the locked power workload
(``test=workload``) found no such run; commit 8d500e0 makes the patched bench
read the patched cases by default under the base run names. The run at
8d500e0 passed lock, design, size, structure, frozen (15 of 15), antenna,
equivalence (6 of 6), grid, bench (17 of 17) and crossings before the session
that ran it ended, which stopped it. The machine was replaced before the next
session, with every build folder on it, so neither this run nor its logs
remain, and its figures are not used in this record except as listed here.

One error in that run is recorded because it touched its build folder. While
the run was filling the release 1.2 stream, ``make held-masks`` was started in
the same clone and began a second fill of the same stream. It was stopped
after about 30 seconds, before it wrote anything, and the run's own fill then
wrote the stream. The stream's MD5 sum began with ``f311f27f`` and that of the
ECO database with ``09c7ac4d``.

The held-mask probe on that stream passed, with the same 35 held layer and
datatype pairs equal and differences only on Metal1 (3 polygons, 0.032 um2),
Metal2, Via1, Via2 and Metal3 and their fill.

Clean run
---------

A fresh clone of commit 8d500e0 with an empty build folder started ``make
signoff SIGNOFF_FLAGS=--record`` at 18:30 UTC on 27 December, on a machine of
15 cores at 2.0 GHz, with the flow's 8 threads. The base stream of release 1.1
is not built in this run, because the release 1.2 sign-off does not read it.
This machine runs the flow about twice as slowly as the one that ran release
1.1's clean run, so the run cannot end within one session. It spans sessions:
the make is stopped with SIGTERM before a session ends, so that make deletes
the output of the stage that it cuts, and the next session runs the same
command again in a clone of the same commit with the same build folder. Make
then rebuilds only the stages whose inputs changed or whose output is
missing. The clone and the build folder are not changed by hand between
sessions.

.. list-table:: Stage times, 8 threads on 15 cores (minutes)
   :header-rows: 1

   * - stage
     - release 1.1 clean run
     - this run
   * - synthesis, floorplan, grid, placement and its timing reports
     - 9.6
     - 10.0
   * - clock tree
     - 22.3
     - 30.7
   * - global route with decap
     - 35.6
     - 37.0
   * - detailed route
     - 54.3
     - 109.4
   * - finish
     - 4.8
     - 9.9
   * - first ECO round
     - 43.8
     - 91.4
   * - second ECO round
     - 29.5
     - 48.1
   * - third ECO round
     - 31.3
     - 43.6
   * - fourth ECO round
     - 17.9
     - 30.1

The stage reports of the rebuilt release 1.1 flow give the figures of release
1.1's record, for example::

    Global route: setup WNS -1.055 ns, TNS -5.6 ns, hold WNS -0.009 ns, overflow 0
    Detailed route: setup WNS -0.923 ns, TNS -4.4 ns, hold WNS -0.015 ns, 0 DRC markers, 0 antenna violations
    ECO: setup WNS -0.923 to -0.266 ns, hold WNS -0.015 to 0.007 ns, 260 cells changed, 0 DRC markers
    ECO: setup WNS -0.266 to -0.154 ns, hold WNS 0.007 to 0.008 ns, 49 cells changed, 0 DRC markers
    ECO: setup WNS -0.154 to 0.064 ns, hold WNS 0.008 to 0.018 ns, 77 cells changed, 0 DRC markers
    ECO: setup WNS 0.064 to 0.101 ns, hold WNS 0.018 to 0.060 ns, 4 cells changed, 0 DRC markers

The MD5 sums of the databases, so that a later session can tell that it
resumes from this run's build folder::

    f9a9094eae0ed4b8a299d3b9fbf2294c  4_place.odb
    51e68e04a15ffec23925e8187b493423  5_cts.odb
    314839b62dcf1566a592fa865c76f609  6_global_route.odb
    868d962ade43f5b18bc37696f5508bab  7_detail_route.odb
    020198fc604d6bf432bf9ec15ad386a6  final.odb
    928f1371a0cb3b46101453d07a0414a2  eco1.odb
    9f953aac2cc7441052b57f6cd8b1dbeb  eco2.odb
    d5465aa45344f685e42b0b9f7cc3fb83  eco3.odb
    bbc1e80d17cc456b7e38a4cfda4866b7  eco.odb

The fourth ECO round ended at 01:32 UTC, and the release 1.2 stage then ran
on its database (MD5 sum ``bbc1e80d17cc456b7e38a4cfda4866b7``)::

    ECO: spliced 20 routes into build/eco/2_route.odb
    ECO finish: 0 rule markers round 20 changed nets
    ECO finish: 0 antenna violations
    ECO finish: setup WNS 0.101 ns, hold WNS 0.060 ns, changed inputs setup 1.501 ns and hold 0.178 ns

The stage's steps took 131 s for the critical nets of the three modes, 42 s
for the edits, 387 s for the routing in the scratch view, 9 s for the splice,
95 s for the finish and 23 s for the stream. Its database has the MD5 sum
``09c7ac4d70884c947fea30d9fdc8d96f``, the same as the release candidate's
(whose sum began with ``09c7ac4d``), which was built on release 1.1's own
build folder. The rule markers in the router's scratch view (the branch pins
against their old nets, which are one net after the splice) are reported and
do not decide; the check on the spliced database found none. The fill of the
release 1.2 stream started at 01:32.

While the fill ran, ``make -k eco-checks`` ran in a second clone of the same
commit on a byte copy of the run's build folder (make rebuilt nothing but the
checks, which also shows that the stages resume from their hashes). The own
checks of the ECO database gave the figures of the development run::

    spare_reach: 3 of 87 groups have a used cell
    spare_reach: FAIL 418 logic cells lie over 150.0 um from every unused group, farthest 636.5 um (hold26067)
    mode_timing: func setup WNS 0.101 ns, hold WNS 0.060 ns (fast) and 0.153 ns (slow)
    mode_timing: shift setup WNS 2.914 ns, hold WNS 0.060 ns (fast) and 0.153 ns (slow)
    mode_timing: capture setup WNS 0.094 ns, hold WNS 0.060 ns (fast) and 0.153 ns (slow)
    eco_timing: PASS every mode meets 0.050 ns setup and 0.020 ns hold

The spare reach stays a pending row. The spare map drawn from that copy
(``make runs/spares_release_1_2.png``) is byte-identical to release 1.1's
``runs/spares_decap.png``, because the map marks groups, not used cells, and
the new wires do not show at its scale, so it is not kept.

The first session stopped the make with SIGTERM at 02:16:02 UTC, shortly
before the session's end, 44 minutes into the fill of the release 1.2 stream
(its log had reached the Metal2 gaps at 1,418 s). Make ended at once::

    make: *** [eco/eco.mk:128: build/eco/eco.gds] Terminated

KLayout went on filling, so it was killed at 02:17. No ``eco.gds`` was
written, so the next run of the command fills the stream again from the
start. Every earlier stage's output is kept.

The next session resumes with the same command, clone commit and build
folder, and checks the MD5 sums above first.

Second session
~~~~~~~~~~~~~~

The build folder and the clone were found as they were left. The MD5 sums of
the nine flow databases and of the ECO database matched those above, so the
same command was run again in the same clone at 02:43 UTC on 28 December, on
CPUs 0 to 12. Make kept every stage and started with the release 1.2 stream,
whose recipe streams and fills in one step. The stream took 18 s and the fill
4,731 s (6.3 GB)::

    fill: density Metal2     44.4% (limits 35 to 60%) ok
    fill: window  Metal2     26.3% lowest, at (1200, 400) um (limit 25%) ok
    fill: window  Metal3     27.5% lowest, at (1200, 400) um (limit 25%) ok
    fill: wrote build/eco/eco.gds after 4726 s

The stream's MD5 sum is ``c87d1b4b89c5fb811d4127bbe51e1b83``. It differs from
the release candidate's (``f311f27f``) because KLayout writes the time of
writing into the library header of a GDS file (here 28 December, 04:02:26).
The held-mask check below compares shapes, not bytes.

The sign-off command and the own checks started at 04:03. By 05:06 the
sign-off command had passed lock, design, size, structure, frozen (15 of 15),
placement, equivalence (6 of 6), antenna, crossings, parasitics, electrical,
slack, corners, grid, coverage, power, gate simulation, macros, IR, mutants (2
of 2) and LVS (25 of 25). The routing item was open only on its 'tool:' row,
tried again with signoff 1.6d and unchanged::

    OPEN  routing      4 of 5 items passed, 3090 s
            fail top_layer: 24 nets above Metal5: busy on TopMetal2 at 2700.000 1877.000 um, ...

Four own checks failed, all at the same line. Each reads a window of the
workload's activity dump, and OpenSTA's ``read_vcd`` stopped::

    power_ratios: reading idle activity
    Error: power_ratios.tcl, 61 stoll
    ir_drop: cancel activity from build/eco/checks/workload/cancel.vcd
    Error: ir_drop.tcl, 43 stoll
    supply_droop: reading cancel activity
    Error: supply_droop.tcl, 75 stoll

``current_density`` then found no current file of the IR run. The dump holds
the testbench's real variables besides the netlist, and OpenSTA's VCD reader
skips the value of a real and takes the identifier code after it as the next
token. With the patched testbench, the real ``SPI_GAP_NS`` has the code
``#Q+``, so the line ``r100 #Q+`` is read as a time, and the conversion throws.
Release 1.1's own checks read dumps of the base testbench without this
error. The patch adds testbench variables, which moves the codes, so the
error follows the patch rather than the design (the base dumps' codes were not
looked at here). Commit a82f58e drops the real variables from each dump as
it is kept (the netlist has none). On those filtered dumps
of this run, ``power_ratios`` passed with idle at 3.89% and capture at 4.87%
of the 59.2 mW cancellation pass, release 1.1's figures. The other own checks
that had ended passed: scan shift (4 chains), reset X, SRAM enables, gated
flops (98.72%), MBIST on the netlist with and without faults, the test-mode
change rule, TopMetal2 spacing, routing layers, pinout and the ECO timing,
and ``spare_reach`` failed with its figure of the development run.

Because these checks could no longer pass at 8d500e0, while the DRC decks of
the sign-off command were still running, the make was stopped at 05:15:22
with SIGTERM to its process group, and the DRC jobs of the sign-off command,
which had left that group, were then ended. No database or stream was
written after 04:02.

Held masks and views on the clean run's stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's own stream is not part of the run, so it was built in a second
clone of 8d500e0 on a byte copy of the run's ``build/flow`` (stream 19 s,
fill 4,789 s, MD5 sum ``1401af3892f68384964634c841272101``), and the run's
release 1.2 stream was copied beside it. ``make held-masks`` took 34 minutes
and passed, with the 35 held layer and datatype pairs equal::

    held_masks:   8/0   Metal1  XOR       3 polygons,        0.032 um2
    held_masks:  10/0   Metal2  XOR      93 polygons,       98.432 um2
    held_masks:  10/22  Metal2  XOR     120 polygons,      115.360 um2
    held_masks:  19/0   Via1    XOR      11 polygons,        0.345 um2
    held_masks:  29/0   Via2    XOR     114 polygons,        4.115 um2
    held_masks:  30/0   Metal3  XOR      52 polygons,      195.507 um2
    held_masks:  30/22  Metal3  XOR     179 polygons,      165.080 um2
    held_masks: PASS every layer but Metal1 to Metal3, Via1 and Via2 is the same in both streams

``make bad-held-masks`` adds one Metal4 square to the stream, and the check
failed on it as it must (``held_masks: FAIL 1 held layers differ``).

In the same clone, checked out at a82f58e, ``make views`` wrote release 1.2's
13 hand-off views in ``build/handoff/`` and ``make views-base`` release 1.1's
in ``build/handoff_base/``. Each timing model was written in an OpenROAD
session of its own with only its corner loaded. The clock-to-output delay of
``irq`` at the smallest load shows the three corners apart: 2.93 ns (fast),
4.37 ns (typical) and 7.25 ns (slow).

Run at a82f58e
~~~~~~~~~~~~~~

A fresh clone of commit a82f58e, which adds only the dump filter to the
checks' makefile, ran the same ``make signoff SIGNOFF_FLAGS=--record`` on the
same build folder from 05:15:42, on CPUs 0 to 12. The commits after 8d500e0
change no RTL, testbench, flow, ECO-stage, constraint or sign-off file, so
make found every flow and ECO stage's inputs unchanged by their hashes and
rebuilt none of them. It ran the sign-off command and, beside it, every own
check again, with new workload dumps, since those checks follow file dates
and the clone was new. The flow databases of release 1.2 therefore come from
the run that started at 8d500e0 from an empty build folder, and the sign-off
command and the own checks from this run.

The sign-off command ended at 07:08:27, after 113 minutes, of which the DRC
decks took the longest (6,750 s)::

    PASS  frozen       15 of 15 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 1625 s
    PASS  slack        48 of 48 items passed, 1798 s
    PASS  lvs          25 of 25 items passed, 2041 s
    PASS  rtl          6 of 6 items passed, 2548 s
    OPEN  routing      4 of 5 items passed, 2915 s
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  drc          3 of 3 items passed, 6750 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN sheetra_chip_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The open item is the routing 'tool:' row alone. The goals on the frozen
figures hold: 0 cells added, removed, moved or resized, and 20 nets rerouted
against the bound of 20. Sign-off's slack equals release 1.1's: setup
+0.252 ns (functional and capture modes, slow corner) and hold +0.076 ns
(shift mode, fast corner). Port skew (1.437 ns in shift, 0.475 ns in
capture), clock slew (149.34 ps), IR drop (VDD 0.687%, VSS 0.443%), power
(96.95 mW) and coverage (97.4% of lines, 92.1% of branches) are release
1.1's figures too. The mutants check caught 26 of 30 mutants and 18 of 20 in
control. The 22 recorded figures are in runs/signoff.csv under
``sheetra_chip_eco1``.

The own checks ended at 06:57:24, after 102 minutes::

    power_ratios: PASS (idle 3.89%, capture 4.87% of 59.2 mW)
    ir_drop: PASS in cancel and cancel_b (VDD 0.865% and 0.840%, VSS 0.499% and 0.483%)
    current_density: PASS worst 59.8% of the limit at 1.25 times the power (cancel_b VDD Metal1 ...)
    supply_droop: FAIL 88.2 mV (7.35%) at the step, 2 nH a pad, over the 5% allowance (59 s)
    spare_reach: FAIL 418 logic cells lie over 150.0 um from every unused group, farthest 636.5 um (hold26067)
    eco_timing: PASS every mode meets 0.050 ns setup and 0.020 ns hold
    formal: every proof passed and every bad input failed
    own checks: spare_reach failed and is listed as open
    own checks: supply_droop failed and is listed as open
    own checks: PASS, 2 listed open

Scan shift (4 chains of 1,779 and 1,780 flops), reset X (421 cycles), SRAM
enables, gated flops (98.72%), MBIST on the netlist (5,107 cycles from
MBIST_START to ``irq``) and with stuck bits, the test-mode change rule (17 of
17 checks, RTL and netlist), TopMetal2 spacing, routing layers, the pinout
(44 of 44 bond pads) and the floorplan check (52.7%, farthest logic cell
137.3 um from a spare group) passed, and each check's bad input failed. The
two failures are the pending rows ``supply_droop`` and ``spare_reach``. The
first is an estimate that the task allows to stay open with its figure. The
second is a bar of the release that this run does not meet: a metal-only
change cannot add spare groups, and the three groups that the ECO takes
cells from were the only groups within 150 um of 405 of those cells (the
other 13 were out of reach on release 1.1 already).

.. list-table:: Times of the whole run (8 threads for the flow, 12 sign-off jobs)
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - flow to the release 1.1 database, the metal ECO and the first 44 minutes of a fill that was cut, at 8d500e0
     - 18:30, 27 December
     - 02:16, 28 December
     - 7 h 46 min
   * - release 1.2 stream and fill, first sign-off, at 8d500e0
     - 02:43
     - 05:15
     - 2 h 32 min, of which the stream and fill 1 h 19 min
   * - sign-off command and own checks, at a82f58e
     - 05:15
     - 07:08
     - 1 h 53 min

Stricter antenna view
~~~~~~~~~~~~~~~~~~~~~

``make antenna-strict`` ran the kit's antenna deck with only real diodes
exempt on a copy of the run's release 1.2 stream (MD5 sum ``c87d1b4b``). Its
first run, at 8d500e0, computed for 80 minutes and then lost its report,
because KLayout placed the relative report path under the input's folder and
still ended with status 0, so make printed an empty marker count. Commit
e7f055c gives KLayout absolute paths and fails when no report is written. The
second run took 5,111 s and 3.9 GB and wrote no marker on any of its 31 rule
categories (Ant.a to Ant.i)::

    antenna-strict: 0 markers in build/eco/antenna_strict/antenna.lyrdb

The 20 rerouted nets therefore break no antenna rule in this view either.
