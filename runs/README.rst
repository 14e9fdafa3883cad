Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner
in the functional mode, hold at the fast corner, both in ns. Area is standard-cell
area in um2 without fill. A record of each run that decided something is beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first placement, ``LANES`` = 8
     - before 015a9a0
     - detailed placement
     - -7.361
     - -812.7
     - -0.679 (ideal clocks)
     - not run
     - not run
     - not recorded
     - placement.rst
   * - placement, ``LANES`` = 8, timing-driven
     - 015a9a0
     - global route
     - -1.986
     - -39.3
     - 0.041
     - 0
     - not run
     - 1,095,186
     - placement.rst
   * - placement, ``LANES`` = 6
     - 2f59202
     - detailed placement
     - +0.017
     - 0.0
     - -0.657 (ideal clocks)
     - 0
     - not run
     - 798,138 at the floorplan
     - placement.rst
   * - back end, ``LANES`` = 8 placement
     - 2f59202
     - GDS
     - -1.943
     - -27.6
     - -0.043
     - 0
     - 0
     - 1,094,952
     - backend.rst
   * - back end, ``LANES`` = 6
     - 5866de0
     - GDS with seal ring and fill
     - -0.397 (sign-off)
     - -1.2 (sign-off, 12 endpoints)
     - +0.034 (sign-off)
     - 0
     - 0 (router)
     - 1,015,933
     - backend.rst, signoff.rst
   * - ECO stage on the routed database
     - 5866de0
     - ECO database (GDS with fill being written)
     - +0.033 (sign-off)
     - 0.0
     - +0.064 (sign-off)
     - 0
     - 0 (router)
     - 1,015,933
     - backend.rst, signoff.rst
   * - whole sign-off run: first-pass ECO database, with the constraints, testbench and fill of 54916cf
     - 54916cf (layout 5866de0)
     - SIGNOFF FAIL, 23 checks passed
     - -1.590 (sign-off, ``scan_out`` output paths)
     - -5.9 (sign-off, 4 endpoints)
     - -0.928 (sign-off)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,015,933
     - second_pass.rst
   * - second back end, routed database before the ECO
     - 702cfef
     - detailed route and finish
     - -0.069 (sign-off, 1 endpoint)
     - -0.1 (sign-off)
     - -0.007 in shift and capture (sign-off)
     - 0
     - 0 (router)
     - 1,018,288
     - second_pass.rst
   * - second back end, ECO stage
     - 702cfef
     - ECO stream with seal ring and fill, decks not run
     - -0.304 (sign-off, 1 endpoint)
     - -0.3 (sign-off)
     - +0.065 (sign-off)
     - 0
     - 0 (router)
     - 1,019,060
     - second_pass.rst
   * - third back end, routed database before the ECO
     - 973618d
     - detailed route and finish
     - -0.205 (sign-off, 4 endpoints)
     - -0.5 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - 1,020,157
     - third_pass.rst
   * - third back end, ECO stage, two rounds
     - 973618d
     - ECO stream with seal ring and fill
     - +0.158 (sign-off)
     - 0.0
     - +0.061 (sign-off)
     - 0
     - 0 (router)
     - 1,020,990
     - third_pass.rst
   * - whole sign-off run with ``--record``: third-pass ECO database
     - 973618d
     - SIGNOFF OPEN, 26 checks passed, open items all pending
     - +0.158 (sign-off)
     - 0.0
     - +0.061 (sign-off)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,020,990
     - third_pass.rst, signoff.csv
   * - tree-stage variant (chain ends moved after the tree), ECO stage
     - d9c56a4 (placement of 973618d)
     - ECO database; timing, clock and electrical groups of sign-off
     - +0.192 (sign-off)
     - 0.0
     - +0.059 (sign-off)
     - 0
     - 0 (router)
     - 1,022,921
     - third_pass.rst
   * - whole sign-off run with ``--record``: tree-stage variant ECO database
     - d9c56a4 (placement of 973618d)
     - SIGNOFF OPEN, 26 checks passed, open items all pending
     - +0.192 (sign-off)
     - 0.0
     - +0.059 (sign-off)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,022,921
     - third_pass.rst, signoff.csv
   * - ECO closure: flow from a fresh clone, new ECO stage
     - c066da5 (databases up to the finish stage byte-identical to d9c56a4)
     - ECO stream with seal ring and fill
     - +0.237 (sign-off), +0.075 (flow)
     - 0.0
     - +0.059 (sign-off), +0.040 (flow)
     - 0
     - 0 (router)
     - 1,025,702
     - eco_closure.rst
   * - whole sign-off run with ``--record``: ECO database of the fresh-clone run
     - c066da5
     - SIGNOFF OPEN, 28 checks passed, only the routing 'tool:' row open
     - +0.237 (sign-off)
     - 0.0
     - +0.059 (sign-off)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,025,702
     - eco_closure.rst, signoff.csv
   * - one ``make signoff`` from a fresh clone with an empty build folder
     - 23e3771 (ECO database byte-identical to c066da5)
     - ECO stream with seal ring and fill, sign-off command and own checks: SIGNOFF OPEN, 29 checks passed, only the routing 'tool:' row open, every own check passed
     - +0.237 (sign-off), +0.075 (flow)
     - 0.0
     - +0.059 (sign-off), +0.040 (flow)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,025,702
     - clean_signoff.rst
   * - release 1.1: spare groups and decap, fresh clone, three ECO rounds
     - 03025f4 (run started at 50e4611)
     - ECO stream with seal ring and fill, sign-off command and own checks: SIGNOFF FAIL, 26 passed, clocks and parasitics failed, routing 'tool:' row open, every own check passed
     - +0.215 (sign-off), +0.088 (flow)
     - 0.0
     - +0.060 (sign-off), +0.041 (flow)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,042,745
     - release_1_1.rst, rc_calibration.rst
   * - release 1.1, second run: new ECO script (slow drivers, measured clock delay, split extraction), fresh clone, three ECO rounds
     - a68a97f (started at a3e0069, moved to 2d553f9 and a68a97f before the stages that read the changed script)
     - ECO stream with seal ring and fill, sign-off command and own checks: every own check passed; sign-off passed every check that had ended, routing 'tool:' row open, DRC not ended at commit time
     - +0.252 (sign-off), +0.064 (flow)
     - 0.0
     - +0.042 (sign-off), +0.018 (flow)
     - 0
     - not ended
     - not recorded
     - release_1_1.rst
   * - release 1.1, third run: one ``make signoff`` from a fresh clone with an empty build folder, four ECO rounds
     - 7c319a6 (databases up to the third ECO round byte-identical to the second run)
     - ECO stream with seal ring and fill, sign-off command and own checks: SIGNOFF OPEN, 28 checks passed, only the routing 'tool:' row open, every own check passed
     - +0.252 (sign-off), +0.101 (flow)
     - 0.0
     - +0.076 (sign-off), +0.060 (flow)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,043,741
     - release_1_1.rst, signoff.csv
   * - release 1.2 preview: the metal ECO and sign-off of its configuration on release 1.1's build folder
     - 4353627 (release 1.1 databases of the third run)
     - ECO stream, sign-off command: SIGNOFF FAIL, routing (11 markers) and DRC (8 of rule M2.b) failed, bench expected release 1.1's ``irq``; frozen 15 of 15, equivalence 6 of 6, LVS 25 of 25
     - +0.218 (sign-off)
     - not recorded
     - not recorded
     - 0
     - 11 (routing check), 8 (DRC deck)
     - 1,043,741
     - release_1_2.rst
   * - release 1.2 clean run: the flow and the metal ECO from an empty build folder at 8d500e0 over two sessions, then ``make signoff`` at a82f58e on that build folder, rebuilding no stage
     - 8d500e0 (databases and stream), a82f58e (sign-off command and own checks)
     - ECO stream with seal ring and fill, sign-off command and own checks: SIGNOFF OPEN, 29 checks passed, only the routing 'tool:' row open; frozen 15 of 15, 0 cells changed, 20 nets rerouted; own checks pass but the pending ``supply_droop`` and ``spare_reach`` rows
     - +0.252 (sign-off), +0.101 (flow)
     - 0.0
     - +0.076 (sign-off), +0.060 (flow)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,043,741
     - release_1_2.rst, signoff.csv
   * - release 1.3 new run: the whole flow from the mended RTL in an empty build folder
     - c24a976
     - third ECO round; the rounds swing on a recovery path of the core reset tree (-0.472, +0.157, -0.805 ns after rounds one to three), stream and sign-off not run
     - -0.805 (flow, third round), -0.050 (flow, detailed route)
     - not recorded
     - +0.057 (flow, third round)
     - 0
     - 0 (flow's detailed-route check)
     - 1,047,709 after the first round
     - release_1_3.rst
   * - release 1.3 second ECO run: the four ECO rounds again after the ECO stage change, on the same build folder
     - ec25c7d (stages up to the finish unchanged by content hash)
     - ECO stream and fill; sign-off command on logic, layout and timing alone: SIGNOFF FAIL on the clock check (shift port skew 2.033 ns, clock slew 218.69 ps); the full ``make signoff`` ended with the session, no verdict
     - +0.333 (sign-off), +0.167 (flow)
     - 0.0 (flow)
     - +0.075 (sign-off), +0.060 (flow)
     - 0
     - 0 (flow's detailed-route check)
     - 1,048,865
     - release_1_3.rst, release_1_3_early_signoff.txt
   * - release 1.3 clock-tree repair: the clock stage on the third round's database, then the fourth and fifth rounds, on the same build folder
     - 2cf21c4
     - fifth ECO round; sign-off command on logic, layout and timing: SIGNOFF PARTIAL, 19 passed, only the routing 'tool:' row open; stream, fill and full sign-off still running
     - +0.346 (sign-off), +0.177 (flow)
     - 0.0 (flow)
     - +0.075 (sign-off), +0.060 (flow)
     - 0
     - 0 (flow's detailed-route check)
     - 1,049,500 (sign-off figure)
     - release_1_3.rst, release_1_3_early_signoff_2.txt
   * - release 1.3 sign-off: stream, fill and ``make signoff SIGNOFF_FLAGS=--record`` on the same build folder, rebuilding no earlier stage
     - 7da3cd4 (databases of the runs at c24a976, ec25c7d and 2cf21c4)
     - ECO stream with seal ring and fill, sign-off command and own checks: SIGNOFF OPEN, 28 checks passed, only the routing 'tool:' row open; own checks pass but the pending ``supply_droop`` row
     - +0.346 (sign-off), +0.177 (flow)
     - 0.0
     - +0.075 (sign-off), +0.060 (flow)
     - 0
     - 0 (DRC deck, main, extra and density rules)
     - 1,049,460 (sign-off figure)
     - release_1_3.rst, release_1_3_signoff.txt, signoff.csv
