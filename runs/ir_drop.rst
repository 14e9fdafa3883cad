Static IR drop: the VSS dead end and sign-off's lower figure
============================================================

The own IR check (``make ir_drop``) solves each rail at 1.25 times the power of
each half of the cancellation pass. On the second-pass layout (ECO database of
the second back-end pass, with its typical-corner parasitics and the window
dumps of the workload on that netlist) VSS is over the specification's 2% limit
in both windows. The check used to stop at the first failing window, so group B
had never been solved. It now solves both windows and fails at the end.

Before the fix
--------------

::

    ir_drop: cancel VSS worst node _60049_ at (1082.91, 1417.65) um, 25.75 mV at 1.25 times the power
    ir_drop: cancel VSS drop 20.60 mV, 2.146% at 1.25 times the power, over 2.0%
    ir_drop: cancel_b VSS worst node _60049_ at (1082.91, 1417.65) um, 24.66 mV at 1.25 times the power
    ir_drop: cancel_b VSS drop 19.70 mV, 2.052% at 1.25 times the power, over 2.0%
    ir_drop: FAIL in cancel cancel_b

.. list-table:: Own check, second-pass layout, 1.25 times the window's power
   :header-rows: 1

   * - Window
     - Power (mW)
     - VDD
     - VDD worst node (um)
     - VSS
     - VSS worst node (um)
   * - group A (``cancel``)
     - 96.29
     - 1.052%
     - (1253.76, 1436.40)
     - 2.146%
     - (1082.91, 1417.65)
   * - group B (``cancel_b``)
     - 96.12
     - 1.125%
     - (1720.32, 1534.68)
     - 2.052%
     - (1082.91, 1417.65)

Both VSS figures come from the same spot, so group B adds no new problem. The
maps (``VDD.map.png`` and ``VSS.map.png`` in each window's folder) show a
single hot bin there, and nothing else above about 12 mV.

Cause of the VSS hot spot
-------------------------

The Metal1 VSS rail at y = 1417.5 um starts at x = 1075.68 um, at the east
halo edge of the west SRAM stack. Its first via stack up to a VSS TopMetal1
strap is at x = 1120.16 um (strap 1118.16 to 1122.16 um). The VSS strap at
1058 to 1062 um lies over the halo, where there is no rail. The rail is
therefore a 44.5 um dead end. The solved rail voltage rises from 5.62 mV at the
via stack to 20.60 mV at the end, so 15.0 of the 20.6 mV is drop along the
rail itself.

Per-instance power in the group-A window (``report_power -instances``,
typical corner) shows that two of the four clock buffers named at first draw
nothing there, because the NCO load clock is gated off for the whole pass. The
current comes from the leaf buffer of the pad clock and from the code
generator's e2 and e3 clocks:

.. list-table:: Cells on the dead end, group-A window
   :header-rows: 1

   * - Instance
     - Cell
     - x (um)
     - Power (uW)
     - VSS current (uA)
     - Distance to the via (um)
   * - ``clkbuf_leaf_1_clk_p2c``
     - sg13g2_buf_8
     - 1075.68 to 1081.92
     - 65.05
     - 54.2
     - 41.4
   * - ``clkbuf_0_u_core.u_datapath.u_code.e2_clk``
     - sg13g2_buf_16
     - 1091.52 to 1103.52
     - 24.90
     - 20.7
     - 22.6
   * - ``clkbuf_1_1__f_u_core.u_datapath.u_code.e3_clk``
     - sg13g2_buf_16
     - 1107.36 to 1119.36
     - 21.47
     - 17.9
     - 6.8
   * - ``u_core.u_datapath.u_code.u_e2_gate.u_cell``
     - sg13g2_slgcp_1
     - 1091.52 to 1099.68
     - 7.02
     - 5.9
     - 24.6
   * - ``_60049_``
     - sg13g2_o21ai_1
     - 1081.92 to 1084.32
     - 0.49
     - 0.4
     - 37.0
   * - ``clkbuf_3_2_0_u_core.u_datapath.u_nco.load_clk``, ``clkbuf_1_0_1_u_core.u_datapath.u_nco.load_clk``
     - sg13g2_buf_8
     - 1077.60 to 1090.08
     - leakage only
     - 0
     - 

The cells draw 99 uA in all, with a current-weighted distance of
2,992 uA um to the via stack. The rail is 0.44 um wide. With the Metal1
resistance held in the database (1.367 ohm per square, see below) the 44.5 um
end has 138 ohm, and the distributed load predicts 9.3 mV along it. The solver
gives 15.0 mV, 1.6 times the hand figure. The difference was not traced further.
With the kit's 0.135 ohm per square the same end has 13.6 ohm and the hand
figure is 0.9 mV.

Other dead ends
---------------

Of the 1,082 ends of the 541 Metal1 rail segments, 321 lie more than 30 um from
the nearest via stack to a TopMetal1 strap of their own net. The rail ends were
taken from the Metal1 followpins of the ECO database and the straps from the
Metal1 to Metal2 cuts of each net's via stacks. They fall into four groups:

.. list-table:: Rail ends more than 30 um from a strap of their net
   :header-rows: 1

   * - Net
     - End
     - Edge
     - Rails
     - Length (um)
   * - VSS
     - west, x = 1075.68 um
     - east halo of the west SRAM stack
     - 128
     - 44.48
   * - VSS
     - east, x = 2118.02 um
     - west edge of the keep-out
     - 40
     - 37.86
   * - VDD
     - west, x = 1175.04 um
     - halo of the results SRAM
     - 27
     - 35.12
   * - VDD
     - east, x = 1722.72 um
     - west halo of the east SRAM stack
     - 126
     - 32.56

Counted by row, 390 of the 540 row segments have at least one such end, and
256 have one longer than 40 um. Every other rail end is within 30 um of a tap.

Fix
---

The power grid stage adds a TopMetal1 strap of the rail's own net just inside
every row end that lies further than the limit from a strap of that net, at
macro halos and at the keep-out.

Reconciliation with sign-off
----------------------------

On the first-pass layout sign-off's ``ir`` check gave VSS 0.46% (5.53 mV) at
1.0 times the power, and the own check 0.81% (9.72 mV, 1.012% at 1.25 times)
at the same spot. Both use the group-A cancellation window (3,733.2 ns) at the
typical corner, and both include the SRAM currents (38.6 mW over the four
active banks). Sign-off leaves the pads' current out. The own check keeps it,
but it is 0.04 mW. The inputs that differ are the following:

* Layer resistance. Sign-off takes the kit's values (Metal1 0.135 ohm per
  square, Metal2 to Metal5 0.103). The own check reads the database, where
  the placement stages' ``set_layer_rc`` estimates have replaced them (Metal1
  1.367, Metal2 0.507, Metal5 0.137 ohm per square). Metal1 is thus 10.1 times
  the kit's value. TopMetal1, TopMetal2 and the cuts are the same in both.
* Feed points. Sign-off feeds each supply over the pad's TopMetal2 pin shape
  (70 x 70 um, 70 to 140 um in from the die edge). The own check puts a
  15 um source on the pad bus 31 um in from the pad's core-side edge.
* Power. The own run had 97.29 mW, and sign-off 95.12 mW on the grid (96.37 mW
  with its pads).

The own check was then run on sign-off's first-pass database with each input
changed in turn (VSS, group-A window, own power):

.. list-table:: VSS at 1.0 times the power, first-pass layout
   :header-rows: 1

   * - Resistance
     - Feed
     - Worst (mV)
     - Mean (mV)
   * - database
     - pad bus (own check)
     - 9.72
     - 3.24
   * - database
     - pad pin shape
     - 10.30
     - 3.97
   * - kit
     - pad bus
     - 5.24
     - 2.99
   * - kit
     - pad pin shape
     - 5.61
     - 3.53
   * - sign-off's run
     - 
     - 5.53
     - 3.49

The resistance explains the gap. It takes 4.5 mV off the worst node, while
feeding at the pad pin shapes adds 0.4 to 0.6 mV. With both of sign-off's
choices the own check lands 1.4% above sign-off, in line with its 2.3% higher
power. The own check is the more pessimistic of the two, so its figure is the
one to report. Note that its Metal1 value is the router's estimate and not the
kit's, which makes every dead end look ten times worse than the kit predicts.

After the fix
-------------

.. list-table:: Own check, third-pass ECO database (flow 973618d), 1.25 times the window's power
   :header-rows: 1

   * - Window
     - VDD
     - VSS
     - VSS worst node (um)
   * - group A
     - 0.862% (10.35 mV)
     - 0.497% (5.97 mV)
     - FILLER_273_1742 at (1218.24, 1417.50)
   * - group B
     - 0.822% (9.87 mV)
     - 0.488% (5.85 mV)
     - FILLER_289_2600 at (1630.08, 1477.98)

The grid of the third pass has the four extra rail-end straps, and its
database carries the kit's Metal1 resistance (0.135 ohm per square), so both
causes above are gone. The maps of each rail are in the check's folder
(``ir_drop/<window>/<net>.map.png``), and small copies of the group-A maps are
in runs/ (ir_vdd.png, ir_vss.png). Sign-off's own IR figure for this layout is
in the run record "Third pass".

On the ECO database of the flow of commit c066da5 the check gives VDD 0.865%
and 0.825% and VSS 0.500% and 0.489% for groups A and B at 1.25 times the
power, with the worst VDD node at the mixer clock buffer
``clkbuf_3_1_0_u_core.u_datapath.u_mixers.mix_clk`` (1253.72, 1421.73 um).
The maps in runs/ are now those of that run.

Not run
-------

The bad case (``make bad_ir_drop``) was run with the two-window check. The
second-pass layout was not solved with the kit's resistances, and the solver's
rail model was not compared with a hand-built resistor ladder.
