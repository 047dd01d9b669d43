r32 clean build of release 1.1, and runs r34 to r36 on its routed database
==========================================================================

Run r32 built the release-1.1 candidate from nothing: a clean clone of eb40b56 (whose stage inputs equal those of de63648, the RTL freeze of the streaming filter) with an empty build folder, ``make signoff NUM_CORES=7 ROUTE_CORES=8``. It repeats run r31, which stopped with its session in the eco stage and whose build folder was lost; every figure that r31 reached (global routing, detailed routing, the routed extraction) came out the same. The sign-off run ended in SIGNOFF FAIL on two items, so release 1.1 is not made. Runs r34 to r36 start again from r32's routed database with a changed eco stage.

Stages
------

Times from ``make elapsed`` (seconds, at 7 threads, 8 for detailed routing and the eco stage's routing):

.. code-block:: text

   1_2_yosys                        222
   2_1_floorplan                     81
   3_3_place_gp                     531
   3_5_place_dp                     215
   3_6_place_repair_timing          139
   4_1_cts                          382
   5_1_grt                          716
   5_2_route                       6616
   5_3_fillcell                    3717   (the eco stage)
   6_report                         529
   Total                          13353

Global routing has no overflow and reads -0.37 ns (TNS -0.62 ns) after its repair. Detailed routing ends with no violation after its antenna round. The eco stage read +0.359 and -0.251 ns on its extraction of the routed database, delayed 167 early leaves with one or two buffers and split 4 leaves for clock slew (register clock arrivals 3.354 to 4.305 ns), and after its two repair rounds read +0.433 and +0.007 ns, with one delay cell for hold (``u_staging.it_data_q[22]``).

Sign-off
--------

``signoff run signoff/olmv.toml --record`` (signoff 1.6d): 28 checks passed, ``frozen``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge, and two failed:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 476 s
         fail hold/func/fast_1p32V_m40C: -0.012357 ns (at least 0), it_data[13] to u_staging.it_data_q[13]$_DFF_P_/D; 1 of 14293 endpoints miss, by 0.01236 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.012357 ns (at least 0), it_data[13] to u_staging.it_data_q[13]$_DFF_P_/D; 1 of 14293 endpoints miss, by 0.01236 ns in all
   FAIL  clocks       15 of 16 items passed, 1220 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.54898 ns (at most 0.5), u_direct.colocated_word[15]$_DFF_P_/CLK at 3.218, mean 3.767; 33 of 359 port registers over
   SIGNOFF FAIL olmv (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, record

Among the checks that passed: bench (16 items, ``bench_cycles_per_mb`` 169), gate-level simulation of both netlists (24 items), equivalence, coverage, mutants (two survivors, ``u_param_cdc.start_armed`` and ``u_mv_pred.product_valid``, as before), faults, routing (no violation), antenna, DRC (the kit's main rules, no marker; the extra rule sets and density not run above 10,000 cells), LVS (the kit's SRAMs as black boxes), electrical, corners, IR drop (0.052%), power, macros and goals. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r32
   * - placed cells
     - 61,690
   * - flip-flops (registers)
     - 6,791
   * - cell area
     - 1,039,733 um2, and 1,115,801 um2 of macros
   * - die
     - 2697 x 1798 um, 4,849,206 um2 (bounding box)
   * - utilization over the core of the L
     - 50.1% at the floorplan, 56.5% in the final database (``scripts/check_floorplan.py``)
   * - wire
     - 4.89 m, 471,255 vias
   * - worst setup slack
     - +0.433 ns (``func``, slow corner)
   * - worst hold slack
     - -0.012 ns (fast corner, both modes); +0.078 ns at the slow corner
   * - clock slew
     - at most 128.5 ps (typical corner)
   * - port skew on ``clk``
     - 0.549 ns at the slow corner
   * - power on the workload
     - 39.07 mW (clock 16.95 mW), typical corner
   * - IR drop
     - 0.052%

The project's own checks (``scripts/signoff.sh``): the floorplan check at the start (utilization 50.1%, listed as pending) and at the final database, the withdrawn-macro check, the clock-tree measurement, the scan shift (8 of 8 chains) and the four-state simulation passed, 6 of 7 steps with the sign-off run as the seventh. ``scripts/clock_tree.py`` on the final database with the sign-off extraction:

.. code-block:: text

   figure                          slow   fast
   clk registers                   6648   6648
   clk insertion delay min (ns)    3.354  1.436
   clk insertion delay mean (ns)   3.956  1.714
   clk insertion delay max (ns)    4.308  1.949
   clk skew at registers (ns)      0.953  0.513
   clk clock gates                 165    165
   hclk skew at registers (ns)     0.100  0.045
   S0 lead on clk (ns)             1.001  0.389
   CO lead on clk (ns)             1.279  0.542

The macro lead is 1.001 ns (S0) to 1.279 ns (CO) at the slow corner and 0.389 to 0.542 ns at the fast.

Hold at the fast corner
-----------------------

The eco stage reads both corners in one session. A session with the fast corner alone, on the eco stage's own database and extraction (``5_2_route_eco.odb``, ``constraints/flow.sdc``), reads -0.034 ns at ``u_staging.it_data_q[13]`` and 13 endpoints under 0.02 ns, all ``it_data`` port registers, where the two-corner session read +0.007 ns. With both corners loaded, the fast corner's port paths take delays of the slow one, which hides the misses. The eco stage now runs ``flow/hold_check.tcl`` in a session of its own after each repair round, and the second round delays every endpoint under 0.02 ns there (commit 6b2d6f7). ``flow/hold_check.tcl`` was seen to stop on a missing extraction.

Register and port skew
----------------------

The earliest registers are in the northwest corner, each behind its own clock gate: ``u_above_store.right_back_clk``, ``u_direct.colocated_clk``, ``u_above_store.right_high_clk``, ``right_low_clk`` and ``above_clk``, ``u_direct.read_clk`` and ``u_mv_pred`` block clocks, at 3.15 to 3.6 ns on the routed database against a latest register at 4.30 ns (``u_sequencer.pending_clk`` leaves and ``u_above_store.avf_address``). The eco stage's skew step gives a leaf at most two ``sg13g2_buf_2``, about 0.2 ns in all, where the earliest leaves are 0.57 ns short of the 0.58 ns window, so the register skew stays at 0.95 ns, and the port registers among them (``u_direct.colocated_word``, fed from ``dma_col_``) break the port skew of 0.5 ns.

Run r34 (a trial on r32's routed database, at 7 threads) measured the arrivals again after each skew pass and gave each still-early leaf up to four more ``sg13g2_buf_2``. After the first pass the arrivals were 3.388 to 4.363 ns, after the second 3.785 to 4.605 ns with setup at -0.075 and hold at -0.383 ns, and the third pass found 948 leaves below the window: the chains of small buffers at one spot added much less than their table delay on some leaves and more on others, and the latest registers moved later. It was stopped as not converging, and its change was not kept.

Run r36 (a trial on r32's routed database, at 7 threads, from commit 6b2d6f7) made up each early leaf's shortfall in one pass with delay cells and buffers, largest first, by their table delay at the slow corner on a leaf buffer's input (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and ``sg13g2_buf_2``, taken as 0.55, 0.28, 0.20 and 0.10 ns). After the clock step the eco stage read arrivals of 3.456 to 4.506 ns, setup -0.002 ns and hold -0.321 ns before its repair rounds, and the run was stopped there. On its extraction, every register but one now clocks at 3.69 ns or later, so the early side is closed; the one at 3.456 ns (``u_above_store.above_left_forward1[29]``) hangs on a slew buffer of a split leaf, which the skew step leaves alone. The late side moved out instead: ``u_above_store.above_clk`` leaves given a ``sg13g2_buf_2`` and a ``sg13g2_dlygate4sd2_1`` now clock at up to 4.506 ns, 0.2 ns past the former latest register, so the delay cells added more than their table delay (their slow output edge also slows the leaf buffer behind them). The change is not kept on main. Counting the eco stage's own step in r32, this is the third attempt at the register skew of release 1.1 and the port skew; the best figures stay those of r32 (0.953 and 0.549 ns).

Run r35 is r32's routed database with the eco stage of commit 6b2d6f7 (the hold check in a session of its own), at 8 threads, followed by ``make signoff`` in the same folder. Its clock step repeats r32's. After the first repair round the fast corner alone read 14 endpoints under 0.02 ns (worst -0.047 ns), all ``u_staging.it_data_q`` port registers, where the two-corner session read -0.005 ns. The second round put a delay cell ahead of each of them and then read +0.433 and +0.025 ns on both corners, and the fast corner alone read one new endpoint under the margin, ``u_staging.it_data_q[9]`` at -0.007 ns, which rerouting had moved. The eco stage now has a third round for such misses (commit d666226), which no run has yet executed.

The sign-off run of r35 (``make signoff`` after the eco stage, fill and GDS) passed ``slack`` with all 39 items, so hold is met at every corner in both modes on the sign-off extraction, along with ``design``, ``size``, ``structure``, ``placement``, ``crossings``, ``antenna``, ``equiv``, ``bench``, ``parasitics``, ``electrical``, ``corners`` and ``coverage``. The rest of that run had not ended when this record was written, and its verdict is not on record.
