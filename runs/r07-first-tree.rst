r07: scan chains and the first clock tree on the 2876 um outline
================================================================

The netlist of r06 was taken through scan stitching, placement, setup repair and the clock tree on the 2876 x 1917 um outline (8 threads). The flow now stitches eight chains by location after a rough placement and shares the tie cells of the unreset registers within 50 um tiles:

.. code-block:: text

   [INFO FLW-0953] scan chain 0 on clk: 1930 registers from u_sequencer.active_set\[16\]$_DFF_PN0_ to u_sequencer.pending_set\[68\]$_DFF_P_
   [INFO FLW-0953] scan chain 7 on hclk: 140 registers from u_regs.next_ic_top\[8\]$_DFF_P_ to u_regs.irq_enable_write$_DFF_PN0_
   [INFO FLW-0954] sg13g2_tiehi: 13234 cells replaced by 2283 shared cells
   [INFO FLW-0954] sg13g2_tielo: 1409 cells replaced by 180 shared cells

``scripts/scan_shift.py`` shifted every chain of the stitched database in Verilator (8 of 8 pass) and failed, as it should, with one scan input reconnected. The floorplan check traced the same chains and failed on a copy with one chain cut.

The first tree repair chased the ``scan_en`` paths to 14,150 scan-enable pins, timed at the 8.51 ns period with 40% of it outside the block (WNS -1.27 ns on ``SCE`` pins). ``scan_en`` and ``test_mode`` only change at the 40 ns shift period and are held constant in both modes, so the flow constraints now bound them at the shift period, and the tree was built again.

.. code-block:: text

   place repair   final | ... | -2.000 | -519.8 | -3692.2 | 8093 | u_edge_filter.operand_q\[70\]$_DFF_P_/D
   tree repair    tns max -9.11   wns max -1.17   worst slack min 0.04
                  [INFO RSZ-0032] Inserted 1383 hold buffers.
                  Design area 2906882 um^2 (66.9% of the L core)

The tree, as ``scripts/clock_tree.py`` measured it on placement parasitics with late arrivals:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` insertion delay min / mean / max (ns)
     - 4.26 / 4.54 / 4.88
     - 2.08 / 2.28 / 2.55
   * - ``clk`` skew at the registers (ns)
     - 0.62
     - 0.46
   * - ``hclk`` insertion delay mean, skew (ns)
     - 1.39, 0.08
     - 0.66, 0.08
   * - macro lead on ``clk`` (ns), ten macros
     - 0.54 (FL) to 1.04
     - 0.07 to 0.47
   * - clock buffers, dummy loads, clock gates
     - 6,831, 397, 485
     -

The script failed the tree: one gated branch, ``clknet_0_u_direct.forward_clk``, drove 16 buffers, over IHP's fanout of 8. The flow now splits such a branch behind buffers of its own. A trial of the tree builder on the placed database took 6,700 clock cells and 4.8 ns of insertion delay with buffers every 100 um, and 5,400 cells and 4.2 ns every 200 um, at the same 0.95 ns of skew, so the buffers are now 200 um apart.

Global routing did not converge. With the tree's double-spacing rule on 1,266 clock nets it ran 30 rounds and then dropped the rule one net at a time, starting the rounds again. With the rule cleared it was stopped at round 19 of 30. Its congestion reports, which hold at most 20,000 tiles, were full at every fifth round (66,444, 65,731 and 60,339 tracks of overflow in those tiles), spread over the logic between x = 500 and 2000 um and y = 500 and 1250 um. The cells filled the L core to 66.9%, so the outline was resized to the specification's 52% for the frozen netlist (r08). Routing, GDS and the sign-off were not reached on this outline.
