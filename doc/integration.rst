Integration notes
=================

Sheetra-SBP is a snapshot GNSS baseband processor in IHP SG13G2. It records a
4 ms burst of 2-bit I/Q samples from an RF front end, searches it for GPS
satellites with a 120 MHz core, removes the strong ones and searches again, and
reports to a host over a mode 0 SPI link. It is delivered as a complete chip:
the pad ring, seal ring and fill are part of the GDS, and the 64 pad slots of
the ring sit at the bond positions of the previous tracker's 64-pin package.
The pinout document gives the die size, the slot of every pad and its bond pad
centre. These notes are for the package and board teams and for anyone who
builds the views again. The chip is not yet signed off, and the open items are
listed at the end.

Supplies
--------

The core runs from a 1.2 V supply on six VDD and six VSS pads, and the I/O ring
from 3.3 V on one IOVDD and IOVSS pair per side. The timing corners of the flow
take the core at 1.08 V (slow, 125 C) and 1.32 V (fast, -40 C), and the I/O ring
at 3.0 V and 3.6 V in the same corners.

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - pads
     - slots
   * - VDD (core)
     - 1.2 V
     - 6
     - west 2 and 12, east 2 and 12, south 11, north 4
   * - VSS (core)
     - 0 V
     - 6
     - west 3 and 13, east 3 and 13, south 12, north 5
   * - IOVDD
     - 3.3 V
     - 4
     - west 7, east 7, south 5, north 7
   * - IOVSS
     - 0 V
     - 4
     - west 8, east 8, south 6, north 8

Slots are counted as in the pinout document (Slot positions), which also gives
the bond pad centre of each pad. The core ring on TopMetal1 and TopMetal2 is
joined only to the twelve core supply pads. The signal pads and the fillers of
the 20 unused slots carry the supplies along the ring by abutment and feed
nothing into the core grid. Only the six core pairs feed the core grid, so
every core supply pad must be bonded. The static IR and current-density checks
assume all six pairs. Each side has its own I/O supply pair beside its signal
pads. The unused slots have no bond pad.

Supply current
~~~~~~~~~~~~~~

The figures below are those of the power report of the ECO database of
release 1.1 (power document, Results, with its typical and slow parasitics and
the workload testbench simulated on that netlist).

.. list-table:: Supply current in mA, ECO database of release 1.1
   :header-rows: 1

   * - window
     - core VDD, 1.20 V, typical
     - core VDD, 1.08 V, slow
     - I/O, typical
   * - cancellation pass, group A
     - 81.53
     - 74.98
     - 0.014
   * - cancellation pass, group B
     - 81.40
     - 74.85
     - 0.014
   * - idle, host polling
     - 1.92
     - 1.82
     - 0.014
   * - capture only
     - 2.41
     - 2.25
     - 0.014

The board must supply about 82 mA on the core VDD at 1.20 V during a
cancellation pass, the heaviest load of the chip, and under 2.5 mA between
passes. Size the regulator for the pass, whose two group halves last about
8 us together. The typical corner sets the budget, because the slow corner
draws less. The static IR check scales the pass power by 1.25, which
corresponds to 102 mA (same report).

The I/O figure leaves out the current that the 16 mA output pads spend on the
board's capacitance. With 2 pF on each output, the pads of the first-pass
layout drew 1.26 mW, or about 0.4 mA at 3.3 V (power document, Supply
current). The transient of the core supply at the start of a pass, and the
package that it needs, are given in the next section.

Package and board
~~~~~~~~~~~~~~~~~

The dynamic droop of the core supply is set mostly by the package, whose
leads and bond wires resonate with the capacitance of the die close to the
120 MHz clock. The power document (Decoupling capacitance, Supply droop)
estimates it with a lumped model of package, grid and die, and the limits
below follow from that model. With the figures of a typical wire-bonded QFN
(2.0 nH and 80 mOhm a pin) the droop is 7.75% of the supply against the 5%
allowance, so the package must do better than that.

.. list-table:: Package and board requirements of the core supply
   :header-rows: 1

   * - item
     - requirement
     - note
   * - inductance of each core VDD and VSS pad, lead and bond wire together
     - at most 1.1 nH
     - the droop reaches 5% at 1.14 nH (final database of release 1.3; 1.16 nH on release 1.1's)
   * - loop inductance of each core VDD and VSS pair, mutual inductance
       included
     - at most 2.2 nH
     - the same bound, for package models that give a figure a pair
   * - resistance of each core pad, lead and bond wire together
     - at most 80 mOhm
     - as in the model
   * - leads
     - one lead of its own for each of the twelve core supply pads
     - the model has no shared lead and no VSS through a die paddle
   * - board at the core supply pins
     - within the regulator tolerance of 3% (36 mV) while the core current
       steps from 1.9 mA to 82 mA in one cycle
     - the model holds the pins at 1.20 V, so the board's decoupling must sit
       next to the core supply pins

Within each cycle of a pass the core current peaks at about 271 mA, 1.2 ns
after the ``clk`` edge at the pad, against its 82 mA average (power document,
Supply droop).

Power-up and reset
------------------

Neither the specification nor the pinout document gives an order for the core
and I/O supplies, and the design assumes none. The chip has no power-on reset.
Every register takes its state from ``rst_n``, which asserts asynchronously in
every domain, so whatever the logic does while one supply is up and the other
is not is cleared when ``rst_n`` is released after both are up. The kit's I/O
cell documentation was not read for a sequencing rule of the pad cells
themselves.

Hold ``rst_n`` low while the supplies ramp, and release it once both supplies
are in range. The ``clk`` domain leaves reset only once ``clk`` runs, three
cycles after ``rst_n`` rises. Start ``clk`` before ``rst_n`` rises: a write word
that ends while ``clk`` is stopped after ``rst_n`` rises can be obeyed once
``clk`` runs. In normal operation ``rst_n`` may rise at any time
relative to ``clk``, because it is released through the reset synchronizers.
The minimum length of each reset and what follows it are given in the interface
specification (Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - ``clk`` domain
     - SPI domain
     - ``fe_clk`` domain
   * - ``rst_n`` low
     - 100 ns
     - runs 3 ``clk`` cycles after ``rst_n`` rises (two-flop synchronizer, then
       the core reset flop)
     - runs at once, but a frame already under way is ignored, with
       ``spi_miso`` low, until ``spi_cs_n`` is high
     - reset until the next recording
   * - CORE_RESET (CONTROL bit 2)
     - 16 ``clk`` cycles (fixed)
     - registers to their reset values, job list cleared
     - runs, words that arrive are dropped and reads return zero
     - reset
   * - ``spi_cs_n`` high
     - 100 ns
     - runs
     - bit counter and frame reset
     - runs
   * - outside a recording
     - none
     - runs
     - runs
     - reset, released on the second rising ``fe_clk`` edge after the
       recording phase begins

During any reset of the ``clk`` domain, ``busy``, ``irq`` and ``fe_en`` are low.
``spi_miso`` is low while ``spi_cs_n`` is high, and ``scan_out`` is low while
``test_mode`` is low. A word is accepted in the first cycle after a reset ends,
so a frame that starts as ``spi_cs_n`` falls right after ``rst_n`` rises is
received whole. In test mode ``rst_n`` follows stricter rules, given under
Test and MBIST.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 8.333 ns (120 MHz)
     - board
     - all core registers
   * - ``fe_clk``
     - 244.38 ns (4.092 MHz), at most ``clk`` / 8
     - RF front end
     - samples ``fe_i`` and ``fe_q`` on its rising edge
   * - ``spi_sck``
     - 100 ns (10 MHz) or longer
     - host
     - SPI shift registers, idles low

``fe_clk`` and ``spi_sck`` are asynchronous to ``clk``, and every crossing is a
toggle handshake with a two-flop synchronizer. ``fe_clk`` needs to run only in
the recording phase of a CAPTURE job, because its domain is held in reset
outside it. ``fe_i`` and ``fe_q`` may change from 2 ns to 110 ns after the rising
``fe_clk`` edge at the pad.

The constraints give every input, clocks included, a 1.0 ns board edge. The
input pad's Liberty accepts up to 3.5 ns, but a slower edge than 1.0 ns is not
covered by the timing. Each clock is defined with equal high and low times, and
all clocks carry 250 ps of setup and 50 ps of hold uncertainty. No duty cycle
tolerance or jitter limit for the board's clock sources is given beyond that.

With ``test_mode`` high, ``clk`` drives every register. The test clock muxes put
the ``fe_clk`` and ``spi_sck`` registers on ``clk``, so the ``fe_clk`` and
``spi_sck`` pins drive nothing then. The test constraints define ``clk`` as the
only clock, at 50 ns in scan shift and 8.333 ns in capture.

SPI timing
----------

The link runs in mode 0 only. ``spi_sck`` idles low, the chip samples
``spi_mosi`` and ``spi_cs_n`` on the rising edge and launches ``spi_miso`` on
the falling edge. A frame runs from ``spi_cs_n`` falling to ``spi_cs_n``
rising. Bits are sent MSB first in 32-bit words, and word 0 is the command: bit
31 is 1 for a write and 0 for a read, bits 30:8 are zeros and bits 7:0 hold the
first register address ``A``. In a write frame each following word is written
to ``A``, ``A+1`` and so on (modulo 256) when its 32nd bit is sampled. In a read
frame word 1 is a turnaround word, and word ``n`` (2 or more) returns register
``A+n-2``. A word cut short by ``spi_cs_n`` rising is discarded. The interface
specification (SPI frame, Registers) gives the rest.

Every figure counts from the ``spi_sck`` edge at the pad, with the board loads
under Board loads.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - edge
   * - ``spi_sck`` period
     - at least 100 ns
     -
   * - ``spi_mosi`` and ``spi_cs_n`` change
     - 0 to 40 ns after the edge, which leaves 10 ns before the sampling edge
       at 10 MHz
     - falling ``spi_sck``
   * - ``spi_cs_n`` falling to the first rising ``spi_sck``
     - at least 50 ns
     -
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
     -
   * - ``spi_miso`` valid
     - 15 ns after the edge, which leaves the host 35 ns before its sampling
       edge
     - falling ``spi_sck``
   * - ``spi_miso`` held
     - until after the next falling edge
     - falling ``spi_sck``

The functional constraints set these as input delays of 40 ns (maximum) and
0 ns (minimum) from the falling edge and an output delay of 35 ns on
``spi_miso``. The rising edge of ``spi_cs_n`` is timed as recovery to
``spi_sck``.

Status outputs
--------------

``irq``, ``busy`` and ``fe_en`` are levels that the host samples asynchronously.
Each is driven straight from a register on ``clk`` and changes at most once a
cycle, without glitches. Each settles within 12 ns of the ``clk`` edge at the
``clk`` pad, clock tree and pad included, in every mode. No minimum delay is
given, so synchronize each of them on the host.

.. list-table::
   :header-rows: 1

   * - pin
     - high while
     - rises
     - falls
     - in reset
   * - ``irq``
     - STATUS.DONE, STATUS.MBIST_DONE or a refusal flag (ERR_LIST_WRITE,
       ERR_START, ERR_MBIST_START, ERR_RESULT_READ) is set
     - when the job list ends, normally or not, when MBIST finishes, or on a
       refused command
     - when you have cleared all of them (write 1 to STATUS bits 1, 3, 4, 5, 7
       and 9)
     - low
   * - ``busy``
     - the job list or MBIST runs (STATUS.BUSY)
     - a few ``clk`` cycles after the START or MBIST_START word is received
     - with DONE, at most 64 cycles after the last sweep of the list ends,
       or when MBIST ends
     - low
   * - ``fe_en``
     - a CAPTURE job needs samples
     - at the start of the CAPTURE job, ahead of its settle time
     - once the 16,384 samples are recorded, or on a watchdog expiry or ABORT
     - low

MBIST_FAIL does not hold ``irq`` high, so ``irq`` falls once MBIST_DONE and
any refusal flag are cleared even if MBIST_FAIL stays set.

Test and MBIST
--------------

With ``test_mode`` high, all registers run on ``clk``, resets come straight
from ``rst_n`` (the reset synchronizers and the ``spi_cs_n`` reset are
bypassed) and every clock gate's test enable follows ``scan_en``. The four scan
chains shift while ``scan_en`` is high and capture the functional paths while it
is low. Every tester budget counts from the ``clk`` edge at the pad.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk`` period
     - inputs change
     - strobe
   * - shift
     - 1
     - 1
     - 1
     - 50 ns (20 MHz)
     - within 10 ns after the edge
     - ``scan_out`` and ``spi_miso`` from 40 ns after the edge to the next
       edge, ``irq``, ``busy`` and ``fe_en`` from 12 ns
   * - capture
     - 1
     - 0
     - 1
     - 8.333 ns
     - within 0.833 ns after the edge
     - none

``scan_en`` changes in shift cycles only and stays low through the capture
pulses. The test constraints take ``clk`` with equal high and low times in both
modes, and the falling-edge ``spi_miso`` register relies on that.

The tester must hold ``rst_n`` high through shift and capture and change it only
while ``clk`` is stopped. Reset paths are timed only in normal operation, and
the bypassed reset would miss removal by about 1 ns at the fast corner if
``rst_n`` moved within 1.2 ns after a ``clk`` edge (specification, Test mode).

Strobe ``scan_out`` and ``spi_miso`` only in shift cycles. The chain tails are
unloaded in the shift that follows a capture pulse, and the falling-edge
``spi_miso`` launch and its 16 mA pad leave no window at 120 MHz. Do not strobe
``irq``, ``busy`` and ``fe_en`` in capture either (specification, Port
timing). ``fe_en`` reaches its pad 8.84 ns after the ``clk`` pad edge at the
slow corner, which is later than the 8.333 ns capture cycle (design review,
Clock and test review, CR-7, on the routed database of the second back-end
pass).

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change ``test_mode`` only while ``rst_n`` is low and the clocks are stopped,
and after ``test_mode`` falls hold ``rst_n`` low for at least the 100 ns minimum
reset length. Entering test mode with the clocks running can cut a runt pulse
on the front-end clock at its test clock mux. Leaving it with ``rst_n`` high
hands the core reset to whatever state the last scan pattern left in the
synchronizers. A test session therefore runs as follows:

#. With ``rst_n`` low, stop ``clk``, ``fe_clk`` and ``spi_sck``, then raise
   ``test_mode``.
#. Raise ``rst_n`` while ``clk`` is still stopped.
#. Shift and capture as in the table above.
#. With the clocks stopped, lower ``rst_n`` and then ``test_mode``.
#. Hold ``rst_n`` low for at least 100 ns, start the clocks and release
   ``rst_n``.

In normal operation ``test_mode`` and ``scan_en`` are tied low.

Scan chains
~~~~~~~~~~~

Four chains run from ``scan_in[n]`` to ``scan_out[n]``, with all their pads on
the north side. In the netlist of release 1.1 chains 0 and 2 hold 1,779 flops
and chains 1 and 3 hold 1,780, the spare flops in none, and ``make scan_shift``
passes through all four (run record "Release 1.1", Third run). The flow's
scan stitch step writes the exact list, each flop in order from ``scan_in`` to
``scan_out``, to ``build/flow/scan_chains.txt``. ``make views`` does not copy it
into ``build/handoff/``, so take it from the same flow run as the hand-off
netlist. Chain 1 begins with the falling-edge ``spi_miso`` register, which takes
its bit on the falling ``clk`` edge (design review, Clock and test review,
CR-3). Each ``scan_out`` pin is the last flop of its chain gated by
``test_mode``, so ``scan_out`` stays low while ``test_mode`` is low.

MBIST
~~~~~

MBIST runs March C- over all nine SRAMs in parallel through their BIST pins,
with solid patterns (specification, MBIST). It is started over SPI and reports
in STATUS:

#. Check that ``busy`` is low, because MBIST_START is refused while busy (with
   ERR_MBIST_START).
#. Write 0x0000_0008 (MBIST_START) to CONTROL, which is a write frame of the
   command word 0x8000_0001 and one data word 0x0000_0008.
#. ``busy`` rises and STATUS shows BUSY and MBIST_RUNNING. While MBIST runs,
   START, MBIST_START, job-list writes and RESULT_ADDR writes are refused with
   their error flags.
#. When MBIST ends, it sets MBIST_DONE (STATUS bit 9), which raises ``irq``,
   and sets MBIST_FAIL (bit 10) if any read mismatched. Read STATUS with a
   read frame of the command word 0x0000_0002, a turnaround word and a third
   word, which returns STATUS.
#. Clear both flags by writing 0x0000_0600 to STATUS.

The specification gives no run time for MBIST. The testbench's ``mbist`` run
measured 5,107 ``clk`` cycles (42.6 us at 8.333 ns) from the end of the
MBIST_START write frame to ``irq``, on the RTL of commit 5bc0882 with both the
project's and the PDK's SRAM models (run record "Testbench runs on the PDK SRAM
models"). On the final netlist of release 1.1 with the PDK's SRAM models,
``make mbist_netlist`` gave the same 5,107 cycles, BIST_EN high on all 17
SRAM ports for 5,122 cycles and the full March C- access count of every SRAM,
and ``make mbist_fault_netlist`` found both injected stuck bits with the
project's models (run record "Release 1.1", Third run). MBIST overwrites the
sample store
and the results SRAM, so read any results that you need before you start it.

Board loads
-----------

The timing assumes the board loads below, which the common constraints
set in every mode.

.. list-table::
   :header-rows: 1

   * - item
     - assumed
     - note
   * - input edge
     - 1.0 ns transition on every input, clocks included
     - the input pad's Liberty accepts up to 3.5 ns
   * - input drive
     - none set
     - every port is the outside pin of a pad
   * - output load
     - 2.0 pF on every output
     - every output is an ``sg13g2_IOPadOut16mA`` (16 mA), whose slow-corner
       Liberty accepts at most 2.1 pF

The pinout document gives the drive of each output pad. An output load above
2.0 pF is not covered by the timing, and above 2.1 pF it is outside the pad's
Liberty at the slow corner. ``spi_miso`` is driven at all times, low while
``spi_cs_n`` is high, because its pad is an output-only cell, so it can share a
MISO line with other devices only through a buffer on the board. The
``scan_in`` pins are not used in normal operation. Give them a fixed level.

Spare cells and decap
---------------------

The base layers of release 1.3 hold 89 spare groups (1,424 cells) for later
metal-only fixes, none of them used. Each group is a cluster of 16 cells
within 25 um of its centre (21.3 um at most in this layout), and every logic
cell lies within 150 um of a group centre in a straight line (138.2 um at
most). The spares take 1.92% of the area of all placed standard cells,
spares, ties and repair buffers included, against a bound of 2%. The floorplan check measures all three on the placed
database. A group holds the cells below,
chosen for the fixes a metal-only ECO usually needs: an added term in a state
decode, an inverted polarity, a new select and one more register bit.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - typical use
   * - ``sg13g2_inv_2``
     - 2
     - invert a polarity, or build a buffer from two
   * - ``sg13g2_nand2_1``
     - 2
     - add a product term (NAND into NAND)
   * - ``sg13g2_nor2_1``
     - 2
     - add a sum term, or gate an enable low
   * - ``sg13g2_a21oi_1``
     - 1
     - add an AND term to an OR in one stage
   * - ``sg13g2_o21ai_1``
     - 1
     - add an OR term to an AND in one stage
   * - ``sg13g2_mux2_1``
     - 1
     - select a new source, or hold a register
   * - ``sg13g2_xor2_1``
     - 1
     - compare a bit, or invert under a condition
   * - ``sg13g2_buf_2``
     - 1
     - drive a longer wire, or add hold delay
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - one register bit, with reset and scan pins
   * - ``sg13g2_tielo``
     - 4
     - tie the inputs above, at most eight loads each

Instance names are ``spare_g<group>_<cell>_<copy>``, without the ``sg13g2_``
prefix (for example ``spare_g17_nand2_1_0``). The ties are
``spare_g<group>_tielo_<index>`` and their nets ``spare_g<group>_tie_<index>``,
so one query for the prefix ``spare_`` finds every spare, and the group number
keeps a gate and its tie together. Every input is tied low, so a spare flop is
held in reset with ``Q`` low, its clock pin is tied, and no spare output drives
a net. The spare flops are in no scan chain and on no clock net. The flop of the
nearest group is the one to take for a register bit.

Every spare instance and tie net is marked dont_touch, so that no repair
sizes or removes it. An ECO must clear the mark on the instance and on its tie
net (``setDoNotTouch 0`` in OpenDB) before it disconnects an input from the
tie and connects the new nets. A flop that joins the design needs its ``CLK``
on a leaf net of the clock tree and its ``RESET_B`` on the reset of its
domain. Time both again, because the flop adds a sink to the tree.

The detailed router moves the wires of untouched neighbours when it routes a
few nets on a routed database, so the metal ECO of release 1.2 does not route
in the database itself. It writes a scratch view in which every net but the
changed ones is special, with its wires, vias and patches as fixed shapes,
routes the changed nets there on Metal2 and Metal3, and copies their routes
back. Three things make that work:

- An old net that gains a pin keeps its wires, and its new branch is routed to
  a pin drawn on a straight piece of its old Metal2 or Metal3 wire, which the
  scratch view cuts out of the old net. The branch then lands on old metal,
  never beside an old via.
- The wires of every path within 0.3 ns of failing in any mode get one more
  spacing round them in the scratch view, so that the new wires add little
  coupling to them.
- The router's markers in the scratch view do not decide. After the splice,
  the router's own rule check runs on the real database in a box 5 um round
  every cell that a changed net reaches, and the stage stops on any marker.

After routing, read the extraction back into the timer and run
``report_parasitic_annotation -report_unannotated``: a net listed as partially
annotated has a wire that the extractor splits, and sign-off's parasitics
check fails on it although the routing trace and LVS find it connected. The
flow's ECO stage routes every such net again (destroy its wire, route in
detail, extract again). In release 1.1 the tie net ``spare_g34_tie_2`` was
one; routed again it extracted whole.

Release 1.2 on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a new layout that carries release 1.2's change in its RTL and
uses no spare. This section describes release 1.2's metal change on release
1.1's layout, as an example of such a fix. Release 1.2 changes the function in metal alone (interface document,
Interrupt and ID register). The ECO stage reads the release 1.1 ECO database,
takes six spare cells from the nearest groups that have them free, and
rewires them. The base layers, the placement, the clock tree and every layer
from Via3 up are those of release 1.1.

.. list-table:: Spare cells used in release 1.2
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_g3_nor2_1_0``
     - ERR_LIST_WRITE or ERR_START, inverted
     - ``status_flags[3]``, ``status_flags[4]``
   * - ``spare_g3_nor2_1_1``
     - ERR_MBIST_START or ERR_RESULT_READ, inverted
     - ``status_flags[5]``, ``status_flags[7]``
   * - ``spare_g3_nand2_1_0``
     - any refusal flag
     - the two NOR outputs
   * - ``spare_g3_mux2_1_0``
     - holds the DONE and MBIST_DONE term at 0 while a refusal flag is set,
       so that the NAND ahead of the ``irq`` register gives 1
     - the term, tie low, the refusal
   * - ``spare_g15_mux2_1_0``
     - ID bit 8 reads 0 at address 0x00
     - ``rd_data[8]``'s old input, tie low, address 0x00 decode
   * - ``spare_g54_mux2_1_0``
     - ID bit 9 reads 1 at address 0x00, by holding the AND input of the
       AND-OR-invert ahead of ``rd_data[9]`` at 0
     - that input's old net, tie low, address 0x00 decode

The irq term goes through the delay cell that already sat ahead of the
``irq`` register, so the new short paths from the flags keep their hold
margin. The address 0x00 decode is taken from the read-address logic that
synthesis built for the ID word, found by its function of the eight
read-address registers.

Twenty nets changed: six new nets between the spares and their loads, eight
nets that lost a pin (three old register or gate inputs and five spare tie
nets), which are routed again whole, and six old nets that gained a pin and
keep every wire and via of release 1.1 under their new branch. Three of those
six (``status_flags[4]``, ``status_flags[7]`` and the buffered address decode
``net10943``) have wires on Metal4 or Metal5, which a route from scratch would
have moved. A net that loses a pin must lie on Metal1 to Metal3 to be routed
again, and the stage stops if one does not. All new wires lie on Metal2 and
Metal3 (1,310 um in all, 448 um on Metal2 and 862 um on Metal3), so the
changed masks are Metal1 (only the landings of Via1), Metal2, Metal3, Via1 and
Via2, with the fill drawn again.

After release 1.2, 1,386 spare cells were left on its layout: every group still holds its
inverters, AND-OR-invert, OR-AND-invert, exclusive-or, buffer and flop, and 84
groups hold a mux. Group 3 has one NAND and no NOR left, and groups 3, 15 and 54
no mux. Its reach check counted a group only while none of its cells was
used, and left 418 logic cells over 150 um from every unused group.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill part of the free
row sites, placed before detailed routing and fixed in place. The ECO stage
removes and replaces only the plain fill, so the decap stays where it was
placed. A decap cell is a base-layer cell and cannot be turned into logic by a
metal-only change. The amount, its placement and the estimate of the supply
droop are given in the power document (Decoupling capacitance).

Open items
----------

The items below are those of release 1.3's sign-off run: ``make signoff`` in
a clone of commit 7da3cd4 on the databases that the same flow built on one
build folder (run record "Release 1.3", Sign-off). The routing item is the
only item of the sign-off command left open, as on releases 1.1 and 1.2.
Setup, hold, port skew, clock slew, the electrical limits, DRC, LVS and IR
drop are met. The droop item is an own check of that run, and the antenna
item comes from the kit's stricter antenna view on that run's stream. The
routing and droop items stand in the sign-off pending list.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - status
   * - ``sheetra_chip:routing:top_layer``
     - the 24 signal pad nets show on TopMetal2 only at the kit's pad pins and
       bond pads, and the own routing-layer check finds no routed wire above
       Metal5
     - fault of the sign-off command, unchanged with signoff 1.6d
   * - ``supply_droop``
     - 93.0 mV (7.75%) at the start of a pass with an assumed 2.0 nH a core
       pad, against 5%; 5% is reached at 1.14 nH
     - open; the package bound under Package and board follows from it
   * - stricter antenna view
     - two nets at a cumulative ratio of 200.81 and 200.83 against 200, at
       the scan flops ``group_q[26]`` of lane 1 and ``index_e3[61]`` of the
       NCO
     - open; sign-off's antenna check finds no net over a rule

The routing item does not change a pin, a supply or a board rule in these
notes.

On release 1.3's layout the shift port skew (1.435 ns against 1.5 ns, at
``finish_err_job``) and the capture port skew at the fast corner (0.486 ns
against 0.5 ns, at ``miso_q``) pass with little to spare, so a metal-only fix
must time the clocks again. The supply droop at the start of a pass is 7.75%
of the supply against the 5% allowance with an assumed package of 2.0 nH a
core pad (power document, Supply droop), so the package bound of Package and
board above is a requirement of this chip, not a margin. Place the board's
decoupling next to the core supply pads.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/handoff/``, writing them from the flow's final database (rules in
``flow/views.mk``). From a clean checkout, ``make views`` first runs the whole
flow up to the final stream with its seal ring and fill. The views of release
1.2 are built in the same way at commit a82f58e. For release 1.3 the stages
took 9 hours 31 minutes at 8 threads on a machine of 15 cores at 2.0 GHz, of
which the five ECO rounds and the clock-tree repair took 4 hours 49 minutes
(run record "Release 1.3"). For release 1.1 the flow took 5 hours 11 minutes at
8 threads on a machine of 15 cores (synthesis to placement 10 minutes, tree 22,
global route with decap 36, detailed route 54, finish 5, the four ECO rounds
44, 29, 31 and 18, the ECO stream and fill 62; run record "Release 1.1", Third
run). Times scale with the machine: on the machine of release 1.2's clean run
the detailed route took 109 minutes (run record "Release 1.2", Clean run). The
views themselves take about two minutes once the database exists.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``sheetra_chip.gds``
     - final layout with seal ring and fill, a byte copy of the ECO stream
   * - ``sheetra_chip.v``
     - final netlist without supply pins, with scan chains and clock tree
   * - ``sheetra_chip_pg.v``
     - the same netlist with supply pins
   * - ``sheetra_chip.lef``
     - abstract of the die
   * - ``sheetra_func.sdc``, ``sheetra_shift.sdc``, ``sheetra_capture.sdc``
     - constraints of each mode, written flat
   * - ``sheetra_chip_<corner>.spef``
     - extracted parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C`` (the typical file is the nominal extraction)
   * - ``sheetra_chip_<corner>.lib``
     - timing model of the chip in the functional mode at each corner

Each timing model is written in an OpenROAD session of its own, with only that
corner's libraries and parasitics loaded. With several corners in one session
the fast model takes the slow corner's clock-to-output delays, which would hide
hold misses at the board. The models are characterized with the functional
constraints, so they include the 5% OCV derate and the 1.0 ns board edge at
every input.

Every view except the GDS names in its first line the commit at which it was
written, with ``-dirty`` when the checkout had uncommitted changes. A view is
written again only when its inputs change, so after a commit that changes none
of them it keeps the earlier commit in its header. To stamp every view with the
current commit, delete ``build/handoff/`` and run ``make views`` again, which
takes about two minutes. Nothing in ``build/`` is committed.

The pinout table and the power report are not among the views. The pinout
document is regenerated from the final GDS and DEF with ``make pinout``, and
``make power_report`` writes the power report (power document, How the figures
are made).
