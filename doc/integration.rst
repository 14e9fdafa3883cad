Integration notes
=================

Sheetra-SBP is delivered as a complete chip: the pad ring, seal ring and fill are
part of the GDS, and the 64 pads sit at the package's bond positions. This page
is for the package and board teams and for anyone who builds the views again.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/handoff/``.

=============================== ===============================================
view                            content
=============================== ===============================================
``sheetra_chip.gds``            final layout with seal ring and fill
``sheetra_chip.v``              final netlist, with scan chains and clock tree
``sheetra_chip.lef``            abstract of the die
``sheetra_chip_<corner>.lib``   timing model of the chip at each corner
``sheetra_chip_<corner>.spef``  extracted parasitics at each corner
``sheetra_<mode>.sdc``          constraints of each mode
``pinout.rst``                  slot, side and signal of every pad
``power.rpt``                   power of the workload's windows
=============================== ===============================================

Supplies
--------

The core runs from a 1.2 V supply (1.08 V at the slow corner) on six VDD and six
VSS pads, and the I/O ring from 3.3 V on one IOVDD and IOVSS pair per side. Only
the six core pairs feed the core grid, so every core supply pad must be bonded.

Board timing
------------

The pin timing is given in the interface specification (Pin timing). Outputs are
16 mA pads. The sign-off timing assumes a board load of 2 pF on each output, the most
that the pad's slow-corner Liberty accepts, and a 1.0 ns edge on each input.

Test
----

With ``test_mode`` high, all registers run on ``clk``, resets come straight from
``rst_n`` and the four scan chains shift at up to 20 MHz while ``scan_en`` is
high. The tester must hold ``rst_n`` high through shift and capture, because
reset paths are timed only in normal operation, and it must strobe ``scan_out``
and ``spi_miso`` only in shift cycles. ``scan_out`` stays low while
``test_mode`` is low. Every tester budget counts from the ``clk`` edge at the
pad. The chain lengths and order are written with the netlist. MBIST is started
over SPI and reports in STATUS.
