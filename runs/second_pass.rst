Second pass: port timing, test modes, clock tree and fill
==========================================================

The first full pass (flow scripts of commit 5866de0) left the test modes, the
port budgets, the clock tree and the electrical limits open, and its DRC run
found off-grid and sparse fill. This pass answered them in the constraints and
the flow (commits 2e661b4 and 54916cf). The RTL did not change, and it is frozen
at commit 4134c7d.

Causes and fixes
----------------

**Port budgets.** The constraints counted every port budget from the mean
register arrival, while sign-off reads them from the clock edge at the pad::

    fail input_delay/func | fe_i[0], fe_i[1], fe_q[0] and 1 more: [4.066, 112.1] ns
    against the pin edge at slow_1p08V_125C (min at most 2, max at least 110)

The budgets now count from the pad edge. Input hold, which then needs 2 to
3.5 ns of delay on the input paths, is left to hold repair.

**Reset in test modes.** ``rst_n`` drove the bypassed resets of 2,267 flops in
scan shift and capture, so it set recovery (-0.88 ns), removal (-0.34 ns) and
the port skew of 842 registers in capture. The tester holds ``rst_n`` high in
both modes, which the constraints now state by case analysis. Reset paths stay
timed in the functional mode.

**Capture setup.** The SPI and front-end crossing paths run on ``clk`` in
at-speed capture. The worst one, from ``rd_addr`` through seven ``sg13g2_buf_1``
stages of the read mux, missed by 1.72 ns, because the functional constraints
bound it to 12 ns and no repair saw it at 8.333 ns. The tree and global-route
stages now also repair setup in a capture view (``enter_test_view`` in
flow/timing.tcl). The tree stage's capture pass ended at +0.046 ns on
placement estimates.

**Port registers.** The ungated registers behind ``irq``, ``busy`` and ``fe_en``
sit on the short branch of the tree (1.6 ns at the slow corner against a mean
of 2.9 ns), and the SPI and front-end registers took ``clk`` through their test
muxes at the leaf level (up to 4.4 ns). The tree stage now taps each mux's
``clk`` leg at the root and delays it, and the status registers, with buffer
chains until they reach the mean. In this run that took 5 and 4 buffers for the
muxes and 12 to 13 for each status register, which put every group within
0.15 ns below the mean of 3.258 ns on placement estimates. That mean comes
from the stage log: the figure ``clock_mean_ns`` in reports/5_cts.txt reads
2.245 ns, the last SRAM's clock mean, because the SRAM lead measurement reuses
the variable name in flow/5_cts.tcl.

**Scan outputs.** The last flop of each chain is a data register without reset,
so ``scan_out`` was unknown after reset and counted as a port register in the
functional mode. The stitcher now gates each ``scan_out`` with ``test_mode``.

**Clock nets.** Two lane clock buffers drove 16 loads, and a gated NCO branch
reached registers 870 um from its driver (462 ps of clock slew at the typical
corner). The tree stage now splits every tree net with more than 8 loads, or
with a register over 300 um from its driver, into groups of at most 8 within
300 um (61 buffers in this run).

**Slew and load.** The MBIST enable and pattern nets reached the SRAMs with
2.2 ns of slew, and 24 nets were over 300 fF, after global-route repair had
passed them on its own estimates. Repair at global route now keeps 20% of slew
and load in hand (226 buffers in 164 nets, against 139 before), and the ECO
stage repairs slew and load on the extracted wires first.

**Fill.** Stepping the metal fill from the die origin cleared every off-grid
marker: the deck run on the ECO stream of the first pass with that fill left
only the density windows (3 of 6 DRC items failed, 3,920 s)::

    fail rule/M1Fil.h: 1 ... at (2000.00, 2000.00)
    fail rule/M2Fil.h: 8 ... at (1200.00, 2000.00), (1200.00, 1200.00), ...
    fail rule/M3Fil.h: 2 ... at (1200.00, 800.00), (1600.00, 800.00)

In the worst window Metal2 was 13.0% routing, 2.0% pins and 5.8% fill, because
a 0.5 um keep-away on top of the fill pitch's own gap left only thin strips
between the wires, and a fixed grid fits few squares into them. Metal1 to
Metal3 now fill right up to the filler spacing, Metal1 gets small squares in
its gaps too, and Metal2 and Metal3 get a second small-square grid shifted by
half a pitch. On the same stream the emptiest windows rose as follows:

======== ================ ===============
metal    grid-stepped     this pass
======== ================ ===============
Metal1   23.5%            29.9%
Metal2   18.8%            26.7%
Metal3   22.4%            27.7%
Metal4   not measured     28.7%
Metal5   not measured     30.1%
======== ================ ===============

The fill now takes about 48 minutes instead of 11, most of it in the Metal2 and
Metal3 small-square passes.

**Global route.** With the test view's hold pass inside the incremental route,
each delay cell on the ``scan_en`` tree rerouted its net before the next move,
and the pass ran for over 25 minutes on 145 endpoints without a printed step.
Run on placement estimates, it took a minute, but the incremental router then
stopped with ``[ERROR GRT-0116] Global routing finished with congestion``. The
global-route stage now leaves test-mode hold to the tree and ECO stages.

Whole sign-off run
------------------

The first whole ``signoff run`` (every check, mode and corner, ``-j 6``) was
made on the routed ECO database of the first pass, streamed and filled with
this pass's fill script, and judged against this pass's constraints, testbench
and SRAM models. The layout is therefore older than the constraints, which is
why the input hold and the ``scan_out`` paths fail there. It took 65 minutes,
most of it in the DRC deck::

    SIGNOFF FAIL sheetra_chip (not signed off): 23 passed; failed: drc, slack,
    sdc, record; open: routing, clocks, electrical

``drc`` and ``sdc`` failed only on pending rows that no longer matched anything
(the fill and the port budgets are fixed), and ``record`` because no run had
been recorded yet. Every DRC rule passes, the extra and density rules
included, and LVS passes with 25 of 25 items.

================================ ===================== =====================
check                            first pass            whole run
================================ ===================== =====================
mutants, all draw                24 or 25 of 30        27 of 30 (pass)
mutants, control                 17 of 20              18 of 20
coverage, lines and branches     over 90%              97.4% and 92.1%
bench                            16 of 16 items        17 of 17, 12 runs
gatesim                          22 of 22              24 of 24
DRC                              2.5 million markers   clean
LVS                              25 of 25              25 of 25
sdc (port budgets)               2 items fail          pass
recovery, capture                -0.88 ns              no path (rst_n held)
setup, capture, slow             -1.72 ns              -1.72 ns
static IR drop, VDD              0.67%                 0.67%
================================ ===================== =====================

Second-pass layout
------------------

The committed flow (commit 702cfef) was run from placement to the ECO
database at 8 threads. Placement took 225 s, the tree stage 11 minutes (the
delay chains are added one buffer at a time), global route 28 minutes (most of
it slew and load repair, which the incremental router slows down), detailed
route 21 minutes and the ECO stage 15 minutes. Global route ended at 0
overflow, 0 of it at the SRAM channel mouths, both before and after repair.

The flow's own figures (slow corner setup, fast corner hold, ns):

================== ========== ========== ============= ========== =======
stage              setup WNS  hold WNS   DRC markers   cells      area um2
================== ========== ========== ============= ========== =======
clock tree         -0.157     +0.037     not routed    61,342     1,005,707
global route       -1.111     -0.004     not routed    62,963     1,018,103
detailed route     -0.241     +0.013     0             62,997     1,018,288
ECO                -0.387     +0.043     0             63,066     1,019,060
================== ========== ========== ============= ========== =======

Sign-off's timing, clock, electrical, constraint, placement, routing and
antenna checks were run on the routed database before the ECO
(build/signoff/second_final) and on the ECO database (second_eco):

==================================== =============== =============== ===============
figure                               first pass      second pass     second pass,
                                     (whole run)     before ECO      ECO
==================================== =============== =============== ===============
setup, func, slow (ns)               -1.590          -0.069          -0.304
setup, capture, slow (ns)            -1.717          -0.069          -0.304
hold, worst mode and corner (ns)     -3.020          -0.007          +0.065
recovery and removal                 fail            pass            pass
sdc (port budgets)                   pass            pass            pass
port skew, capture, slow (ns)        1.512           1.047           1.040
clock slew, typical (ps)             462             482             483
slew misses, slow corner             55 pins         34 pins         24 pins
load misses, slow corner             24 nets         5 nets          5 nets
clock buffers over fanout 8          2               2               2
==================================== =============== =============== ===============

Each setup miss is one endpoint. Before the ECO it is the code generator's unit
clock gate, from ``slew_remaining``. The ECO's slew and load repair fixed that
path and every hold miss but moved ``u_mbist.expect_value`` to ``mismatch[2]``
to -0.304 ns, because it sizes only for setup after buffering.

Three fixes of this pass did not take. The split step did not take up the two
lane ``e7`` clock nets with 16 loads, nor the ``sweep_count`` branch whose 17
clock pins see 483 ps of slew, so it must find the tree nets from the timing
graph rather than by their signal type. The ``test_mode`` pad output drives the
``scan_out`` gates and the test muxes with 1.9 ns of slew, because repair
skips a net that case analysis holds constant, as it did for ``scan_en`` before
placement lifted that case. The falling-edge MISO flop stays 1.04 ns after the
mean in capture, since its clock passes the SPI gates and an inverter after
the delayed mux leg.

The project's own checks on the second-pass netlist (routed database before the
ECO): ``reset_xstate`` passes on RTL and netlist (``scan_out`` now held low),
``gated_flops`` 98.72%, ``scan_shift`` passes through all four chains,
``sram_enables`` passes, ``power_ratios`` gives 3.68% idle and 4.68% capture of
the 57.6 mW of standard-cell power in the cancellation pass, and ``ir_drop``
fails on VSS with 2.146% at 1.25 times the power over the group-A half (20.6 mV
at the clock buffers around 1080, 1417 um, the spot that was also worst in the
first pass), with VDD at 1.052%. The group-B window was not run, because the
check stops at the first failing window.

Not run on the second-pass layout: the sign-off command's DRC, LVS, IR, logic
and gate-simulation checks, because its ECO stream and fill (40 minutes) were
finished too late in the session. The fill report of that stream gives the
emptiest 800 um windows as 29.9%, 26.6%, 27.6%, 28.8% and 29.6% on Metal1 to
Metal5, against the 25% minimum.

Next fixes
----------

Find the tree nets to split from the timing graph. Lift the ``test_mode`` case
around repair. Add a delay leg for the falling-edge MISO flop, or tap it apart
from the other SPI registers. Reinforce the grid at the VSS hot spot around
1080, 1417 um. Repair setup after the ECO's slew and load buffers. Make the
next whole run with ``--record``.
