Sheetra-SBP interface
=====================

You control Sheetra-SBP over a mode 0 SPI link. You load a job list, set the
carrier registers, write START and wait for ``irq``. The chip then enables the
front end, records the burst and runs the searches and cancellations that the
list names. You read the results one 64-bit entry at a time. This page gives
everything that is seen at the pins and registers, and the outcome of every pair
of requests that can meet on one resource.

Pins
----

=================== ===== ====== ===================================================
pin                 side  dir    function
=================== ===== ====== ===================================================
``fe_clk``          west  in     sample clock, 4.092 MHz
``fe_i[1:0]``       west  in     I sample, sign in bit 1, magnitude in bit 0
``fe_q[1:0]``       west  in     Q sample, same coding
``fe_en``           west  out    front-end enable, high while a CAPTURE needs samples
``spi_sck``         east  in     SPI clock, up to 10 MHz, idles low
``spi_cs_n``        east  in     SPI chip select, active low
``spi_mosi``        east  in     SPI data in
``spi_miso``        east  out    SPI data out, low outside read data words
``irq``             east  out    high while STATUS.DONE, MBIST_DONE or a refusal
                                 flag is set (see Interrupt)
``busy``            east  out    high while the job list or MBIST runs
``clk``             south in     core clock, 120 MHz
``rst_n``           south in     asynchronous reset, active low
``test_mode``       south in     scan test mode, low in normal operation
``scan_en``         north in     scan shift enable
``scan_in[3:0]``    north in     scan chain inputs
``scan_out[3:0]``   north out    scan chain outputs, low while ``test_mode`` is low
=================== ===== ====== ===================================================

The ring has 16 slots a side. Core supply is six VDD and six VSS pads, and each
side has one I/O supply pair. Unused slots hold I/O filler. The slot of every
pad is listed in the pinout table.

Pin timing
~~~~~~~~~~

``fe_i`` and ``fe_q`` are sampled on the rising edge of ``fe_clk`` and may change
from 2 ns to 110 ns after it. ``spi_mosi`` and ``spi_cs_n`` change up to 40 ns
after the falling edge of ``spi_sck`` and are sampled on its rising edge.
``spi_miso`` changes on the falling edge and is valid 15 ns after it at the pad,
which leaves the host 35 ns before its sampling edge. ``irq``, ``busy`` and
``fe_en`` are levels that the host samples asynchronously, and each settles
within 12 ns of the ``clk`` edge at its pad.

SPI frame
---------

A frame runs from ``spi_cs_n`` falling to ``spi_cs_n`` rising. Bits are sent MSB
first in 32-bit words, sampled on the rising edge of ``spi_sck``. Word 0 is the
command.

========= ========================================
bits      command field
========= ========================================
31        1 for a write, 0 for a read
30:8      ignored, send zeros
7:0       first register address ``A``
========= ========================================

In a write frame each following word is written to ``A``, ``A+1`` and so on
(modulo 256) when its 32nd bit is sampled. In a read frame word 1 is a
turnaround word, and word ``n`` (``n`` of 2 or more) returns register
``A+n-2`` (modulo 256). ``spi_mosi`` is ignored after the command in a read frame.
``spi_miso`` is low during the command and turnaround words and while
``spi_cs_n`` is high. A word cut short by ``spi_cs_n`` rising is discarded.
Frames need ``spi_cs_n`` high for at least 100 ns between them and 50 ns from
``spi_cs_n`` falling to the first rising edge.

A read of register ``A+j`` is requested from the core when word ``j`` ends, and
its value is taken when word ``j+1`` ends. A request that the core has not
answered by then (because it is in reset) returns zero.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read zero and ignore writes.
Registers without a stated reset value, and the job list, reset to zero. Write
CARRIER_BASE and CARRIER_STEP only while ``busy`` is low.

======== ================= ===== ===========================================
address  name              type  content
======== ================= ===== ===========================================
0x00     ID                RO    0x5342 in bits 31:16, revision in 15:8,
                                 ``LANES`` in 7:0 (see ID register)
0x01     CONTROL           WO    commands, reads zero
0x02     STATUS            W1C   state and sticky flags
0x03     WATCHDOG          RW    capture watchdog limit in ``clk`` cycles,
                                 reset value 32768
0x04     CARRIER_BASE      RW    carrier word of bin 0, reset 0
0x05     CARRIER_STEP      RW    carrier word step per bin, reset 0
0x06     RESULT_ADDR       RW    bits 8:0, entry to copy, bits 31:9 read
                                 zero; a write starts the copy
0x07     RESULT_LO         RO    bits 31:0 of the copied entry
0x08     RESULT_HI         RO    bits 63:32 of the copied entry
0x09     CANCEL_POWER      RO    lane 0 power of the last MEASURE pass, 20 bits
0x0A     CANCEL_RESIDUAL   RO    lane 0 power of the last CANCEL pass, 20 bits
0x10+2j  JOB_LO[j]         RW    bits 31:0 of job entry ``j`` (``j`` = 0 to 15)
0x11+2j  JOB_HI[j]         RW    bits 63:32 of job entry ``j``
======== ================= ===== ===========================================

CONTROL, written as one word:

===== ============= ================================================
bit   name          action
===== ============= ================================================
0     START         runs the job list from entry 0
1     ABORT         ends the running list after its passes in flight
2     CORE_RESET    resets the ``clk`` domain for 16 cycles
3     MBIST_START   starts the memory test
===== ============= ================================================

STATUS (W1C bits are cleared by writing 1, other bits ignore writes):

======= ================= ===== =============================================
bits    name              type  meaning
======= ================= ===== =============================================
0       BUSY              RO    the job list or MBIST runs (pin ``busy``)
1       DONE              W1C   the list ended, normally or not (pin ``irq``)
2       ERR_WATCHDOG      W1C   a CAPTURE saw no word within WATCHDOG cycles
3       ERR_LIST_WRITE    W1C   a job-list write was refused while busy (pin
                                ``irq``)
4       ERR_START         W1C   a START was refused while busy (pin ``irq``)
5       ERR_MBIST_START   W1C   an MBIST_START was refused while busy (pin
                                ``irq``)
6       ERR_JOB           W1C   an invalid job entry ended the list
7       ERR_RESULT_READ   W1C   a RESULT_ADDR write was refused during MBIST
                                (pin ``irq``)
8       ABORTED           W1C   the list was ended by ABORT
9       MBIST_DONE        W1C   MBIST finished (pin ``irq``)
10      MBIST_FAIL        W1C   MBIST found a mismatch
11      MBIST_RUNNING     RO    MBIST runs
15:12   JOB_INDEX         RO    entry being run, or the last one decoded,
                                an END or invalid entry included
31:16   PASS_COUNT        RO    passes finished since the last START
======= ================= ===== =============================================

ID register
~~~~~~~~~~~

=============== ===================================================
bits            content
=============== ===================================================
31:16           device code 0x5342
15:8            revision, a binary count: 0x01 for releases 1.0 and
                1.1, 0x02 for release 1.2, 0x03 for release 1.3, and
                one more for each later release that changes a layer
7:0             ``LANES`` (6)
=============== ===================================================

With six lanes, release 1.1 reads 0x53420106, release 1.2 reads 0x53420206
and release 1.3 reads 0x53420306. Host software that needs to know the part
reads bits 15:8 and treats any value above the one that it knows as that value
or later.

Interrupt
~~~~~~~~~

``irq`` is the output of a register in the ``clk`` domain. Below, the edge that
sets a flag is the ``clk`` rising edge after which STATUS reads the flag as 1,
and the edge that clears it is the one after which STATUS reads it as 0. A
refused command sets its flag, and a W1C clears its flags, on the edge that
ends the cycle in which the core takes the word. That is the third ``clk``
rising edge after the word's 32nd rising ``spi_sck`` edge, or the fourth when
the first synchronizer flop misses a change close to its edge.

================================ ============================== ==============================
flag                             ``irq`` rises                  ``irq`` falls (no other
                                                                ``irq`` flag set)
================================ ============================== ==============================
DONE, MBIST_DONE                 on the edge that sets the flag on the edge that clears the
                                                                flag
ERR_LIST_WRITE, ERR_START,       on the first edge after the    on the first edge after the
ERR_MBIST_START, ERR_RESULT_READ edge that sets the flag        edge that clears the flag
================================ ============================== ==============================

``irq`` is high while any of the six flags is set, and stays high through a W1C
write that clears some of them while another is still set. A W1C write that
meets a new refusal of the same flag leaves the flag set, so ``irq`` stays high
or rises as for any refusal. That case cannot come from the SPI link, because
the refused command and the W1C are separate words, at least 32 ``spi_sck``
periods apart. The nearest case, a refused command followed by a W1C of its
flag in the next word of the same frame, gives an ``irq`` pulse of about 32
``spi_sck`` periods. A word that arrives during a CORE_RESET is
dropped, so a command sent then sets no flag and does not raise ``irq``. One
taken in the first cycle after the reset is refused or obeyed as at any other
time. The other flags (ERR_WATCHDOG, ERR_JOB, ABORTED,
MBIST_FAIL) do not drive ``irq``: each is set together with DONE or
MBIST_DONE, which does.

======================================== ======================= ======================= =======================
what differs                             release 1.1             release 1.2             release 1.3
======================================== ======================= ======================= =======================
``irq`` on a refused command             stays low               high from the first     as release 1.2
                                                                 edge after the flag
                                                                 until the first edge
                                                                 after its W1C
SEARCH whose first bin plus bin count    taken as valid: a sum   as release 1.1          invalid, the list ends
is 32 to 46                              of 32 runs passes                               with ERR_JOB and DONE
                                         without end, and a
                                         larger one runs over
                                         bins wrapped past 15
ID bits 15:8 (revision)                  0x01                    0x02                    0x03
ID word (six lanes)                      0x53420106              0x53420206              0x53420306
======================================== ======================= ======================= =======================

Everything else at the pins and registers is the same in the three releases:
the W1C rules, the other flags, ``busy`` and ``fe_en``.

Job entries
-----------

======== ======== ===================================================
type     63:62    fields
======== ======== ===================================================
END      00       none: the list ends here
CAPTURE  01       23:0 settle time in ``clk`` cycles
SEARCH   10       61:53 pass count (1 to 511), 52:41 first code phase
                  ``p`` (0 to 4091), 40:36 bin count (1 to 16), 35:32
                  first bin, 31:0 PRN mask (bit ``n-1`` selects PRN ``n``)
CANCEL   11       20:9 code phase ``p`` (0 to 4091), 8:5 bin, 4:0 PRN
                  minus one
======== ======== ===================================================

Unused bits are ignored. The list also ends after entry 15. A SEARCH with pass
count 0, bin count 0, a first bin plus bin count over 16, or a phase over 4091,
and a CANCEL with a phase over 4091, are invalid: the list ends at that entry
with ERR_JOB and DONE. A valid SEARCH with an empty mask runs no pass. A SEARCH sets
lane ``l`` of pass ``k`` to phase ``(p + 2 k LANES + 2 l) mod 4092``, so a full
sweep at ``LANES`` = 6 takes 341 passes and covers every even phase once. At
``LANES`` = 8 it takes 256 passes, and phases 0 and 2 are searched twice (as
4092 and 4094 in the last pass).

Results entry
-------------

The entry of PRN ``n`` and bin ``b`` is at ``RESULT_ADDR = (n - 1) * 16 + b``.
Bits 63:44 are the best power, 43:32 its code phase, 31:12 the second-best power
and 11:0 its code phase. The powers and the merge rule are given in the
specification (Peak unit).

A write to RESULT_ADDR copies all 64 bits of the entry in one cycle, after any
peak update that is in progress, so RESULT_LO and RESULT_HI read afterwards
always belong together. The copy ends within 32 ``clk`` cycles of the write,
well before the next SPI word can arrive. Only SEARCH passes and the clearing of
a CAPTURE change an entry.

Capture and the watchdog
------------------------

A CAPTURE job raises ``fe_en``, waits the settle time, records 16,384 samples
(the first after the ``fe_clk`` domain leaves reset) and drops ``fe_en``. During
the recording the watchdog counts ``clk`` cycles since recording began or since
the last word. When the count reaches WATCHDOG, the job drops ``fe_en``, sets
ERR_WATCHDOG and ABORTED, ends the list and sets DONE. A WATCHDOG of 0 expires
in the first cycle of the recording. The job clears the results from its start,
which takes 512 cycles and one more for each RESULT_ADDR write during it. After
an expiry or an ABORT during a CAPTURE, ``busy`` falls and DONE is set at most
64 cycles after the later of the expiry (or ABORT) and the end of the clearing.

The recording phase begins ``settle`` + 1 cycles after the ``clk`` edge on which
``fe_en`` rises. The ``fe_clk`` domain leaves reset on the second rising edge of
``fe_clk`` after the recording phase begins, and the first recorded sample is
the one sampled on the third rising edge. If ``fe_clk`` is held low until
``settle`` + 2 cycles after that edge, sample 0 of the store is the value at the
third edge that the front end gives. ``fe_clk`` may run at up to one eighth of the ``clk`` rate.

Job timing
----------

Passes run back to back at 1,024 cycles each. The first sweep of a job starts at
most 300 cycles after the job starts, while the code generator slews to its
first phase. ``busy`` falls and DONE is set at most 64 cycles after the last
sweep of the list ends.

Requests that meet
------------------

====================================== ===========================================
case                                   outcome
====================================== ===========================================
job-list write while busy              refused, ERR_LIST_WRITE set, entry unchanged
START while busy                       refused, ERR_START set
MBIST_START while busy                 refused, ERR_MBIST_START set
START while MBIST runs                 refused, ERR_START set (MBIST raises busy)
RESULT_ADDR write during a peak update copied after the update ends
RESULT_ADDR write during MBIST         refused, ERR_RESULT_READ set, RESULT_ADDR
                                       and the copy unchanged
RESULT_ADDR write during the clearing  copied at once, the clearing waits a cycle
ABORT while idle                       no effect
ABORT while MBIST runs                 no effect
ABORT during a CAPTURE                 ``fe_en`` drops, recording stops, ABORTED
ABORT during a SEARCH or CANCEL        no new pass starts, passes in flight finish
CORE_RESET with other CONTROL bits     only CORE_RESET acts
ABORT with START or MBIST_START        only ABORT acts
START with MBIST_START                 START acts, MBIST_START refused,
                                       ERR_MBIST_START set
a capture while a pass runs            cannot happen: a job starts only when the
                                       previous job's passes have all finished
W1C write that meets a new flag        the new flag stays set
====================================== ===========================================

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - ``clk`` domain
     - SPI domain
     - ``fe_clk`` domain
   * - ``rst_n`` low
     - 100 ns
     - reset; runs 3 cycles after ``rst_n`` rises. Start ``clk`` before ``rst_n``
       rises: a write word that ends while ``clk`` is stopped after ``rst_n``
       rises can be obeyed once ``clk`` runs
     - reset; runs at once, but a frame already under way is ignored, with
       ``spi_miso`` low, until ``spi_cs_n`` is high
     - reset until the next recording
   * - CORE_RESET
     - 16 ``clk`` cycles (fixed)
     - reset, registers to their reset values, job list cleared
     - runs; words that arrive are dropped, reads return zero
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
     - reset

During any reset of the ``clk`` domain, ``busy``, ``irq`` and ``fe_en`` are low.
A word is accepted in the first cycle after a reset ends: a frame that starts as
``spi_cs_n`` falls right after ``rst_n`` rises is received whole.
