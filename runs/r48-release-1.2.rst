r48 release run of release 1.2, from an empty build folder
==========================================================

Run r48 is the release run of release 1.2. It is a clean clone of main at commit 278e822 with an empty build folder and ``make signoff NUM_CORES=7 ROUTE_CORES=14``, which built every stage from the committed files and then ran the sign-off command and the project's own checks. It is the RTL of commit d0d8f55 (candidate C of block 1 in pictures one macroblock wide) on the outline and arrangement frozen in commit ff4c34d, with the constraints that give ``hresetn`` the AHB-Lite budget. Detailed routing and the eco stage ran at 14 threads, where earlier runs used 8. A first attempt at commit 6f8aecf stopped at the floorplan, because the constraints named the synchronizer's first stage by a pattern that also matched the tie cell of its reset pin. A second, at commit 1cac7c6, was stopped after its tree, because its bound from ``hresetn`` to the synchronizer was 15.21 ns and the locked limits allow no ``set_max_delay`` over 8.51 ns.

The stages
----------

Stage times from ``make elapsed`` (seconds; the last column starts the SHA-1 of the stage's database):

.. code-block:: text

   1_2_yosys                        188           2627 9f39b4a4aa3fe9e441fe
   2_1_floorplan                     75            503 ea8428e1a230cd905038
   3_3_place_gp                     501           1019 272ce9b258f00c986ca1
   3_6_place_repair_timing          147            670 a28f15640c507d4b2ba8
   4_1_cts                          285            922 87b1629b9d267331a6cf
   5_1_grt                          584           1669 5a446cfa34d8aed34ef7
   5_2_route                       2572           5984 78201f45228265cf5078
   5_3_fillcell                    1698           7433 379bc6adc680dde1fe45
   6_report                         321           2384                  N/A
   Total                           6835           7433

The build took 6,835 s against release 1.1's 15,979 s, with detailed routing at 14 threads (2,572 s against 6,099 s at 8) and an eco stage of 1,698 s (6,844 s). Global routing has no overflow on any layer:

.. code-block:: text

   Metal1           54124         13309           24.59%             0 /  0 /  0
   Metal2          320658        128207           39.98%             0 /  0 /  0
   Metal3          572452        244959           42.79%             0 /  0 /  0
   Metal4          553467        101272           18.30%             0 /  0 /  0
   Metal5          846600        124271           14.68%             0 /  0 /  0
   TopMetal1         131983          9051            6.86%             0 /  0 /  0
   Total          2479284        621069           25.05%             0 /  0 /  0

After the repair at global routing the flow read -0.088 ns on the path from ``hresetn`` to the synchronizer's first stage, on the estimated parasitics. Detailed routing ended with no violation. The eco stage's skew plan delayed 122 leaf buffers and left 27 registers below its window (the address registers of one luma row bank and one edge-filter register at 2.646 to 2.707 ns). Its two repair rounds ended as follows:

.. code-block:: text

   [INFO FLW-0968] register clock arrivals 2.577 to 3.214 ns
   [INFO FLW-0975] 1 endpoints under 0.02 ns of hold at the fast corner, worst 0.015 ns
   [INFO FLW-0988] u_staging.it_data_q[32]$_DFF_P_/D: hold -0.010 ns, delay cell hold_delay_1_round2
   worst slack max 0.147
   worst slack min 0.017
   [INFO FLW-0975] 0 endpoints under 0.02 ns of hold at the fast corner, worst 0.023 ns

Sign-off
--------

``signoff run signoff/olmv.toml --record`` (signoff 1.6d), from ``make signoff``, after ``make power-sources`` wrote the feed points again from the floorplan (665 on ``VDD``, 651 on ``VSS``, the committed file unchanged):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 453 s
   PASS  clocks       16 of 16 items passed, 575 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  lvs          12 of 12 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  faults       3 of 3 items passed, 42 s
   SIGNOFF PASS olmv: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The figures, against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - r48 (release 1.2)
     - r40 (release 1.1)
   * - placed cells
     - 61,681
     - 61,844
   * - flip-flops (registers)
     - 7,053
     - 6,791
   * - logic cells (buffers and ties aside)
     - 47,545
     - 46,161
   * - cell area
     - 1,032,833 um2, and 1,115,801 um2 of macros
     - 1,042,021 um2, and 1,115,801 um2 of macros
   * - die
     - 2665 x 1777 um, 4,735,705 um2 (bounding box)
     - 2697 x 1798 um, 4,849,206 um2
   * - utilization over the core of the L
     - 52.0% at the floorplan, 57.8% in the final database (``scripts/check_floorplan.py``)
     - 50.1% and 56.6%
   * - wire
     - 4,552,739 um, 461,009 vias
     - 4,891,653 um, 472,028 vias
   * - worst setup slack, ``func``
     - +0.145 ns slow, +0.755 typical, +1.114 fast
     - +0.122, +1.741, +2.421
   * - worst setup slack, ``shift``
     - +0.145 ns slow
     - +4.260
   * - worst hold slack
     - +0.023 ns fast (both modes), +0.071 typical, +0.105 slow
     - +0.025 fast, +0.071 typical, +0.115 slow
   * - clock slew
     - at most 108.7 ps (typical corner)
     - 127.7 ps
   * - port skew on ``clk``
     - 0.239 ns
     - 0.171 ns
   * - power on the workload
     - 37.1 mW (internal 27.3, switching 9.8, leakage 0.02; clock network 14.2, macros 8.2), typical corner
     - 39.1 mW (clock network 17.0, macros 7.9)
   * - IR drop
     - 0.086% (1.03 mV) on the worse rail
     - 0.053%
   * - ``bench_cycles_per_mb``
     - 161
     - 169

The worst setup slack of both modes lies on the bound from ``hresetn`` to the first stage of the fabric reset synchronizer, 8.51 ns with the port's 6.7 ns inside it, which is why ``func`` and ``shift`` read the same figure. The worst register path on ``clk`` at the slow corner ends on ``u_mv_pred.op_value[95]`` at +0.25 ns (a session of ``sta`` on the final database with the sign-off extraction). Recovery from ``hresetn`` is met with 3.8 ns or more, and removal at the fast corner is met.

``scripts/clock_tree.py`` on the final database with the sign-off extraction (slow, fast):

.. code-block:: text

   clk registers                   6910   6910
   clk insertion delay min (ns)    2.577  1.155
   clk insertion delay mean (ns)   2.918  1.294
   clk insertion delay max (ns)    3.215  1.439
   clk skew at registers (ns)      0.637  0.284
   clk clock gates                 181    181
   clk largest clock-net fanout    8      8
   hclk registers                  143    143
   hclk insertion delay min (ns)   0.936  0.398
   hclk insertion delay mean (ns)  0.966  0.409
   hclk insertion delay max (ns)   0.998  0.423
   hclk skew at registers (ns)     0.063  0.025
   L0 lead on clk (ns)             1.089  0.482
   L1 lead on clk (ns)             1.094  0.471
   C0 lead on clk (ns)             1.090  0.469
   C1 lead on clk (ns)             1.088  0.481
   AVF lead on clk (ns)            1.048  0.458
   AVB lead on clk (ns)            0.853  0.326
   FL lead on clk (ns)             1.185  0.486
   CO lead on clk (ns)             1.049  0.459
   S0 lead on clk (ns)             0.917  0.347
   S1 lead on clk (ns)             0.920  0.349

The ``clk`` insertion at the slow corner is 2.577 to 3.215 ns against release 1.1's 3.759 to 4.344 ns, and the register skew 0.637 ns against the limit of 0.64 ns, with 3 ps to spare. The macro lead is 0.853 ns (AVB) to 1.185 ns (FL) at the slow corner and 0.326 to 0.486 ns at the fast. ``scripts/macro_slack.tcl`` with the sign-off extraction, one corner a session, gives the worst slack at each macro's inputs and read path:

.. code-block:: text

   MACRO slow u_above_store.u_fwd.u_macro input_setup 3.904 input_hold 0.850 read_setup 2.497
   MACRO slow u_rowbuf_luma.u_bank1.u_macro input_setup 5.435 input_hold 0.757 read_setup 1.981
   MACRO slow u_staging.u_bank0.u_macro input_setup 6.170 input_hold 0.546 read_setup 3.066
   MACRO fast u_above_store.u_bwd.u_macro input_setup 7.180 input_hold 0.132 read_setup 6.304
   MACRO fast u_rowbuf_luma.u_bank1.u_macro input_setup 7.011 input_hold 0.313 read_setup 5.976

(the worst of each column at each corner; the other macros are better), so every macro input keeps at least 3.904 ns of setup and 0.546 ns of hold at the slow corner and 0.132 ns of hold at the fast, and every read path at least 1.981 ns of setup at the slow corner.

The project's own checks (``scripts/signoff.sh``): the floorplan check at the start (52.0%) and at the final database (57.8%), the withdrawn-macro check on the synthesis and final views, the clock-tree measurement, the scan shift (8 of 8 chains on the final netlist) and the four-state simulation (741 ``clk`` and 477 ``hclk`` edges) passed, 7 of 7 steps with the sign-off run. ``record`` wrote ``runs/signoff.csv``, which is committed with this record in place of r40's.

Release run
-----------

A clean clone of commit 07db430, which adds this record's first part, ``runs/signoff.csv``, the picture and documents to 278e822, stood beside the folder that holds the locked limits, with its build folder linked to r48's, and ran ``signoff run signoff/olmv.toml --release --out build/signoff/release -j 12``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS olmv: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off views
--------------

``make handoff`` in the clone of r48 wrote the hand-off views from r48's final database, each in an OpenROAD session of its own, one corner a session for SPEF and Liberty: the GDS, the abstract LEF on the L (outline 0 0, 0 1777, 1599 1777, 1599 977, 2665 977, 2665 0), the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, and ``func.sdc`` and ``shift.sdc`` with 1,124 port delays that count from two reference pins each (the clock pins of ``u_mv_pred.product_high[56]`` for ``clk`` and ``u_regs.next_height[0]`` for ``hclk``), ``hresetn`` among them with -min 0 and -max 6.7 ns, and the 8.51 ns bound only to ``u_param_cdc.u_fabric_reset_sync.stage1``'s data pin. ``scripts/check_withdrawn.py --stage handoff`` passed on all twelve views.

Flow constraints
----------------

The constraints name the synchronizer's data pin as the end of the ``hresetn`` bound. The floorplan stage swaps every flip-flop for its scan twin, which gives that instance new pins, so the stage constraints that the flow writes from the floorplan on keep the bound without its end, and the flow's own repairs held every path from ``hresetn`` to 8.51 ns and left its hold unchecked. The flow's tree stage read the paths to the ``hclk`` registers' reset pins at -0.05 ns against that bound. The eco stage's fast-corner session and the sign-off read the committed constraints on the final netlist and time these paths as the constraints state. This is listed as open: the next layout should name the synchronizer's cell, which the swap keeps.
