Sign-off from a clean checkout
=============================

This run is the project's sign-off as one command. A fresh clone of commit
23e3771 with an empty build folder ran ``make signoff``, which rebuilds the
chip from the RTL to the ECO stream with seal ring and fill, then runs the
sign-off command and the project's own checks side by side. It ended with exit
status 0::

    SIGNOFF OPEN sheetra_chip (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults
    Check: floorplan and scan targets met

The only open item is the routing top-layer 'tool:' row, so the chip is not
signed off. Every own check passed.

Changes before the run
----------------------

**Workload simulation.** The netlist workload behind the SRAM-enable, power
and IR checks is now built with Verilator's ``--x-initial-edge``. Without it,
``u_frame_guard`` starts at 0 and never sees its asynchronous set, which
``spi_cs_n`` holds from time zero, so the first SPI frame after reset (the
WATCHDOG write) was dropped. A probe bound to the testbench printed the guard
at the first three frames of each build::

    without:  frame_probe: frame 1 at 204000, frame_guard 0, frame_rst_n 0
    with:     frame_probe: frame 1 at 204000, frame_guard 1, frame_rst_n 1

Both builds end with ``268 checks, 0 failed`` and the same list lengths and
status words. The SRAM monitor's cycle numbers move by one, and the enable
counts, the power ratios and the IR figures are unchanged. The probe was a
scratch file and is not part of the repository. Both bad inputs of
``sram_enables`` were run again with the new build and still fail with the
check's own FAIL line.

**Make target.** ``make signoff`` now runs the own checks while the sign-off
command runs, with 12 jobs for the command and 3 threads for the checks, and
prints the command's log when both have ended. That saves about 50 minutes.

Reproduction
------------

The databases of every stage up to the ECO database were compared with those
of the c066da5 build by ``cmp``. They are byte-identical except
6_global_route.odb, which is 16 bytes shorter. A dump of every instance, its
master, location and orientation, and every net's route guides is identical
for the two global-route databases, and detailed route, both ECO rounds and
the ECO database are byte-identical again. The filled stream differs only in
its date records. The hand-off views written by ``make views`` differ only in
their header lines and the SPEF date.

Times at 8 threads, from the stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, power grid
     - 1 min
   * - placement and its mode checks
     - 4 min
   * - clock tree
     - 11 min
   * - global route
     - 13 min
   * - detailed route
     - 25 min
   * - finish
     - 1.5 min
   * - ECO rounds
     - 23 min
   * - ECO fill and stream
     - 40 min
   * - sign-off command (``-j 12``), own checks beside it
     - 53 min
   * - whole ``make signoff``
     - 2 h 51 min

The DRC deck took 3,151 s of the sign-off command's 53 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - setup WNS, every mode, slow corner
     - +0.237 ns
   * - hold WNS, every mode, slow and fast corners
     - +0.059 ns
   * - port skew, shift, slow corner (bar 1.5 ns)
     - 1.397 ns (``u_core.u_sequencer.state[6]``)
   * - port skew, func ``clk``, slow corner (bar 0.5 ns)
     - 0.169 ns
   * - clock slew at register pins, typical corner (bar 150 ps)
     - 126.2 ps
   * - static IR drop, sign-off, at the pass's power (bar 1.6%)
     - VDD 0.692%, VSS 0.444%
   * - static IR drop, own check, 1.25 times, groups A and B (bar 2%)
     - VDD 0.865% and 0.825%, VSS 0.500% and 0.489%
   * - idle and capture-only power, share of 59.0 mW
     - 3.81% and 4.80%
   * - flops behind clock gates
     - 98.72%
   * - MBIST on the final netlist, PDK SRAM models
     - 5,107 cycles from MBIST_START to ``irq``
   * - DRC, LVS
     - clean, 25 of 25
   * - ``record`` against runs/signoff.csv
     - 24 of 24 figures within 2%

The scan shift through all four chains, the reset X-state runs on the RTL and
the netlist, the SRAM enables, the test-mode change rule on the RTL and the
netlist, the TopMetal2 spacing, the routing layers, the pinout and the
floorplan check (52.7%) all passed in the same run.

What stays open or was not run
------------------------------

* The routing top-layer item stands as a 'tool:' row. A separate
  ``signoff run --only routing`` with signoff 1.6d on the same layout gave the
  same 24 pad nets at their bond pads on TopMetal2.
* ``signoff run --release`` was not run, because an item is open.
* The global-route estimate was not calibrated again.
* The mutants check passes with 27 of 30 and 18 of 20 caught. Its five
  survivors change nothing at the ports in legal use, by the reasoning and
  runs in runs/mutants.rst, so no better test was found.
