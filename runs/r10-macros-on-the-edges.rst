r10 to r12: macros on the edges of the core
===========================================

The routing guides of r08 showed what crossed its macros. A horizontal line through the middle of AVF was crossed by 885 nets and one through AVB by 868, most of them on Metal4 and TopMetal1 and most of them the edge filter's, and 739 crossed S1. The kit's abstracts leave narrow gaps between obstructions and supply pins on Metal2 and Metal4 over a macro, which the global router counted as free tracks (478 of the crossings over AVF were on Metal4). The fix is in the floorplan: every macro now stands against an edge of the core, so that no route between two regions of logic has to cross one, and global routing closes Metal2 and Metal4 over the macros outside a 15 um band at the pin edge (plan, section Floorplan). The netlist, the outline and every other setting are those of r08. The review of the new floorplan is in the design review, section Floorplan revision.

Three runs went from the floorplan to global routing, at 7 threads (r12 at 8). Global routing kept back half of Metal2, 35% of Metal3 and 15% of the layers above, the margins that placement sees, where r08 had needed 20% and 10% to finish.

* r10: the macros on the edges, with the staging banks facing each other across a channel on the south edge.
* r11: r10 with timing-driven placement.
* r12: r11 with the staging banks side by side on the south edge and L0 moved up the east edge above S1.

.. code-block:: text

   r11, final congestion report of the first global route
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          781821        595492           76.17%             4 /  1 / 273
   Metal4          759768        409276           53.87%             1 / 10 / 589
   Metal5         1111209        594884           53.53%             7 /  1 / 1130
   TopMetal1       166268         42031           25.28%             0 /  3 / 369
   Total          3315675       1959460           59.10%            15 / 17 / 2424
   [INFO GRT-0018] Total wirelength: 16825874 um

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
     - r11
     - r12
   * - placed WNS after setup repair (ns)
     - -0.53
     - -0.35
     - -0.05
     - +0.01
   * - WNS after the clock tree (ns)
     - -0.42
     - -0.25
     - -0.21
     - -0.55
   * - macro lead on ``clk``, slow corner (ns)
     - 0.73 to 1.04
     - 0.91 to 1.07
     - 0.94 to 1.04
     - 0.93 to 1.03
   * - overflowed tiles after five rounds
     - 20,000 (report full)
     - 5,049
     - 2,525
     - not kept
   * - global-route overflow after ten rounds (tracks)
     - 54,779
     - stopped at round 9
     - 2,424 (1,820 tiles)
     - 13,477 (6,698 tiles)
   * - wirelength (um)
     - 16,657,156
     - not reached
     - 16,825,874
     - 17,412,393

Timing-driven placement (r11) halved the overflowed tiles of r10 and left placed setup at -0.05 ns, so the flow now places timing-driven. The macro lead comes out at 0.9 ns or more at every macro since the tree script moves a macro that falls short one tree level up and measures again. r10 was stopped in its ninth round to free the cores once r11 was ahead.

``r11_congestion.png`` (``scripts/congestion_map.py``, 10 um bins) shows what is left of the overflow: at the west end of the staging channel and over S1, where the staging logic and the edge filter meet, at the luma pocket's west side and, lightly, in the gap between the northwest stack and the chroma banks (review finding F3).

.. image:: r11_congestion.png

r12 tried to remove the staging channel by standing S0 and S1 side by side facing north. The south edge then had no room for L0, which moved up the east edge to y = 444 um with logic below it, and the overflow moved onto L0 and the corner below it (``r12_congestion.png``), five times that of r11. The floorplan stays that of r11.

.. image:: r12_congestion.png

The repair at global routing of r11 left setup at -0.315 ns on global-route parasitics (69 endpoints repaired) and one hold miss of -0.731 ns on the scan input of ``u_above_store.right_low[60]`` (RSZ-0064). The antenna repair at global routing then inserted 1,230 jumpers and 1,193 diodes, and the router's own incremental rounds after the diodes ran for over 15 minutes without an end, so the stage was stopped and run again with antennas repaired after detailed routing only (``flow/route.mk``). The run goes on from that global route to detailed routing.
