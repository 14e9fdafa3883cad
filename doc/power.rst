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

The report of the second-pass layout (ECO database of the second back-end
pass, with its nominal and slow parasitics and the workload dumps of that
netlist) reads:

.. code-block:: text

    Power report of the second-pass layout, snap2 eco database

    Database   build/snap2/eco.odb
    Parasitics build/snap2/eco_nominal.spef (typical), build/snap2/eco_slow.spef (slow)
    Activity   build/checks_second_b/workload, scope sheetra_tb/dut
      cancel    cancellation pass, group A   4434526.6 to 4438259.8 ns (3.7 us), 99.9% of pins annotated
      cancel_b  cancellation pass, group B   4438793.1 to 4442526.3 ns (3.7 us), 99.9% of pins annotated
      idle      idle, host polling           29603.0 to 58853.0 ns (29.2 us), 99.9% of pins annotated
      capture   capture only                 110512.2 to 310512.2 ns (200.0 us), 99.9% of pins annotated
    Liberty    standard cells, pads and SRAMs at each corner:
      typical: sg13g2_stdcell_typ_1p20V_25C.lib, sg13g2_io_typ_1p2V_3p3V_25C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      slow: sg13g2_stdcell_slow_1p08V_125C.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

    Power in mW at the typical (1.20 V, 25 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        18.990     23.480     15.162     57.632     38.617      0.043     96.292
    cancel_b      18.884     23.534     15.036     57.455     38.621      0.043     96.118
    idle           1.608      0.506      0.011      2.125      0.003      0.043      2.171
    capture        1.954      0.712      0.033      2.699      0.008      0.043      2.750

    Power in mW at the slow (1.08 V, 125 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        15.341     20.172     12.413     47.926     31.737      0.037     79.700
    cancel_b      15.255     20.225     12.296     47.776     31.740      0.037     79.552
    idle           1.347      0.427      0.031      1.804      0.003      0.037      1.845
    capture        1.622      0.594      0.049      2.265      0.008      0.037      2.310

    Standard-cell power against the cancellation pass
    Window     typical, group A  typical, group B  slow, group A  slow, group B
    idle                 3.69%            3.70%            3.76%            3.78%
    capture              4.68%            4.70%            4.73%            4.74%

    Flops behind clock gates: 7027 of 7118, 98.72% (gated_flops)

    Supply current in mA (core VDD carries cells and SRAMs, I/O carries the pads)
    Window     core, typical 1.20 V  I/O, typical 3.3 V  core, slow 1.08 V  I/O, slow 3.0 V
    cancel                  80.21               0.013               73.76               0.012
    cancel_b                80.06               0.013               73.62               0.012
    idle                     1.77               0.013                1.67               0.012
    capture                  2.26               0.013                2.10               0.012

Against the specification's power targets, at the typical corner with group A
as full load:

.. list-table:: Second-pass layout, snap2 eco database
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle standard-cell power
     - at most 12% of full load
     - 3.69%
   * - Capture-only standard-cell power
     - at most 20% of full load
     - 4.68%
   * - Flops behind clock gates
     - at least 92%
     - 98.72%

The two halves of the pass differ by less than 0.3%, so either can stand for
full load. The slow corner gives 17% less power than the typical one, because
the lower supply outweighs the higher leakage at 125 C on this activity, so
the typical corner sets the supply budget.

Supply current
--------------

The board must supply about 80 mA on the core VDD at 1.20 V during a
cancellation pass, and under 2.3 mA between passes. Size the regulator for the
pass, whose two group halves last about 8 us together. The static IR check scales the pass power by 1.25, which
corresponds to 100 mA.

The pad Liberty ties its internal power partly to ``iovdd`` and partly to
``vdd``, and the analysis does not separate the two, so the whole pad figure is
charged to the I/O supply. The constraints set no board load on the outputs,
so the I/O figure leaves out the current that the 16 mA output pads spend on
the board's capacitance. With the 2 pF per output that sign-off assumes, the
first-pass pads drew 1.26 mW, or about 0.4 mA at 3.3 V.
