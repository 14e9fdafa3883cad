Testbench runs on the PDK SRAM models
=====================================

The testbench normally simulates the two SRAM macros with the project's own
models, which add a stuck-bit hook for the MBIST fault run. This run rebuilt the
testbench with the behavioural models of the PDK in their place, read from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``, and ran every testbench
run on them. Everything else matched the normal build: the same RTL and
testbench, Verilator 5.046 with the same options, ``FUNCTIONAL`` defined, seed
1 and a clk period of 8.333 ns. It was run at commit 5bc0882 with
``tb/kit_models.mk`` added. No file under ``rtl/`` or ``tb/``, and not
``design.json``, differed from that commit.

You run it with::

    make bench-kit-models

The logs, the binary and the run summary are placed in ``build/kit_models``.
The logs on the own models came from the normal testbench, built into the same
folder::

    make -f tb/bench.mk bench BENCH_DIR=build/kit_models/own THREADS=4

Simulator
---------

The runs use Verilator, as the testbench does. ``FUNCTIONAL`` selects the
functional view of the PDK models. The other view adds a specify block with
``$setuphold`` and ``$width`` checks and a clock-to-``DOUT`` delay of 1.0, but
neither simulator of the flow checks it. Verilator ignores specify blocks.
Icarus Verilog 13 was tried on the timing view of the two-port macro alone,
with an address change 0.1 ns ahead of the clock edge, and it gave only this
warning at compile time and nothing at the edge::

    RM_IHPSG13_2P_512x32_c2_bm_bist.v:226: warning: Timing checks are not
    supported. Delayed reference and data signals become copies of the
    original reference and data signals.

Icarus would therefore have added the 1.0 delay and nothing more.

Results
-------

Every run that could run passed, and its log was the same line for line as on
the own models. The target ends in a failure because one run could not run::

    mbist        passed   log as on the own models
    jobfull      passed   log as on the own models
    mbist_fault  not run  the PDK model has no stuck-bit hook
    bench-kit-models: FAILED, not every run passed on the PDK models

============ ================= ============ =====================
run          own models        PDK models   difference
============ ================= ============ =====================
workload     pass (268 checks) pass         none
jobs         pass (329)        pass         none
cancel       pass (180)        pass         none
edges        pass (125)        pass         none
spi          pass (291)        pass         none
resets       pass (648)        pass         none
watchdog     pass (76)         pass         none
refusals     pass (198)        pass         none
results      pass (313)        pass         none
mbist        pass (36)         pass         none
jobfull      pass (175)        pass         none
mbist_fault  pass (89)         not run      no stuck-bit hook
============ ================= ============ =====================

The workload figures were the same on both (``pass_cycles`` 1024.00, capture
from 110512.2 ns to 4094922.9 ns).

A log shows only what the testbench checks, so a second pair of builds, outside
the make target, bound a small logging module into both sets of SRAM models.
It wrote every write (address, data, mask) and every word read with its
address. Over the 11 runs the two builds logged 843,566 accesses, and the two
sequences were identical in every run. No read was logged at the clock edge of
a write to the same word, so the runs contain no port collision, whose outcome
the two models would not show apart in any case.

Not checked
-----------

* The MBIST fault run. The PDK models hold no stuck bit, and a fault cannot be
  placed without changing the model or the design. The build leaves out the
  fault package, so that the run stops with a fatal error if it is asked for.
* Unknown values. Verilator has two states, and with its default reset every
  SRAM array starts at zero on both models. The resets, jobfull, watchdog and
  spi runs read words that they never wrote (102,400 reads in jobfull alone),
  and those reads returned zero on both.
* The timing view of the PDK models, for the reason given above.
* The sign-off command's netlist simulation, which still takes the own models
  from its macro table. It was not run here. The project's netlist checks
  (scan shift, reset state and the netlist workload) already compile the PDK
  models.
