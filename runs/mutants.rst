Surviving mutants
=================

The sign-off command's mutants check passes its bars, with 27 of 30 mutants
caught in the whole design and 18 of 20 in control logic. It leaves five or six
survivors, depending on whether its own one-minute proof decides mutant 9 in
time. No legal stimulus shows any of them at the pins, so no testbench run was
added. All six are proved equivalent at the ports from reset by the proofs in
``formal/``. Every assumption that one proof makes of the rest of the design is
proved by another check there. What is still assumed is the shared settings
below and one bound on the ``spi_sck`` pin, taken from the interface
specification (Pins).

Running the proofs
------------------

You run every proof with ``make formal``, after adding
``include formal/formal.mk`` to the Makefile, or with
``make -f formal/formal.mk -j3 formal`` on its own. Outputs go to
``build/formal``, or to the folder that you give as ``FORMAL_DIR``.
``formal/mutate.py`` first writes each mutated module from the RTL into
``rtl`` under that folder, with the suffix ``_mutant`` on its name, and
``formal.mk`` passes that path to SBY as ``FORMAL_RTL``. The script stops if a
line that it edits no longer reads as expected, so that an RTL change cannot
move a mutation silently.

Each ``.sby`` file has two tasks. ``proof`` must end in PASS. ``bad`` runs the
same check on a mutant that the check must reject, or with an assumption
broken, and it must end in FAIL. For an equivalence proof that mutant changes
the ports.
SBY's ``expect`` option turns both into an exit code, so an unknown result, a
time-out or an error fails the make target.

The proofs share these settings:

* Clock gates, the set and reset flop and the clock mux are replaced by models
  of the kit cells in ``formal/models`` (a latch that is open while the clock
  is low and an AND gate, set winning over reset, a mux). Yosys cannot read
  the kit's UDP models.
* ``multiclock on``, so gated clocks, latches and asynchronous resets keep
  their timing. ``clk`` toggles on every solver step.
* ``test_mode`` and ``scan_en`` are low. Scan test loads arbitrary states and
  is outside these proofs.
* Every run starts in reset. A reset can then assert at any step and last any
  length, so resets in mid-traffic are covered. ``rst_n`` releases at any step,
  and ``core_rst_n`` on a ``clk`` edge, as ``clock_reset`` releases it.
* Inputs from the ``clk`` domain change only on a rising ``clk`` edge, and are
  otherwise free. Inputs from other domains change at any step.

Survivors
---------

Mutants are named by their place and change, since their numbers move with the
testbench.

.. list-table::
   :header-rows: 1

   * - mutant (number in the last run)
     - answer
     - what the proof assumes
   * - ``rtl/spi_slave.sv:80``, ``frame_write`` never reset (9)
     - Proved. ``formal/spi_frame_write.sby`` compares ``spi_slave`` with the
       mutant at every output in every step (ABC PDR).
     - Nothing beyond the shared settings. ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``, ``rst_n`` and the read answer are free, and flops start
       at independent values in the two copies.
   * - ``rtl/host_regs.sv:131``, ``cmd_mbist_start`` stuck at 0 in
       ``busy_now`` (4)
     - Proved. ``formal/regs_busy_mbist.sby`` compares ``clock_reset`` with
       ``host_regs`` against the mutant (ABC PDR).
     - ``wr_toggle`` is low while ``rst_n`` is low, and otherwise holds for at
       least 8 ``clk`` cycles after each change. ``formal/spi_write_hold.sby``
       proves this on ``clock_reset`` and ``spi_slave`` from the ``spi_sck``
       pin, assuming only that its rising edges are at least 4 ``clk`` cycles
       apart. See SPI word spacing below.
   * - ``rtl/sequencer.sv:455``, ``state == STATE_CARRIER`` stuck at 1 as the
       condition of ``pass_freq`` (98)
     - Proved. ``formal/sequencer_pass_freq.sby`` compares every register of
       the two sequencers (``LANES`` = 6, as in the chip), and ``pass_freq``
       while a pass is offered, by k-induction (SMTBMC with Yices, depth 6). ``formal/pass_freq_reader.tcl``
       shows that the datapath reads ``pass_freq`` only in a cycle with
       ``pass_req`` high.
     - The sequencer's inputs are free. Its flops start at zero in both copies
       (as in the sign-off command's own proofs), which reset overrides at
       once. The datapath check is structural (one reader, the
       ``shadow_freq`` flop on ``shadow_clk``) plus a SAT proof that the
       latch input of ``u_shadow_gate`` is low when ``pass_req`` is low.
   * - ``rtl/canceller.sv:137``, ``next_pending`` never reset (93)
     - Proved. ``formal/canceller_next_pending.sby`` compares every register of
       the two cancellers, and ``next_i``, ``next_q`` and ``next_pending`` once
       a CANCEL pass has started, by k-induction (SMTBMC with Yices, depth 6).
     - After each reset, a cycle with ``load_e2`` comes only after a cycle with
       ``cancel_first``. ``formal/datapath_cancel_order.sby`` proves this on
       ``pass_datapath`` with the canceller replaced by a checker of its inputs
       and the SRAM macros as port-only models. Flops start at zero in both
       copies.
   * - ``rtl/pass_datapath.sv:330``, ``!pass_done`` stuck at 1 in the
       ``inflight`` update (30)
     - Proved. ``formal/datapath_take_done.sby`` shows on ``pass_datapath``
       that no pass is taken in a cycle with ``pass_done``, which is the only
       cycle in which the mutant differs (k-induction, SMTBMC with Z3, depth 4).
     - ``pass_req`` follows the sequencer's offer timing, which
       ``formal/sequencer_offer.sby`` proves on ``sequencer`` with every input
       free. ``pass_done`` is cut from the detector and the results unit and
       follows the end of each sweep, which ``formal/datapath_done_timing.sby``
       proves on ``pass_datapath`` with every input free. See below.
   * - ``rtl/sram_1p_512x64.sv:32``, ``bist_wen`` stuck at 0 in ``~bist_wen``
       (18)
     - Proved. ``formal/results_bist_read.sby`` compares the results unit and
       MBIST against the mutant, with one array for both copies (k-induction,
       SMTBMC with Z3, depth 12).
     - The order of the results unit's inputs, proved by
       ``formal/datapath_done_timing.sby``. No update and no results copy while
       MBIST runs, proved by ``formal/mbist_quiet.sby`` on the core. See below.

The helper comparisons and invariants in the k-induction proofs are proved with
the outputs, so they add no assumption. They are what makes the proofs
inductive, because a miter whose copies keep their state apart, or a pipeline
whose stages are not tied to each other, has no short induction.

Why no test was added
~~~~~~~~~~~~~~~~~~~~~

Mutant 9 changes a flop that is read only together with ``command_done``,
which has the same reset and is loaded in the same edge. A frame under way at
a reset release, a cut word or a short ``spi_cs_n`` pulse from the interface
specification's Resets table therefore shows nothing, and the proof covers
every such sequence. Mutant 4 needs two SPI words in consecutive ``clk``
cycles. Mutant 98 changes ``pass_freq`` only outside the offer. Mutant 93 makes
one extra amplitude fetch after a reset, and every CANCEL pass fetches again
before its first table load. Mutant 30 needs a pass taken in the cycle that
completes another, which the sequencer's offer timing never allows. Mutant 18
needs a results copy right after an MBIST write, which takes a RESULT_ADDR
write in the ``clk`` cycle after the MBIST write, or else a reset between an
MBIST write and the next read followed by a candidate before the entry is
reloaded. Neither can happen at the pins.

SPI word spacing
~~~~~~~~~~~~~~~~

``host_regs`` takes a write word when the synchronized ``wr_toggle`` changes.
Mutants 4 and 18 can only show with two words in consecutive ``clk`` cycles, so
``regs_busy_mbist`` and ``mbist_quiet`` assume that ``rst_n`` clears
``wr_toggle`` and that it otherwise holds for at least 16 steps (8 ``clk``
cycles) after each change. ``spi_write_hold`` proves this formula, with the
same step counter, on ``clock_reset`` and ``spi_slave``. ``rst_n``,
``spi_cs_n``, ``spi_mosi`` and the read answer are free in every step.

Its one assumption is on the ``spi_sck`` pin. A rising edge comes at least 8
steps (4 ``clk`` cycles) after the previous one. The interface specification
gives ``spi_sck`` at up to 10 MHz and ``clk`` at 120 MHz, so a ``spi_sck``
period of 100 ns is at least 12 ``clk`` cycles of 8.33 ns, or 24 steps. The
bound used is a third of that, so the check also holds with ``clk`` down to
40 MHz.

The word length does most of the work. ``spi_write_spacing`` shows that two
words are at least 32 rising edges apart, and in the model 32 rising edges take
at least 63 steps, because ``spi_sck`` changes at most once a step. A run of
``spi_write_hold`` with the ``spi_sck`` assumption removed also passes. The
bound is kept so that the check names the pin timing that it rests on. The bad
input writes on every bit of a data word, and the check fails on two toggles
one rising edge apart, under 16 steps.

Mutant 30
~~~~~~~~~

The mutant counts a take and a completion in one cycle as a take. The check is
split in three, because ABC PDR over the sequencer and the datapath together
had no verdict after about 25 minutes. PDR on the datapath alone, with the
offer timing assumed, had none after 8 minutes, nor after 13 minutes with
``pass_done`` cut as below.

* ``sequencer_offer`` proves on the sequencer alone that ``pass_req`` rises
  only six cycles after a cycle in OFFER with ``pass_accept``, or six cycles
  after a cycle with ``datapath_idle`` and no offer, and stays low in the five
  cycles between. Every input is free, so this holds whatever the datapath
  does.
* ``datapath_done_timing`` proves on the datapath alone that ``pass_done`` comes
  exactly 33 cycles after the last sweep cycle of a SEARCH pass and 30 cycles
  after that of any other pass, and at no other time. Every input is free.
* ``datapath_take_done`` cuts ``pass_done`` from the detector and the results
  unit, drives it from the sweep ends as the second proof allows, assumes the
  offer timing of the first, and proves that ``pass_accept`` never follows a
  cycle with ``pass_done``.

A take while a sweep runs can only come at sweep count 2, when the shadow
frees, because an offer that rises after an accept finds the shadow still full
(the NCO is busy for 15 cycles after it), and an offer after an idle datapath
finds no pass in flight. The next sweep then starts in the cycle after the
last one ends, so a completion 30 or 33 cycles later meets sweep count 29 or
32. The proof states this as invariants that it checks along with the property:
the pass count in ``inflight`` against the shadow, the sweep and the pending
completions, the take times, the NCO and code generator busy times after a take
at count 2, and the sweep count after an end. With them, k-induction closes
at a depth of 4 steps. ``datapath_done_timing`` carries similar invariants for
the stage flags, the back end count, the detector and the results unit, and
closes at a depth of 72 steps, which covers one completion delay.

Mutant 18
~~~~~~~~~

The mutant makes the results SRAM show the written word after an MBIST write,
instead of the last word read. The proof runs two copies of ``peak_unit`` and
``mbist``, one with the mutated wrapper, on one array. ``formal/mutate.py``
also writes a copy of ``peak_unit`` that instantiates the mutated wrapper,
because the wrapper sits one level down. The array is a free word
that both copies read alike, which holds as long as every write reaches both
with the same address and data, and the proof checks exactly that at the macro
pins, with the macro's selection of the BIST pins while BIST_EN is high. The
macro output register follows the testbench's SRAM model (a write with REN
high also returns the written word). Both copies' output registers and entry
registers start free. The proof compares every output of both units and
tracks where the output and entry registers may differ, and with that and the
equality of the control registers, k-induction closes at a depth of 12 steps.

It assumes two things of the rest of the design:

.. list-table::
   :header-rows: 1

   * - assumption
     - proved by
   * - Candidates come only between an update start and its last candidate. No
       update starts while one is open or in the two cycles after, while its
       write is under way. After a reset this also makes the first update load
       the entry register, which has no reset.
     - ``datapath_done_timing`` on ``pass_datapath``, at the ports of
       ``u_peak``, with every input free.
   * - From the MBIST start until MBIST ends, ``update_start``, ``cand_valid``
       and ``res_req`` are low and no copy or update is pending.
     - ``mbist_quiet`` on ``sheetra_core``, which rests on
       ``datapath_idle_quiet`` on ``pass_datapath`` and on ``spi_write_hold``.

The second assumption is a property of the whole core. ``host_regs`` refuses a
results copy while MBIST runs and refuses MBIST while the job list is busy,
and the sequencer keeps the list busy until ``datapath_idle``, so the only way
in is a RESULT_ADDR write in the ``clk`` cycle right after the MBIST write.
That is excluded by the SPI word spacing. The proof is split in two, so that
the datapath's invariants stay in a k-induction proof of their own and the
control around the datapath can run under PDR.

``datapath_idle_quiet`` proves on the datapath alone, with every input free,
that while ``datapath_idle`` is high no pass is in the shadow or the sweep,
``pass_done`` is low, and the results unit sees no update start and no
candidate and has no update under way and no write pending. It counts the
passes in the shadow, the sweep and the drain against ``inflight``, as
``datapath_take_done`` does, and carries the completion and update invariants
of ``datapath_done_timing``. With them k-induction closes at a depth of 72
steps. It runs on Yices, since its model has no sum wider than 32 bits.

``mbist_quiet`` runs ``sheetra_core`` itself with ABC PDR. These signals are
cut and free in every step:

* the write outputs of ``spi_slave``
* ``cap_word`` and ``cap_done`` from the capture unit
* ``pass_done``, ``shadow_valid`` and the detector's ``cand_last`` in the
  datapath
* the sequencer's end bin ``search_bin_end``, so that a SEARCH may end or go
  on at any bin and any entry may be taken as valid or invalid
* the ``update_start`` and ``cand_valid`` inputs of the results unit

Nothing else is cut, so ``clock_reset``, ``host_regs``, the rest of the
sequencer and its job list, ``mbist``, ``inflight`` and the results unit's
control run as in the RTL. Once the end bin and its comparison were formed in
six bits, PDR had not decided the check after its 20-minute time-out with the
end bin left in; with it cut, it passes in about a minute. A free end bin only
adds behaviour, so the cut cannot hide a miss. Two assumptions hold the cut signals, the ``wr_toggle`` spacing of
``spi_write_hold`` and the idle datapath of ``datapath_idle_quiet``. Both are
proved for every input of their units, so the cuts can only add behaviour. The
check shows that from the cycle with ``cmd_mbist_start`` until
``mbist_running`` falls, ``update_start``, ``cand_valid``, ``res_req``,
``copy_pending`` and ``update_busy`` are low, which is the window and the list
that ``results_bist_read`` assumes.

The bad input of ``mbist_quiet`` lets ``wr_toggle`` change again after 2 steps,
and PDR finds the case above: an MBIST_START word and a RESULT_ADDR word taken
in consecutive ``clk`` cycles, and ``res_req`` high in the first cycle of
MBIST. With the MBIST term removed from ``busy_now`` (the ``regs_busy_running``
copy) PDR also fails, on ``update_busy`` at step 77, after about 7 minutes.
That run is not part of ``make formal``. The bad input of ``datapath_idle_quiet`` takes
``datapath_idle`` from the shadow alone and fails with a sweep under way. A
flag that is wrong only in the drain fails only after a whole sweep, beyond
2,000 steps, and ABC BMC had reached step 726 of it after 2 minutes, so that
input was dropped.

Note that the unit proofs (``datapath_done_timing``, ``datapath_idle_quiet``
and ``results_bist_read``) take their ``clk`` domain inputs as changing only on
a rising ``clk`` edge, as the shared settings say. In the chip a reset that
asserts between two edges clears those inputs at once, together with the
unit's own registers. ``mbist_quiet`` runs on the core and has no such input.
Each unit proof starts in reset with the registers that have no reset free, so
a run that starts where such a reset asserts covers the chip from there on.
That argument is not checked by a tool.

Results
-------

``make -f formal/formal.mk -j3 formal``, with ``FORMAL_DIR`` set to a folder
outside the checkout, ended with
``formal: every proof passed and every bad input failed`` and ``make``'s exit
code 0 after 15 minutes 25 seconds of wall time. The machine was shared with a
long sign-off run, so every time is longer than in the first run of this set,
which took about 6 minutes. Most of it went to the bad runs of
``datapath_take_done`` and ``datapath_done_timing``. Each proof and its bad
input gave the lines below. The harnesses then took their shared clock, reset
and input-holding code from include files (``clock_step.svh``,
``datapath_harness.svh``, ``sequencer_harness.svh`` and ``spi_write.svh``),
with the same assumptions and assertions, and the whole set passed again in
13 minutes 26 seconds with every bad input rejected. ABC PDR finds a different
trace from run to run, so the bad inputs of ``sequencer_offer`` and
``sequencer_pass_freq`` then failed at other steps and assertions of the same
comparison.

.. list-table::
   :header-rows: 1

   * - check
     - proof
     - bad input and how it failed
   * - ``spi_frame_write``
     - ``engine_0 (abc pdr) returned PASS``, 243 s
     - ``command_done`` never reset: ``wr_toggle`` and ``rd_addr`` differ at
       step 129, 35 s
   * - ``spi_write_spacing``
     - ``engine_0 (abc pdr) returned PASS``, 12 s
     - ``u_write_gate`` enabled on every bit of a write frame: two toggles
       under 32 edges apart at step 71, 11 s
   * - ``spi_write_hold``
     - ``engine_0 (abc pdr) returned PASS``, 1 s
     - the same copy of ``spi_slave``: two toggles under 16 steps apart at
       step 281, 9 s
   * - ``regs_busy_mbist``
     - ``engine_0 (abc pdr) returned PASS``, 76 s
     - ``mbist_running`` stuck at 0 in ``busy_now``: ``job_wr_en`` differs at
       step 11, 7 s
   * - ``sequencer_pass_freq``
     - ``successful proof by k-induction.``, 10 s
     - ``state == STATE_CARRIER`` stuck at 1 for ``carrier_index``:
       ``pass_req`` differs at step 25, 102 s
   * - ``pass_freq_reader``
     - ``SAT proof finished - no model found: SUCCESS!``
     - ``take`` without ``pass_req``: ``Called with -verify and proof did
       fail!``
   * - ``canceller_next_pending``
     - ``successful proof by k-induction.``, 124 s
     - ``amplitude_q`` fetched as ``next_i``: ``w1`` differs at step 11, 52 s
   * - ``datapath_cancel_order``
     - ``engine_0 (abc pdr) returned PASS``, 6 s
     - ``cancel_first`` taken from stage E2: ``load_e2`` without it at step 41,
       41 s
   * - ``sequencer_offer``
     - ``engine_0 (abc pdr) returned PASS``, 18 s
     - CARRIER offers at ``carrier_index`` 2: an offer five cycles after an
       idle datapath at step 15, 9 s
   * - ``datapath_done_timing``
     - ``successful proof by k-induction.`` (SMTBMC with Yices, depth 72), 87 s
     - ``ms_last_e8`` at back end count 255: ``pass_done`` after the first
       millisecond at step 609 (ABC BMC), 325 s
   * - ``datapath_take_done``
     - ``successful proof by k-induction.`` (SMTBMC with Z3, depth 4), 13 s
     - the offer may rise after any six low cycles, without an idle datapath:
       ``pass_accept`` after ``pass_done`` at step 2145 (ABC BMC), 618 s
   * - ``datapath_idle_quiet``
     - ``successful proof by k-induction.`` (SMTBMC with Yices, depth 72), 85 s
     - ``datapath_idle`` taken from the shadow alone: idle with a sweep under
       way at step 41 (ABC BMC), 9 s
   * - ``mbist_quiet``
     - ``engine_0 (abc pdr) returned PASS``, 32 s
     - ``wr_toggle`` may change again after 2 steps: ``res_req`` high while
       MBIST runs at step 13, 17 s
   * - ``results_bist_read``
     - ``successful proof by k-induction.`` (SMTBMC with Z3, depth 12), 29 s
     - ``A_BIST_WEN`` tied low: the two copies' write enables differ at the
       first MBIST write, step 7 (SMTBMC BMC), 3 s

A step is one clock edge, and a time is the process time that SBY reports. The
bad runs use ABC PDR, except those of the k-induction proofs, which are bounded
runs deep enough for their failure. In these the helper comparisons and
invariants are removed, so the failure is at the checked property. The
completion and take checks need a whole sweep of 1,024 cycles before their
first completion, which makes their bad runs the longest of the set.
``datapath_done_timing`` runs on Yices because Z3 had not finished its
induction after 6 minutes. Its model, with the datapath flattened and the
unused logic removed, has no sum wider than 32 bits.

The sign-off command was run as
``signoff run signoff/sheetra_chip.toml -j 4 --only mutants`` before this work
and again at its end, on the bench of commit 7af1023 (which only adds the
``+cases=`` option). Both runs gave the same survivors. The second run's lines
are::

    PASS  mutants      2 of 2 items passed, 575 s
        note: survivor 4 (all): rtl/host_regs.sv:131: u_core.u_host_regs.cmd_mbist_start stuck at 0 ...
        note: survivor 18 (all): rtl/sram_1p_512x64.sv:32: u_core.u_datapath.u_peak.u_sram.bist_wen stuck at 0 ...
        note: survivor 30 (all): rtl/pass_datapath.sv:330: '!pass_done' stuck at 1, ...
        note: survivor 93 (control): rtl/canceller.sv:137: u_core.u_datapath.u_canceller.next_pending is never reset
        note: survivor 98 (control): rtl/sequencer.sv:455: 'state == STATE_CARRIER' stuck at 1 ...

The first run took 623 s. In both, mutant 9 is listed as ``equivalent`` in
``mutants/mutants.csv``, decided by the command's own proof, so 27 of 30 and
18 of 20 are caught with 2 more in each set equivalent. The release 1.1 run
listed mutant 9 as a survivor.

.. list-table::
   :header-rows: 1

   * - survivor
     - before
     - after
   * - 93, 98
     - argued, not proved
     - proved equivalent (with the assumptions above)
   * - 4
     - argued, not proved
     - proved equivalent, with the step from SPI edges to ``clk`` cycles
       proved by ``spi_write_hold``
   * - 9
     - survivor in release 1.1, not studied
     - proved equivalent
   * - 30
     - argued, not proved, PDR over both units without a verdict
     - proved equivalent, with both assumptions proved
   * - 18
     - argued, not proved
     - proved equivalent, with both assumptions proved (``mbist_quiet``,
       ``datapath_idle_quiet``, ``spi_write_hold``)

No line of the testbench, ``design.json`` or the RTL was changed for these
proofs, so the command still counts 4, 18, 30, 93 and 98 as survivors. A proof
here does not change its count. The sign-off mutants check was not run again
for the proofs of mutants 18 and 30, nor for ``spi_write_hold``,
``datapath_idle_quiet`` and ``mbist_quiet``.

One-line faults outside the draw
--------------------------------

Two one-line faults of the RTL passed every bench run at 5a1f65d. Neither is
among the mutants that the sign-off command draws. Each is now caught by a
bench run, with no RTL change.

.. list-table::
   :header-rows: 1

   * - fault
     - what it changes
     - the run that catches it
     - the first failing check
   * - ``rtl/sequencer.sv:327``, ``capture_run <= 1'b0`` removed from the
       watchdog branch of the recording state
     - The recording goes on after the watchdog ends the list. The next
       CAPTURE starts at the store word where the stopped one ended, with the
       front-end domain still out of reset, and ends early.
     - ``watchdog``: after the watchdog in mid-capture, a CAPTURE of a whole
       burst (PRN 3 at phase 1000) and a one-pass SEARCH, whose entry must
       hold the clean peak at phase 1000.
     - entry PRN 3 bin 0 reads best (604, 1002) instead of (327040, 1000)
   * - ``rtl/code_gen.sv:87``, PRN 16's G2 taps (9, 10) read as (9, 9)
     - PRN 16's replica becomes G1 XOR G2 stage 9.
     - ``jobs``: a closing one-pass SEARCH of all 32 PRNs in bin 8, every
       entry compared with the model.
     - RESULT_LO and RESULT_HI of entry 248 (PRN 16, bin 8) differ

The first fault needed a whole recording after the watchdog: the ABORT that
the watchdog run made next clears ``capture_run`` itself, and the SEARCH after
it compared only STATUS. The second needed PRN 16 searched; before this change
21 of the 32 PRNs were never searched by any run. The jobs case now reaches
every PRN's taps, and while it writes the case the model checks that each of
576 one-tap replacements (a PRN's taps with one tap moved to another stage or
dropped) changes that PRN's entry (Test cases, Cases).

``make -f tb/faults.mk bench-faults`` builds a copy of the bench for each fault
in ``tb/faults.py`` and requires the run that it names to print BENCH FAIL,
after the same run passed on the design's RTL. A fault line that no longer
reads as given stops it, and a run that ends without BENCH FAIL, by a pass, a
crash or the time-out, fails it. The landing checks run it as their fourth
lane. At bc18c44 it caught both faults, with the failing checks in the table,
in the working tree and again in the landing checks from a fresh clone with an
empty build folder (248 s for the lane, 8 of 8 steps passed in 716 s).
The same target on the bench and cases of 5a1f65d failed for both: each run
ended with code 0 and no BENCH FAIL.

The two runs grew from 0.7 s to 4.0 s (``watchdog``) and from 3.9 s to 7.4 s
(``jobs``). The twelve runs now take 48.6 s together on this machine (12 runs
side by side), against 40.0 s before, above the 40 s that the sign-off
command's manual advises for all runs together. The gate simulation of the
sign-off command was not run on the new runs, because the final database of
release 1.3 is not on this machine (see the README's open items).
