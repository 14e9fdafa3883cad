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
     - the measured count, capacitance and droop estimate stand in the power document (Decoupling capacitance), with the pessimism of the model stated. In release 1.2 an ngspice transient of a lumped model of package, grid and die replaced the charge-balance estimate: 7.35% at the step with an assumed 2.0 nH a core pad, and 5% at 1.16 nH, which the integration notes now set as the package bound. On release 1.3's final database the same check gives 7.75% and 1.14 nH. The droop at the assumed package stays open
     - own check ``supply_droop`` in ``make signoff`` (listed open with its figure), and its bad input ``bad_supply_droop``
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

Release 1.2 review
------------------

The metal-only change of release 1.2 (interface document, Interrupt and ID
register, and the integration notes, Release 1.2 on the spares) was reviewed on
a development build of the ECO database made by the flow's own scripts, against
the release 1.1 ECO database. The review took no part in the change. Each mode
was timed at the slow and fast corners with OpenSTA, the flow's libraries and
each database's own extraction. The patched RTL was run in the testbench and in
a short simulation of the host register file, and the new register-input cones
of the netlist were compared with those of release 1.1 by evaluating 40,000
random input vectors (0 mismatches on ``irq``, ``rd_data[8]`` and
``rd_data[9]``). The 20 changed nets each extract as one connected network.
The bench runs ``results`` and ``resets`` pass on the patched RTL.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - high
     - the bench still expects ``irq`` to stay low on a refusal. On the patched RTL ``refusals`` fails at 1,384,331.6 ns ("busy still high after 64 clk cycles for the interrupted list") and ``mbist_fault`` at 52,850.1 ns ("for MBIST with a stuck store bit"), because ``wait_irq`` now returns at the refusal flag instead of DONE or MBIST_DONE. Two later checks in those runs also expect ``irq`` low while ERR_LIST_WRITE, ERR_MBIST_START or ERR_RESULT_READ is set. The patch changes only the ID word in the bench and adds no bench run, so the new ``irq`` edges are tested nowhere
     - the bench patch waits for ``busy`` low instead of ``irq`` in the five places that assumed ``irq`` meant DONE, expects ``irq`` high while a refusal flag is set, and adds the release 1.2 tests to the ``refusals`` run (each refusal's rise and fall at the stated edges over eight clock phases in a list and four in MBIST, ``irq`` held through partial W1C writes, the nearest W1C cases, CORE_RESET and the ID word), since the bench already holds the 12 runs that sign-off allows
     - sign-off bench check of the release 1.2 configuration (17 of 17 items), and each new test seen to fail on the release 1.1 RTL with the same bench
   * - ECO-2
     - medium
     - capture-mode setup falls from 0.101 to 0.039 ns at the slow corner, at ``rd_data[5]``, which is not a changed endpoint. Its D net ``_32644_`` rises from 9.0 to 12.5 fF in the slow extraction, most likely from coupling to a new Metal2 or Metal3 wire alongside, and the path loses 64 ps. The ECO stage reads only the functional constraints and reports only the three changed register inputs, so the loss shows in none of its figures (functional WNS stays at 0.101 ns)
     - the ECO stage lists the nets of every path within 0.3 ns of failing in each mode on the release 1.1 database and keeps new wires one more spacing away from them, and the own check ``eco_timing`` times every mode on the ECO database against the flow's bars. Capture setup then reads 0.094 ns against release 1.1's 0.101 ns
     - own check ``eco_timing`` in ``make signoff``, and the sign-off slack check of the release 1.2 configuration
   * - ECO-3
     - low
     - the unused flops ``spare_g3_sdfrbpq_1_0``, ``spare_g15_sdfrbpq_1_0`` and ``spare_g54_sdfrbpq_1_0`` stay held in reset with ``CLK`` and ``RESET_B`` on ``spare_gN_tie_2`` and ``D``, ``SCD`` and ``SCE`` on ``spare_gN_tie_3``. ``Q`` is unconnected, so each flop is in no chain, on no clock net, fixed, and still marked dont_touch, and it disturbs nothing. But ``spare_gN_tie_2`` now also feeds the used mux's ``A1``, and the edit cleared dont_touch on five tie nets (``spare_g3_tie_0``, ``spare_g3_tie_1``, ``spare_g3_tie_2``, ``spare_g15_tie_2``, ``spare_g54_tie_2``) without setting it again. The integration notes still say that every tie net is marked, and a later repair could buffer or split the tie that holds a flop's reset
     - the edit marks every tie net it touched and every used spare dont_touch again once the pins have moved
     - database query in this review. No flow check covers the marks
   * - ECO-4
     - low
     - a refusal and a W1C of the same flag cannot meet in one cycle. Each comes from the strobe of one SPI word, at address 0x02 for the W1C and at 0x01, 0x06 or 0x10 to 0x2F for a refusal, and words arrive at least 32 ``spi_sck`` periods apart. The interface document (Interrupt) still gives an outcome for that case. Simulated cycle by cycle, a refused START sets ERR_START on the edge after its strobe and ``irq`` rises one edge later, and a W1C clears the flag on the edge after its strobe with ``irq`` falling one edge later, as the Interrupt table states. The nearest real case, a refused CONTROL word followed by a W1C of STATUS in the same frame, gives an ``irq`` pulse of about 32 ``spi_sck`` periods
     - the interface document (Interrupt) now says that the case cannot come from the SPI link and gives the nearest case
     - simulation of the patched host register file in this review, and the bench's nearest cases (a repeated refusal while its flag is set, a W1C followed by a refusal). The refusal followed by a W1C in the same frame is not run
   * - ECO-5
     - low
     - the integration notes (Release 1.2 on the spares) name the irq term's net among four branch nets with wires on Metal4 or Metal5. That net (``net24582``) lies on Metal1 to Metal3 and is one of the eight nets routed again whole. Only three branch nets reach Metal4 (``net10943`` on Metal4, ``status_flags[4]`` and ``status_flags[7]`` on Metal4 and Metal5)
     - the sentence is corrected
     - database query of both releases in this review
   * - ECO-6
     - low
     - ``irq`` port register after the D change: ``irq`` settles 7.849 ns after the ``clk`` pad edge at the slow corner (4.151 ns under the 12 ns bound) and 3.192 ns at the fast one, the same in both releases and all three modes. Its clock arrives 0.021, 0.029 and 0.026 ns before the mean register arrival in func, shift and capture at the slow corner, unchanged to 0.1 ps, and ``busy`` moves by 0.9 ps. The new mux sits on the worst path into ``irq`` D, from ``core_rst_q``, whose setup falls from 2.225 to 1.807 ns
     - none needed, because the register's output net and the clock tree are those of release 1.1 and every figure meets
     - timing of both databases in every mode at both corners in this review. The mean is taken over the 7,118 rising ``clk`` registers and is not the sign-off figure
   * - ECO-7
     - low
     - hold on the new short paths at the fast corner: ``status_flags[3]``, ``[4]``, ``[5]`` and ``[7]`` reach ``irq`` D with 0.188, 0.241, 0.170 and 0.269 ns of slack (release 1.1's worst at that pin was 0.182 ns), in every mode. The 0.17 ns is left only because the term passes the delay cell ``hold24584`` (0.252 ns of the path), since the ``irq`` register is clocked 0.55 ns after the flags. The read-address paths through the mux selects have no hold check in func (a bounded crossing), and in shift and capture they hold with 0.902 ns (``rd_data[8]``) and 0.783 ns (``rd_data[9]``)
     - none needed. A later change to the ``irq`` term must keep it behind that delay cell
     - timing of both databases in this review, and the ECO stage's changed-path report (0.170 ns)
   * - ECO-8
     - low
     - ID read crossing into the SPI domain: the cones of ``rd_data[8]`` and ``rd_data[9]`` gain no source but a tie low, and both mux selects come from address-0x00 decode nets that already fed the read mux (``net10943`` and ``_32724_``), so the read word is still held behind ``rd_ack_toggle`` and its address behind ``rd_req_toggle``. Under the 12 ns crossing bound the worst path into ``rd_data[8]`` falls from 5.178 to 5.062 ns of slack, the mux selects have 7.462 and 7.888 ns, and capture setup into ``rd_data[8]`` falls from 0.382 to 0.266 ns. The netlist gives bit 8 = 0 and bit 9 = ``core_rst_n`` at address 0x00, and the old value elsewhere
     - none needed
     - cone evaluation of both netlists and timing of both databases in this review. The sign-off crossing check was not run
   * - ECO-9
     - low
     - core reset during a refusal: the four refusal flags, DONE, MBIST_DONE and ``irq`` are all reset by ``core_rst_n`` from one driver. Simulated, ERR_START and ``irq`` fall within the cycle in which the reset is asserted, ``irq`` stays low through the release because every input of the new term is a flag held at 0, a word that arrives during the reset sets no flag, and a word taken in the first cycle after the release sets its flag and raises ``irq`` one edge later
     - none needed. The new term cannot glitch at the release or hold ``irq`` high, because its inputs are constant through the reset
     - simulation of the patched host register file in this review, and bench ``resets`` on the patched RTL (passing)

The review did not run sign-off, an equivalence check, a netlist simulation,
DRC or LVS on the development database. The router reported no markers in its
scratch view, but no DRC ran on the database after the routes were copied
back, where the old wires return inside the windows cut round each branch's
anchor pin. The bench runs other than ``refusals``, ``mbist_fault``,
``results`` and ``resets``, and the test-mode check, were not run on the
patched RTL.
