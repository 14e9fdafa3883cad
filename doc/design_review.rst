Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and
were given only the requirements and the plan. They worked concrete cases through
it and reported the faults they could show. A second review of the plan against
the requirements followed, from reading alone. The table keeps each fault that
held, the fix now in the specification, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``) and the project's own checks.

First review
------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - ``spi_cs_n`` released through a ``spi_sck`` synchronizer loses the first two bits of every frame, so every word is misframed
     - ``spi_cs_n`` resets the bit counter and frame state directly, and its release is timed as recovery to the first rising ``spi_sck``
     - bench ``spi``
   * - DR-2
     - high
     - a reset of one side of a word handshake makes a phantom word, and the core-reset command is decoded again in a loop
     - toggles, held words and synchronizers reset by ``rst_n`` only; a receiver drops pulses while its own domain is in reset
     - bench ``resets``
   * - DR-3
     - high
     - the results SRAM is never cleared, so random power-up bits and the previous fix's peaks survive as false peaks
     - CAPTURE clears all 512 entries, and the first pass of each PRN and bin overwrites its entry
     - bench ``results``, gate simulation from random SRAM contents
   * - DR-4
     - medium
     - a bank gate that passes only the MEN edges drops samples 0 to 15 and 8176 to 8191 of every pass and writes a stale word to address 0
     - the bank gate opens one edge before the first enabled SRAM edge and closes one edge after the last, and MEN keeps its exact window
     - bench ``edges``, check ``sram_enables``
   * - DR-5
     - medium
     - a SEARCH needs 35 or 36 bits, more than a 32-bit entry
     - job entries are 64 bits, 16 of them, with a 32-bit PRN mask
     - bench ``jobfull``
   * - DR-6
     - medium
     - one amplitude per millisecond leaves 19% of a target 250 Hz off centre, a 2-sample phase grid up to 54%, and a bit change spoils a whole millisecond
     - 16 segment amplitudes per burst, and a CANCEL carries its phase to the sample with lanes at 1-sample spacing
     - bench ``cancel``, model study of the residual power
   * - DR-7
     - medium
     - a CAPTURE with ``fe_clk`` missing never ends, so ``busy`` stays high and ``irq`` never comes
     - a watchdog in ``clk`` cycles ends the job, drops ``fe_en``, sets an error and raises ``irq``
     - bench ``watchdog``
   * - DR-8
     - high
     - with the results SRAM and sequencer in the centre column the datapath packs to about 72%
     - results SRAM and peak unit in the south band, sequencer in the north band
     - first placement's density map, ``check-floorplan``
   * - DR-9
     - high
     - an 80 um shared channel takes 752 pins and about 370 wires at its mouth against about 330 tracks
     - shared channels of about 160 um
     - first global route's overflow report
   * - DR-10
     - medium
     - the SRAM read margin is 0.81 ns, not 1.0 ns, with a scan flop's setup
     - budget of 0.81 ns split into wire, skew and OCV, plus the SRAM clock's lead
     - sign-off setup on every R1 endpoint, slow corner
   * - DR-11
     - medium
     - registers on the SRAM's own clock branch miss the SRAM input hold by up to 0.77 ns
     - SRAM clock pins lead the bank registers by 0.6 to 0.8 ns, delay cells where that falls short
     - sign-off hold at the slow and fast corners on every SRAM input
   * - DR-12
     - medium
     - a 1,040-cycle pass goal accepts a pass that misses the required 1,030
     - goal of at most 1,030 cycles a pass
     - sign-off goal ``bench_pass_cycles``
   * - DR-13
     - medium
     - an MBIST start during a pass raises BIST_EN with MEN high and turns the pass's writes into no-operations
     - MBIST refused while busy, and BIST_EN changes only with MEN and BIST_MEN low around it
     - bench ``refusals``
   * - DR-14
     - medium
     - a results entry read as two SPI words can be updated between them
     - a host read copies all 64 bits in one cycle after any update in progress
     - bench ``results``

Second review
-------------

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - the IR-drop window averages both SRAM groups over a whole cancellation pass, so each strip is analysed at half its real current
     - the power window is the group-A half of the CANCEL pass, and the drop is also computed for the group-B half
     - check ``ir_drop``, run for each group's window
   * - SR-2
     - high
     - a core reset that also clears the receiver's synchronizer sees the reset command's toggle as a new word when it leaves reset, so the reset repeats without end
     - synchronizers and edge detectors reset by ``rst_n`` only and clocked during the 16-cycle core reset
     - bench ``resets``
   * - SR-3
     - medium
     - the second-best peak is undefined; a satellite between two search phases fills both fields, and one at phase 0 is searched twice at ``LANES`` = 8
     - second-best is the highest power more than 4 samples from the best phase; a candidate within 4 samples may only replace the best
     - model self-test, bench ``jobs`` and ``workload``
   * - SR-4
     - high
     - the SPI domain's reset synchronizer cannot advance without ``spi_sck``, so the first two bits of the first frame are lost
     - the SPI domain is released directly by ``rst_n``, and a guard flop ignores a frame already under way at the release
     - bench ``resets``
   * - SR-5
     - medium
     - a job list can start while MBIST owns the SRAMs, and a results read meets the same conflict
     - MBIST raises ``busy``, so a START is refused, and a results read during MBIST is refused and flagged
     - bench ``refusals``

Later changes
-------------

The mixed samples no longer travel to every lane. The mixer bank forms the group
sums that all lanes share, which saves about 1,100 cells a lane but widens the
bus into the lanes from 224 to 288 bits (see the specification, Correlator
lanes). The change is exact and is covered by every bench run that compares
results with the model. It has not been through a review of its own yet.

The clock tree gained buffer chains ahead of the ``irq``, ``busy`` and ``fe_en``
registers and on the ``clk`` legs of the test clock muxes, which are now tapped
at the root, and the ``scan_out`` pins are gated by ``test_mode`` (see the
specification, Clock tree and Port timing). These changes went through the
clock and test review below.

Clock and test review
---------------------

The test clock muxes and their delay legs, the delay legs of the status
registers, the ``scan_out`` gating and chain order, the clock-net splitting and
the SRAM clock taps, and the constraints of the three modes were reviewed by
working cases on the routed database of the second back-end pass: each mode at
each corner with OpenSTA and the flow's libraries, and mode changes in an RTL
simulation of the clock and reset unit. The reviewer took no part in these
structures. Thirteen further cases came out clean, among them the mux legs
against the mean at every corner, hold across the muxed-domain boundary, the
former crossing paths at 8.333 ns, ``scan_out`` in every mode and shift through
the falling-edge head.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CR-1
     - medium
     - the clock-net split passed its load pins to ``get_pins`` as one list, in which names with brackets (``sweep_count\[2\]``) match nothing, so the loads stayed on their net: 483 ps of clock slew below ``sweep_count`` and two lane ``e7`` buffers with 16 loads, while the stage counted 61 buffers for 24 real ones
     - every pin is looked up on its own and a name that matches nothing stops the stage, and the tree nets are found by following the clock from the pads
     - sign-off ``clocks`` slew and ``electrical`` fanout, third back-end pass
   * - CR-2
     - medium
     - chains ordered by location began and ended in the canceller, whose registers clock 0.64 to 1.36 ns after the mean (``dither[29]`` and ``next_q[9]`` over the port-skew bar in func and capture)
     - chain ends are taken among the registers behind the usual number of clock gates
     - sign-off ``clocks`` port skew in every mode, third back-end pass
   * - CR-3
     - low
     - the falling-edge ``spi_miso`` register at the head of chain 1 adds a 2.3 mm scan hop, and its half-cycle path in capture had 0.62 ns of slack
     - none, the edge order needs it first and the path meets timing
     - sign-off capture setup
   * - CR-4
     - low
     - the delay legs of ``irq``, ``busy`` and ``fe_en`` serve no tester strobe and leave 13 other registers of their short branch about 1.4 ns before the mean
     - kept, because the specification clocks every register that launches at a pin at the mean arrival, and the legs still meet the 12 ns settling limit with over 3 ns to spare
     - sign-off ``timing`` on the status outputs and fast-corner hold
   * - CR-5
     - low
     - ``rst_n`` held at 1 by case analysis in test hides a removal miss of 1.09 ns at the fast corner if ``rst_n`` changes within 1.2 ns after a ``clk`` edge
     - the tester holds ``rst_n`` high through shift and capture and changes it only while ``clk`` is stopped (specification, Test mode, and the integration notes)
     - tester rule, no run
   * - CR-6
     - low
     - entering test mode with the clocks running cuts a 0.6 ns runt pulse on the front-end clock, and leaving it with ``rst_n`` high hands the core reset to scan-loaded synchronizer state
     - ``test_mode`` changes only with ``rst_n`` low and the clocks stopped, and ``rst_n`` stays low for the minimum reset length after it falls
     - tester rule; ``make test_mode_change`` follows it on the RTL and on the final netlist and passes 17 checks with no unknown output, and leaving test mode with ``rst_n`` high and the clock running fails 6 of them on the RTL. The runt pulse itself is not visible in a zero-delay simulation
   * - CR-7
     - low
     - ``fe_en`` reaches its pad 8.84 ns after the ``clk`` pad edge at the slow corner, after the 8.333 ns capture cycle, yet only ``scan_out`` and ``spi_miso`` were named as unstrobed in capture
     - the tester strobes ``irq``, ``busy`` and ``fe_en`` in shift cycles only (specification, Port timing)
     - tester rule, no run
   * - CR-8
     - low
     - the results SRAM's clock leads its input registers by 0.48 ns at the slow corner, below the specification's 0.6 to 0.8 ns, and every lead falls to 0.19 to 0.35 ns at the fast corner
     - none, SRAM input hold is met at every corner; the specification gives the measured range
     - sign-off fast-corner hold on every SRAM input, tree-stage figures ``sram_clock_lead_min_ns`` and ``sram_input_hold_ns``
   * - CR-9
     - low
     - the tree stage reported the last SRAM's clock mean as ``clock_mean_ns`` and 61 split buffers for 24
     - the SRAM figure has a name of its own and the split count comes from buffers actually inserted; the chain-tail comment in the scan stitch script is still wrong for a tail with a reset
     - tree-stage report, third back-end pass

Spare cell and decap review
---------------------------

The spare groups, the decap placement and the grid current-density check were
reviewed by working cases on the placed database of the first spare layout,
with the decap step run on a copy of it, against the requirements and the new
structure. The reviewer took no part in them. These cases came out clean: no
spare or tie lies in a macro halo or covers an SRAM pin, the nearest group to
each SRAM pin edge is 11 to 59 um from it, decap cells carry only Metal1 rails
that match the rail grid, so a TopMetal1 strap lands its Via1 stack on a rail
of its own net over a decap row as over any cell, a spare flop holds ``Q`` low
with no clock edge in every mode and shows only as an unclocked pin on a spare,
the scan chains keep 1,779 and 1,780 flops with the spares left out, every tie
net has at most eight loads, and the idle ratio with the decap leakage stays
near 3.9%.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - the placed decap (2.53 nF in the trial) gives a charge-balance droop of 130 mV, 10.8% of the supply, against the 5% allowance, and even every free row site as decap would give 6.8% (first reported as 6.6%, a slip in the arithmetic)
     - the measured count, capacitance and droop estimate stand in the power document (Decoupling capacitance), with the pessimism of the model stated; the droop over the allowance stays open, because no tool here can analyse the package and the grid together
     - power document, Placed layout table of the release 1.1 run; open item
   * - SR-2
     - medium
     - the west edge of the datapath column was taken from the results SRAM for the whole die height, so the west channel mouths of the group-A banks took the lower share of decap (29.8% of their free row against 77.1% on the east side)
     - the column is bounded by the strip SRAMs alone
     - decap figures by region of the release 1.1 run
   * - SR-3
     - medium
     - the anchor of ``spare_g83`` lay inside bank 2, because anchors came from global-placement positions, and legalization split the group 223 um apart across the bank, which the floorplan check passed
     - anchors and demand come only from cells clear of macros, halos and the keep-out, cells are laid in 15 um rows round the anchor, spares are fixed after placement, and the floorplan check fails a spare more than 25 um from its group centre or a centre in a halo
     - ``make check-floorplan`` (20.1 um on the release 1.1 placement) and its bad layout ``spread``
   * - SR-4
     - medium
     - at a pin-edge share of 1.0 the rows in front of the SRAM pins kept only 3% to 5% of their length free, where the ECO sizes drivers up and places load and clock buffers
     - the shares in the datapath column and at the pin edges are 0.75
     - ECO stage of the release 1.1 run
   * - SR-5
     - low
     - the power document told you to fill every free site with decap after detailed placement, while the flow places decap before detailed routing at shares
     - the document describes the shares and bases its estimate on the placed count
     - power document, Decoupling capacitance
   * - SR-6
     - low
     - the 150 um reach is a straight line to a group centre; measured as a Manhattan distance, 1,943 cells lie over 150 um from a group (worst 186 um)
     - the bound is stated as a straight line in the settings and the integration notes
     - ``make check-floorplan``
   * - SR-7
     - low
     - the 2% area bound is taken against every placed standard cell, spares and repair buffers included; against the floorplan's 798,138 um2 the share would be 2.16%
     - the denominator is stated in the settings and the integration notes
     - ``make check-floorplan``

Two concerns were reasoned about and not shown. The spare flops are not marked
dont_touch until the tree is built, because the tree builder stops on such a
flop, so repair during placement could in principle size them; all of them came
through as ``sg13g2_sdfrbpq_1``. ``gated_flops`` leaves the spares out by the
fixed prefix ``spare_`` rather than the settings' prefix.
