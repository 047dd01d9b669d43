r30 streaming filter: first synthesis, outline and global routing
==================================================================

Run r30 is the first pass of the streaming edge filter and the slot staging (commit 717f599 for the RTL, e3cb39a for the flow) through synthesis, floorplan, placement, clock tree and global routing, at 8 threads (``NUM_CORES`` = 8; the committed setting is 7). Synthesis at ``LINES`` = 4 and 8 ran on copies of the RTL with the parameter changed, in build folders of their own. The interval figures at the end come from RTL simulations of the locked testbench on commit de63648, which pairs the chroma vertical edges (design review, row W4) and is otherwise the RTL of r30.

Synthesis
---------

The flip-flops by unit, from the instance names of ``1_2_yosys.v`` at ``LINES`` = 2:

.. code-block:: text

   u_edge_filter      2362
   u_mv_pred          1275
   u_staging           663
   u_above_store       495
   u_direct            487
   u_rowbuf_chroma     349
   u_rowbuf_luma       349
   u_ref_sel           325
   u_sequencer         223
   u_regs              129
   u_hdr_unpack        118
   u_param_cdc          25
   u_core_reset_sync     2
   total              6802

.. list-table::
   :header-rows: 1

   * - ``LINES``
     - cells
     - buffers
     - logic cells, buffers and ties aside
     - flip-flops
     - cell area without buffers (um2)
   * - 2
     - 95,462
     - 49,260
     - 46,200
     - 6,802
     - 695,002
   * - 4
     - 106,476
     - 55,038
     - 51,436
     - 7,366
     - 766,077
   * - 8
     - 125,312
     - 64,997
     - 60,313
     - 8,498
     - 889,883

Release 1.0 held 13,825 flip-flops, 9,315 of them in the edge filter, and 65,386 logic cells. ``LINES`` = 2 stays the setting nearest the estimate of about 30,000 placed cells.

Outline
-------

The outline is 2697 x 1798 um, the smallest L whose east leg holds the four row banks under the notch on the row grid (plan, section Floorplan). ``scripts/check_floorplan.py`` on ``2_floorplan.odb``:

.. code-block:: text

   core of the L 3815498 um2, cells 794023 um2, macros 1115801 um2
   PENDING  utilization over the core (%)           50.1   52 at the start
   pass  macro gaps too narrow                     0   90 um facing, 5 um otherwise

The 52% box for the same area would be about 2646 x 1764 um and cannot hold the banks, so the miss stands in ``signoff/pending``. With the row removed from the pending list the check exits 1 on the same database.

Global routing
--------------

.. code-block:: text

   Total          2559656        633030           24.73%             0 /  0 /  0
   worst slack max -0.10
   tns max -0.54
   Design area 2148189 um^2 46% utilization.

There is no overflow, against 209 tracks under the TopMetal1 straps on release 1.0's r24. Setup after the repair at global routing is -0.10 ns on the flow's wire estimate, which reads about 0.6 ns worse than extraction did on release 1.0. The stages took 45 minutes to global routing (``make elapsed``), against about 3 hours for release 1.0.

Interval
--------

The workload run gives 169 cycles a macroblock at ``LINES`` = 2, 162 at 4 and 159 at 8. A probe bound into the RTL of de63648 (not committed) recorded the end of every window of the workload run and held ``rc_ready`` low for 2,000 cycles from cycle 105,758 by forcing the bench's own stall setting to 100% and back to 0:

.. code-block:: text

   WINDOW end cycle 105459 column 29 interval 174
   WINDOW end cycle 105633 column 30 interval 174
   STALL start at cycle 105758
   STALL end at cycle 107758
   WINDOW end cycle 107807 column 31 interval 2174
   WINDOW end cycle 107981 column 32 interval 174
   WINDOW end cycle 108155 column 33 interval 174

Middle-row windows take 174 cycles before the stall and from the first window after it, so the stall leaves no lasting state (design review, row V1). The run with the stall still passed, at 170 cycles a macroblock. First-row windows take 161 cycles.

Not run here: the netlist simulations, equivalence, detailed routing and sign-off, which belong to the clean build of release 1.1.
