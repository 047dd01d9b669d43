r21 sign-off and fitted wire parasitics, trials r22 to r25
==========================================================

Run r21 (the floorplan of run record r15 to r21, commit 2890d72) went on from its routed database through ``make eco``, fill, the final report, GDS and the whole sign-off run with ``--record``. Its extracted setup was far worse than global routing had read, and the cause was the flow's wire capacitance on Metal5. Runs r22 to r25 were judged at global routing with fitted parasitics, and r24 went on to detailed routing. The eco stage ran at 8 threads, the sign-off run at 7, r22 to r24 at 7 up to global routing.

Repair on the routed database
-----------------------------

``make eco`` extracted the routed database at both corners and read the SPEF files:

.. code-block:: text

   slack routed, worst of both corners
   worst slack max -4.347
   worst slack min 0.010
   tns max -171.179
   [INFO RSZ-0039] Resized 109 instances.
   [INFO RSZ-0038] Inserted 594 buffers in 900 nets.
   [INFO RSZ-0094] Found 139 endpoints with setup violations.
   final |       0 |     475 |        0 |      0 |   172 |    +0.1% |   -3.152 |     -690.3 |      -43.1 |     27 | u_direct.back_x\[14\]$_DFF_P_/D
   [INFO FLW-0991] 1087 cells added or resized by the repair
   [INFO FLW-0992] 1661 nets unrouted for the repair

Global routing had read -0.584 ns on the same database. The setup repair only resized gates: every rebuffering failed (RSZ-0075, ``makeBufferedNet failed``), since the SPEF gives no parasitics for new nets. The reroute of the 1,661 nets ended with no violation after five rounds, and one round of antenna repair left 6 nets over the ratio. The stage took 41 minutes.

Sign-off of r21
---------------

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r21
   * - routing
     - 6,577 router violations
     - passes (fails only on its pending row, which must go)
   * - lvs
     - 22 shorts
     - passes (fails only on its pending row, which must go)
   * - drc
     - stopped after 100 minutes, 847 markers
     - front-end, back-end and well rules and four of the six extra rule sets with no marker; the other two extra sets ran single-threaded over the flat layout and were stopped after 100 minutes, so the check failed
   * - antenna
     - 1,204 nets
     - 6 nets at ratios 201 to 212 (limit 200), left by the single round in ``make eco``
   * - slack, setup ``func`` slow
     - -2.95 ns, 372 endpoints
     - -3.219 ns, 188 of 28,768 endpoints, TNS -129.6 ns (``u_direct.read_word[6]`` to ``u_direct.back_x[16]``)
   * - slack, hold
     - -0.67 ns slow, -0.27 ns fast (scan input of ``u_above_store.right_low[60]``)
     - met in both modes at every corner
   * - electrical, slow
     - 904 slew, 438 capacitance
     - 258 slew (worst 5.19 ns), 92 capacitance (worst 717 fF at ``wire54077``)
   * - electrical, fast
     - 
     - 8 slew (S1 ``A_BM`` pins, 0.467 ns against 0.38), 35 capacitance
   * - clocks, slew at the typical corner
     - 41 pins
     - 10 pins, worst 237.6 ps (``u_edge_filter.stage_read_address[0]``); register skew within its limit
   * - rtl
     - registers without partners
     - passes
   * - every other check
     - 
     - passes: lock, design, size, structure, bench, equiv, crossings, placement, coverage, grid, parasitics, corners, power, gatesim, mutants, exceptions, constrained, sdc, macros, ir

The 10 clock pins over 150 ps sit on one gated subtree (``u_edge_filter.request_clock``), whose buffer at (1285, 953) um drives a 1,468 um net to registers both beside S0 at the south edge and at y = 1,200 um. The slew and capacitance misses are on nets that the eco stage buffered with no parasitics for the new nets, and on long nets of the direct unit.

Cause of the setup miss
-----------------------

The worst path runs from ``u_direct.read_word`` (beside the colocated store CO, in the channel below it) through the multiplier to ``u_direct.back_x``, whose cone the placer had spread over the two vector channels, either side of CO and AVF. Three of its nets were routed 1,016 to 1,126 um long for 400 um between their pins, round the east end of the vector stack, and each is driven by a one-size gate (``_132048_``, ``nand2_1``, 0.270 pF, 2.50 ns of slew). The platform's wire model gives Metal5, on which these nets cross, 0.086 fF/um. ``scripts/rc_fit.py`` fitted the capacitance and resistance of every layer to the extraction of r21's routed database (slow corner, 34,674 signal nets of 50 um or more, median error 7.5%):

.. list-table::
   :header-rows: 1

   * - layer
     - wire (mm)
     - platform C (fF/um)
     - fitted C (fF/um)
     - platform R (ohm/um)
     - fitted R (ohm/um)
   * - Metal2
     - 1,576
     - 0.169
     - 0.209
     - 2.54
     - 1.86
   * - Metal3
     - 3,253
     - 0.183
     - 0.232
     - 1.54
     - 1.11
   * - Metal4
     - 2,467
     - 0.166
     - 0.230
     - 0.63
     - 0.89
   * - Metal5
     - 3,274
     - 0.086
     - 0.236
     - 0.68
     - 0.80
   * - TopMetal1
     - 172
     - (none)
     - 0.181
     - (none)
     - 0.08

The fitted values (``flow/rc.tcl``) replace the platform's from placement on, so that placement, the tree and global routing repair against the delays that extraction will give. Hold at the fast corner is then read with the slow corner's wire capacitance, which is optimistic for hold, and ``make eco`` repairs hold on extracted parasitics. ``rc_fit.py`` was seen to stop on a SPEF cut to its first 2,000 lines (``only 0 signal nets of 50.0 um or more matched the SPEF``).

Trials at global routing
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - vector stores
     - placed WNS (ns)
     - global route WNS (ns)
     - endpoints
     - overflow
   * - r21
     - one stack, two channels (platform parasitics)
     - +0.071
     - -0.584
     - 7
     - 30
   * - r22
     - as r21, fitted parasitics
     - -0.238
     - -3.39
     - 17
     - 91
   * - r23
     - two rows facing one channel, FL beside AVF
     - -0.047
     - -1.59
     - 58
     - 130
   * - r24
     - two rows facing one channel, FL at the notch edge
     - +0.495
     - -0.198
     - 3
     - 209

r22 showed the r21 miss at global routing once the wires were modelled as extracted: 15 of its 17 endpoints are ``u_direct.back_x``. The direct unit reads CO and feeds the above stores, and in the stack they faced different channels, 243 um of macro apart. r23 stood AVB and CO on the north edge facing south and AVF and FL below them facing north, so that all four face one channel. Its worst paths moved to ``u_mv_pred.g_pullback`` (-1.59 ns): the lower row then ran from x = 20 to 1,261 um with a 40 um gap, and the vector predictor's cone crossed through that gap between the channel and the logic below (``_141264_`` at (907, 1739) um to ``_141271_`` at (848, 1417) um). r24 moves FL flush against the notch edge (x = 1,358.4 um), which opens the channel's south side for 554 um between AVF and FL. Placed setup is +0.495 ns, and at global routing -0.198 ns on three endpoints (``u_mv_pred.u_emit_gate``), within 5% of the period; hold is +0.028 ns.

.. image:: r24_congestion.png

The overflow of r24 is 209 tracks, 153 on Metal5 and 47 on Metal3, at most one track over in a tile, in columns over the edge filter between the staging banks and at the inner corner of the notch (``r22_congestion.png`` and ``r23_congestion.png`` show the other trials). These are the columns under the TopMetal1 straps that r21's detailed routing cleared (design review, row F7). The west pins moved along their side, since the two rows of vector stores leave the west edge free up to y = 1,586 um (``it_``, ``clk``, ``rst_n`` and ``ed_`` from 151 to 951 um, ``hclk``, ``hresetn`` and ``ahb_`` from 1,042 to 1,560 um).

.. image:: r24_placed.png

Detailed routing of r24
-----------------------

Detailed routing of r24 ran at 8 threads from its global route, with ``make signoff`` after it (``make eco``, fill, GDS and the sign-off run). The router cleared the 209 tracks of overflow and ended with no violation after eight rounds in 55 minutes (r21: 13 rounds, 61 minutes), with 12.95 m of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 77298.
   [INFO DRT-0199]   Number of violations = 22450.
   [INFO DRT-0199]   Number of violations = 21527.
   [INFO DRT-0199]   Number of violations = 516.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 941 antenna violations.

Antenna repair took four rounds of diodes, 941, 41, 4 and 1 nets, each reroute ending with no violation, and the route stage took 2 hours 16 minutes. ``make eco`` then read the routed database on its extraction at both corners:

.. code-block:: text

   slack routed, worst of both corners
   worst slack max 0.376
   worst slack min -0.093
   tns max 0.000

against -4.347 ns on r21. The sign-off checks run alone (``--only``) on a copy of that routed database, before ``make eco``, gave:

.. list-table::
   :header-rows: 1

   * - check
     - r21 at sign-off
     - r24 routed, before ``make eco``
   * - slack, setup
     - -3.219 ns, 188 endpoints
     - met in both modes at every corner, +0.376 ns
   * - slack, hold
     - met
     - -0.062 ns at the fast corner, 44 endpoints (``it_data[16]`` to ``u_staging.it_data_q[16]``), -0.053 ns at the slow corner, 5 endpoints
   * - antenna
     - 6 nets
     - passes
   * - routing
     - passes
     - passes, 12.9 m of wire
   * - electrical
     - 258 slew and 92 capacitance pins at the slow corner
     - 2 capacitance pins (``place49718``, 388.7 fF against 300 at the slow corner), no slew or fanout miss
   * - clocks, slew at the typical corner
     - 10 pins, 237.6 ps
     - 6 pins, 201.8 ps (``u_edge_filter.gather_select[0][1]``); skew within its limit

``make eco``, which repairs the hold misses on extracted parasitics, the final stage, GDS and the full sign-off run of r24 had not ended when this record was written.

A trial for design review row F15 (r25) built the tree of r24 again with a lead target of 1.15 ns on placement parasitics in place of 0.9 ns, a 0.25 ns allowance for clock nets that global routing takes round a macro. At global routing the leads are 1.154 ns (FL) to 1.378 ns (S1) at the slow corner and 0.472 to 0.627 ns at the fast, AVF and AVB 1.337 and 1.338 ns (r24: 0.662 and 0.751 ns). Setup is -0.215 ns on 9 endpoints, hold +0.033 ns and overflow 199 tracks, close to r24, but register skew at global routing is 1.025 ns at the slow corner against 0.863 ns on r24 (``scripts/clock_tree.py``), so the change was not taken before the skew is understood.

Not run or not judged
---------------------

- The full sign-off of r24 after ``make eco``: DRC, LVS, hold after the repair, the electrical and clock checks, the macro lead and the register skew on its final database. The sign-off configuration now leaves the extra DRC rule sets out (``[decks] extra_rules = false``), as the release does for a block over 10,000 cells.
- The two extra DRC rule sets that were stopped on r21 have no result.
- The fast corner is repaired before extraction with the slow corner's fitted wire capacitance, which reads hold optimistically until ``make eco``.
- The clock slew on the gated subtree ``u_edge_filter.request_clock`` was not fixed in the flow; r24 builds its tree with the fitted clock wire values and is not yet judged.
- ``scripts/clock_tree.py`` failed on r21's final database at first, since antenna repair hangs diodes on clock nets; it now counts them apart and reads the sign-off extraction (``--spef-dir``), which gave the figures in the plan (section Clock trees).
