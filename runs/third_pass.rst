Third pass: closure by class on the fixed outline
=================================================

The second back-end pass (flow scripts of commit 702cfef) left setup, the clock
tree, the electrical limits and the static IR drop open. This pass fixed the
die at the 2,805 um outline of RTL freeze and answered each class in the flow.
The RTL did not change. Every figure below is from the third back-end pass,
flow scripts of commit 973618d, unless a row names the second pass.

Causes and fixes
----------------

**Outline.** The floorplan used to size the die from the netlist. It now fixes
it at 2,805 x 2,805 um and fills the core inside the pad ring, which gave a
core of 2,044.32 x 2,041.20 um and 52.7% utilization at the floorplan (the
check allows 52% to 54%).

**Setup.** On the second-pass layout the ECO's slew and load repair rebuilt the
fanout tree of ``u_mbist.expect_value`` with ``sg13g2_buf_1`` cells, one of them
driving 413 fF with 2.62 ns of slew, and its sizing pass did not recover it::

    13    0.42    2.62    2.02    4.40 ^ fanout25616/X (sg13g2_buf_1)
                                  -0.31   slack (VIOLATED)

The path is a single pattern register fanning out to the compare logic, not a
die crossing, so no RTL change was made. In this pass the fanout nets are
buffered on calibrated wire estimates (run record "Wire RC calibration"), and
the ECO runs in two rounds, the second repairing on the extracted wires of the
first. The worst path of this pass is a different one: the NCO phase
accumulator, a 32-bit carry chain of about 7.3 ns, is launched by the
``freq`` registers behind the NCO and load clock gates and captured by the
``phase`` registers behind the NCO and step gates, which arrive about 0.86 ns
earlier. Sizing cannot recover that skew, so the ECO now gives a capture
register that still misses a delay cell ahead of its clock pin, as long as the
paths it launches keep the margin (4 ``phase`` registers in the first round).

**Clock tree.** The split step passed its load pins to ``get_pins`` as one
list, in which names with brackets match nothing (design review CR-1). Pins are
now looked up one by one, a name that matches nothing stops the stage, and the
tree nets are found by following the clock from the pads. The falling-edge
``spi_miso`` register sees the ``clk`` pad's falling delay, 1.37 ns against
0.31 ns for the rising edge with the board's 1 ns edge, so its inverter is now
fed from the top buffer of its gated branch, and the ``spi_sck`` mux leg is
delayed to centre the rising and falling registers on the mean. Chain ends are
taken among registers behind the usual number of clock gates (two).

**Electrical.** Repair after placement, at global route and in the ECO now lifts
the case analysis on ``test_mode`` as it did for ``scan_en``, so the
``test_mode`` tree is buffered.

**Static IR drop.** The worst VSS spot sat on a 44 um Metal1 dead end at the
west strip stack, where the rows start between two VSS straps (run record
"Static IR drop"). Each row end at a macro halo or at the keep-out that lies
more than 20 um from a strap of either net now gets an extra TopMetal1 strap of
that net (4 straps). The flow's Metal1 figure also read 1.367 ohm per square
into the database, ten times the kit's, which the own IR check took as the rail
resistance. The calibrated figures keep the kit's 0.135.

**Flow estimates.** The layer figures were fitted against the extraction of
the second-pass routed database (run record "Wire RC calibration").

Figures
-------

Sign-off figures are from ``signoff run --only timing,clocks,electrical`` on
the routed database before the ECO (final stage) and on the ECO database, and
from the whole run with ``--record`` on the ECO database and its filled stream
(run records "Runs"). The flow's own figures are from its stage reports. The
second pass is the ECO database of commit 702cfef.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - setup WNS, sign-off, ECO database, slow corner
     - -0.304 ns (1 endpoint)
     - +0.158 ns
   * - setup WNS, sign-off, routed database before the ECO
     - -0.069 ns
     - -0.205 ns (4 NCO ``phase`` endpoints)
   * - hold WNS, sign-off, every mode, fast corner
     - +0.065 ns
     - +0.061 ns
   * - setup and hold WNS, flow's own final extraction
     - -0.387 and +0.043 ns
     - +0.009 and +0.041 ns
   * - setup WNS at global route (estimate), after routing (flow extraction)
     - -1.111 and -0.241 ns
     - -0.822 and -0.459 ns
   * - mean clk arrival, func, slow corner (sign-off)
     - 2.837 ns
     - 2.947 ns
   * - worst port skew, capture, slow corner
     - 1.040 ns (MISO flop)
     - 0.886 ns (chain 3 head ``dither[25]``), MISO flop within 0.5 ns
   * - worst port skew, func, slow corner
     - 0.907 ns (``dither[29]``)
     - 0.877 ns (``dither[25]``)
   * - worst port skew, shift (limit 1.5 ns)
     - 1.399 ns
     - 1.499 ns
   * - clock slew at register pins, typical corner
     - 483 ps on 17 pins
     - 301 ps on 6 pins
   * - fanout, slew and load misses, slow corner
     - 2, 24 and 5
     - 0, 4 and 1
   * - ``test_mode`` pad output slew
     - 1.9 ns
     - within its limit
   * - clock tree and delay cells (``clkbuf*``, ``clock_*``, SRAM taps)
     - 2,503
     - 2,545
   * - own IR check, VSS at 1.25 times, group A and group B
     - 2.146% and 2.052%
     - 0.497% and 0.488%
   * - own IR check, VDD at 1.25 times, group A and group B
     - 1.052% and 1.125%
     - 0.862% and 0.822%

The ECO's first round took setup from -0.459 to +0.008 ns on the flow's
extraction with 67 changed cells, four of them clock delay cells on the NCO
``phase[28..31]`` registers, and the second round changed 5 cells. The flow's
own final setup slack stays below the 50 ps margin that it aims at, while
sign-off reads +0.158 ns on the same database, so the flow's extraction is the
more pessimistic of the two. The global-route estimate is still 0.36 ns below
the flow's extraction after routing, well outside the 10% that the
calibration aimed at, because the worst paths are short Metal2 and Metal3
hops that the route guides overstate.

The whole run (``signoff run signoff/sheetra_chip.toml -j 7 --record``) on the
ECO database and its filled stream ended in::

    SIGNOFF OPEN sheetra_chip (not signed off): 26 passed; open: routing, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.158 ns) and hold (+0.061 ns) pass in every mode and corner, DRC is
clean (863 rules with density), LVS passes 25 of 25, sign-off's IR gives VDD
0.690% and VSS 0.441% at the pass's own power (limit 1.6%), and both goals
pass (1,024 pass cycles, 7,868,025 um2). Everything that is open stands in
signoff/pending. The own checks passed on this database too: scan shift
through all four chains, reset X state on the RTL and the netlist, SRAM
enables, power ratios (3.72% idle, 4.71% capture), gated flops (98.72%), IR in
both halves, TopMetal2 spacing, routing layers, the pinout check and the
floorplan check (52.7%).

Sign-off's IR and the own check now agree. Scaled to the same power, VDD is
0.690% in both, and VSS is 0.398% in the own check against 0.441% in
sign-off. The README reports the higher of each.



What failed or was not run
--------------------------

* Port skew of the chain 3 head ``dither[25]``, 0.88 ns after the mean in func
  and capture at the slow corner. Gate depth at placement does not separate
  the canceller's late registers from the rest.
* 301 ps of clock slew at six ``sweep_count`` registers. Their leaf buffer sits
  550 um away in the lower strip channel, and the split step leaves a single
  far group on its net.
* The MISO flop at 0.502 ns after the mean at the fast corner in capture.
* Four SRAM clock pins of bank 0 at 0.613 ns of slew against 0.595 ns, and one
  net at 319.8 fF.
* The flow's own final setup slack is +0.009 ns, below its 50 ps margin, while
  sign-off reads +0.158 ns on the same database.
* The routing top-layer item stays a 'tool:' row (pad pins and bond pads on
  TopMetal2). The own routing-layer check passes on the routed wires.

Tree-stage variant
------------------

The flow of commit d9c56a4 changes only the tree stage. After the tree, each
chain end more than 0.2 ns from the mean trades places with the register of
its chain nearest to it within 0.1 ns of the mean, which permutes the scan
input nets of three registers and rewrites the chain list::

    Scan: chain 3 head u_core.u_datapath.u_canceller.dither\[25\]$_SDFF_PP0_ at +0.990 ns from the mean,
    replaced by u_core.u_datapath.u_store.g_bank\[7\].w2\[30\]$_DFF_P_ at +0.033 ns
    Scan: chain 3 tail u_core.u_datapath.u_canceller.y_i\[89\]$_DFF_PN0_ at +1.593 ns from the mean,
    replaced by u_core.u_datapath.u_store.g_bank\[7\].r1\[31\]$_DFF_P_ at +0.014 ns

A tree net whose loads form one group far from the driver now gets a buffer
at the group (42 split buffers against 25). It was built from the placement
of commit 973618d, so that only the tree stage and what follows differ.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ECO database)
     - commit 973618d
     - commit d9c56a4
   * - setup and hold WNS
     - +0.158 and +0.061 ns
     - +0.192 and +0.059 ns
   * - port skew, func and capture, slow corner
     - 0.886 ns (chain 3 head)
     - within 0.5 ns
   * - port skew, shift (bar 1.5 ns)
     - 1.499 ns
     - 1.502 ns (``u_frame_guard``, 2 ps over)
   * - clock slew, typical corner
     - 301 ps on 6 pins
     - 126 ps
   * - MISO flop, fast corner, capture
     - 0.502 ns
     - within 0.5 ns
   * - slew and load misses
     - 4 and 1
     - 4 and 1 (the same SRAM clock pins, one net at 305.8 fF)
   * - flow's own final setup and hold
     - +0.009 and +0.041 ns
     - -0.020 and +0.042 ns

The sign-off figures of the variant come from ``signoff run --only
timing,clocks,electrical`` on its ECO database and from its own whole run with
``--record`` on the ECO database and its filled stream, which ended in
SIGNOFF OPEN with 26 checks passed and only pending items open: DRC clean,
LVS 25 of 25, IR VDD 0.691% and VSS 0.444% at the pass's power. Its own checks
passed on the same database: scan shift through the rewritten chains, reset X
state, SRAM enables, power ratios, gated flops (98.72%), IR in both halves
(VDD 0.864% and 0.824%, VSS 0.499% and 0.488% at 1.25 times), TopMetal2
spacing, routing layers and the pinout check. runs/signoff.csv holds the
figures of this run.
