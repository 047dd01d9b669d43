r15 to r21: floorplans from the data flow
=========================================

In r11 the staging bank S1 faced its pins down into the channel that it shared with S0, while the edge filter, which reads both banks, lay to the north. Every net between the channel and the filter crossed S1 on Metal5 and TopMetal1, and detailed routing left 6,112 of its 6,577 violations there. The trials below redraw the macro placement from the data flow (``it_`` on the west edge to the staging banks, the staging banks and the row buffers to the edge filter, the filter to ``rc_`` at the notch) and were judged at global routing. All four ran from the netlist of r11, with the settings of r11, at 6 threads (r17 at 4).

* r15: S0 and S1 side by side in the southwest corner, both facing north, flush with the west and south edges of the core, and the south pins moved east of S1 (1612 to 2166 um). The rest as in r11.
* r16: r15 with S1 moved to x = 1162 um, so that the south pins stand between the two banks (822 to 1142 um), under the vector logic.
* r17: r16 with Metal5 and TopMetal1 closed to global routing over every macro as well, from r16's tree database.
* r18: the chroma banks side by side on the north edge, both facing south, and the vector stores stacked on the west edge above S0 with their channels open to the east.

The floorplan of r14, the first with a bank flush with the corner of the core, had stopped in the floorplan check with PSM-0069. Before placement every cell waits at the lower left corner of the core, and the tie cells are already placed there. With S0 on that corner the check found the cells on the macro, away from any rail:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_edge_filter.current_enables\[5\]$_DFF_P__2690/VDD at location (18.372um, 22.563um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid itself was whole. The floorplan check now judges the grid with ``check_power_grid -floorplanning`` while any cell is unplaced, which leaves out cells that are not fixed, and the full check on placed cells follows at detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r15
     - r16
     - r17
     - r18
   * - placed WNS after setup repair (ns)
     - -0.05
     - +0.005
     - 0.000
     - (r16)
     - -0.118
   * - WNS after repair at global routing (ns)
     - -0.315
     - -0.340
     - -0.133
     - +0.006
     - -0.381
   * - worst hold after repair at global routing (ns)
     - -0.731
     - +0.011
     - -0.460
     - -0.125
     - +0.050
   * - global-route overflow (tracks)
     - 2,424
     - 4,313
     - 2,334
     - 11,390
     - 38,937
   * - wire length (m)
     - 16.83
     - 17.70
     - 17.49
     - -
     - -

The overflow of each run, counted by region from the router's congestion report:

.. list-table::
   :header-rows: 1

   * - region
     - r16
     - r17
     - r18
   * - over C0, mostly vertical, the chroma channel's nets to the filter
     - 824
     - 4,465
     - -
   * - over the northwest stack, vertical
     - 411
     - 3,311
     - 6
   * - gap between the northwest stack and C0
     - 253
     - 793
     - 41
   * - luma pocket, horizontal, edge filter window nets
     - 556
     - 1,182
     - 137
   * - rest of the south leg
     - 419
     - 1,144
     - 23,966
   * - rest of the north leg
     - 3
     - 396
     - 6,843

Both staging floorplans took the traffic off the staging banks: over them and their row r16 counted 82 tracks, against most of the 2,424 of r11. r15 left the filter's window crowded between the banks and the luma pocket (``r15_congestion.png``), and r16 (``r16_congestion.png``) was the best of the four. Its overflow moved to the north leg, where the chroma banks face each other across their channel with the filter south of C0, and the vector stores face each other across theirs with the vector logic south of the stack, so the same crossing that r11 had over S1 now lies over C0 and the stack. The hold miss of r16 has the same cause: the gated clock of the above store reaches its leaves in the gap beside the stack through a detour of 0.45 pF, with a slew of 1.01 ns at the fast corner.

.. image:: r16_congestion.png

Closing the upper layers over the macros (r17) only moved the demand into the gaps and the channel ends, which are too narrow for it. Placing the chroma banks on the north edge (r18) drew the edge filter across the waist of the L into the north leg, and the vector stack in the west of the south leg narrowed the waist further, so the whole middle overflowed (``r18_congestion.png``).

.. image:: r18_congestion.png

r19 to r21: the new synthesis and the row buffers on the east edge
------------------------------------------------------------------

From r19 on, the netlist is that of the synthesis that keeps register names (``flow/synth.tcl``), and every repair of slew and capacitance keeps 20% of the limit in hand. The runs went from the synthesis to global routing at 7 threads.

* r19: the floorplan of r16 on the new netlist.
* r20: the chroma banks moved from the north edge onto the east edge between the luma banks, each pocket facing one luma and one chroma bank (L0 with C0 below, C1 with L1 above).
* r21: r20 with each pocket holding the two banks of one row buffer: L0 and L1 face each other across the luma pocket, C0 and C1 across the chroma pocket, and L1 and C0 stand back to back.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
     - r21
   * - placed WNS after setup repair (ns)
     - -0.271
     - -
     - +0.060
   * - WNS after repair at global routing (ns)
     - -
     - -
     - -0.584 (7 endpoints)
   * - worst hold after repair at global routing (ns)
     - -
     - -
     - +0.021
   * - global-route overflow (tracks)
     - 10,068
     - 4,805
     - 30
   * - wire length (m)
     - 18.69
     - 17.71
     - 14.94

r19 and r20 were stopped after their first global route. On the new netlist the floorplan of r16 overflowed four times as much, mostly in the edge filter's window in the south leg (5,505 tracks, horizontal) and again over C0 (1,191) and the northwest stack (914). In r20 the crossings over C0 and the stack were gone (40 tracks over the stack), but each row buffer's banks stood in two pockets, so the nets between a bank and its multiplexer crossed the two banks between the pockets (1,417 tracks of vertical overflow in the east). r21 keeps each pair in one pocket and left 30 tracks of overflow, 23 on Metal5 and 7 on Metal3, all of it one track over in single tiles, 38 of 39 of them under a TopMetal1 strap, where the via stacks down to the Metal1 rails take part of every layer (``r21_congestion.png``).

.. code-block:: text

   r21, final congestion report of the first global route
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          782104        543616           69.51%             1 /  0 /  7
   Metal4          760804        363844           47.82%             0 /  0 /  0
   Metal5         1111113        507613           45.69%             1 /  0 / 23
   Total          3315617       1739258           52.46%             2 /  0 / 30

.. image:: r21_congestion.png

Setup after the repair at global routing is -0.584 ns on 7 endpoints, outside the 5% of the period (0.43 ns) that the plan asks before detailed routing. The worst path ends at ``u_direct.high_x[18]`` and runs through direct-unit logic that placement put in the vector channel, so it crosses AVF and CO or detours out of both channel mouths. Detailed routing went ahead on it, with the repair on the routed database (``make eco``) to take the remainder, since the remaining endpoints are few and setup reads better once extracted.

.. image:: r21_placed.png

The picture is the globally routed database of r21: the staging banks on the south edge with the south pins between them, the luma and chroma pockets on the east edge, and the vector stack in the northwest corner.

Detailed routing of r21
-----------------------

Detailed routing ran from the global route of r21 at 8 threads, without a cap on its rounds. It ended after 13 rounds and 61 minutes with no violation, where r11 had stopped at 6,577 after nine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75044.    (round 0)
   [INFO DRT-0199]   Number of violations = 21022.
   [INFO DRT-0199]   Number of violations = 19244.
   [INFO DRT-0199]   Number of violations = 550.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 24.       (rounds 8 to 11)
   [INFO DRT-0199]   Number of violations = 0.        (round 12)
   [INFO DRT-0267] cpu time = 07:13:46, elapsed time = 01:00:42, memory = 6067.05 (MB), peak = 6460.10 (MB)
   [INFO GRT-0012] Found 977 antenna violations.

The antenna repair after it took three rounds of diodes, each followed by another detailed route that again ended with no violation: 977 nets over the ratio, then 61, then 3, then none, with 1,640, 135 and 11 diodes. The whole stage took 114 minutes (6,829 s).

.. code-block:: text

   [INFO GRT-0012] Found 977 antenna violations.
   [INFO GRT-0015] Inserted 1640 diodes.
   [INFO ANT-0002] Found 61 net violations.
   [INFO GRT-0015] Inserted 135 diodes.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off command's ``routing``, ``antenna`` and ``rtl`` checks were run alone (``--only``, so no sign-off) on a copy of this routed database, ahead of the repair on it and the fill, and all three pass:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  routing      6 of 6 items passed, 440 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: wire_length_um=1.27e+07

The repair on the routed database (``make eco``), the final stage, GDS and the full sign-off run on r21 are recorded in run record r21 sign-off and fitted wire parasitics, trials r22 to r25.
