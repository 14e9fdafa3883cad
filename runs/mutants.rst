Surviving mutants
=================

The sign-off command's mutants check passes with 27 of 30 mutants caught in
the whole design and 18 of 20 in control logic (2 more in each set proved
equivalent by the command). Five mutants survive the testbench. Each was
studied for a better test, and none was found, because none of them changes
what the chip does at its ports in any legal use. The arguments below are
reasoning over the RTL backed by simulation. They are not formal proofs.

Method
------

For each survivor the mutated netlist that the command builds was read to see
exactly what changes. All 12 bench runs were then repeated with each mutant
switched on and with none, and the 60 mutant logs are identical to the
unmutated ones. Probes in a scratch copy of the RTL counted the cycles that
each mutant needs, and for two of them a scratch bench applied ``rst_n`` in
mid-operation. A candidate check added to the ``refusals`` run was removed
again, because it caught a hand-made copy of survivor 98 that mutated more
than the command's mutant does, and not the mutant itself.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sees it
   * - 4 (all), host registers
     - ``cmd_mbist_start`` stuck at 0 in ``busy_now``
     - ``busy_now`` is read only with a write strobe, and the mutant needs
       strobes in two consecutive ``clk`` cycles. SPI write words are at least
       384 cycles apart at 10 MHz, and the probe saw no gap under 383 cycles
       (18 in the slow-clock reset sweeps).
   * - 18 (all), results SRAM wrapper
     - ``bist_wen`` stuck at 0 in ``~bist_wen`` (read enable held during BIST
       writes)
     - The SRAM output then shows the written word after a BIST write. Every
       reader of the output (host copy, peak update, MBIST compare) reads it
       only in the cycle after its own read, so a fresh read always replaces
       it first. A reset one edge after a BIST write left different output
       bits but the same copy, entry and MBIST status.
   * - 30 (all), pass datapath
     - ``!pass_done`` stuck at 1 in ``inflight``
     - The mutant needs ``take`` and ``pass_done`` in one cycle. The sequencer
       offers the first pass of a job 7 cycles after the datapath is idle, and
       the next pass of a job about 30 cycles before the previous pass ends.
       The probe counted no coincidence, and the closest approach was 7
       cycles.
   * - 93 (control), canceller
     - ``next_pending`` never reset
     - After a reset the canceller makes one extra amplitude fetch. Its only
       reader loads at segment starts of a cancellation pass, and the fetch
       at the start of every pass reloads it first. A reset one edge after
       ``next_pending`` rose gave the same CANCEL_POWER (195911),
       CANCEL_RESIDUAL (89) and entries.
   * - 98 (control), sequencer
     - ``state == STATE_CARRIER`` stuck at 1 for ``pass_freq``
     - In the netlist the condition drives only the ``pass_freq`` mux, so
       ``pass_freq`` also reloads in DECODE and ADVANCE. The datapath samples
       ``pass_freq`` only at ``take`` in OFFER, where it holds the right
       value, and every carrier sweep starts again from its base.

Results
-------

``signoff run --only bench,mutants`` with the candidate check in place gave
the same five survivors::

    PASS  bench        17 of 17 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 804 s

The committed testbench is unchanged, and its whole run in the clean
``make signoff`` (runs/clean_signoff.rst) lists the same five survivors. No
formal equivalence check was run on the five mutants.
