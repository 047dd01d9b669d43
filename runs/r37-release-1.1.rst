r37 clean build of the release-1.1 candidate, with trial r38 (measured skew chains)
=================================================================================

Run r37 is the second clean build of the release-1.1 candidate. A clean clone of 081e873 with an empty build folder ran ``make route NUM_CORES=7 ROUTE_CORES=8``: synthesis, floorplan, placement, clock trees, global and detailed routing. Its routed database is bit for bit that of run r32 (``5_2_route.odb``, SHA-1 5b96761dfd29...), so the flow repeats exactly at the pinned thread counts. The clone was then brought to commit 8a61af2, which changes only the eco stage's inputs (``flow/eco.tcl``, the new ``flow/clock_skew.tcl`` and ``flow/skew_plan.tcl``, and their entry in the Makefile's list of eco inputs) and documents, and then to 5c1d815, which drops two pending rows, before the sign-off run read them. ``make signoff`` then built the eco stage, the final stage, GDS, the sign-off run and the project's own checks in the same folder. Every stage was built in this run from the committed files; none was taken from another run.

The skew plan
-------------

Three attempts at the register skew (the eco stage's own two buffers in r32, buffer chains in r34, delay cells by table delay in r36) had missed, and the port skew with it (run record r32). The fourth attempt measures each chain's delay instead of taking it from the tables. ``flow/skew_plan.tcl`` runs in an OpenROAD session of its own at the slow corner on the routed database. It reads the eco stage's extraction and takes each register's extracted clock arrival as its base. It then estimates placement parasitics, inserts the slew buffers and a chain ahead of the leaf buffer of each leaf of scan flip-flops that clocks a register more than 0.50 ns before the latest register, and estimates again. A register's planned arrival is its base plus the change of its estimated arrival. The chains are, shortest first, one to three ``sg13g2_buf_2``, or a delay cell (``sg13g2_dlygate4sd1_1``, ``sd2``, ``sd3``) followed by one or two ``sg13g2_buf_2``. A leaf steps one chain longer while its earliest register is below the window, and one shorter, for good, once its latest register passes 0.03 ns before the latest register of the block. The eco stage inserts the chains that the plan writes.

On r32's routed database the plan starts from arrivals of 3.153 to 4.302 ns, finds 196 leaves below 3.802 ns and stops after nine passes (about 20 s each) with no leaf moving:

.. code-block:: text

   [INFO FLW-0962] extracted register arrivals 3.153 to 4.302 ns, 4 pins over the slew limit
   [INFO FLW-0963] 196 leaves below 3.802 ns
   [INFO FLW-0965] pass 0: planned leaves 3.541 to 4.456 ns, 112 changed, 0 held short
   [INFO FLW-0965] pass 3: planned leaves 3.803 to 4.475 ns, 10 changed, 0 held short
   [INFO FLW-0965] pass 8: planned leaves 3.803 to 4.258 ns, 0 changed, 0 held short
   [INFO FLW-0957] planned register arrivals 3.759 to 4.302 ns, 40 below the window

The 40 registers below the window, from 3.759 ns, hang on leaves that the plan does not move (a leaf that also clocks a clock gate or a macro, or whose driver is not a buffer); the ten lowest, which the plan prints, are ``u_mv_pred`` registers (``g_pullback[0]`` and ``op_loop_select``).

Trial r38
---------

Trial r38 ran the eco stage of commit 00e4572 on a copy of r35's build folder, whose stages up to detailed routing are r32's, at 7 threads and 8 for routing, and then ``make signoff`` there. It delayed 191 leaves (37 with one buffer, 27 with two, 17 with three, 6 with ``sd1`` and two buffers, 54 with ``sd2`` and two buffers, 50 with ``sd3`` and one buffer). After the clock step the eco stage read register arrivals of 3.760 to 4.358 ns on its own extraction, setup +0.144 ns and hold -0.086 ns. The first repair round (86 cells) left 16 endpoints under 0.02 ns at the fast corner alone (worst -0.041 ns, ``u_staging.it_data_q`` and ``u_hdr_unpack.capture_data``), the second delayed them, and the stage ended with +0.140 and +0.025 ns on both corners and +0.022 ns at the fast corner alone.

Its sign-off run ended in SIGNOFF FAIL on one item of ``clocks``: three clock pins at 173.21 ps at the typical corner (``u_mv_pred.select_b[0]``, ``select_c[0]``, ``u_above_store.avf_read_word``), against 150 ps. All 28 other checks passed, among them ``slack`` (setup +0.140 ns, hold +0.025 ns at the fast corner), and port skew on ``clk`` was 0.174 ns (0.549 in r32). ``scripts/clock_tree.py`` on its final database with the sign-off extraction gave 3.760 to 4.361 ns at the slow corner, a register skew of 0.601 ns (0.953 in r32), and 0.332 ns at the fast corner.

The three pins hang on ``clknet_5_8_0_clk_regs``, a tree net 660 um long that drives them and a further leaf buffer. Its slew buffer hung on that net itself, since the leaf was early, and with its input the net's wire capacitance rose from 0.14 to 0.19 pF and the far pins' slew from 0.072 to 0.173 ns at the typical corner (sign-off extraction of r32 and r38). The slew buffer is now always fed beside its leaf buffer, from the same net, and moves with the leaf buffer behind its chain, so that it delays its pins as the leaf buffer does (commit 8a61af2). The plan of that commit gives the same arrivals on r32's routed database (3.759 to 4.302 ns, 187 leaves).

Run r37
-------

Stage times from ``make elapsed`` (seconds, at 7 threads, 8 for detailed routing and the eco stage's routing; the stages up to detailed routing ran from 05:11 to 07:55 UTC, the eco stage and the rest after the clone was brought forward):

.. code-block:: text

   1_2_yosys                        204
   2_1_floorplan                     94
   3_3_place_gp                     778
   3_5_place_dp                     299
   3_6_place_repair_timing          191
   4_1_cts                          459
   5_1_grt                          826
   5_2_route                       6212
   5_3_fillcell                    4852   (the eco stage)
   6_report                         719
   Total                          14949

Global routing has no overflow on any layer. The eco stage planned 187 leaves (arrivals 3.759 to 4.302 ns planned), split 4 leaves for clock slew, and after the clock step read register arrivals of 3.762 to 4.344 ns on its own extraction, setup +0.145 ns and hold -0.089 ns. The first repair round (90 cells) left 16 endpoints under 0.02 ns at the fast corner alone (worst -0.037 ns), the second put a delay cell ahead of each, and the stage ended with +0.141 and +0.025 ns on both corners and +0.025 ns at the fast corner alone, with no driver over a limit.

Sign-off
~~~~~~~~

``signoff run signoff/olmv.toml --record`` (signoff 1.6d), from ``make signoff``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1224 s
           fail slew/func/typ_1p20V_25C: 155.74 ps (at most 150), u_mv_pred.select_b[0]$_SDFF_PP0_/CLK; 1 of 6791 pins over
           fail slew/shift/typ_1p20V_25C: 155.74 ps (at most 150), u_mv_pred.select_b[0]$_SDFF_PP0_/CLK; 1 of 6791 pins over
   SIGNOFF FAIL olmv (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record

The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r37
   * - placed cells
     - 61,846
   * - flip-flops (registers)
     - 6,791
   * - cell area
     - 1,042,061 um2, and 1,115,801 um2 of macros
   * - die
     - 2697 x 1798 um, 4,849,206 um2 (bounding box)
   * - utilization over the core of the L
     - 50.1% at the floorplan, 56.6% in the final database (``scripts/check_floorplan.py``)
   * - worst setup slack
     - +0.141 ns (``func``, slow corner)
   * - worst hold slack
     - +0.025 ns (fast corner); +0.114 ns at the slow corner
   * - clock slew
     - at most 155.7 ps (typical corner)
   * - port skew on ``clk``
     - 0.173 ns at the slow corner
   * - power on the workload
     - 39.1 mW (clock 17.0 mW), typical corner
   * - IR drop
     - 0.054%

``scripts/clock_tree.py`` on the final database with the sign-off extraction:

.. code-block:: text

   clk registers                   6648   6648
   clk insertion delay min (ns)    3.762  1.595
   clk insertion delay mean (ns)   4.000  1.731
   clk insertion delay max (ns)    4.346  1.929
   clk skew at registers (ns)      0.584  0.334
   clk clock gates                 165    165
   hclk registers                  143    143
   hclk insertion delay min (ns)   1.000  0.420
   hclk insertion delay mean (ns)  1.059  0.446
   hclk insertion delay max (ns)   1.100  0.465
   hclk skew at registers (ns)     0.100  0.045
   hclk clock gates                8      8
   L0 lead on clk (ns)             1.140  0.473
   L1 lead on clk (ns)             1.139  0.473
   C0 lead on clk (ns)             1.148  0.481
   C1 lead on clk (ns)             1.148  0.480
   AVF lead on clk (ns)            1.191  0.519
   AVB lead on clk (ns)            1.190  0.519
   FL lead on clk (ns)             1.088  0.443
   CO lead on clk (ns)             1.322  0.558
   S0 lead on clk (ns)             1.040  0.411
   S1 lead on clk (ns)             1.060  0.444

The macro lead is 1.040 ns (S0) to 1.322 ns (CO) at the slow corner and 0.411 ns (S0) to 0.558 ns (CO) at the fast. ``scripts/macro_slack.tcl`` with the sign-off extraction gives at least 3.445 ns of setup and 0.631 ns of hold at every macro input at the slow corner, and 0.216 ns of hold at the fast.

The project's own checks (``scripts/signoff.sh``): the floorplan check at the start (utilization 50.1%, listed as pending) and at the final database, the withdrawn-macro check, the clock-tree measurement, the scan shift (8 of 8 chains) and the four-state simulation passed, 6 of 7 steps with the sign-off run as the seventh.

All 28 other checks passed, ``frozen``, ``rebuilt``, ``levels``, ``lock`` and ``record`` had nothing to judge (the run was made outside the folder that holds the locked limits, so ``lock`` compared nothing; ``record`` wrote the clone's ``runs/signoff.csv``, which is not committed, since release 1.1 is not made). Port skew passed at every corner (0.173 ns on ``clk`` at the slow corner). The one failing pin is ``u_mv_pred.select_b[0]`` on ``clknet_5_8_0_clk_regs``, the tree net of trial r38. In r37 its slew buffer hangs beside its leaf buffer as intended, but the net itself came out of the eco stage's reroute with 0.18 pF of wire (0.14 in r32), and the far pins reached 0.156 ns at the typical corner (0.072 in r32). The eco stage warned of three pins at 0.180 to 0.192 ns at the slow corner after its clock step, and had no step to act on them. It now splits such pins once more after the clock step's reroute and extraction (``clock_slew2`` buffers), which no run has executed yet.

Release 1.1 is therefore not made. The next run is the eco stage of main on this build folder (its stages up to detailed routing unchanged by checksum), then ``make signoff``, ``signoff run signoff/olmv.toml --release``, ``make handoff`` and ``scripts/check_withdrawn.py``.
