r39 first make of release 1.1
=============================

Run r39 was the first make of release 1.1 (commit 9328f07). Since it did not build every stage itself, release 1.1 was made again from run r40, which built every stage from an empty build folder (run record r40). A clean clone of main at commit 1d2edb8 had its build folder linked to a copy of run r37's build folder. Run r37 had built every stage up to detailed routing from an empty build folder (clean clone of 081e873, 7 threads, 8 for routing), and the inputs of those stages are the same in 1d2edb8 by content checksum, so ``make signoff NUM_CORES=7 ROUTE_CORES=8`` started at the eco stage, whose inputs changed (``flow/eco.tcl``: a second slew pass after the clock step). It built the eco stage, the final stage and GDS. Its first sign-off run was stopped two minutes in, once the clock-pin slew of the eco database had been read at the typical corner (below); the clone was brought to commit 65ede9e, which drops the pending row of the clock slew and changes nothing else, and ``make signoff`` was started again, which ran the sign-off and the project's own checks on the same final database.

The eco stage
-------------

Global routing has no overflow on any layer (run r37's global route). The skew plan gives the same result as in r37: 187 leaves, planned register arrivals 3.759 to 4.302 ns. The first slew pass split 4 leaves; after the clock step and its reroute the eco stage read register arrivals of 3.762 to 4.344 ns on its own extraction, and three pins of ``clknet_5_8_0_clk_regs`` still over 0.17 ns at the slow corner (0.180 to 0.192 ns, as in r37). The second pass gave each of them a buffer of its own (``clock_slew2_clknet_5_8_0_clk_regs_0`` to ``_2``), and no clock pin was over 0.17 ns after it was routed and extracted:

.. code-block:: text

   [INFO FLW-0968] register clock arrivals 3.762 to 4.344 ns
   [INFO FLW-0994] clknet_5_8_0_clk_regs: 1 clock pins behind clock_slew2_clknet_5_8_0_clk_regs_0, worst 0.192 ns before
   [INFO FLW-0994] clknet_5_8_0_clk_regs: 1 clock pins behind clock_slew2_clknet_5_8_0_clk_regs_1, worst 0.185 ns before
   [INFO FLW-0994] clknet_5_8_0_clk_regs: 1 clock pins behind clock_slew2_clknet_5_8_0_clk_regs_2, worst 0.180 ns before
   [INFO FLW-0991] 3 cells added or resized, 2 nets unrouted
   slack with the second slew buffers, worst of both corners
   worst slack max 0.147
   worst slack min -0.093

The first repair round (84 cells) left 17 endpoints under 0.02 ns of hold at the fast corner alone (worst -0.037 ns), the second put a delay cell ahead of each, and the stage ended with +0.143 and +0.024 ns on both corners and +0.024 ns at the fast corner alone, with no driver over a limit. The eco stage took 5,677 s, beside the routing of run r40 on the same machine.

Before the sign-off run, the clock pins of the eco database were read at the typical corner with an extraction of their own (``flow/handoff.tcl``'s typical SPEF, read in a scratch OpenROAD session with the typical Liberty and the routed constraints). The same reading on run r37's eco database gives 155.7 ps on ``u_mv_pred.select_b[0]``, the figure of r37's sign-off; on r39's it gives at most 127.7 ps (``u_direct.dma_anc_data[36]``), with the three split pins below 91 ps. The pending row of the clock slew was therefore dropped before the sign-off run (commit 65ede9e), since a pending row under which nothing fails fails the sign-off.

Sign-off
--------

``signoff run signoff/olmv.toml --record`` (signoff 1.6d), from ``make signoff``:

.. code-block:: text

   SIGNOFF PASS olmv: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r39
   * - placed cells
     - 61,844
   * - flip-flops (registers)
     - 6,791
   * - cell area
     - 1,042,021 um2, and 1,115,801 um2 of macros
   * - die
     - 2697 x 1798 um, 4,849,206 um2 (bounding box)
   * - utilization over the core of the L
     - 50.1% at the floorplan, 56.6% in the final database (``scripts/check_floorplan.py``)
   * - worst setup slack
     - +0.143 ns (``func``, slow corner)
   * - worst hold slack
     - +0.024 ns (fast corner); +0.115 ns at the slow corner
   * - clock slew
     - at most 127.7 ps (typical corner)
   * - port skew on ``clk``
     - 0.171 ns at the slow corner
   * - power on the workload
     - 39.1 mW (clock 17.0 mW), typical corner
   * - IR drop
     - 0.054%

``scripts/clock_tree.py`` on the final database with the sign-off extraction:

.. code-block:: text

   clk registers                   6648   6648
   clk insertion delay min (ns)    3.759  1.593
   clk insertion delay mean (ns)   4.000  1.731
   clk insertion delay max (ns)    4.345  1.929
   clk skew at registers (ns)      0.585  0.336
   clk clock gates                 165    165
   hclk registers                  143    143
   hclk insertion delay min (ns)   1.000  0.420
   hclk insertion delay mean (ns)  1.059  0.446
   hclk insertion delay max (ns)   1.100  0.465
   hclk skew at registers (ns)     0.100  0.045
   hclk clock gates                8      8
   L0 lead on clk (ns)             1.140  0.473
   L1 lead on clk (ns)             1.139  0.473
   C0 lead on clk (ns)             1.148  0.480
   C1 lead on clk (ns)             1.148  0.480
   AVF lead on clk (ns)            1.190  0.519
   AVB lead on clk (ns)            1.190  0.519
   FL lead on clk (ns)             1.082  0.439
   CO lead on clk (ns)             1.322  0.558
   S0 lead on clk (ns)             1.039  0.411
   S1 lead on clk (ns)             1.060  0.443

The macro lead is 1.039 ns (S0) to 1.322 ns (CO) at the slow corner and 0.411 ns (S0) to 0.558 ns (CO) at the fast. ``scripts/macro_slack.tcl`` with the sign-off extraction gives at least 3.445 ns of setup and 0.631 ns of hold at every macro input at the slow corner, and 0.216 ns of hold at the fast.

The project's own checks (``scripts/signoff.sh``): the floorplan check at the start (utilization 50.1%, listed as pending) and at the final database (56.6%), the withdrawn-macro check, the clock-tree measurement, the scan shift (8 of 8 chains) and the four-state simulation passed, 7 of 7 steps with the sign-off run.

The run gives SIGNOFF PASS with 29 checks passed; ``lock`` compared nothing, since the clone stood outside the folder that holds the locked limits, ``frozen``, ``rebuilt`` and ``levels`` had nothing to judge, and ``record`` wrote ``runs/signoff.csv``, which is committed with this record.

Release run
-----------

A clean clone of commit 9328f07, which adds this record's first part, ``runs/signoff.csv`` and the picture to 65ede9e, stood beside the folder that holds the locked limits, with its build folder linked to r39's, and ran ``signoff run signoff/olmv.toml --release --out build/signoff/release -j 7``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS olmv: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` in the clone of r39 then wrote the hand-off views from the same final database, each in an OpenROAD session of its own (abstract LEF on the L with 565 pins, the netlists, SPEF and Liberty at the slow, typical and fast corners, and ``func.sdc`` and ``shift.sdc`` with 1,124 port delays and two reference pins each), and ``scripts/check_withdrawn.py`` passed on them (``--stage handoff``) and on the synthesis and final views.

Run r40
-------

Run r40 is a clean clone of 1d2edb8 (brought to 65ede9e before its eco stage) with an empty build folder, ``make signoff NUM_CORES=7 ROUTE_CORES=8``, beside r39 on the same machine. Its routed database is bit for bit r37's and r32's (``5_2_route.odb``, SHA-1 5b96761dfd29...), so the stages up to detailed routing repeat exactly from an empty folder. Its eco stage, with the same inputs as r39's and the same 8 threads, did not repeat r39's: the skew plan, the slew buffers and the register arrivals after the clock step are the same (3.762 to 4.344 ns), but the incremental detailed routing of the clock step's changed nets already differs in its first pass (4,891,999 um of wire against 4,891,929 um, 472,033 vias against 472,000), and the stage ends at +0.122 ns setup and +0.025 ns hold on both corners, against r39's +0.143 and +0.024 ns (``5_3_fillcell.odb`` SHA-1 61bb0d0bb749... against fd7a7b7ec6a6...). The eco stage therefore does not repeat bit for bit, and r40's final database is not r39's. Its sign-off gives SIGNOFF PASS with the same checks, and it is the release run of release 1.1 (run record r40).
