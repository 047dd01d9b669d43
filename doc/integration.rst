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
     - 2988 x 1992 um
   * - notch (northeast corner, removed)
     - x from 1793 um, y from 1096 um
   * - core margin
     - 17.5 um
   * - west edge
     - ``it_``, ``clk``, ``rst_n``, ``ed_`` from the south end; ``hclk``, ``hresetn``, ``ahb_`` above them, up to y = 1301 um, below the macros in the northwest corner
   * - notch edges
     - ``rc_`` data low half and control on the north-facing edge, high half with ``rc_word`` and ``rc_row`` on the east-facing edge, from 10 um off the inner corner
   * - south edge, west of x = 940 um
     - ``mc_``, ``dma_col_``, ``dma_anc_``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - signal layers
     - Metal1 to TopMetal1
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1 straps

The outline is fixed since RTL freeze, at 52% utilization of the frozen netlist over the core of the L (plan, section Floorplan).

Power
-----

The block's grid ends on TopMetal1. TopMetal2 belongs to the chip grid and is never used inside the block. The static IR-drop limit of 3% per rail is the block's whole share. Its analysis assumes that the chip's TopMetal2 straps cross the block's TopMetal1 straps at the platform's pitch of 75.6 um and feed it only at those crossings. A chip grid with a wider pitch, or fewer vias at the crossings, leaves the block's figure optimistic.

Clocks and resets
-----------------

``clk`` (117.5 MHz) and ``hclk`` (75 MHz) are asynchronous and enter on the west edge. Port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must balance to the block's clock pins with the insertion delay that the block's timing views give.

``rst_n`` must stay low for at least four ``hclk`` cycles and ``hresetn`` for at least four ``clk`` cycles. ``hresetn`` must be released synchronously to ``hclk``. The stream partners on ``ed_``, ``it_``, ``rc_``, ``mc_`` and ``dma_`` must be reset with ``rst_n`` and restart at a picture boundary, because a core reset alone aborts the pictures in the core.

Test
----

In scan shift both clocks run at 25 MHz from their own ports with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` reaches the core registers directly. In functional mode both test inputs must be tied low. The scan ports have no timing figure in the specification. The block assumes 40% of the clock period outside it on each side.
