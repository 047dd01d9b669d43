Runs
====

The pictures are small images of flow/picture.tcl: olmv_routed.png of the final database of run r29, the release run of release 1.0, r32_routed.png, r37_routed.png, r39_routed.png, r40_routed.png and r48_routed.png of the final databases of runs r32, r37, r39, r40 and r48 (r40 and r48 are the release runs of releases 1.1 and 1.2, built from empty build folders; the README shows r48's), and olmv_place.png of run r08 after its clock tree. r44_placed.png to r46_placed.png show the placed databases of the three floorplan trials, and r44_rudy.png to r46_rudy.png their wire-demand maps from flow/rudy.tcl (``make rudy-map``).

Each row is one run of the flow or of the sign-off command on the committed sources of its day. Slack is on ``clk`` at the slow corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty, from the flow's own estimate of placement parasitics unless the cell says otherwise. The sign-off rows are on extracted parasitics, and rows r15 to r24 give the figure after the repair at global routing. A dash means that the stage did not reach the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01 synthesis count
     - synthesis (Yosys, ABC)
     - -
     - -
     - -
     - -
     - -
     - 49,309 cells at ``LINES`` = 2, 51,306 at 4
     - r01: first synthesis count
   * - r02 first floorplan
     - floorplan, stopped
     - -
     - -
     - -
     - -
     - -
     - 66.4% over the L core at 2555 x 1703 um
     - r02: the outline from the first synthesis
   * - r03 grid
     - power grid, stopped
     - -
     - -
     - -
     - -
     - -
     - 52.1% at 2876 x 1917 um
     - r02: the outline from the first synthesis
   * - r04 first placement
     - detailed placement
     - -7.09
     - -28,171
     - not run
     - 21% of tiles (placer estimate)
     - -
     - 78,155 cells, 1,340,838 um2, 56.5% over the L core
     - r04: first placement of the whole block
   * - r05 setup repair after placement
     - placement, setup and hold repair (``make place-repair``)
     - -1.07
     - -3,226
     - repaired (472 endpoints at the start)
     - not run
     - -
     - +0.3% cell area over r04
     - r05: setup repair after placement
   * - r06 shorter paths
     - placement, setup and hold repair
     - -0.86 (-5.05 before repair)
     - -1,324
     - repaired
     - not run
     - -
     - 92,057 cells, 1,572,149 um2, 61.9% over the L core
     - r06: shorter paths in the edge filter and the vector side
   * - r07 scan chains and first clock tree
     - clock tree; global routing stopped at round 19 of 30
     - -1.17 after the tree (-2.00 placed)
     - -9.1
     - repaired at the tree (1,383 buffers)
     - congestion report full (20,000 tiles) at every fifth round
     - -
     - 66.9% of the L core at the tree, 2876 x 1917 um
     - r07: scan chains and the first clock tree on the 2876 um outline
   * - r08 first full pass
     - first round of detailed routing
     - -0.42 after the tree (-0.53 placed)
     - -1.6
     - repaired at the tree (1,104 buffers)
     - 54,779 tracks at global routing
     - 545,855 router violations after the first round
     - 86,739 cells, 60.5% of the L core at the tree, 2988 x 1992 um
     - r08: first full pass on the frozen outline
   * - r09 lower placement density (0.48), trial
     - global routing
     - -1.05 after the tree (-0.21 placed)
     - -9.0
     - repaired at the tree
     - 45,457 tracks at global routing
     - -
     - same outline and netlist as r08
     - r09: a lower placement density on the frozen outline
   * - r10 macros on the edges of the core
     - global routing, stopped in its ninth round
     - -0.25 after the tree (-0.35 placed)
     - -0.31
     - repaired at the tree
     - 5,049 overflowed tiles after five rounds
     - -
     - same outline and netlist as r08
     - r10 to r12: macros on the edges of the core
   * - r11 r10 with timing-driven placement
     - global routing with its repair
     - -0.21 after the tree (-0.05 placed); -0.32 at global routing
     - -0.21 after the tree
     - -0.73 at global routing, one scan input
     - 2,424 tracks at global routing
     - -
     - same outline and netlist as r08
     - r10 to r12: macros on the edges of the core
   * - r12 staging banks side by side, trial
     - global routing
     - -0.55 after the tree (+0.01 placed)
     - -2.14 after the tree
     - repaired at the tree
     - 13,477 tracks at global routing
     - -
     - same outline and netlist as r08
     - r10 to r12: macros on the edges of the core
   * - r11 first full pass to GDS
     - sign-off run on the final database
     - -2.95 in ``func`` at the slow corner (sign-off, extracted)
     - -307.9
     - -0.67 at the slow corner, -0.27 at the fast, one scan path
     - 2,424 tracks at global routing
     - 6,577 router violations; 847 DRC markers in the parts of the deck that ended
     - 88,916 cells, 61.1% of the L core
     - r11: the first full pass to GDS and sign-off
   * - r13 S1 between the luma banks, trial
     - global routing
     - -0.32 after the tree (0.00 placed)
     - -0.73 after the tree
     - repaired at the tree
     - 11,314 tracks at global routing
     - -
     - same outline and netlist as r08
     - r11: the first full pass to GDS and sign-off
   * - r14 staging banks in the southwest corner, trial
     - floorplan, stopped (PSM-0069)
     - -
     - -
     - -
     - -
     - -
     - same outline and netlist as r08
     - r11: the first full pass to GDS and sign-off
   * - r15 staging banks side by side in the southwest corner, trial
     - global route
     - -0.340
     - -
     - +0.011
     - 4,313 tracks
     - -
     - same outline and netlist as r11
     - r15 to r21: floorplans from the data flow
   * - r16 south pins between the staging banks, trial
     - global route
     - -0.133
     - -
     - -0.460
     - 2,334 tracks
     - -
     - same outline and netlist as r11
     - r15 to r21: floorplans from the data flow
   * - r17 r16 with the upper layers closed over the macros, trial
     - global route
     - +0.006
     - -
     - -0.125
     - 11,390 tracks
     - -
     - r16's tree database
     - r15 to r21: floorplans from the data flow
   * - r18 chroma banks on the north edge, vector stack on the west edge, trial
     - global route
     - -0.381
     - -
     - +0.050
     - 38,937 tracks
     - -
     - same outline and netlist as r11
     - r15 to r21: floorplans from the data flow
   * - r19 r16 on the netlist that keeps register names, trial
     - global route, stopped
     - -
     - -
     - -
     - 10,068 tracks
     - -
     - 65,396 logic cells in synthesis
     - r15 to r21: floorplans from the data flow
   * - r20 row buffers on the east edge, pairs split, trial
     - global route, stopped
     - -
     - -
     - -
     - 4,805 tracks
     - -
     - as r19
     - r15 to r21: floorplans from the data flow
   * - r21 row buffers on the east edge, one pocket a pair
     - detailed routing, antenna repair, ``make eco``, GDS and sign-off
     - -0.584 at global routing; -3.219 at sign-off (extracted)
     - -2.6 at global routing; -129.6 at sign-off
     - met at every corner at sign-off
     - 30 tracks; no router violation after 13 rounds
     - main rules and four extra sets clean; two extra sets stopped after 100 minutes
     - as r19, 14.94 m of wire
     - r21 sign-off and fitted wire parasitics, trials r22 to r25
   * - r22 r21 with wire parasitics fitted to r21's extraction, trial
     - global route, stopped
     - -3.39
     - -21.4
     - -0.017
     - 91 tracks
     - -
     - as r19
     - r21 sign-off and fitted wire parasitics, trials r22 to r25
   * - r23 vector stores in two rows facing one channel, trial
     - global route, stopped
     - -1.59
     - -54.5
     - -0.027
     - 130 tracks
     - -
     - as r19
     - r21 sign-off and fitted wire parasitics, trials r22 to r25
   * - r24 r23 with FL at the notch edge, channel open to the south
     - detailed routing (no violation after 8 rounds), antenna repair in four rounds; sign-off checks on the routed database before ``make eco``
     - -0.198 at global routing; +0.376 on the routed database (sign-off extraction)
     - -0.34
     - +0.028 at global routing; -0.062 at the fast corner before ``make eco``
     - 209 tracks
     - -
     - as r19, 15.32 m of wire at global routing
     - r21 sign-off and fitted wire parasitics, trials r22 to r25
   * - r24 sign-off
     - ``make eco`` (``repair_design``, setup and hold repair), GDS, whole sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - -0.718 (7 endpoints, ``u_edge_filter.select_line[95]``, a net that the repair buffered)
     - -2.03
     - +0.024 at the fast corner
     - -
     - no marker (main rules)
     - 1,792,190 um2 of cells, 12.95 m of wire; 12 slew and 12 capacitance pins, 6 clock pins at 203.6 ps, register skew 0.820 ns
     - r24 sign-off and repair on the routed database, runs r26 to r29
   * - r25 r24 with a macro lead target of 1.15 ns, trial
     - global route, stopped
     - -0.215
     - -0.80
     - +0.033
     - 199 tracks
     - -
     - as r19
     - r21 sign-off and fitted wire parasitics, trials r22 to r25
   * - r26 new repair on r24's routed database
     - clock slew buffers, sizing for slew and capacitance, setup without new buffers, hold; two rounds, each routed and extracted; GDS, whole sign-off run
     - +0.377
     - 0
     - -0.032 at the fast corner (1 endpoint, ``u_edge_filter.chroma_store_count[1]`` scan input)
     - -
     - no marker (main rules)
     - no slew or capacitance miss, clock slew at most 132.6 ps (typical), register skew 0.935 ns
     - r24 sign-off and repair on the routed database, runs r26 to r29
   * - r27 r26 with buffers ahead of early leaves, trial
     - eco clock step, stopped
     - +0.376 (eco extraction)
     - 0
     - -
     - -
     - -
     - register arrivals 3.939 to 4.692 ns (0.753)
     - r24 sign-off and repair on the routed database, runs r26 to r29
   * - r28 r27 with slew buffers in place of their leaf buffer, trial
     - eco clock step, stopped
     - +0.376 (eco extraction)
     - 0
     - -
     - -
     - -
     - register arrivals 3.891 to 4.628 ns (0.737)
     - r24 sign-off and repair on the routed database, runs r26 to r29
   * - r29 release run
     - r28 with the slew buffers of early leaves on the leaf net, delay cells for hold in the second round; GDS, whole sign-off run, hand-off views
     - +0.377
     - 0
     - +0.017 at the fast corner
     - -
     - no marker (main rules)
     - 1,791,174 um2 of cells, 91,716 placed cells, 12.91 m of wire; clock slew at most 132.6 ps (typical), register skew 0.641 ns; SIGNOFF PASS
     - r24 sign-off and repair on the routed database, runs r26 to r29
   * - r30 streaming filter
     - global routing (``make global-route``)
     - -0.10
     - -0.54
     - repaired at global routing
     - 0
     - -
     - 6,802 flip-flops, 46,200 logic cells, 2,148,189 um2 at 46% (flow's figure), 50.1% at the start on 2697 x 1798 um
     - r30 streaming filter: first synthesis, outline and global routing
   * - r31 clean build of release 1.1
     - detailed routing (100 minutes, no violation after the antenna round, 4.88 m of wire), then the eco stage, stopped with the session (clean clone of de63648, empty build folder, ``make signoff`` at 7 and 8 threads); its build folder did not survive
     - -0.37 at global routing, +0.359 on the eco stage's extraction of the routed database (both corners)
     - -0.62 at global routing
     - -0.251 on the routed database before the eco stage's hold repair
     - 0
     - no router violation
     - -
     - none
   * - r32 clean build of release 1.1
     - sign-off run (clean clone of eb40b56, empty build folder, ``make signoff`` at 7 and 8 threads); SIGNOFF FAIL on hold and port skew
     - +0.433
     - 0
     - -0.012 at the fast corner
     - 0
     - no marker (main rules)
     - 1,039,733 um2 of cells, 61,690 placed cells, 4.89 m of wire; clock slew at most 128.5 ps, port skew 0.549 ns, register skew 0.953 ns; 39.1 mW
     - r32 clean build of release 1.1, and runs r34 to r36 on its routed database
   * - r34 skew passes of small buffers, trial
     - eco clock step on r32's routed database, three passes, stopped
     - -0.075 (eco extraction, after the second pass)
     - -
     - -0.383
     - -
     - -
     - register arrivals 3.388 to 4.363 ns after the first pass, 3.785 to 4.605 ns after the second; not converging
     - r32 clean build of release 1.1, and runs r34 to r36 on its routed database
   * - r35 hold at the fast corner alone
     - eco stage of 6b2d6f7 on r32's routed database, then ``make signoff``, of which ``slack`` (39 of 39 items) and twelve other checks passed; not ended on record
     - +0.433 (eco extraction)
     - 0
     - +0.025 with both corners loaded; -0.007 at the fast corner alone (one endpoint)
     - -
     - -
     - 14 delay cells for hold in the second round
     - r32 clean build of release 1.1, and runs r34 to r36 on its routed database
   * - r36 skew delay cells, trial
     - eco clock step on r32's routed database, stopped
     - -0.002 (eco extraction)
     - -
     - -0.321
     - -
     - -
     - register arrivals 3.456 to 4.506 ns: early side closed but for one register on a split leaf, late side moved out by delay cells
     - r32 clean build of release 1.1, and runs r34 to r36 on its routed database
   * - r33 narrow pictures
     - RTL simulation of the ``small`` run with a probe and no port stall, on main and on release 1.0
     - -
     - -
     - -
     - -
     - -
     - a picture one macroblock wide: 263 cycles a further macroblock (release 1.0: 189); 165 along a row of three (138)
     - r33 narrow pictures: interval of pictures one and three macroblocks wide
   * - r37 clean build of the release-1.1 candidate
     - ``make route`` from an empty folder (routed database equal to r32's), then the eco stage of 8a61af2 and ``make signoff``: SIGNOFF FAIL on one clock pin at 155.74 ps (typical corner)
     - +0.141 (sign-off)
     - 0
     - +0.025 at the fast corner (sign-off)
     - 0
     - 0 markers (main rules)
     - 61,846 placed cells; register skew 0.584 ns, port skew 0.173 ns
     - r37 clean build of the release-1.1 candidate, with trial r38
   * - r38 measured skew chains, trial
     - eco stage of 00e4572 on r32's routed database, then ``make signoff``: SIGNOFF FAIL on three clock pins at 173.21 ps (typical corner)
     - +0.140 (sign-off)
     - 0
     - +0.025 at the fast corner (sign-off)
     - -
     - 0 markers (main rules)
     - register skew 0.601 ns, port skew 0.174 ns
     - r37 clean build of the release-1.1 candidate, with trial r38
   * - r39 first make of release 1.1
     - r37's stages up to detailed routing (same inputs by checksum), the eco stage of 1d2edb8 with its second slew pass, then ``make signoff`` at 65ede9e: SIGNOFF PASS, 29 passed, own checks 7 of 7
     - +0.143 (sign-off)
     - 0
     - +0.024 at the fast corner (sign-off)
     - 0
     - 0 markers (main rules)
     - 61,844 placed cells; register skew 0.585 ns, port skew 0.171 ns, clock slew at most 127.7 ps
     - r39 first make of release 1.1
   * - r40 release run of release 1.1
     - ``make signoff`` from an empty build folder at 1d2edb8 (65ede9e from the eco stage on): routed database bit for bit r37's; the eco stage differs from r39's from its first incremental routing; SIGNOFF PASS, 29 passed, own checks 7 of 7
     - +0.122 (sign-off)
     - 0
     - +0.025 at the fast corner (sign-off)
     - 0
     - 0 markers (main rules)
     - 61,844 placed cells; register skew 0.585 ns, port skew 0.171 ns, clock slew at most 127.7 ps
     - r40 release run of release 1.1
   * - r41 density probe on the release database
     - the kit's density rules with the main rules (``--only drc``, a copy of the configuration with ``density = true``) on r40's GDS: FAIL on 14 minimum-density rules, no fill in the block
     - -
     - -
     - -
     - -
     - 0 markers (main rules); Activ 24.8%, Metal1 22.0%, Metal2 to Metal5 11.4 to 17.8%, TopMetal1 12.3%, TopMetal2 0% (minimum 35% and 25%)
     - -
     - r41 density probe on the release database
   * - r42 repeatable eco stage
     - the eco stage of 2e1e973 twice on r40's routed database (``make eco``, 8 threads): both runs' databases bit for bit the same (``5_3_fillcell.odb`` ``5859ce82...``)
     - +0.144 (eco extraction)
     - 0
     - +0.025 at the fast corner (eco extraction)
     - -
     - -
     - eco stage 5,902 and 5,395 s against r40's 6,844 s, six detailed routing passes against seven
     - r42 repeatable eco stage
   * - r43 narrow-picture interval
     - RTL simulation of the ``small`` and workload runs with ``scripts/interval_probe.py``: FAIL on release 1.1's RTL (1 x 3 263 cycles a further macroblock, 2 x 2 202), PASS on commit adfc312 (192 and 177, workload 161)
     - -
     - -
     - -
     - -
     - -
     - -
     - r43 narrow-picture interval: trace and change of the edge filter
   * - r44 floorplan trial A
     - global routing at 2665 x 1777 um (52.0%): the column of four row banks under the notch with 83.54 um pockets, the vector stores in three rows
     - +0.042 placed; -0.696 at global routing, +0.006 after its repair
     - 0 after repair
     - met at global routing
     - 0 on every layer
     - -
     - 5,949,028 um of global-route wire
     - r44 floorplan trial A: the column of four row banks at 52%
   * - r45 floorplan trial B
     - global routing at 2665 x 1777 um: the chroma pair on the west edge above S0, the luma pair under the notch
     - +0.012 placed; -0.919 at global routing, +0.002 after its repair
     - 0 after repair
     - met at global routing
     - 0 on every layer
     - -
     - 6,012,748 um of global-route wire
     - r45 floorplan trial B: the chroma pair on the west edge
   * - r46 floorplan trial C
     - global routing at 2665 x 1777 um: the staging banks as a facing pair on the west edge with ``it_`` at their mouth, the row-buffer column as in A; the arrangement frozen with the RTL
     - +0.258 placed; -0.656 at global routing, +0.006 after its repair
     - 0 after repair
     - met at global routing (228 hold buffers on the ``it_`` inputs)
     - 0 on every layer
     - -
     - 5,737,586 um of global-route wire
     - r46 floorplan trial C: the staging banks as a facing pair on the west edge
   * - r47 clock tree plan
     - clock tree, four runs of the tree stage from trial C's placed database at 3 threads: a buffer at the ``clk`` pin, ``sg13g2_buf_8`` leaves, macro clusters of eight, no dummy loads
     - +0.030 after the tree's repair with the pin buffer and ``sg13g2_buf_8`` leaves (+0.019 on trial C's tree)
     - 0
     - met at the tree (+0.05 with its margin)
     - -
     - -
     - ``clk`` insertion 2.987 to 3.713 ns at the slow corner (3.290 to 4.071 before), register skew 0.726 ns (0.781), clock group 21.5 mW at default activity (23.9)
     - r47 clock tree plan on the frozen floorplan
   * - r48 release 1.2
     - sign-off: clean clone of 278e822, empty build folder, ``make signoff`` at 7 threads and 14 for detailed routing; SIGNOFF PASS, the project's seven checks pass
     - +0.145 (sign-off, slow, the ``hresetn`` bound; +0.25 on ``clk`` registers)
     - 0
     - +0.023 fast (sign-off)
     - 0 on every layer
     - main rules clean, LVS clean
     - 61,681 placed cells, 1,032,833 um2 of cells on 2665 x 1777 um (52.0% at the floorplan, 57.8% final); register skew 0.637 ns; 37.1 mW
     - r48 release run of release 1.2, from an empty build folder
   * - r49 vector loop latency
     - RTL simulation of four-vector P macroblocks with ``scripts/vector_probe.py`` at d257564, every gap and stall zero: header on ``ed_`` to last ``mc_`` word 31 cycles progressive, 43 field, 15 frame; 38 and 50 with four hybrid round trips
     - -
     - -
     - -
     - -
     - -
     - 7 cycles a block progressive, 10 field, 2 frame (8 and 11 with a hybrid bit); the two-cycle loop met only in frame pictures
     - r49 vector loop latency: four-vector P macroblocks at the ports
   * - r50 late colocated words
     - RTL simulation: ``scripts/late_colocated.sh`` (the locked ``direct`` run with the first colocated word of each even row held back) passes on the RTL and fails on two copies with a direct read that does not wait (93 ``mc_`` mismatches over the ten B pictures with the first); the locked twelve runs pass with the first of them (b8515b7); ``signoff run --only lock,design,bench,mutants,coverage,faults``: 6 checks passed
     - -
     - -
     - -
     - -
     - -
     - ``faults`` 4 of 4 with ``tests/faults/direct_read_early.patch``
     - r50 late colocated words: the direct run against a read that does not wait
   * - r51 sign-off with the late-colocated check
     - sign-off: clean clone of 73d73b7 (d621fbd before the sign-off step, no stage input changed), empty build folder, ``make signoff`` at 7 threads and 14 for detailed routing and the eco stage; SIGNOFF PASS, 30 passed, the project's eight checks pass; stages up to detailed routing equal r48's, the eco stage's database differs
     - +0.145 (sign-off, slow)
     - 0
     - +0.023 fast (sign-off)
     - 0 on every layer
     - main rules clean, LVS clean
     - 61,681 placed cells; register skew 0.637 ns; 37.1 mW
     - r51 sign-off of main with the late-colocated check
