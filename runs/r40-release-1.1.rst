r40 release run of release 1.1, from an empty build folder
==========================================================

Run r40 is the release run of release 1.1. It is a clean clone of main at commit 1d2edb8 with an empty build folder, ``make signoff NUM_CORES=7 ROUTE_CORES=8`` (7 threads, 8 for detailed routing), which built every stage from the committed files. The clone was brought to commit 65ede9e before its eco stage; 65ede9e drops the pending row of the clock slew and changes no stage input. Run r39 ran its eco stage on the same machine at the same time. The first sign-off run of r40 was ended by a stop of the machine after 22 checks had passed; the clone was then brought to commit b0452ff (documents only, no stage input changed) and ``make signoff`` was started again with the same thread counts. Every stage was skipped by its content checksum, so it ran the sign-off command and the project's own checks on r40's final database.

The stages
----------

Stage times from ``make elapsed`` (seconds; the last column starts the SHA-1 of the stage's database):

.. code-block:: text

   1_2_yosys                        149           2466 44ba7cd9aa37a9ec35f2
   2_1_floorplan                     70            491 00357c251044f6502c07
   3_3_place_gp                     454           1029 394c54b0733ffda2b1ff
   3_6_place_repair_timing          133            664 e5ac326d88174aef224e
   4_1_cts                          317            927 51d54178749b46e3e331
   5_1_grt                          703           1725 e1bf1d6c4141892b3f58
   5_2_route                       6099           4885 5b96761dfd29dea6e565
   5_3_fillcell                    6844           6989 61bb0d0bb749bc199518
   6_report                         784           2483                  N/A
   Total                          15979           6989

The routed database (``5_2_route.odb``) is bit for bit that of runs r32 and r37, which built it from empty build folders with the same inputs, so the stages up to detailed routing repeat exactly at these thread counts. Global routing has no overflow on any layer:

.. code-block:: text

   Metal1           56781         15557           27.40%             0 /  0 /  0
   Metal2          331514        133444           40.25%             0 /  0 /  0
   Metal3          591323        262033           44.31%             0 /  0 /  0
   Metal4          573212        116884           20.39%             0 /  0 /  0
   Metal5          870118        131418           15.10%             0 /  0 /  0
   TopMetal1         135225          5477            4.05%             0 /  0 /  0
   Total          2558173        664813           25.99%             0 /  0 /  0

The eco stage (``5_3_fillcell``) is the one stage that does not repeat: with the same inputs and the same 8 threads as r39's, its skew plan, slew buffers and register arrivals after the clock step are the same (3.762 to 4.344 ns), but the incremental detailed routing of the clock step's changed nets already differs in its first pass (4,891,999 um of wire against r39's 4,891,929 um, 472,033 vias against 472,000). The first repair round left 17 endpoints under 0.02 ns of hold at the fast corner (worst -0.037 ns), the second put a delay cell ahead of each, and the stage ended with no driver over a limit:

.. code-block:: text

   [INFO FLW-0991] 17 cells added or resized, 17 nets unrouted
   worst slack max 0.122
   worst slack min 0.025
   [INFO FLW-0975] 0 endpoints under 0.02 ns of hold at the fast corner, worst 0.025 ns

Run r39 ended the same stage at +0.143 and +0.024 ns. The whole build took 15,979 s, 6,844 of them in the eco stage, beside r39 on the same machine.

Sign-off
--------

``signoff run signoff/olmv.toml --record`` (signoff 1.6d), from ``make signoff``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 610 s
   PASS  clocks       16 of 16 items passed, 1121 s
   PASS  lvs          12 of 12 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  faults       3 of 3 items passed, 147 s
   SIGNOFF PASS olmv: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r39
   * - placed cells
     - 61,844
     - 61,844
   * - flip-flops (registers)
     - 6,791
     - 6,791
   * - logic cells (buffers and ties aside)
     - 46,161
     - 46,161
   * - cell area
     - 1,042,021 um2, and 1,115,801 um2 of macros
     - the same
   * - die
     - 2697 x 1798 um, 4,849,206 um2 (bounding box)
     - the same
   * - utilization over the core of the L
     - 50.1% at the floorplan, 56.6% in the final database (``scripts/check_floorplan.py``)
     - the same
   * - wire
     - 4,891,653 um, 472,028 vias
     - 4,891,642 um, 472,021 vias
   * - worst setup slack, ``func``
     - +0.122 ns slow, +1.741 typical, +2.421 fast
     - +0.143, +1.740, +2.420
   * - worst setup slack, ``shift``
     - +4.260 ns slow
     - +4.260
   * - worst hold slack
     - +0.025 ns fast (both modes), +0.071 typical, +0.115 slow
     - +0.024 fast, +0.071 typical, +0.115 slow
   * - clock slew
     - at most 127.7 ps (typical corner), ``u_direct.dma_anc_data[36]``
     - 127.7 ps
   * - port skew on ``clk``
     - 0.171 ns slow, 0.120 typical, 0.072 fast
     - 0.171, 0.120, 0.072
   * - power on the workload
     - 39.1 mW (internal 28.6, switching 10.5, leakage 0.02; clock network 17.0, macros 7.9), typical corner
     - 39.1 mW
   * - IR drop
     - 0.053% on ``VDD`` (0.63 mV), 0.045% on ``VSS``
     - 0.054%, 0.045%
   * - ``bench_cycles_per_mb``
     - 169
     - 169

The worst setup path at the slow corner runs from ``u_above_store.right_high[17]`` to ``u_mv_pred.op_value[94]``; the worst hold path at the fast corner ends on the scan input of ``u_staging.it_data_q[47]``.

``scripts/clock_tree.py`` on the final database with the sign-off extraction (slow, fast):

.. code-block:: text

   clk registers                   6648   6648
   clk insertion delay min (ns)    3.759  1.594
   clk insertion delay mean (ns)   3.999  1.731
   clk insertion delay max (ns)    4.344  1.929
   clk skew at registers (ns)      0.585  0.335
   clk clock gates                 165    165
   clk largest clock-net fanout    8      8
   hclk registers                  143    143
   hclk insertion delay min (ns)   1.000  0.420
   hclk insertion delay mean (ns)  1.059  0.446
   hclk insertion delay max (ns)   1.100  0.465
   hclk skew at registers (ns)     0.100  0.045
   hclk clock gates                8      8
   L0 lead on clk (ns)             1.139  0.473
   L1 lead on clk (ns)             1.138  0.473
   C0 lead on clk (ns)             1.147  0.480
   C1 lead on clk (ns)             1.147  0.480
   AVF lead on clk (ns)            1.190  0.519
   AVB lead on clk (ns)            1.190  0.519
   FL lead on clk (ns)             1.106  0.455
   CO lead on clk (ns)             1.321  0.558
   S0 lead on clk (ns)             1.045  0.413
   S1 lead on clk (ns)             1.059  0.443

The macro lead is 1.045 ns (S0) to 1.321 ns (CO) at the slow corner and 0.413 ns (S0) to 0.558 ns (CO) at the fast. ``scripts/macro_slack.tcl`` with the sign-off extraction, one corner a session, gives the worst slack at each macro's inputs and read path:

.. code-block:: text

   MACRO slow u_above_store.u_fwd.u_macro input_setup 3.445 input_hold 0.822 read_setup 2.711
   MACRO slow u_rowbuf_chroma.u_bank1.u_macro input_setup 5.411 input_hold 0.833 read_setup 2.007
   MACRO slow u_staging.u_bank1.u_macro input_setup 5.348 input_hold 0.627 read_setup 3.136
   MACRO fast u_above_store.u_bwd.u_macro input_setup 6.805 input_hold 0.216 read_setup 6.346
   MACRO fast u_rowbuf_chroma.u_bank1.u_macro input_setup 7.029 input_hold 0.355 read_setup 6.019

(the worst of each column at each corner; the other macros are better), so every macro input keeps at least 3.445 ns of setup and 0.627 ns of hold at the slow corner and 0.216 ns of hold at the fast, and every read path at least 2.007 ns of setup at the slow corner.

The project's own checks (``scripts/signoff.sh``): the floorplan check at the start (utilization 50.1%, listed as pending) and at the final database (56.6%), the withdrawn-macro check on the synthesis and final views, the clock-tree measurement, the scan shift (8 of 8 chains on the final netlist) and the four-state simulation (741 ``clk`` and 477 ``hclk`` edges) passed, 7 of 7 steps with the sign-off run.

The run gives SIGNOFF PASS with 29 checks passed; ``lock`` compared nothing, since the clone stood outside the folder that holds the locked limits, ``frozen``, ``rebuilt`` and ``levels`` had nothing to judge, and ``record`` wrote ``runs/signoff.csv``, which is committed with this record in place of r39's.

Release run
-----------

A clean clone of commit 80db47f, which adds this record's first part, ``runs/signoff.csv`` and the picture to b0452ff, stood beside the folder that holds the locked limits, with its build folder linked to r40's, and ran ``signoff run signoff/olmv.toml --release --out build/signoff/release -j 7``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS olmv: 31 passed; not applicable: frozen, rebuilt, levels

Hand-off views
--------------

``make handoff`` in the clone of r40 wrote the hand-off views from r40's final database, each in an OpenROAD session of its own, one corner a session for SPEF and Liberty: the GDS, the abstract LEF on the L (565 pins, outline 0 0, 0 1798, 1618 1798, 1618 989, 2697 989, 2697 0), the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, and ``func.sdc`` and ``shift.sdc`` with 1,124 port delays and two reference pins each (the clock pins of ``u_edge_filter.partial_q[0][123]`` for ``clk`` and ``u_regs.ahb_hrdata[0]`` for ``hclk``). ``scripts/check_withdrawn.py --stage handoff`` passed on all twelve views, and the project's own checks had passed it on the synthesis and final views.
