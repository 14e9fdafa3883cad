Sheetra-SBP specification
=========================

Sheetra-SBP is a snapshot GNSS baseband processor for battery-powered asset
trackers, built in IHP SG13G2 for a 120 MHz core clock. You enable the RF front
end, the chip records a 4 ms burst of 2-bit I/Q samples into its sample store,
and then it runs a job list that you loaded over SPI. A search pass correlates
the burst against one GPS C/A code at one Doppler bin and at one code phase per
correlator lane. A cancellation job measures a strong satellite, regenerates it
at its measured amplitude and phase, subtracts it from every stored sample and
writes the residual back, so that later search passes find weak satellites. The
chip raises ``irq`` when the list is done and then idles until the next fix.

The pins, registers, job words and the outcome of every conflicting request are
given in the interface specification. This document gives
the data flow, the exact arithmetic of every stage, the clocks and resets, and
the floorplan. The reference model implements the arithmetic below
bit for bit.

Units
-----

======================== ============= =====================================================
unit                     clock         function
======================== ============= =====================================================
``capture``              ``fe_clk``,   samples ``fe_i``/``fe_q``, maps them to 4-bit values,
                         ``clk``       packs four samples a word and hands words to ``clk``
``sample_store``         ``clk``       eight two-port 512x32 banks, pass address counter,
                                       bank enables and gates, R1, R2, W2 registers
``carrier_nco``          ``clk``       32-bit carrier phase and the 16 per-sample phases
``code_gen``             ``clk``       C/A generator, 4 chips a cycle, with a slewing
                                       second state for the next pass
``mixer_bank``           ``clk``       16 carrier wipe-off mixers and the shared
                                       group sums
``correlator_lane``      ``clk``       one code phase each (``LANES`` = 6), coherent sums
                                       per millisecond
``detector``             ``clk``       shared squarer and the non-coherent sum per lane
``peak_unit``            ``clk``       best and second-best peak per PRN and bin in the
                                       512x64 results SRAM
``canceller``            ``clk``       segment amplitudes, regeneration, dithered
                                       subtraction, W1
``sequencer``            ``clk``       job list, pass sweep, capture control, watchdog,
                                       ``busy``, ``irq``, ``fe_en``
``spi_slave``            ``spi_sck``   mode 0 shift registers and frame decode
``host_regs``            ``clk``       register file and SPI word handshakes
``mbist``                ``clk``       March C- test of all nine SRAMs
``clock_reset``          all           reset synchronizers, core reset, test-mode muxes
======================== ============= =====================================================

``pass_datapath`` groups the units that run a pass (store, NCO, code generator,
mixers, lanes, detector, peak unit and canceller). ``sheetra_core`` holds it and
the control units, and ``sheetra_chip`` adds the pad ring.

Sample format and store layout
------------------------------

Each front-end sample is two bits per rail, sign in bit 1 and magnitude in bit
0. Capture maps it to a 4-bit two's complement value.

========= ===== ===== ===== =====
``fe_*``  00    01    10    11
value     +1    +3    -1    -3
========= ===== ===== ===== =====

A stored sample is 8 bits, I in bits 3:0 and Q in bits 7:4. A store word holds
four samples, sample ``s mod 4`` in bits ``8*(s mod 4)+7`` to ``8*(s mod 4)``.
The store holds 16,384 samples. Banks 0 to 3 form group A (samples 0 to 8191),
banks 4 to 7 group B (8192 to 16383). Sample ``s`` lies in group ``s / 8192``,
bank ``(s mod 16) / 4`` of that group, address ``(s mod 8192) / 16``.

Capture writes word ``w`` (samples ``4w`` to ``4w+3``, ``w`` = 0 to 4095) into
group ``w / 2048``, bank ``w mod 4``, address ``(w mod 2048) / 4``.

The 4 ms burst is 16,368 samples (four code periods of 4,092). The last 16
samples of the store (16,368 to 16,383) are recorded but never correlated, and a
cancellation pass writes them back unchanged.

Passes
------

A pass reads the store in 1,024 cycles, cycle ``c`` = 0 to 1023 reading
address ``c mod 512`` of group ``c / 512`` from all four banks, so cycle ``c``
carries samples ``16c`` to ``16c+15``. Sample ``16c+k`` is called lane input
``k`` (``k`` = 0 to 15) of cycle ``c``.

There are three kinds of pass.

============ ==========================================================
kind         use
============ ==========================================================
SEARCH       lane ``l`` at code phase ``p + 2l``; results go to the peak unit
MEASURE      first pass of a CANCEL job; lane ``l`` at ``p + l``; the canceller
             accumulates lane 0 into 16 segment amplitudes
CANCEL       second pass of a CANCEL job; lanes as in MEASURE; the residual is
             written back and feeds the mixers
============ ==========================================================

All phases are taken modulo 4092. Passes run back to back: the next pass starts
its sweep in the cycle after the previous sweep ends, so a pass takes 1,024
cycles as long as the job list keeps the pass engine supplied. Setup of pass
``k+1`` (code slew, NCO offsets) runs during the sweep of pass ``k``.

Read pipeline and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stages are counted in ``clk`` edges from the read address register.

====== ==============================================================
edge   stage
====== ==============================================================
E0     read address register beside each bank (``A_ADDR``, ``A_MEN``)
E1     SRAM port A samples the address; data out about 6.65 ns later
E2     R1, one flop per data bit beside the bank, fed by ``A_DOUT`` alone
E3     R2 at the datapath, group select (A or B)
E4     W1 after subtraction, dither and saturation
E5     W2 beside the bank
E6     SRAM port B samples the write, at the read address of E0 five cycles
       earlier
====== ==============================================================

Ports A and B never address the same word in the same cycle. At the change from
group A to group B, port B still writes the last five words of group A while
port A reads group B. A bank's ``A_MEN`` is high only in the cycles that read
it, and ``B_MEN`` only in the cycles that write it (CANCEL write-back or
capture). The bank's clock gate opens one edge before its first enabled SRAM
edge and closes one edge after the last, so that E0 loads the first address and
R1 takes the last word. An SRAM edge with MEN low is a no-operation.

Carrier NCO
~~~~~~~~~~~

The carrier word ``f`` (32 bits, cycles per sample in units of 2^-32) of a pass
is ``CARRIER_BASE + bin * CARRIER_STEP`` modulo 2^32. The phase accumulator is
cleared at the start of every pass and advances by ``16 f`` each cycle:
``acc(c) = (c * 16 f) mod 2^32``. The per-sample offsets are computed once per
pass: ``off(k) = ((k * f) mod 2^32) >> 16``. The 16-bit phase of lane input
``k`` in cycle ``c`` is ``theta = ((acc(c) >> 16) + off(k)) mod 2^16``, and its
table index is ``i = theta >> 12``.

Mixer table and mixer
~~~~~~~~~~~~~~~~~~~~~

Entry ``i`` approximates ``3 exp(j (i + 0.5) 22.5 deg)`` with small integers.

=== == == === == ==
i   C  S  i   C  S
=== == == === == ==
0   3  1  8   -3 -1
1   2  2  9   -2 -2
2   2  2  10  -2 -2
3   1  3  11  -1 -3
4   -1 3  12  1  -3
5   -2 2  13  2  -2
6   -2 2  14  2  -2
7   -3 1  15  3  -1
=== == == === == ==

A mixer takes sample ``(I, Q)`` and the table entry ``(C, S)`` of its phase and
gives ``MI = I*C + Q*S`` and ``MQ = Q*C - I*S``, which is the sample times
``(C - jS)``. Both fit in 7 bits signed (magnitude at most 48). The mixers
always take W1, which equals R2 in SEARCH and MEASURE passes.

C/A code
~~~~~~~~

The code of PRN ``n`` (1 to 32) is the standard GPS C/A Gold code: G1 is
``1 + x^3 + x^10``, G2 is ``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``, both start
at all ones at chip 0, and chip ``m`` is G1's output XOR the XOR of G2's two
phase-selector taps for PRN ``n`` (PRN 1: taps 2 and 6; the table is the one of
IS-GPS-200, section 3.3.2.3). The replica of a lane at code phase ``P`` for
sample ``s`` is ``R(s) = +1`` where chip ``((s - P) mod 4092) / 4`` is 0 and
``-1`` where it is 1. A satellite at code phase ``p`` starts its chip 0 at
sample ``p`` (and at ``p + 4092 m``).

Correlator lanes
~~~~~~~~~~~~~~~~

Millisecond ``m`` (0 to 3) covers samples ``4092 m`` to ``4092 m + 4091``. Its
boundaries at samples 4092, 8184 and 12276 fall in cycles 255, 511 and 767 at
lane inputs 12, 8 and 4, always on a group of four lane inputs, and cycle 1023
is excluded. Lane ``l`` forms for each millisecond

``CI(l, m) = sum of R_l(s) * MI(s)`` and ``CQ(l, m) = sum of R_l(s) * MQ(s)``

over the 4,092 samples of the millisecond. Both fit in 19 bits signed.

Within a group of four lane inputs a lane's replica changes sign at most once,
at the input where its code phase modulo 4 falls. The mixer bank therefore forms
each group's total and its three split sums once for all lanes (a 288-bit bus),
and each lane selects, complements and adds the sums that its phase needs. A
negated group is added as its ones' complement, and the missing +1 of each is
made up by one constant per millisecond. Each lane registers the bus once at its
input.

Detector
~~~~~~~~

For each lane the detector forms ``N(l) = sum over m of CI^2 + CQ^2`` (39 bits
unsigned), and the power of the lane is ``POW(l) = min(N(l) >> 12, 2^20 - 1)``.

Peak unit
~~~~~~~~~

A results entry holds the best and the second-best peak of one PRN and Doppler
bin, at address ``(n - 1) * 16 + bin``.

========== ====================
bits       field
========== ====================
63:44      best power
43:32      best code phase
31:12      second power
11:0       second code phase
========== ====================

The second-best peak is the highest power more than 4 samples away from the best
phase. The distance of phases ``a`` and ``b`` is ``min(d, 4092 - d)`` with
``d = |a - b|``. After a SEARCH pass the peak unit merges the lanes' candidates
``(POW(l), P_l)`` in lane order, lane 0 first, into the entry, starting from the
entry as stored or, in the first pass of that PRN and bin within the job, from
all zeros. A candidate ``(x, q)`` against an entry ``(B, b, S, t)`` gives:

#. if the distance of ``q`` and ``b`` is at most 4: when ``x > B``, the best
   becomes ``(x, q)``, and the second is cleared to ``(0, 0)`` if the distance
   of ``t`` and ``q`` is at most 4; otherwise the candidate is dropped;
#. otherwise, when ``x > B``: the second becomes ``(B, b)`` and the best
   ``(x, q)``;
#. otherwise, when ``x > S``: the second becomes ``(x, q)``;
#. otherwise the candidate is dropped.

Ties drop the candidate, so the earlier phase stays. The rule is applied to one candidate at a
time, so when a run of rising candidates moves the best peak, a candidate that
was dropped for lying near the old best is not reconsidered as the second. A CAPTURE job clears all
512 entries to zero before its first sample is recorded.

Canceller
~~~~~~~~~

Segment ``g`` (0 to 15) is cycles ``64g`` to ``64g + 63``. In a MEASURE pass
the canceller sums lane 0's per-cycle correlation over each segment, excluding
cycle 1023:

``AI(g) = sum of R_0(s) * MI(s)``, ``AQ(g) = sum of R_0(s) * MQ(s)`` (17 bits
signed), and stores ``AI'(g) = AI(g) - (AI(g) >>> 3)`` and the same for Q.

In the CANCEL pass, for each sample ``s`` below 16,368 in segment ``g``, with
table entry ``(C, S)`` of its phase and lane 0's replica ``R_0(s)``:

| ``PI = R_0(s) * (AI' * C - AQ' * S)``
| ``PQ = R_0(s) * (AI' * S + AQ' * C)``
| ``YI = (PI + DI(s)) >>> 13``, ``YQ = (PQ + DQ(s)) >>> 13``
| ``I' = sat(I - YI)``, ``Q' = sat(Q - YQ)``

where ``>>>`` is an arithmetic shift (a floor) and ``sat`` clamps to -8 to 7.
The factor 7/8 in ``AI'`` and the shift of 13 together divide by about 1024 x 9,
the segment length times the mean squared table gain. ``DI`` and ``DQ`` are
dither values that spread the rounding of a regenerated value smaller than one
sample step. Samples 16,368 to 16,383 are written back unchanged.
The scale assumes the mean squared table gain of 9 over a segment. A carrier
that stays on one table entry for a whole segment (a carrier word near 0) sees a
squared gain of 8 or 10, so up to 11% too much or too little is subtracted
there.

Dither: a 32-bit register ``LFSR`` is loaded with ``0x1D872B41`` at the start of
every pass and steps once a cycle as
``LFSR = {LFSR[30:0], LFSR[31] ^ LFSR[21] ^ LFSR[1] ^ LFSR[0]}``. In cycle
``c`` (the register having stepped ``c`` times), ``DI`` of lane input ``k`` is
bits 12:0 of ``LFSR`` rotated right by ``2k``, and ``DQ`` the same rotated right
by ``2k + 1``.

The CANCEL pass's lanes correlate the residual, and lane 0's power of the
MEASURE and of the CANCEL pass are reported as ``CANCEL_POWER`` and
``CANCEL_RESIDUAL``.

Jobs
----

A job entry is 64 bits, laid out in the interface specification. A SEARCH
sweeps the PRNs of its mask in ascending order, for each PRN the bins from the
first in ascending order, and for each bin ``pass_count`` passes, pass ``k`` at
lane-0 phase ``(p + 2 k LANES) mod 4092``. A CANCEL job runs a MEASURE pass and
a CANCEL pass. A CAPTURE job enables the front end, waits the settle time in
``clk`` cycles, records 16,384 samples and drops ``fe_en``, and clears the
results during the settle time and while the first samples arrive. A job starts
only when every pass of the previous job has finished.

Clocks
------

============= ============ =====================================================
clock         period       registers
============= ============ =====================================================
``clk``       8.333 ns     everything but the two domains below
``fe_clk``    244.38 ns    front-end sampling flops, packer, word register
``spi_sck``   100 ns       SPI shift registers, bit counter, word registers,
                           ``spi_miso`` launch flop (falling edge)
============= ============ =====================================================

``fe_clk`` and ``spi_sck`` are asynchronous to ``clk``. ``fe_clk`` may run at any
rate up to ``clk / 8`` (word period of at least 32 ``clk`` cycles). Every
crossing is a toggle handshake with a two-flop synchronizer and held data.

============================ ========= ==========================================
crossing                     scheme    receiver
============================ ========= ==========================================
capture word (``fe_clk``)    toggle    ``capture`` on ``clk``
SPI write word               toggle    ``host_regs`` on ``clk``
SPI read request             toggle    ``host_regs`` on ``clk``
SPI read data                toggle    ``spi_slave`` on ``spi_sck``
``fe_clk`` domain reset      reset     ``capture`` on ``fe_clk``
``rst_n``                    reset     every ``clk`` register
============================ ========= ==========================================

Resets
------

``rst_n`` is asynchronous and resets every domain. The ``clk`` domain releases it
through a two-flop synchronizer. The SPI domain is released directly by
``rst_n``, and a guard flop that ``rst_n`` clears and ``spi_cs_n`` high sets
ignores any frame already in progress when ``rst_n`` rises. ``spi_cs_n`` high
resets the bit counter and frame state asynchronously. The ``fe_clk`` domain is
held in reset by the core outside the recording phase of a CAPTURE, and released
through a two-flop synchronizer on ``fe_clk``.

The host command CORE_RESET holds the ``clk`` domain in reset for 16 cycles. The
handshake toggles, their held words and the synchronizer flops in both directions
are reset by ``rst_n`` only, and keep running during a core reset, so a word that
arrives during a core reset is dropped and no phantom or repeated word appears
after it. The minimum lengths and what each domain does meanwhile are listed in
the interface specification.

Test mode
~~~~~~~~~

With ``test_mode`` high, clock muxes put the ``fe_clk`` and ``spi_sck`` registers
on ``clk``, the reset synchronizers and the ``spi_cs_n`` reset are bypassed by
``rst_n``, and every clock gate's test enable follows ``scan_en``. Four balanced
scan chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``, shift at 20 MHz and
capture at 120 MHz. Each ``scan_out`` pin shows the last flop of its chain while
``test_mode`` is high and stays low while it is low.

``test_mode`` changes only while ``rst_n`` is low and the clocks are stopped,
and ``rst_n`` stays low for at least the minimum reset length after
``test_mode`` falls. Entering test mode with the clocks running can cut a runt
pulse on the front-end clock, and leaving it with ``rst_n`` high hands the core
reset to whatever state the last scan pattern left in the synchronizers. In
shift and capture ``rst_n`` is held high, and it changes only while ``clk`` is
stopped, because the bypassed reset would miss removal by about 1 ns at the
fast corner if it moved within 1.2 ns after a ``clk`` edge.

Clock gating
------------

Clocks are gated in two levels with wrapped ``sg13g2_slgcp_1`` cells. A unit gate
near the root stops each unit (capture, NCO and mixers, each lane, detector, peak
unit, canceller, each store bank, MBIST, job list) when it has nothing to do, and
register-group gates below it stop each job entry, configuration register group,
accumulator and pipeline stage that has no load. Each bank's SRAM clock pins are
taken from the bank gate ahead of the leaf buffers of the bank's registers, so
the SRAM clock arrives earlier than its address registers' clock, which serves
both the read into R1 and the SRAM's input hold.

MBIST
-----

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
over all nine SRAMs in parallel through their BIST pins, with solid patterns
(all zeros, all ones). Store banks are written through port B and read through
port A. The results SRAM is written and read through its one port. MBIST changes
``BIST_EN`` only with ``MEN`` and ``BIST_MEN`` low for a cycle before and after,
and it raises ``busy`` while it runs.

SRAM simulation models
~~~~~~~~~~~~~~~~~~~~~~

The testbench and the sign-off command's netlist simulation use the project's
own models of the two SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``). The project's netlist checks (scan shift,
reset state and the netlist workload) compile the behavioural models of the
PDK. Both sets select the BIST pins while ``BIST_EN`` is high, merge a write
under the bit mask, return the merged word on a write-through, and hold
``DOUT`` between reads. A read of a word that the other port writes at the same
edge returns the old word in both. The project's models add a stuck bit, which
the testbench places through the ``memory_faults`` package for the MBIST fault
run.

Every testbench run except the MBIST fault run was repeated on the PDK's
models, and each gave the same log and the same sequence of SRAM reads and
writes as on the project's models (run record "Testbench runs on the PDK SRAM
models"). That run used the functional view of the PDK models under Verilator.

The table lists what the project's models leave out against the PDK's, and
the rules of the datasheet that neither set checks. A passing simulation is no
evidence for any of them.

==================== ========================================= ======================================
item                 PDK model                                 project's model
==================== ========================================= ======================================
timing view          selected when ``FUNCTIONAL`` is not       none (zero delay, no specify block)
                     defined, with ``$setuphold`` of 1.0 on
                     ``MEN``, ``REN``, ``WEN``, ``ADDR``,
                     ``DIN`` and ``BM`` of every port and
                     BIST port, ``$width`` on each clock and
                     a clock-to-``DOUT`` delay of 1.0
clock to ``DOUT``    1.0 in the timing view (the datasheet     0
                     gives 6.62 ns for the two-port and
                     6.48 ns for the single-port macro at
                     the slow corner)
``A_DLY``, ``B_DLY`` port present but not used (the datasheet  port present but not used
                     requires it tied to 1)
``BIST_EN`` change   not checked (the datasheet allows no      not checked
                     access in the cycle before and after)
power pins           none (``VDD``, ``VSS`` and ``VDDARRAY``   none
                     exist only in the LEF and the datasheet)
unknown values       array and ``DOUT`` start unknown, an      same as the PDK model
                     unknown ``MEN``, ``WEN`` or ``REN`` is
                     no access, and an unknown write address
                     writes nothing
port collision       not handled (the datasheet gives the      not handled
                     macro no conflict handling), and two
                     writes to one word at one edge leave
                     the word of whichever port the
                     simulator runs last
fault injection      ``P_FORCE_ERROR`` parameters in the       stuck bit from ``memory_faults``
                     two-port model, never used
==================== ========================================= ======================================

Note the following about these items:

* The timing checks run in neither simulator of the flow. Verilator ignores
  specify blocks, and Icarus Verilog turns the delayed signals of
  ``$setuphold`` into copies and does not check them. The notifier of the PDK
  model is not connected to the array, so even a simulator that checks would
  only print a message and not corrupt the word. SRAM setup, hold and pulse
  width are therefore covered by static timing alone.
* The PDK model files carry no ``timescale``, so the delays of the timing view
  take the time unit in force when they are compiled.
* The MBIST controller keeps every ``MEN`` low for a cycle before and after it
  changes ``BIST_EN``, as the MBIST section states. No model checks that
  rule.
* Ports A and B never address the same word in the same cycle, as the read
  pipeline section states. A collision would pass unnoticed in both models, and
  the datasheet does not say what the macro does then.

Unit interfaces
---------------

The units meet in ``sheetra_core`` through the signals below. A pulse is high for
one ``clk`` cycle. Everything is on ``clk`` unless the table says otherwise.

Resets and clocks (``clock_reset``):

==================== ====================================================================
signal               meaning
==================== ====================================================================
``core_rst_n``       ``clk`` domain reset, asserted asynchronously by ``rst_n`` and for 16
                     cycles after ``core_reset_req``, released synchronously; ``rst_n`` in
                     test mode
``hs_rst_n``         ``rst_n`` through the ``clk`` reset synchronizer alone; resets the
                     handshake toggles, held words, synchronizers and edge detectors
``spi_rst_n``        ``rst_n`` unsynchronized, for the SPI domain
``fe_rst_n``         ``fe_clk`` domain reset: low unless ``capture_run`` is high, released
                     through two ``fe_clk`` flops; ``rst_n`` in test mode
``fe_clk_int``,      ``fe_clk`` and ``spi_sck``, or ``clk`` in test mode
``spi_clk_int``
``core_reset_req``   pulse from ``host_regs``: start a core reset
``capture_run``      level from ``sequencer``: the recording phase of a CAPTURE
==================== ====================================================================

Host link (``spi_slave`` to ``host_regs``). The SPI side's toggles and held words
change on ``spi_clk_int`` and are stable for at least 31 SPI periods after each
toggle. The ``clk`` side answers a read by loading ``rd_data`` and then flipping
``rd_ack_toggle``, within 10 cycles.

==================== ====================================================================
``wr_toggle``        flips when a write word is complete; ``wr_addr`` and ``wr_data``
                     hold it
``rd_req_toggle``    flips to request register ``rd_addr``
``rd_ack_toggle``    equals ``rd_req_toggle`` once ``rd_data`` holds the answer
==================== ====================================================================

Register file to the rest:

==================== ====================================================================
``cmd_start``        pulse, START accepted (not busy)
``cmd_abort``        pulse, ABORT
``cmd_mbist_start``  pulse, MBIST_START accepted (not busy)
``job_wr_*``         one job word write: index, high or low half, data; accepted only
                     while not busy
``job_rd_*``         combinational read port of the job list
``list_busy``        the job list runs
``job_index``,       STATUS fields from ``sequencer``
``pass_count``
``ev_*``             pulses that set the sticky STATUS flags; ``ev_done`` comes with or
                     after the error pulse of the same ending
``res_req``,         pulse and entry address: copy a results entry; ``res_ack`` pulses
``res_addr``         with ``res_data`` valid and held until the next copy
``cancel_power``,    lane 0 powers of the last MEASURE and CANCEL pass, held
``cancel_residual``
==================== ====================================================================

Sequencer to pass datapath. A pass is offered by holding ``pass_req`` high with
its parameters. ``pass_accept`` pulses when the datapath has taken them. The
datapath takes the next pass as soon as the current one has started its sweep,
so the sequencer computes each pass's parameters while the previous one runs.
``pass_done`` pulses once for each accepted pass, in order, when its results are
written (SEARCH), its amplitudes and power are stored (MEASURE) or its
write-back and power are complete (CANCEL). ``datapath_idle`` is high when no
accepted pass is unfinished.

==================== ====================================================================
``pass_kind``        0 SEARCH, 1 MEASURE, 2 CANCEL
``pass_prn``         PRN minus one
``pass_freq``        carrier word of the pass
``pass_phase``       lane 0 code phase, 0 to 4091
``pass_entry``       results address, ``pass_prn * 16 + bin``
``pass_first``       first pass of this PRN and bin in the job: merge from zero
==================== ====================================================================

Capture to store. ``cap_wr_valid`` pulses with word ``cap_wr_index`` (0 to 4095)
in ``cap_wr_data``, which the store writes through port B two cycles later.
``cap_word`` pulses with every word for the watchdog, and ``cap_done`` pulses
after word 4095. ``clear_start`` pulses at the start of a CAPTURE and
``clear_busy`` is high while the peak unit clears the 512 entries.

Memory test to datapath. The datapath passes the BIST signals to the SRAM pins
without a register. ``bist_en`` drives every ``*_BIST_EN`` pin and
``bist_clock_on`` opens every SRAM and bank clock gate. ``bist_store_wr`` writes
``bist_wdata`` through port B of all eight banks at ``bist_addr``, and
``bist_store_rd`` reads port A. ``bist_res_wr`` and ``bist_res_rd`` do the same
on the results SRAM with the pattern ``{bist_wdata, bist_wdata}``. Read data
appear on ``bist_store_rdata`` (bank ``b`` in bits ``32b+31`` to ``32b``, taken
from R1) and ``bist_res_rdata`` two cycles after the cycle in which the read
signal is high.

Floorplan
---------

The die is near-square, with the 64-slot pad ring, bond pads and the seal ring
outside the core. The core is sized for 53% utilization, counted as standard-cell
area plus macro area over the core area less the keep-out. With the plan's
estimate of 0.66 mm2 of standard cells and 1.355 mm2 of SRAM (eight strips of
685.49 x 219.77 um and the results SRAM of 784.48 x 191.34 um), the core less
the 0.09 mm2 keep-out is 2.015 / 0.53 = 3.80 mm2, so the core is about
1.97 x 1.97 mm. The pad cells are 180 um deep, so the die is about 2.7 mm on a
side. The synthesized netlist at RTL freeze, with its scan flops and tie cells,
needed 2,805 um at 53%, and the die is fixed at 2,805 x 2,805 um from then on.
The core fills the die inside the pad ring, and its utilization must stay within
one point of 53%. The figures of the placed design are in the run records.

Each side holds 16 slots at a pitch of (2,805 - 640) / 16 = 135.3125 um, counted
from 320 um (70 um of seal ring room, the 70 um bond pad and the 180 um pad cell)
from each corner, west and east sides from south to north and south and north
sides from west to east. The 80 um pad cell of slot k starts at
320 + k x 135.3125 + 27.65625 um, rounded up to the 1 um I/O site, and its bond
pad is centred on it, 105 um in from the die edge. The pinout document lists
every slot.

============================ =========================================================
region                       content
============================ =========================================================
west core edge               group A, banks 0 to 3, as two pairs of strips
east core edge               group B, banks 4 to 7, as two pairs of strips
centre column (about 520 um) R2 and group select at the channel mouths, NCO, code
                             generator, mixers at mid-height, lanes above and below,
                             canceller and detector beside the R2 and W1 stage
south band                   results SRAM below group A (pins facing north), peak unit,
                             MBIST
north band                   sequencer and job list
west edge, near the pads     capture
east edge, near the pads     SPI slave and register file
northeast corner             300 x 300 um keep-out (placement and Metal1 to Metal5)
============================ =========================================================

In each pair the upper strip is mirrored to face down and the lower faces up, so
both pin edges open onto a shared channel of about 160 um. A pair of 752 Metal2
pins with about 370 wires at the channel mouth needs about that width, because an
80 um channel gives only about 330 horizontal tracks. A stack is then
2 x (2 x 220 + 160) = 1,200 um tall plus the gap between its pairs, and centred
in a 1.97 mm core it spans about 385 to 1,585 um, so the east stack stays about
85 um clear of the keep-out. Strips are never turned by 90 degrees.

Power grid
~~~~~~~~~~

The grid is fed only from the six core VDD and VSS pad pairs, through a core
ring on TopMetal1 and TopMetal2, TopMetal1 and TopMetal2 straps over the core,
Metal1 follow-pin rails and Metal5 straps across each strip's Metal4 supply pins
(VDD!, VDDARRAY!, VSS!). A row that ends at a macro halo or at the keep-out
more than 20 um from a strap of either net gets an extra TopMetal1 strap of that
net just inside the row, so that no rail runs to a dead end much longer than
half the 60 um strap pitch. Signals route on Metal1 to Metal5 only. TopMetal2 lines
wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um.

The heaviest load is a cancellation pass, in which one group's four banks are
read and written every cycle while the mixers, canceller and lanes all run. The
drop is limited to 2% per rail at 1.25 times that power. Static drop is linear in
current, so the limit is 1.6% at the pass's own power. The pass is analysed over
the half in which group A is read and written (the power window of the
workload) and again over the half for group B, because an average over the whole
pass would give each strip only half its real current.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge. Unit clock gates sit near the root and
register-group gates below them. Each bank's SRAM clock pins are taken from the
bank gate ahead of the leaf buffers of the bank's registers, so that the SRAM
clock leads its address, enable and write-data registers by about 0.5 to 0.8 ns
at the slow corner and 0.2 to 0.35 ns at the fast one. That lead gives the read path into R1 its margin and covers
the SRAM's input hold of 0.9 to 1.0 ns, with delay cells in the channel where it
falls short.

Registers that launch or capture at a pin are clocked at the mean register
arrival of their clock, because the board budgets are met from the pad edge and
the tester skews every pin alike. The ungated registers behind ``irq``, ``busy``
and ``fe_en`` sit on the short branch of the tree, so a chain of buffers ahead of
each clock pin brings it to the mean. The ``clk`` input of each test clock mux is
tapped at the root and delayed in the same way, which puts the ``fe_clk`` and
``spi_sck`` registers at the mean of ``clk`` in scan shift and capture. The
falling-edge ``spi_miso`` register sees the ``clk`` pad's falling delay, which
is about 1 ns longer than the rising one with the board's 1 ns edge. Its
inverter is therefore fed from the top buffer of its gated branch, and the
``spi_sck`` mux leg is delayed so that the rising registers and the
falling-edge register lie on either side of the mean. The scan chains begin and
end on registers behind the usual number of clock gates, because chain ends are
port registers too. A tree net with more than 8 loads, or with a register over
300 um from its driver, is split into groups of at most 8 loads within 300 um,
each behind its own buffer. The tree nets are found by following the clock from
the pads through buffers, inverters, clock gates and the test muxes.

Port timing
~~~~~~~~~~~

Every port budget counts from the clock edge at the pad. Inputs are captured 2
to 3.5 ns after that edge at the slow corner, so input hold is met by delay on the
input paths. In scan shift and capture the tester holds ``rst_n`` high, and reset
paths are timed only in normal operation. The tester strobes ``scan_out``,
``spi_miso``, ``irq``, ``busy`` and ``fe_en`` only in shift, because ``fe_en``
settles about 8.8 ns after the pad edge at the slow corner, after the 8.333 ns
capture cycle. ``scan_out`` is the last flop of its chain gated by
``test_mode``, so it stays low in normal operation.

Timing budgets
~~~~~~~~~~~~~~

========================= ===========================================================
budget                    figure
========================= ===========================================================
SRAM read, slow corner    8.333 - 0.25 uncertainty - 6.97 access with derate - 0.30
                          scan-flop setup = 0.81 ns, of which 0.2 ns for the A_DOUT
                          wire and 0.1 ns for skew and OCV below the bank gate, plus
                          the SRAM clock's lead
SRAM input hold           0.9 to 1.0 ns at the slow corner, met by the clock lead or
                          by delay cells
read to write-back        5 cycles (limit 6)
pass length               1,024 reads, passes overlapped, at most 1,030 cycles a pass
placed slack              within 5% of the period (0.42 ns) at the slow corner with
                          scan, clock gates, OCV and uncertainty
========================= ===========================================================

RTL freeze
----------

The RTL is frozen at commit 4134c7d. The misses of the first full sign-off pass
were answered in the constraints, the flow and the testbench, so no RTL change
followed them. A later RTL change must give its reason (a report, a
review finding or a failing test) in its commit message, and the sign-off
coverage check runs in the landing checks from the freeze on.
