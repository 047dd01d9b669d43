OLMV integration notes
======================

OLMV is delivered as a hardened block with an L-shaped outline. The reconstruction and deblocking block sits in its notch and receives the ``rc_`` samples on the two notch edges. This document lists what the chip integration must provide and what it can rely on. The ports, words and registers are specified in the interface document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 2665 x 1777 um
   * - notch (northeast corner, removed)
     - x from 1599 um, y from 977 um
   * - core margin
     - 17.5 um, with the core snapped inward to the 0.48 um sites and 3.78 um rows, so the core runs from (17.76, 18.90) to (2647.20, 1757.70) um with its inner corner at (1581.12, 956.34) um
   * - west edge, y = 144.06 to 280.56 um every 2.1 um, in the mouth of the staging pocket between S0 and S1
     - ``it_data[0]`` to ``[63]``, ``it_ready``, ``it_valid``, from the south
   * - west edge, y = 431.34 to 754.74 um every 4.62 um, above S1
     - ``clk``, ``rst_n``, ``ed_data[0]`` to ``[63]``, ``ed_hybrid_needed``, ``ed_hybrid_ready``, ``ed_hybrid_valid``, ``ed_ready``, ``ed_valid``, from the south
   * - west edge, y = 814.38 to 1220.94 um every 4.62 um, below CO
     - ``hclk``, ``hresetn``, ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``, ``ahb_irq``, from the south, each bus from bit 0
   * - north-facing notch edge (y = 977 um), x = 1609.92 to 1679.04 um every 1.92 um
     - ``rc_valid``, ``rc_ready``, ``rc_last``, ``rc_comp[0]``, ``[1]``, ``rc_data[0]`` to ``[31]``, from the inner corner
   * - east-facing notch edge (x = 1599 um), y = 988.26 to 1095.36 um every 2.1 um
     - ``rc_data[32]`` to ``[63]``, ``rc_word[0]`` to ``[8]``, ``rc_row[0]`` to ``[10]``, from the inner corner
   * - south edge, x = 814.08 to 1762.56 um every 3.84 um, between S0 and L0
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, ``mc_data``, ``mc_ready``, ``mc_valid``, ``dma_col_data``, ``dma_col_ready``, ``dma_col_valid``, ``dma_anc_data``, ``dma_anc_ready``, ``dma_anc_valid``, from the west, each bus from bit 0
   * - signal layers
     - Metal1 to TopMetal1
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1 straps

The positions are pin centres. The floorplan places every signal pin at a fixed position, found from the outline and the macros, and placement does not move it. Pins on the west edge and the east-facing notch edge are 0.72 x 0.2 um on Metal3, and those on the south edge and the north-facing notch edge are 0.2 x 0.72 um on Metal2.

The outline is the 3:2 L whose core, 3,717,756 um2, the netlist frozen with it fills to 52.0% (plan, section Floorplan), and it is fixed at RTL freeze.

The table gives the floorplan of release 1.2. The views of release 1.1 (run r40) have that release's outline, 2697 x 1798 um with the notch from (1618, 989) um, and its abstract gives that release's pin positions.

Hand-off views
--------------

``make handoff`` writes the block's views into ``build/flow/handoff/`` from the final database of the flow (``6_final.odb`` and ``6_final.gds``, routed and filled), building that database first if it is out of date. Each view is written in an OpenROAD session of its own. A Liberty or SPEF session loads exactly one corner, because with several corners loaded the fast view gets the slow corner's delays. A view that cannot be written stops the target, and no partial file is left under the view's name. Once every view is written, ``scripts/check_withdrawn.py --stage handoff`` reads each of them and fails on any 1024x64 SRAM; it was seen to fail on a folder whose abstract names the withdrawn macro, and passes on the views of run r48.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - written from
   * - ``olmv.gds``
     - all
     - copy of ``6_final.gds``, with fill
   * - ``olmv.lef``
     - all
     - ``write_abstract_lef`` on ``6_final.odb``, with the obstructions redrawn on the L
   * - ``olmv.v``
     - all
     - ``write_verilog`` of ``6_final.odb`` without supply pins, fill, decap and antenna cells
   * - ``olmv_pg.v``
     - all
     - ``write_verilog -include_pwr_gnd`` of ``6_final.odb``, every cell, for LVS
   * - ``olmv_slow.spef``
     - slow, maximum RC
     - OpenRCX with the platform's rules on ``6_final.odb``, capacitance scaled by 1.12
   * - ``olmv_typ.spef``
     - typical, nominal RC
     - OpenRCX with the platform's rules on ``6_final.odb``
   * - ``olmv_fast.spef``
     - fast, minimum RC
     - OpenRCX with the platform's rules on ``6_final.odb``, capacitance scaled by 0.88
   * - ``olmv_slow.lib``
     - slow (cells ``slow_1p08V_125C``, SRAMs ``slow_1p08V_125C``)
     - ``write_timing_model`` on ``6_final.odb`` with ``olmv_slow.spef`` and ``func.sdc``
   * - ``olmv_typ.lib``
     - typical (cells and SRAMs ``typ_1p20V_25C``)
     - ``write_timing_model`` on ``6_final.odb`` with ``olmv_typ.spef`` and ``func.sdc``
   * - ``olmv_fast.lib``
     - fast (cells ``fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``)
     - ``write_timing_model`` on ``6_final.odb`` with ``olmv_fast.spef`` and ``func.sdc``
   * - ``func.sdc``, ``shift.sdc``
     - all (numbers read at the slow corner)
     - each mode file read on ``6_final.odb`` and written back with ``write_sdc`` as plain commands (``flow/handoff_sdc.tcl``)

The abstract's ``SIZE`` is the bounding box. OpenROAD's writer obstructs every layer over that whole box, so the obstructions are drawn again as the L. An ``OVERLAP`` polygon gives the outline, and the same polygon obstructs Metal1 to TopMetal1. The notch and TopMetal2 are left free for the reconstruction and deblocking block and the chip grid. A placer that ignores the overlap layer sees a rectangle. Each pin carries its layer and position, on the edge that Outline and pins gives for it.

The timing models cover the functional mode, with ``scan_en`` and ``test_mode`` held low. The chip drives and loads the ports itself, so the constraints' driving cells are left out when the models are written, and the models hold no port delays, loads or derates. The insertion delays of ``clk`` and ``hclk`` at each corner stand in the models as clock tree paths, and the chip's tree is balanced to them. Scan shift is not modelled, and the chip times it from ``shift.sdc`` on the netlist with parasitics.

The platform's extraction rules are nominal only. The slow and fast SPEF scale every capacitance by 12%, about the spread of the kit's own maximum and minimum rule sets around its nominal one, and leave resistance unscaled. The typical SPEF is extracted as the flow's final report extracts its own.

The views of release 1.2 are written by ``make handoff`` from the final database of run r48, the release run, which built every stage from an empty build folder and gives SIGNOFF PASS. ``scripts/check_withdrawn.py`` finds no 1024x64 macro in any of them.

The project's mode files source ``olmv.sdc``, which sources a helper of the sign-off command to find the register whose clock arrival is nearest the mean, from which the port budgets count. The hand-off SDC files are those constraints read on the final database and written back as plain commands: no file is sourced, and each port delay names that register's clock pin with ``-reference_pin`` (one register for ``clk``, one for ``hclk``), whose arrival at each corner is the mean arrival given under Figures of the last sign-off run. The written file is checked to source nothing and to name nothing of the tool installation; the check was seen to fail on a mode file that names a clock ``/opt/bad``. On the final database of run r48 each mode file has 1,124 port delays that count from one of two reference pins, the clock pins of ``u_mv_pred.product_high[56]`` for ``clk`` and ``u_regs.next_height[0]`` for ``hclk``, and the delay of ``rst_n`` on the bare ``clk``.

Figures of the last sign-off run
--------------------------------

The figures below come from the final database of run r48, the release run of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
     - from
   * - ``clk`` arrival at the registers, min, mean, max
     - 2.577, 2.918, 3.215 ns
     - 1.155, 1.294, 1.439 ns
     - ``scripts/clock_tree.py`` with the sign-off extraction
   * - ``hclk`` arrival at the registers, min, mean, max
     - 0.936, 0.966, 0.998 ns
     - 0.398, 0.409, 0.423 ns
     - the same
   * - skew at the ``clk`` port registers
     - 0.239 ns (limit 0.5 ns)
     - 0.112 ns (typical corner 0.155 ns)
     - sign-off ``clocks``
   * - port budgets
     - met in ``func`` and ``shift``
     - met
     - sign-off ``slack``
   * - static drop, ``VDD`` and ``VSS``
     - 0.086% and 0.040% at the typical corner's workload power
     -
     - sign-off ``ir``

``scripts/clock_tree.py`` does not measure the typical corner. There the sign-off's mean arrival at the ``clk`` port registers is 1.786 ns. At the typical corner the sustained workload draws 37.1 mW at 117.5 MHz: 27.3 mW internal, 9.8 mW switching and 0.02 mW leakage, of which the clock network takes 14.2 mW and the ten macros 8.2 mW (sign-off ``power``, activity from a simulation without cell delays, so glitches are left out). In run r48 the block's own static drop, fed at the assumed TopMetal2 crossings, is at most 0.086% of the supply (1.03 mV on ``VDD``). The figure is an estimate, since it rests on the assumed feed points.

The block has filler cells but no Activ or metal fill. The kit's density rules, run once on the GDS of release 1.1 (run r41), fail on the minimum densities only: Activ 24.8% and Metal1 to Metal5 11.4 to 22.0% against 35%, TopMetal1 12.3% and TopMetal2 0% against 25%, with no maximum exceeded and GatPoly at 15.8% against 15%. The chip fills Activ and Metal1 to TopMetal2 over the block before its density check, keeping fill out of the macros. The abstract holds no timing, no antenna figures of its pins and no supply network below TopMetal1. The Liberty models hold no port delays, loads, derates or scan-shift arcs.

Power
-----

The block's grid ends on TopMetal1. TopMetal2 belongs to the chip grid and is never used inside the block. The static IR-drop limit of 3% per rail covers the block's drop and the chip grid's drop together, measured at the block's cells, because the two add. The block's own drop, fed at the assumed TopMetal2 crossings, takes its measured share (given under Figures of the last sign-off run), and the rest of the 3% is left to the chip grid. The block's analysis assumes that the chip's TopMetal2 straps cross the block's TopMetal1 straps at the platform's pitch of 75.6 um and feed it only at those crossings. A chip grid with a wider pitch, or fewer vias at the crossings, leaves the block's figure optimistic.

Clocks and resets
-----------------

``clk`` (117.5 MHz) and ``hclk`` (75 MHz) are asynchronous and enter on the west edge. Port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must balance to the block's clock pins with the insertion delay that the block's timing views give.

``rst_n`` must stay low for at least four ``hclk`` cycles and ``hresetn`` for at least four ``clk`` cycles. ``hresetn`` is a signal of the AHB-Lite interface. It must be released synchronously to ``hclk`` and arrive within the AHB-Lite budget of 6.7 ns after the clock edge and no earlier than the edge, counted, as for the ``ahb_`` ports, from the mean ``hclk`` arrival that the hand-off views give. The hand-off constraints carry this budget, so recovery and removal are checked on the ``hclk`` registers that it resets directly. The stream partners on ``ed_``, ``it_``, ``rc_``, ``mc_`` and ``dma_`` must be reset with ``rst_n`` and restart at a picture boundary, because a core reset alone aborts the pictures in the core.

Test
----

In scan shift both clocks run at 25 MHz from their own ports with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` reaches the core registers directly. In functional mode both test inputs must be tied low. The scan ports have no timing figure in the specification. The block assumes 40% of the clock period outside it on each side.
