r08: first full pass on the frozen outline
==========================================

The frozen RTL was synthesized again and taken through every stage on the 2988 x 1992 um outline, which its cell area fills to 52.0% at the floorplan (8 threads to the clock tree, 10 for global routing, 12 for detailed routing). The flow constraints bound ``scan_en`` and ``test_mode`` at the shift period, the clock buffers stand 200 um apart, and clock branches over a fanout of 8 are split.

.. code-block:: text

   [INFO FLW-0903] utilization 52.0% without the buffers
   [INFO FLW-0954] sg13g2_tiehi: 13234 cells replaced by 2282 shared cells
   place repair   final | ... | -0.531 | -337.3 | -0.5 | 1 | u_edge_filter.operand_q\[1\]\[12\]$_DFF_P_/D
   [INFO FLW-0964] 5 clock nets split to a fanout of 8
   tree repair    tns max -1.55   wns max -0.42   worst slack min 0.05
                  Design area 2841027 um^2 (60.5% of the L core)

Against r07 on the 2876 um outline, placed setup went from -2.00 to -0.53 ns and tree setup from -1.17 to -0.42 ns, within the bound of -0.43 ns on placement parasitics. The clock tree has 86,739 cells around it (13,656 flip-flops, 19,678 buffers of all kinds, 2,511 tie cells, 495 clock gates and 50,399 logic cells). ``scripts/clock_tree.py`` on the tree database (placement parasitics, late arrivals):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` insertion delay min / mean / max (ns)
     - 3.74 / 4.08 / 4.39
     - 1.90 / 2.11 / 2.34
   * - ``clk`` skew at the registers (ns)
     - 0.64
     - 0.44
   * - ``hclk`` insertion delay mean, skew (ns)
     - 1.09, 0.03
     - 0.48, 0.03
   * - macro lead on ``clk`` (ns), ten macros
     - 0.73 (FL) to 1.04
     - 0.23 to 0.50
   * - clock buffers, dummy loads, clock gates, largest fanout
     - 5,418, 396, 487, 8
     -

The hold repair after the tree (design review R12) inserted 1,104 hold buffers at a margin of 0.05 ns, on top of the 717 of the placed repair. The lead falls short of 0.9 ns at FL (0.73 ns) and L0 (0.85 ns). The flow allows 0.2 ns for a macro's own clock buffer and its wire, and the measured arrivals show that to be too little at those two macros.

Global routing did not clear its overflow. With the layer margins that placement uses (0.5 on Metal2, 0.35 on Metal3) the congestion report was full (20,000 tiles) at the fifth round. With a fifth of Metal2 and Metal3 kept back it ended ten rounds at:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          744377        404149           54.29%             1 / 10 / 8312
   Metal4          817077        358913           43.93%             1 / 12 / 30429
   Metal5         1195222        481259           40.27%            12 /  2 / 7149
   Total          3919440       1905233           48.61%            29 / 30 / 54779

The layers are half used on average, so the overflow is local. ``r08_congestion.png`` (written by ``scripts/congestion_map.py`` from the final congestion report, 10 um bins, macros blue, the notch grey, overflow yellow to red) shows where:

.. image:: r08_congestion.png

It covers the whole of the vector stores AVF and AVB in the west leg, the staging bank S1 and the luma bank L1, and the edge filter's region between S1 and the inner corner of the notch. Over a macro only Metal5 and TopMetal1 are free, and both carry supply straps, so the vertical traffic between the south pins and the edge filter crowds onto Metal4 beside the staging banks. The flow's repair on global-route parasitics ran its incremental routes with fifty rounds and no allowance for overflow, which stopped the stage, so this pass skips that repair and every global route of the stage keeps ten rounds and goes on with its overflow. Detailed routing is bounded at ten rounds.

``scripts/timing.tcl`` read the global-routed database (global-route parasitics, one session for each mode and corner, no repair at global routing):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - ``func``, slow
     - -3.79
     - -173.4
     - -0.66
     - -41.1
   * - ``func``, fast
     - met (+2.21)
     - 0
     - -0.70
     - -106.2
   * - ``shift``, slow
     - met (+1.28)
     - 0
     - -0.66
     - -41.1
   * - ``shift``, fast
     - met (+5.59)
     - 0
     - -0.70
     - -106.2

The setup misses are the edge filter's ``merge_data`` and ``operand_q`` registers, whose select and window wires detour around the congestion (-3.79 ns against -0.42 ns on placement parasitics). The hold misses are scan paths between neighbouring registers of the edge filter's window and the chroma capture registers, where the gated subtrees' arrivals moved by up to 0.7 ns from their placement estimate. ``hclk`` meets setup by 1.56 ns.

On the globally routed database ``scripts/scan_shift.py`` shifted all eight chains through their 183 to 473 repair and hold buffers (8 of 8 pass, 59 s), the floorplan and scan check passed at 60.8% utilization, and ``scripts/check_withdrawn.py --stage synth`` found no 1024x64 in the macro list, the LEFs or the synthesized netlist.

Detailed routing ran at 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 545855.
   [INFO DRT-0267] cpu time = 11:13:39, elapsed time = 00:58:34, memory = 7887.62 (MB), peak = 8425.14 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 545855 violations.
       elapsed time = 00:06:26, memory = 8403.55 (MB).

The second round ran at the pace of the first, and the run was stopped during it. The GDS, the whole sign-off run and the checks on the final database are still open. Half a million violations after the first round say that a routed database from this placement would not be clean in any number of rounds, so the next step is the congestion itself, at the floorplan and the placement: traffic crosses the 784 um wide vector stores, which fill 44% of the west leg's width, and the staging banks on Metal5 and TopMetal1 alone, both of which also carry supply straps. Placement is not timing-driven either, which leaves the window's select and merge wires long.
