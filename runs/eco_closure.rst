ECO closure of the last misses
=============================

The tree-stage variant (flow of commit d9c56a4) left three items open in its
whole sign-off run: one register 2 ps over the shift port-skew bar, the clock
pins of bank 0 at 0.613 ns of slew against the SRAM's 0.595 ns, and one net at
305.8 fF against 300 fF. The flow's own final setup slack was -0.020 ns, below
the 50 ps margin that it aims at. This pass changes only the ECO stage (commit
c066da5). Placement, tree and routing are those of d9c56a4.

The flow was run from a fresh clone of the repository with an empty build
folder. Synthesis, floorplan, power grid, placement, tree, global and detailed
route and the finish stage gave databases byte-identical to those of the
d9c56a4 run (``cmp`` on 1_synth.v, 3_pdn.odb, 4_place.odb, 5_cts.odb,
7_detail_route.odb and final.odb), so the flow repeats exactly at 8 threads.

Causes and fixes
----------------

**Load.** The ECO's ``repair_design`` judges each net by its own wire estimate,
not by the extracted parasitics that the stage reads, so it never saw that
``place14200`` (a ``sg13g2_buf_1``) drives 315 fF in the flow's view. The ECO
now lowers the design's load limit, lets the timer list every pin over it on
the extracted wires, and judges each pin against its own cell's limit from the
Liberty file. A driver within 95% of its limit is sized up to a drive whose
limit covers the load, or gets a buffer beside it where the flow may not use a
larger cell (a scan flop)::

    ECO: place14200/X from sg13g2_buf_1 to sg13g2_buf_2 for 315.5 fF
    ECO: buffer beside u_core.u_datapath.u_canceller.w1[32]$_SDFF_PN1_/Q (sg13g2_sdfrbpq_1) for 295.2 fF
    ECO: place14203/X from sg13g2_buf_1 to sg13g2_buf_2 for 295.2 fF

A first attempt split every net over 90% of 300 fF with a buffer halfway to
its loads. It picked 90 nets, most of them strong drivers far below their own
limits, left the buffer driving the spread loads, and lost 0.2 ns of setup on
the NCO build gate. It was dropped before landing.

**SRAM clock slew.** Each bank gate (``sg13g2_slgcp_1``) drives its SRAM's
clock pins together with two ``sg13g2_buf_16`` inputs of its register tree,
70 fF in all. The SRAM pins of each gate net whose slow-corner edge exceeds
0.5 ns now get a ``sg13g2_buf_4`` of their own beside the pins. All nine
SRAMs qualified in the flow's view (0.53 to 0.63 ns), and their edges fell to
0.075 to 0.090 ns. The SRAM clocks arrive about 0.15 ns later, which the hold
pass that follows absorbs at the SRAM inputs.

**Shift port skew.** In shift every register is a port register, held to
1.5 ns from the mean ``clk`` arrival. The registers on the short ungated
branches near the root (``u_frame_guard``, the host and sequencer status
registers) sat about 1.5 ns ahead of the mean. A leaf net whose registers all
sit more than 1.3 ns ahead now gets a ``sg13g2_dlygate4sd1_1`` (0.25 ns) at
the input of its leaf buffer, as long as every path that those registers
launch, in the functional and the capture view, keeps the delay and the setup
margin. Ten leaf nets took one, and three were kept because their registers
launch paths with only 0.04 to 0.28 ns to spare.

**Setup margin.** Setup repair now aims at 70 ps. The clock delay step picks,
for each capture register still short of the margin, the longest of three
cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``)
that its launched paths can afford and that keeps it within 1.3 ns of the
shift mean. It now also treats endpoints between zero and the margin, which
gave ``phase[28]`` its delay cell.

Flow and sign-off timing
------------------------

On the d9c56a4 ECO database the flow read -0.020 ns at
``u_nco.phase[28]/D`` and sign-off +0.219 ns on the same path. The flow's SPEF
and sign-off's were byte-identical apart from the date line, and the same
path read -0.020 ns with sign-off's effective SDC, with one corner loaded or
with both. The difference is the standard-cell Liberty. The flow reads the
kit's files in ``libs.ref`` (revision 0.1.4), while sign-off reads the copy in
the OpenROAD platform (revision 0.1.3), whose pin capacitances and tables
differ. The flow keeps the kit's revision, which is the more pessimistic of the
two on this design, so its margin is kept in the stricter view.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - commit d9c56a4
     - commit c066da5
   * - setup WNS, sign-off, every mode, slow corner
     - +0.192 ns
     - +0.237 ns
   * - hold WNS, sign-off, every mode
     - +0.059 ns
     - +0.059 ns
   * - flow's own final setup and hold
     - -0.020 and +0.042 ns
     - +0.075 and +0.040 ns
   * - port skew, shift, slow corner (bar 1.5 ns)
     - 1.502 ns (``u_frame_guard``)
     - 1.397 ns (``state[6]``)
   * - port skew, capture, slow corner (bar 0.5 ns)
     - 0.442 ns
     - 0.433 ns
   * - slew misses, slow corner
     - 4 (bank 0 clock pins, 0.613 ns)
     - 0
   * - load misses, slow corner
     - 1 (305.8 fF)
     - 0 (worst 284.4 fF)
   * - cells changed in the two ECO rounds
     - 115 and 4
     - 282 and 14

The first round of the new ECO took setup from -0.330 to +0.098 ns and hold
from -0.025 to +0.020 ns in the flow's view, and the second round ended at
+0.075 and +0.040 ns. The sign-off figures come from ``signoff run --only
timing,clocks,electrical`` on the ECO database and from the whole run with
``--record``.

The whole run (``signoff run signoff/sheetra_chip.toml -j 12 --record``) on the
ECO database and its filled stream ended in::

    SIGNOFF OPEN sheetra_chip (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.237 ns) and hold (+0.059 ns) pass in every mode and corner, the
clock, electrical and port-skew items all pass, DRC is clean (863 rules with
density), LVS passes 25 of 25, sign-off's IR gives VDD 0.691% and VSS 0.444%
at the pass's own power, and both goals pass (1,024 pass cycles, 7,868,025
um2). The only open item is the routing top-layer 'tool:' row.

The own checks passed on the same database: scan shift through all four
chains, reset X state on the RTL and the netlist, SRAM enables (now with the
enabled cycles of every port: 11,264 A-port and 1,024 B-port cycles in each
bank, 551 in the results SRAM, no BIST enable), power ratios (3.81% idle,
4.80% capture), gated flops (98.72%), IR in both halves (VDD 0.865% and
0.825%, VSS 0.500% and 0.489% at 1.25 times), TopMetal2 spacing, MBIST on
the netlist with the PDK's SRAM models (5,107 cycles from MBIST_START to
``irq``) and the fault run with the own models, the test-mode change rule on
the RTL and the netlist, routing layers, the pinout check and the floorplan
check (52.7%). ``make own-checks-bad package-checks-bad`` was run on this
layout, and each of its 13 bad inputs failed with its check's own FAIL line.

What failed or was not run
--------------------------

* Three leaf nets near the root stay 1.3 to 1.4 ns ahead of the shift mean,
  because the paths that their registers launch cannot afford the delay cell.
  They pass the bar with about 0.1 ns to spare in sign-off.
* The routing top-layer item stays a 'tool:' row (pad pins and bond pads on
  TopMetal2). The own routing-layer check passes on the routed wires.
* The netlist simulations built with Verilator start every flop from its
  initial value without an edge, so ``u_frame_guard``, whose set is held low by
  ``spi_cs_n`` from time zero, stays clear and the first SPI frame after reset
  is lost. The MBIST targets build with ``--x-initial-edge`` for that reason.
  The workload run behind the SRAM-enable, power and IR checks is built without
  it and probably loses its first frame (a WATCHDOG write), which was not
  checked. The bench still passes, and no enable window depends on that frame.
* The global-route estimate was not compared again with the extraction.
