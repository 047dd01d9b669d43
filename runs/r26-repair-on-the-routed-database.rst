r24 sign-off and repair on the routed database, runs r26 to r29
=================================================================

Run r24 (the committed floorplan, commit 9faa6c4) went through ``make eco``, fill, GDS and the whole sign-off run. Routing, LVS, DRC and antennas were clean, and the repair on the routed database itself broke setup and the electrical limits. Runs r26 to r29 start again from r24's routed database with a new ``flow/eco.tcl``, so everything up to detailed routing is r24's. r26 ran the clock slew step and the new repair rounds without the skew step, and its slew buffers on late leaves raised the skew to 0.935 ns. Each ran at 7 threads with ``ROUTE_CORES`` = 8 for the routing inside the eco stage, and the sign-off runs at 7.

Sign-off of r24
---------------

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -0.7177 ns, u_edge_filter.select_line[95]$_DFF_PN0_/Q to u_edge_filter.operand_q[0][63]$_DFF_P_/D; 7 of 28770 endpoints miss
   OPEN  clocks       slew/func/typ_1p20V_25C: 203.55 ps (at most 150), u_edge_filter.gather_select[0][1]$_DFF_P_/CLK; 6 of 13825 pins over
   OPEN  electrical   slew/func/slow_1p08V_125C: 12 pins over; worst place47710/A 2.611 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 12 pins over; worst fanout56757/X 407.4 fF (at most 300)
   SIGNOFF OPEN olmv (not signed off): 27 passed; open: slack, clocks, electrical

Before ``make eco`` the same database met setup by 0.376 ns and had 2 capacitance pins over the limit and no slew miss. The repair's ``repair_design`` reported 110 fanout violations, and the sign-off found none on that database, because it does not count the router's antenna diodes as fanout (its note: ``antenna diodes count as capacitance, and not as fanout``). The repair buffered 134 nets for them (``fanout*`` cells), and with no parasitics for the new nets (``EST-0027``) it could not see that their wires would be long once routed. The setup miss is on ``u_edge_filter.select_line[95]``, one of the nets it split, and the new slew and capacitance misses are all on buffered nets.

The new repair
--------------

``flow/eco.tcl`` no longer calls ``repair_design``. Every repair is followed by routing and by extraction at both corners in sessions of their own, and the next step reads the new SPEF files:

1. Clock pins over 0.17 ns of slew at the slow corner get a buffer of their own (below).
2. Leaves more than 0.58 ns earlier than the latest register get one or two buffers ahead of their leaf buffer (below).
3. Round 1: the drivers of capacitance and slew misses are sized up (no net changes, so the extracted parasitics stay valid), setup is repaired without new buffers, and hold is repaired with ``repair_timing -hold``.
4. Round 2, when round 1 leaves a miss after routing: the same sizing, and a delay cell (``sg13g2_dlygate4sd1_1``) ahead of each pin that misses hold on the extracted parasitics and has at least 1 ns of setup.

Clock slew
----------

The 6 clock pins over the limit hang on leaves that the tree builder spread across the core. The leaf ``clknet_3_1_0_u_edge_filter.gather_clock`` drives 7 registers from x = 116 to 1,031 um, 344 fF of wire, and the farthest register saw 201.8 ps at the typical corner from a ``sg13g2_buf_16``. Across all clock pins of the routed database, the typical slew was at most 0.82 times the slow one, so a limit of 0.17 ns at the slow corner keeps a pin under 140 ps at the typical one. Each pin over it gets an ``sg13g2_buf_4`` at the centre of its leaf's pins within 100 um. In r26 this placed 18 buffers on 8 nets, and the sign-off's clock check failed only because its pending row was still listed after the target was met.

Register skew
-------------

On r24's final database the register skew was 0.820 ns at the slow corner (``scripts/clock_tree.py``), from 3.808 to 4.628 ns, against 0.64 ns. The earliest registers are the luma request registers of the edge filter (14 leaves at 3.81 to 3.83 ns, 4 or 5 registers each, behind their own clock gate), and the latest are gated sample registers of the filter window (4.55 to 4.63 ns). The tree builder balances gated subtrees only coarsely, and the clock repair has no step that moves a leaf. Three attempts were judged on the eco stage's own extraction after the clock step (flow SDC, both corners loaded):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register arrivals (ns)
     - skew (ns)
   * - r24
     - none
     - 3.808 to 4.628
     - 0.820
   * - r27
     - one ``sg13g2_buf_2`` ahead of each of 118 early leaves; slew buffers on the leaf net
     - 3.939 to 4.692
     - 0.753
   * - r28
     - one or two buffers by the shortfall; slew buffers fed from the leaf buffer's input
     - 3.891 to 4.628
     - 0.737
   * - r29
     - as r28, but slew buffers of an early leaf stay on the leaf net
     - 3.988 to 4.628
     - 0.640

In r27 a buffer added 0.13 ns, not the 0.2 ns that the Liberty table gave for 20 fF, so the luma leaves stayed early, and the slew buffers added a stage to registers that were already late (``u_edge_filter.rc_data``, 4.692 ns). In r28 the slew buffers took the place of their leaf buffer, which cured the late side, but the four luma registers split off their leaf then clocked at 3.891 ns. r27 and r28 were stopped after the clock step.

r29 kept the split of r28 except on early leaves, whose slew buffers stay on the leaf net and so add their stage where it is wanted. Its eco stage then read:

.. code-block:: text

   [INFO FLW-0966] latest register clock 4.628 ns, 118 leaves below the window
   [INFO FLW-0967] 118 leaf buffers delayed for the register skew
   [INFO FLW-0968] register clock arrivals 3.988 to 4.628 ns
   slack after repair round 1, extracted, worst of both corners
   worst slack max 0.377
   worst slack min -0.044
   [INFO FLW-0988] u_edge_filter.chroma_store_count[1]$_DFFE_PN0P_/SCD: hold -0.040 ns, delay cell hold_delay_1_round2
   slack after repair round 2, extracted, worst of both corners
   worst slack max 0.377
   worst slack min 0.017

On the final database with the sign-off extraction the skew is 0.641 ns, 1 ps over the 0.64 ns of r08's tree database. It stays on the pending list as a target that three attempts have missed. The late side limits it. The latest registers (4.63 ns) are gated sample registers of the filter window behind their clock gates, and the repair delays only leaves without a gate, so the window closes from below only, in steps of about 0.13 ns.

Hold in r26
-----------

r26's sign-off missed hold by 0.032 ns at the fast corner on one scan input, ``u_edge_filter.luma_write_address[1]`` to ``u_edge_filter.chroma_store_count[1]`` (``SCD``). Its second repair round had found the same endpoint at -0.033 ns on the extracted parasitics, and ``repair_timing -hold`` then reported it met with no cell added, so the miss came back unchanged after routing. The second round now puts a delay cell ahead of each pin that misses on the extracted parasitics. In r29 this was the only such pin (-0.044 ns over both corners, printed as -0.04 in the endpoint report), with 7.9 ns of setup to spare.

Sign-off of r29
---------------

r29 is the release run. It is a clean clone of commit c95ae4e whose build folder holds r24's stages up to detailed routing, which the content checksums showed unchanged, and r29's eco stage. ``make signoff`` there ran the final stage, GDS and the whole sign-off run with ``--record``, and then the project's own checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 526 s
   PASS  slack        39 of 39 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  routing      6 of 6 items passed, 1370 s
   PASS  lvs          12 of 12 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1577 s
   SIGNOFF PASS olmv: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: 7 passed, 0 failed

``signoff run signoff/olmv.toml --release`` on the same build, at 12 threads, then gave ``SIGNOFF PASS olmv: 31 passed; not applicable: frozen, rebuilt, levels``, its ``record`` check matching ``runs/signoff.csv``. A first try of it ran beside ``make signoff`` and ``make handoff`` and was stopped by the kernel's out-of-memory killer after its ``mutants`` check. The DRC ran the kit's main rules. The extra rule sets are left out above 10,000 cells, as at a release, and density was not checked (the check's notes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r24 sign-off
     - r26 sign-off
     - r29 sign-off
   * - setup, ``func`` slow (ns)
     - -0.718 (7 endpoints)
     - +0.377
     - +0.377
   * - hold, fast (ns)
     - +0.024
     - -0.032 (1 endpoint)
     - +0.017
   * - slew and capacitance misses, slow
     - 12 and 12
     - none
     - none
   * - clock pins over 150 ps, typical
     - 6 (203.6 ps)
     - none (132.6 ps)
     - none (132.6 ps)
   * - register skew, slow (``scripts/clock_tree.py``)
     - 0.820 ns
     - 0.935 ns
     - 0.641 ns
   * - macro lead, slow
     - 0.807 (AVF) to 1.106 ns
     - 0.835 (AVF) to 1.107 ns
     - 0.845 (AVF) to 1.110 ns
   * - port skew ``clk``, slow
     - 0.155 ns
     - 0.454 ns
     - 0.242 ns
   * - static drop (worst rail)
     - 0.095%
     - 0.095%
     - 0.094%
   * - workload power, typical
     - 84.1 mW
     - 84.1 mW
     - 84.1 mW
   * - cell area
     - 1,792,190 um2
     - 1,791,030 um2
     - 1,791,174 um2
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL (hold, and two pending rows still listed after their targets were met)
     - SIGNOFF PASS

Not run here: the kit's extra DRC rule sets and the density check (above), and a rebuild of the stages before the eco stage, which r29 took from r24 by their checksums.
