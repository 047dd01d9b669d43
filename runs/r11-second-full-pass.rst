r11: the first full pass to GDS and sign-off
============================================

Run r11 (the floorplan of run record r10 to r12, timing-driven placement) went on from its global route through detailed routing, fill, the final report and GDS, and then through the whole sign-off run and the project's own checks. Placement, the clock tree and global routing ran at 7 threads, detailed routing at 8 and the finishing steps at 14.

Detailed routing
----------------

A first attempt at 14 threads with the flow's bound of 64 rounds ran eight rounds in about an hour and no longer converged:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 89,825
     - 32,254
     - 30,552
     - 9,476
     - 8,221
     - 7,714
     - 7,427
     - 7,252

It was stopped and run again with detailed routing bounded at eight rounds and without the antenna repair that follows it (``flow/route.mk``). The router gives the same counts at 8 threads, and ended its ninth round (round 8) at:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6577.
   [INFO DRT-0267] cpu time = 06:40:06, elapsed time = 01:12:55, memory = 6432.39 (MB), peak = 6907.62 (MB)
   Total wire length = 14320386 um.
   Total number of vias = 897612.

Of the 6,577 markers of the router's last report, 6,112 lie over the staging bank S1 (x 960 to 1745 um, y 230 to 349 um), 246 around it and 219 elsewhere. 5,377 are shorts and 1,146 spacing errors, on Metal5 (4,558) and Metal4 (1,647). They are the wires between the staging channel and the edge filter, which cross S1 where only Metal5 and TopMetal1 are free and the Metal5 macro straps and the Metal4 supply pins of the macro are in the way. This is the overflow that global routing left over S1 (``r11_congestion.png``).

Two trial floorplans that move S1 out of the way were run in the meantime from the same netlist and were worse. In r13, S1 stood on the east edge between the luma banks, and the traffic between the two luma banks crossed S1 instead (11,314 tracks of overflow at global routing, over S1, ``r13_congestion.png``). In r14, both staging banks stood in the southwest corner with the south pins moved east of them, and the floorplan stopped because Metal1 rails under S0 were left unconnected (PSM-0069), first at x = 20 um and again flush with the core's corner.

.. image:: r13_congestion.png

The next floorplan must keep the staging channel's traffic off S1, for example by widening the channel's ends or by facing S1 toward the edge filter across the channel's logic.

Finishing
---------

The flow's final report deletes every obstruction before it writes the DEF, and stopped on the L-shaped die, whose notch carries one obstruction a layer that cannot be deleted (ODB-1111). ``flow/final_report.tcl`` keeps those, and the report and the GDS followed.

Sign-off
--------

``signoff run signoff/olmv.toml`` on ``6_final.odb`` and ``6_final.gds``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 143 s
   fail nets: 1204 nets break an antenna rule: clknet_2_1_0_u_edge_filter.g_slot[8].g_sample[3].g_filtered.sample_clock on Metal3 at u_edge_filter.g_slot[8].g_sample[3].value[2]$_DFF_P_/CLK (ratio 269.10, at most 200.00), c
   FAIL  electrical   7 of 19 items passed, 331 s
   fail slew/func/slow_1p08V_125C: 904 pins over; worst place38505/A 5.834 ns (at most 2.507), _141502_/Y 5.816 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 438 pins over; worst u_edge_filter.g_slot[68].load$_DFF_PN0_/Q 605.1 fF (at most 300), u_edge_filter.g_slot[50].load$_DFF_PN0_/Q 587.9 fF (at most 300)
   FAIL  slack        32 of 39 items passed, 334 s
   fail setup/func/slow_1p08V_125C: -2.952 ns (at least 0), u_edge_filter.select_line[75]$_DFF_PN0_/Q to u_edge_filter.operand_q[0][32]$_DFF_P_/D; 372 of 28509 endpoints miss, by 307.9 ns in all
   fail hold/func/slow_1p08V_125C: -0.66572 ns (at least 0), u_above_store.above_forward[53]$_DFF_P_/Q to u_above_store.right_low[60]$_DFF_P_/SCD; 2 of 28417 endpoints miss, by 0.6672 ns in all
   FAIL  clocks       14 of 16 items passed, 560 s
   fail slew/func/typ_1p20V_25C: 440.49 ps (at most 150), u_above_store.above_forward[44]$_DFF_P_/CLK; 41 of 13656 pins over
   fail slew/shift/typ_1p20V_25C: 440.49 ps (at most 150), u_above_store.above_forward[44]$_DFF_P_/CLK; 41 of 13656 pins over
   FAIL  rtl          3 of 6 items passed, 724 s
   fail outputs: 3 of 290 outputs differ from the RTL: ahb_hrdata[14], ahb_hrdata[26], ahb_hrdata[30]
   fail registers: 1823 of 13590 registers' next states differ from the RTL: u_mv_pred.issue_index, u_mv_pred.issue_loop, u_mv_pred.select_a, u_mv_pred.select_b, u_mv_pred.select_c and 1818 more
   FAIL  routing      4 of 19 items passed, 953 s
   fail rules/Cut_Short/TopVia1: 9 in build/signoff/olmv/routing/violations.txt: _108930_ and clknet_2_2_0_u_edge_filter.g_slot[62].g_load_only.slot_clock at 1629.380 269.850 um, clknet_3_5_1_clk_regs and u_
   fail rules/Cut_Spacing/Via4: 40 in build/signoff/olmv/routing/violations.txt: VDD and u_edge_filter.g_slot[40].g_sample[1].value[6] at 1364.037 277.840 um, VDD and u_edge_filter.g_slot[40].g_sample[1].val
   FAIL  lvs          11 of 12 items passed, 1096 s
   fail shorts: 22 shorts: VDD [FILLER_75_4868/VDD (2354.88, 304.29)] with VSS [FILLER_75_4868/VSS (2354.88, 304.29)] with u_mv_pred.op_value[57] [_119439_/B1 (1002.96, 1317.33)], _064109_ [_138940_/Y (2377.92, 859.95)] wit

The ``drc`` check was stopped after 100 minutes, so it counts as failed: of the kit's deck, the front-end, well and four of the six maximum rule sets found nothing, the back-end tables found 847 markers (M5.b 391, TM1.b 216, M4.b 155, M4.e 56 and 29 others, all over the routing violations), and two rule sets were still running after 100 minutes. The check counts as failed. The ``goals``, ``levels``, ``faults`` and ``record`` results, which the run gives at its end, were not reached either.

Every other check passed: lock, design, size, bench, coverage, mutants, gatesim, equiv, structure, crossings, placement, macros, grid, power, ir, parasitics, corners, sdc, constrained and exceptions.

The ``shift`` mode meets setup at every corner and misses hold on the same scan path as ``func``. Setup in ``func`` is met at the typical and fast corners. Static drop is 0.05% on ``VDD`` (0.60 mV) and 0.06% on ``VSS`` (0.67 mV) at 84.3 mW of workload power, fed at the assumed TopMetal2 crossings.

The setup misses lie in the edge filter, from ``select_line`` to ``operand_q`` and ``merge_data``, whose wires detour round the congestion over S1 and through the pinch between S1 and the inner corner. The hold misses are the one scan path that global routing's repair could not mend (``u_above_store.above_forward[53]`` to the scan input of ``right_low[60]``) and a few at the fast corner. The antenna misses follow from leaving out the repair after detailed routing. The electrical misses are the edge filter's ``load`` registers, which drive up to 600 fF of select wire, and the long address wires of the macros. The clock slew misses are 41 register clock pins at the typical corner behind clock nets that detour round the same congestion.

The ``rtl`` check fails where the final netlist's registers have no partner in the RTL as sign-off reads it (316 registers of the RTL, 179 of the netlist, for example the edge filter's ``gather_select``, which synthesis names ``g_gather[0].line_select``), and the random runs that stand in for the proof then start those registers apart. The same netlist passes ``equiv`` against the synthesized netlist and the testbench's twelve runs at gate level (``gatesim``), so no functional difference is known. Synthesis that keeps the registers' names is the next step there.

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.py`` on the floorplan and the final database
     - pass; 52.0% at the start, 61.1% at the end, no object in the notch, eight chains by clock
   * - ``scripts/check_withdrawn.py``
     - pass; no 1024x64 in the LEFs, the synthesized and final netlists, the final database or the GDS
   * - ``scripts/clock_tree.py`` on the final database (global-route estimate)
     - pass (fanout within 8); ``clk`` insertion 3.48 to 5.41 ns and skew 1.94 ns at the slow corner; lead 0.54 ns (C0, C1) to 1.11 ns (S0, S1)
   * - ``scripts/scan_shift.py`` on the final netlist
     - pass; 8 of 8 chains shift, through 6 to 487 repair and hold buffers a chain
   * - ``scripts/four_state.sh``
     - pass; no control output unknown after reset

The floorplan check crashed at first on the routed database, whose wire bounding boxes reach Python only as an opaque value, and now walks each wire's shapes. Its new wire test has not been seen to fail on a wire in the notch, since no such database was made. The clock tree script reads a routed database with global-route parasitics, so its final figures are estimates, and the sign-off ``clocks`` check is the extracted one.

What comes next: a floorplan that keeps traffic off S1, antenna repair after detailed routing, the repair stage on the routed database (``make eco``, written and run so far on a globally routed copy only), the edge filter's select fan-out in the electrical limits, and synthesis that keeps register names for the ``rtl`` check.
