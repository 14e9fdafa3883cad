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

The report of the ECO database of the flow scripts of commit c066da5, with its
nominal and slow parasitics and the workload dumps of that netlist, reads:

.. code-block:: text

    Power report of the ECO database (flow scripts of commit c066da5)

    Database   build/flow/eco.odb
    Parasitics build/flow/eco_nominal.spef (typical), build/flow/eco_slow.spef (slow)
    Activity   build/checks_c/workload, scope sheetra_tb/dut
      cancel    cancellation pass, group A   4434526.6 to 4438259.8 ns (3.7 us), 100.0% of pins annotated
      cancel_b  cancellation pass, group B   4438793.1 to 4442526.3 ns (3.7 us), 100.0% of pins annotated
      idle      idle, host polling           29603.0 to 58853.0 ns (29.2 us), 100.0% of pins annotated
      capture   capture only                 110512.2 to 310512.2 ns (200.0 us), 100.0% of pins annotated
    Liberty    standard cells, pads and SRAMs at each corner:
      typical: sg13g2_stdcell_typ_1p20V_25C.lib, sg13g2_io_typ_1p2V_3p3V_25C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      slow: sg13g2_stdcell_slow_1p08V_125C.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib, RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

    Power in mW at the typical (1.20 V, 25 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        19.989     23.532     15.515     59.036     38.617      0.047     97.700
    cancel_b      19.939     23.571     15.379     58.889     38.621      0.047     97.556
    idle           1.733      0.506      0.012      2.251      0.003      0.047      2.301
    capture        2.086      0.712      0.035      2.832      0.008      0.047      2.887

    Power in mW at the slow (1.08 V, 125 C) corner
    Window     Clock tree  Registers      Logic  Std cells      SRAMs       Pads      Total
    cancel        16.139     20.223     12.718     49.080     31.737      0.041     80.858
    cancel_b      16.098     20.262     12.589     48.949     31.740      0.041     80.729
    idle           1.451      0.427      0.032      1.910      0.003      0.041      1.953
    capture        1.732      0.594      0.051      2.377      0.008      0.041      2.426

    Standard-cell power against the cancellation pass
    Window     typical, group A  typical, group B  slow, group A  slow, group B
    idle                 3.81%            3.82%            3.89%            3.90%
    capture              4.80%            4.81%            4.84%            4.86%

    Flops behind clock gates: 7027 of 7118, 98.72% (gated_flops)

    Supply current in mA (core VDD carries cells and SRAMs, I/O carries the pads)
    Window     core, typical 1.20 V  I/O, typical 3.3 V  core, slow 1.08 V  I/O, slow 3.0 V
    cancel                  81.38               0.014               74.83               0.014
    cancel_b                81.26               0.014               74.71               0.014
    idle                     1.88               0.014                1.77               0.014
    capture                  2.37               0.014                2.21               0.014

Against the specification's power targets, at the typical corner with group A
as full load:

.. list-table:: ECO database of commit c066da5
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle standard-cell power
     - at most 12% of full load
     - 3.81%
   * - Capture-only standard-cell power
     - at most 20% of full load
     - 4.80%
   * - Flops behind clock gates
     - at least 92%
     - 98.72%

The two halves of the pass differ by less than 0.4%, so either can stand for
full load. The slow corner gives 17% less power than the typical one, because
the lower supply outweighs the higher leakage at 125 C on this activity, so
the typical corner sets the supply budget.

Supply current
--------------

The board must supply about 81 mA on the core VDD at 1.20 V during a
cancellation pass, and under 2.4 mA between passes. Size the regulator for the
pass, whose two group halves last about 8 us together. The static IR check scales the pass power by 1.25, which
corresponds to 100 mA.

The pad Liberty ties its internal power partly to ``iovdd`` and partly to
``vdd``, and the analysis does not separate the two, so the whole pad figure is
charged to the I/O supply. The constraints put 2 pF on every output, but the
outputs (``spi_miso``, ``irq``, ``busy`` and ``fe_en``) switch rarely in these
windows, so the pads draw little. Sign-off's power check on the first-pass
layout gave 1.26 mW for the pads, or about 0.4 mA at 3.3 V.
