Power
=====

Sheetra-SBP draws nearly all of its power in the cancellation pass, when one
group of four sample-store banks is read and written every cycle while the
mixers, the canceller and the correlator lanes run. Between fixes the core
clock keeps running, but the unit and register-group clock gates hold almost
every flop still, and each SRAM's enable stays low outside its pass or capture.
Idle and capture-only power are therefore a few percent of full load.

How the figures are made
------------------------

Every figure here comes from the routed netlist with the activity of the
workload testbench, simulated on that netlist. The workload run dumps four
windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Activity
   * - ``cancel``
     - group-A half of a cancellation pass (four banks, 3.73 us)
   * - ``cancel_b``
     - group-B half of the same pass (3.73 us)
   * - ``idle``
     - clock running, no pass, host polling over SPI (29.2 us)
   * - ``capture``
     - capture only, sample clock and capture unit running (200 us)

``make power_report`` reads the final database, its parasitics at the typical
and slow corners and the four windows, and writes
``$(CHECKS_DIR)/power_report/power_report.txt``. Each window is split into the
groups that OpenSTA assigns: clock tree (the cells that drive clock nets),
registers, logic (combinational cells), SRAMs and pads. Standard-cell power is
the sum of the first three. The share of flops behind clock gates is taken
from a fresh ``make gated_flops`` run in the same target.

The SRAM Liberty of the kit exists at 1.20 V and 25 C and at 1.08 V and 125 C,
which are the typical and slow corners of this project, so no figure below
rests on a typical-only SRAM model. Its fast view is at -55 C instead of the
fast corner's -40 C, and no fast figure is given.

To refresh the figures for another database, run::

    make power_report FINAL_ODB=build/flow/eco.odb FINAL_SPEF=build/flow/eco_nominal.spef \
        WORKLOAD_DIR=build/checks/workload POWER_RUN="final layout, eco database"

and replace the report below with the new ``power_report.txt``. The target
first brings the window dumps up to date with the netlist of that database.

Results
-------

The report of the ECO database of release 1.1 (the third run of the run record
"Release 1.1", flow of commit 7c319a6), with its nominal and slow parasitics
and the workload dumps of that netlist, reads:

.. code-block:: text

    Power report of the final layout, eco database

    Database   build/flow/eco.odb
    Parasitics build/flow/eco_nominal.spef (typical), build/flow/eco_slow.spef (slow)
    Activity   build/checks/workload, scope sheetra_tb/dut
      cancel    cancellation pass, group A   4434526.6 to 4438259.8 ns (3.7 us), 100.0% of pins annotated
      cancel_b  cancellation pass, group B   4438793.1 to 4442526.3 ns (3.7 us), 100.0% of pins annotated
      idle      idle, host polling           29603.0 to 58853.0 ns (29.2 us), 100.0% of pins annotated
      capture   capture only                 110512.2 to 310512.2 ns (200.0 us), 100.0% of pins annotated
    Liberty    standard cells, pads and SRAMs at each corner:
      typical: sg13g2_stdcell_typ_1p20V_25C.lib, sg13g2_io_typ_1p2V_3p3V_25C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      slow: sg13g2_stdcell_slow_1p08V_125C.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

    Power in mW at the typical (1.20 V, 25 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        20.117     23.553     15.544     59.214     38.617      0.047     97.877
    cancel_b      20.056     23.610     15.396     59.062     38.621      0.047     97.728
    idle           1.786      0.506      0.012      2.304      0.003      0.047      2.354
    capture        2.135      0.712      0.035      2.882      0.008      0.047      2.936

    Power in mW at the slow (1.08 V, 125 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        16.256     20.242     12.740     49.239     31.737      0.041     81.016
    cancel_b      16.206     20.297     12.601     49.104     31.740      0.041     80.884
    idle           1.502      0.427      0.033      1.961      0.003      0.041      2.005
    capture        1.780      0.594      0.051      2.426      0.008      0.041      2.474

    Standard-cell power against the cancellation pass
    Window     typical, group A  typical, group B  slow, group A  slow, group B
    idle                 3.89%            3.90%            3.98%            3.99%
    capture              4.87%            4.88%            4.93%            4.94%

    Flops behind clock gates: 7027 of 7118, 98.72% (gated_flops)

    Supply current in mA (core VDD carries cells and SRAMs, I/O carries the pads)
    Window     core, typical 1.20 V  I/O, typical 3.3 V  core, slow 1.08 V  I/O, slow 3.0 V
    cancel                  81.53               0.014               74.98               0.014
    cancel_b                81.40               0.014               74.85               0.014
    idle                     1.92               0.014                1.82               0.014
    capture                  2.41               0.014                2.25               0.014

Against the specification's power targets, at the typical corner with group A
as full load:

.. list-table:: ECO database of release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle standard-cell power
     - at most 12% of full load
     - 3.89%
   * - Capture-only standard-cell power
     - at most 20% of full load
     - 4.87%
   * - Flops behind clock gates
     - at least 92%
     - 98.72%

The two halves of the pass differ by less than 0.4%, so either can stand for
full load. The slow corner gives 17% less power than the typical one, because
the lower supply outweighs the higher leakage at 125 C on this activity, so
the typical corner sets the supply budget.

Supply current
--------------

The board must supply about 82 mA on the core VDD at 1.20 V during a
cancellation pass, and under 2.5 mA between passes. Size the regulator for the
pass, whose two group halves last about 8 us together. The static IR check
scales the pass power by 1.25, which corresponds to 102 mA.

The pad Liberty ties its internal power partly to ``iovdd`` and partly to
``vdd``, and the analysis does not separate the two, so the whole pad figure is
charged to the I/O supply. The constraints put 2 pF on every output, but the
outputs (``spi_miso``, ``irq``, ``busy`` and ``fe_en``) switch rarely in these
windows, so the pads draw little. Sign-off's power check on the first-pass
layout gave 1.26 mW for the pads, or about 0.4 mA at 3.3 V.

Grid current density
--------------------

``make current_density`` holds every wire segment and via of the VDD and VSS
grids to the DC current-density limits of the kit's technology LEF
(``DCCURRENTDENSITY AVERAGE``), at 1.25 times the power of each half of the
cancellation pass. It reads the currents of the ``ir_drop`` solve, which feeds
each rail from its six supply pads, so the standard-cell rails, the straps,
the core ring and the straps from the ring to the pads are all judged. A
segment is judged on the drawn width of the grid shape that holds it, and a
via array's current is shared evenly among its cuts. The check fails on any
segment or via over its limit, and on a grid layer without a limit. Its bad
inputs are the kit's limits at a twentieth (``make bad_current_density``) and
a LEF without the TopVia2 limit (``make bad_current_density_limit``), and both
fail.

The LEF gives no temperature for its limits. The SG13G2 Process Specification
(section 2.15, Maximum Current Densities) gives the same figures for 11 years
of operation at 105 C. The check uses them as they stand, without derating to
the 125 C of the slow corner.

The worst share of the limit on each layer, over both rails and both halves of
the pass, on the ECO database of the first release 1.1 run (own checks run on
it ahead of the stream). The third run's check, on the final release 1.1
database, gave the same worst share (59.8%, a Metal1 rail, VDD,
``cancel_b``); its other layers were not copied into this table:

.. list-table:: Worst segment or via per layer, 1.25 times the pass power
   :header-rows: 1

   * - Layer
     - Limit
     - Worst share
     - Rail and window
   * - Metal1
     - 1 mA/um
     - 59.8%
     - VDD, ``cancel_b``
   * - Metal2
     - 2 mA/um
     - 4.9%
     - VDD, ``cancel_b``
   * - Metal3
     - 2 mA/um
     - 2.1%
     - VDD, ``cancel_b``
   * - Metal4
     - 2 mA/um
     - 9.7%
     - VSS, ``cancel``
   * - Metal5
     - 2 mA/um
     - 10.3%
     - VDD, ``cancel_b``
   * - TopMetal1
     - 15 mA/um
     - 7.9%
     - VDD, ``cancel_b``
   * - TopMetal2
     - 16 mA/um
     - 7.3%
     - VDD, ``cancel_b``
   * - TopMetal2 (straps to the pads)
     - 16 mA/um
     - 6.4%
     - VDD, ``cancel``
   * - Via1
     - 0.4 mA a cut
     - 4.4%
     - VDD, ``cancel_b``
   * - Via2
     - 0.4 mA a cut
     - 3.6%
     - VSS, ``cancel``
   * - Via3
     - 0.4 mA a cut
     - 3.6%
     - VSS, ``cancel``
   * - Via4
     - 0.4 mA a cut
     - 3.6%
     - VSS, ``cancel``
   * - TopVia1
     - 1.4 mA a cut
     - 13.3%
     - VDD, ``cancel_b``
   * - TopVia2
     - 10 mA a cut
     - 4.8%
     - VDD, ``cancel_b``

Every layer is within its limit. The Metal1 rails carry the largest share
(0.263 mA in a 0.44 um rail), and no strap, ring or pad strap is above 14% of
its limit. The check does not judge an edge that lies only on a cell, SRAM or
pad pin.

Decoupling capacitance
----------------------

The core supply is decoupled on the die by ``sg13g2_decap_8`` and
``sg13g2_decap_4`` cells, which are placed before detailed routing in the row
sites that the standard cells leave free. They are densest along the datapath
column between the two SRAM stacks and along the pin edges of the SRAM strips,
where the current of a cancellation pass is drawn. No dynamic IR tool is
installed, so the droop that the decap leaves is estimated with a lumped
transient model of the package, the grid and the die (Supply droop below).

Decap cells
~~~~~~~~~~~

Each cell is a PMOS and an NMOS transistor (1 um long) whose gates are tied to
the opposite rail. The cells were simulated in ngspice with the kit's cell
netlist and its PSP device models, with an AC source across VDD and VSS for the
capacitance (``C = Im(I) / (2 pi f V)``) and an operating point for the leakage.
The capacitance is the same at 10 MHz and 100 MHz.

.. list-table:: Decap cells between VDD and VSS (ngspice, kit models)
   :header-rows: 1

   * - Cell
     - Corner
     - Area (um2)
     - C (fF)
     - C (fF/um2)
     - Leakage, simulated (pA)
     - Leakage power, simulated (pW)
     - Liberty ``cell_leakage_power`` (pW)
   * - ``sg13g2_decap_4``
     - typical (1.20 V, 25 C)
     - 7.2576
     - 17.92
     - 2.469
     - 329.7
     - 395.6
     - 395.6
   * - ``sg13g2_decap_4``
     - slow (1.08 V, 125 C)
     - 7.2576
     - 17.07
     - 2.352
     - 91.3
     - 98.7
     - 98.6
   * - ``sg13g2_decap_8``
     - typical (1.20 V, 25 C)
     - 12.7008
     - 35.47
     - 2.793
     - 668.9
     - 802.7
     - 791.2
   * - ``sg13g2_decap_8``
     - slow (1.08 V, 125 C)
     - 12.7008
     - 33.77
     - 2.659
     - 185.1
     - 199.9
     - 197.3

Drain, source and bulk of each transistor sit on one rail, so the leakage is
the current through the two large gates. It falls with the lower supply and the
slow models more than it rises with temperature, so the typical corner leaks
about four times as much as the slow one. The simulated
figure is equal to or slightly above the Liberty figure, and the idle figures
below use it: 802.7 pW for a ``sg13g2_decap_8`` and 395.6 pW for a
``sg13g2_decap_4``, or 63.2 pW and 54.5 pW per um2. Use the typical
capacitance (35.47 fF and 17.92 fF) for the droop, because the pass is sized at
the typical corner. Note that the ``sg13g2_decap_8`` gives more capacitance per
um2 than two ``sg13g2_decap_4``, so the smaller cell only fills gaps.

To repeat the simulations, run from the repository root::

    python3 scripts/decap_cells.py --netlist build/flow/1_synth.v

The script writes its decks, ngspice logs and ``decap_cells.txt`` to
``build/checks/decap`` (or to a folder given as its argument) and takes about
2 s. It stops with a ``FAIL`` line and a nonzero exit code when ngspice or a
kit file is missing, when a simulation fails, or when a result cannot be
parsed. For example ``--cell sg13g2_decap_16`` fails with ngspice's
``unknown subckt`` error. ``--netlist`` adds the estimate of the capacitance
at rest described below.

Capacitance already on the die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No kit view that can be searched as text (standard-cell and SRAM Liberty and
LEF, and the SRAM datasheets) gives a capacitance between VDD and VSS for any
cell or macro, so the figures here are estimates. The script sums the
transistor gate area of every cell and macro from the kit's netlists. A chain
of eight ``sg13g2_inv_1`` at rest, simulated in the same way as the decap
cells, gives 9.68 fF between the rails per um2 of gate (gate oxide of the
transistors that conduct, plus junctions and overlap). Only half of the logic
is counted as at rest, because during a pass most of the datapath is enabled.
The SRAM macros contain their own fill capacitor cells (``RSC_IHPSG13_FILLCAP4``
and ``RSC_IHPSG13_FILLCAP8``), which are counted in full at the 12.49 fF per
um2 of gate of the ``sg13g2_decap_8``, and the rest of each macro is counted
like the logic. The nwell junction is not counted.

.. list-table:: Estimate at rest, synthesized netlist, typical corner
   :header-rows: 1

   * - Block
     - Count
     - Gate area (um2)
     - Of which fill capacitors (um2)
     - C at rest (pF)
   * - standard cells
     - 47,188
     - 45,904
     - 0
     - 222.1
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 84,325
     - 9,728
     - 482.5
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 10,452
     - 913
     - 57.6
   * - total
     -
     -
     -
     - 762.1

The synthesized netlist has none of the clock tree and repair buffers, which
add 15% to 20% of area, so the logic figure is low by about as much.

Decap to add
~~~~~~~~~~~~

The amount of decap is bounded by the free row area:

.. list-table:: Free row area
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - core, 2044.32 x 2041.20 um
     - 4.173
   * - keep-out
     - 0.090
   * - nine SRAMs
     - 1.355
   * - 10 um macro halos, as a full ring round each macro
     - 0.168
   * - standard cells after the tree and repair (798,138 um2 plus 20%)
     - 0.958
   * - free rows
     - 1.602

Half of the free rows hold about 63,000 ``sg13g2_decap_8`` (2.24 nF), and all
of them about 126,000 (4.47 nF). The flow places decap where the pass draws
its current and keeps room for the ECO. After global routing, and before
detailed routing, every gap in a row gets decap over a share of its sites,
centred in the gap, with ``sg13g2_decap_8`` first and ``sg13g2_decap_4`` for
the rest. Plain fill takes what is left after routing. The shares are settings
of the flow:

.. list-table:: Decap shares of the free sites
   :header-rows: 1

   * - Region
     - Share
   * - datapath column, between the strip SRAM stacks over the whole core height
     - 0.75
   * - pin edge bands, 40 um deep in front of the signal pins of each SRAM
     - 0.75
   * - the rest of the rows
     - 0.4

A quarter of the free sites stays open in the column and at the pin edges,
because the ECO stage sizes drivers up and places load and clock buffers
beside the SRAM pins, and the decap is fixed in place.

Placed layout
~~~~~~~~~~~~~

The decap of the release 1.1 layout, counted in its ECO database (the decap
is fixed after detailed routing, and the ECO stage replaces only plain fill),
with the typical figures of the cell table above:

.. list-table:: Decap cells of the release 1.1 layout
   :header-rows: 1

   * - Figure
     - Value
   * - ``sg13g2_decap_8`` placed
     - 52,597
   * - ``sg13g2_decap_4`` placed
     - 10,338
   * - decap area in the datapath column, at the pin edges, elsewhere
     - 367,000, 45,500 and 330,600 um2
   * - added capacitance, ``52,597 x 35.47 fF + 10,338 x 17.92 fF``
     - 2.05 nF
   * - decap leakage, ``52,597 x 802.7 pW + 10,338 x 395.6 pW``
     - 46.3 uW
   * - idle ratio with the decap, power report above (its Liberty counts the decap leakage)
     - 3.89%

The kit's Liberty gives each decap cell a leakage (791.2 pW for
``sg13g2_decap_8`` at the typical corner), so a power report of a database
with decap counts it, as the report of release 1.1 above does.

Supply droop
~~~~~~~~~~~~

Timing is signed off at 1.08 V, 10% below the nominal 1.20 V, and that 10%
must cover every loss between the regulator and a cell. The static drop at
1.25 times the pass power is 0.865% on VDD and 0.499% on VSS (release 1.1),
or 1.4% together. A further 3% is left for the tolerance of the board
regulator, which is not part of this design. The dynamic droop is therefore
allowed 5% of the supply (60 mV), which leaves 0.6% in hand.

``make supply_droop`` estimates that droop with an ngspice transient of a
lumped model of the core supply through a cancellation pass that starts from
idle. The board holds 1.20 V at the package pins. Each of the twelve core
supply pads reaches the pad ring through its lead and bond wire, a resistor and
an inductor in series. The pad ring and the grid are one resistor per rail, and
the whole die capacitance and the load current sit on the far side of them.
The figures below are those of the ECO database of release 1.1 (the build of
the Results section above).

.. list-table:: Model of the core supply, ECO database of release 1.1
   :header-rows: 1

   * - Element
     - Value
     - Source
   * - lead and bond wire of each core VDD and VSS pad
     - 2.0 nH, 80 mOhm
     - assumed package, below
   * - pad ring and grid, VDD
     - 101.8 mOhm
     - worst static drop of the own IR check, 8.30 mV at 81.56 mA (group A)
   * - pad ring and grid, VSS
     - 58.7 mOhm
     - the same, 4.79 mV
   * - decap cells
     - 2,050.9 pF
     - 52,597 ``sg13g2_decap_8`` at 35.47 fF and 10,338 ``sg13g2_decap_4``
       at 17.92 fF, counted in the database
   * - logic at rest
     - 349.6 pF
     - half the gate area of the 64,963 standard cells of the routed netlist
       at 9.68 fF per um2
   * - SRAM fill capacitors
     - 132.9 pF
     - 10,641 um2 of fill capacitor gate at 12.49 fF per um2
   * - rest of the SRAMs
     - 407.2 pF
     - counted like the logic
   * - die capacitance
     - 2,940.6 pF
     -

The integration notes name a 64-pin package but not its class. The model takes
a wire-bonded 64-lead QFN with typical figures for one pin: a 25 um gold bond
wire of about 1.5 mm (1.5 nH, 70 mOhm) and a short lead (0.5 nH, 10 mOhm).
Every core pad has a lead of its own, and no mutual inductance between the two
leads of a pair is counted, so the six pairs give a loop of 0.67 nH. The
package values are kept in ``scripts/supply_package.txt``.

The grid resistance is the ratio of the worst static drop of each rail to the
window's current, both from the own IR check of the same database. The
capacitance is estimated as under Decap cells and Capacitance already on the
die, by ``decap_cells.py`` on the routed netlist, which holds the clock tree and
repair buffers that the synthesized netlist lacks. The series resistance of the decap
cells is left out, because their capacitance is the same at 10 MHz and
100 MHz.

Current of a pass
^^^^^^^^^^^^^^^^^

The workload gives only window averages, so one cycle of current is built from
them and repeated unchanged through the pass, which reads and writes its four
banks in every cycle. The check splits each window (group A, group B and idle)
by group and by internal, switching and leakage power with the same OpenSTA
analysis as the power report, at the typical corner, which draws more than the
slow one. Each part becomes the charge of one cycle, ``Q = P T / V``, drawn as
a triangular pulse at the time that the timing gives for it. A net takes its
charge from VDD as it rises, so the switching power of the tree and the flops
goes to the rising edge, and their internal power is split evenly between the
two edges. Leakage (0.05 mA) is a constant current.

.. list-table:: One cycle of group A, times after the ``clk`` pad edge
   :header-rows: 1

   * - Pulse
     - Charge (pC)
     - Start, peak, end (ns)
     - Reason for the times
   * - clock tree, rising edge
     - 95.7
     - 0.15, 0.45, 1.20
     - pad output at 0.17 ns, tree leaves at 1.0 to 1.2 ns (typical sign-off timing)
   * - clock tree, falling edge
     - 43.6
     - 4.32, 4.62, 5.37
     - the same, half a cycle later
   * - registers, rising edge
     - 94.9
     - 0.95, 1.20, 1.65
     - clock pins at 1.0 to 1.2 ns, outputs 0.2 to 0.4 ns later
   * - registers, falling edge
     - 68.6
     - 5.12, 5.37, 5.82
     - the same, half a cycle later
   * - SRAMs
     - 268.1
     - 1.30, 1.60, 5.30
     - clock pins at 1.34 to 1.48 ns, 3.9 ns from clock to output (kit Liberty, typical)
   * - logic
     - 107.9
     - 1.20, 1.80, 8.20
     - from the launching flops to the end of the cycle

The cycle averages 81.53 mA and peaks at 271 mA, 1.2 ns after the pad edge.
The pass starts after 40 idle cycles (1.92 mA) at its full current in its first
cycle, which is harsher than the design, where the write port starts a few
cycles after the read port. The heavier of the two group windows is simulated.
Droop is counted from the supply less the static grid drop at the pass
current (13.08 mV, covered by the IR budget), down to the lowest voltage
between the die rails. The step droop is the worst of the first 40 pass
cycles and the steady droop the worst of the last 40 of 200.

Results
^^^^^^^

The check also runs the model at the pad inductances of the table and finds by
interpolation where the droop reaches the allowance. The table comes from the
check in release 1.3's ``make signoff`` at 7da3cd4, on its final database,
whose model differs from release 1.1's above in a die capacitance of
2,884.9 pF (1,992.3 pF of it decap: 51,215 ``sg13g2_decap_8`` and 9,807
``sg13g2_decap_4``), grid resistances of 97.9 and 59.8 mOhm, a pass current
of 82.22 mA on average and 270 mA at its peak, 1.86 mA at idle and a static
grid drop of 12.96 mV.

.. list-table:: Droop on the final database of release 1.3 (run at 7da3cd4)
   :header-rows: 1

   * - Inductance a pad (nH)
     - At the step
     - In steady passes
   * - 0.5
     - 39.5 mV (3.29%)
     - 39.5 mV (3.29%)
   * - 1.0
     - 54.2 mV (4.51%)
     - 54.1 mV (4.51%)
   * - 1.14
     - 5% (interpolated)
     - 5% (interpolated)
   * - 1.5
     - 78.8 mV (6.57%)
     - 78.8 mV (6.57%)
   * - 2.0, assumed package
     - 93.0 mV (7.75%)
     - 92.4 mV (7.70%)
   * - 3.0
     - 87.2 mV (7.27%)
     - 61.2 mV (5.10%)
   * - 5.0
     - 95.9 mV (7.99%)
     - 40.5 mV (3.37%)
   * - 10.0
     - 116.8 mV (9.74%)
     - 35.8 mV (2.99%)
   * - 20.0
     - 153.6 mV (12.80%)
     - 33.6 mV (2.80%)

At 2.0 nH a pad the package loop and the 2.88 nF of the die resonate at
115 MHz, close to the 120 MHz clock, so every cycle of a pass rings almost as
deep as the step. Above 3 nH the resonance falls below the clock and the
steady droop eases, but the step droop keeps growing with the inductance.
At 0.05 nH a pad, where little more than the package resistance and the grid
remain, the droop is 19.5 mV. The droop reaches the 5% allowance at 1.14 nH a
pad (2.28 nH for the loop of one pair), and every inductance above that misses
it, at the step or in the pass. On release 1.1's ECO database the same check
gave 88.2 mV (7.35%) at the step and reached 5% at 1.16 nH.

With the assumed package the check fails with 93.0 mV (7.75%) at the step, and
the droop stays an open item of the chip at that figure. The package
requirement that follows from the bound is given in the integration notes
(Supplies, Package and board).

The model is an estimate. It lumps the grid and the die into one node, so all
of the decap sees the full grid resistance, which damps the resonance more
than a distributed grid would. With the average static drop of the same solve
(6.44 mV and 2.77 mV, 113 mOhm for both rails) in place of the worst, the
deck of the release 1.1 run gives 110.1 mV at 2.0 nH and 64.3 mV at 1.16 nH.
It also leaves out the capacitance of the grid metal and the n-wells, any
change of current from cycle to cycle, mutual inductance and the board.

Running the check
^^^^^^^^^^^^^^^^^

``make supply_droop`` reads the database named by ``FINAL_ODB``, its nominal
parasitics, the ``cancel``, ``cancel_b`` and ``idle`` dumps of the workload,
the logs of ``make ir_drop`` and the simulation netlist, and writes its decks,
ngspice logs and ``supply_droop.txt`` to ``build/checks/droop``. It takes
about a minute. It brings the dumps, the IR logs and the netlist up to date
first, and fails with a ``FAIL`` line when an input is missing or older than
the database, when ngspice reports an error, or when a result cannot be
parsed. ``make bad_supply_droop`` runs it with a package of 20 nH a pad
(``tests/cases/bad_supply_droop``), which must fail against the allowance.

To judge another database, name it and its parasitics, for example::

    make supply_droop FINAL_ODB=build/eco/eco.odb FINAL_SPEF=build/eco/eco_nominal.spef

The IR logs, dumps and netlist of the earlier database are then older than it,
so they are made again for the new one.

The inputs can also be taken from separate folders with ``DROOP_VCD_DIR``,
``DROOP_IR_DIR`` and ``DROOP_NETLIST``, and another package with
``DROOP_PACKAGE``.
