r09: a lower placement density on the frozen outline
====================================================

The picture of r08 shows the cells packed to the placer's target density of 0.60 in the middle of the block, between the staging banks and the notch corner, with the north of the west leg and the east end of the south leg sparsely filled. Run r09 repeated r08 from its floorplan with a target density of 0.48, above the placer's minimum feasible density of 0.42, and stopped after global routing (8 threads). The flow's setting was not changed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          744377        459809           61.77%             1 / 10 / 6307
   Metal4          817077        382980           46.87%             1 / 11 / 25161
   Metal5         1195222        570766           47.75%            11 /  1 / 6644
   Total          3911434       2178040           55.68%            31 / 30 / 45457
   [INFO GRT-0018] Total wirelength: 18763128 um

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (0.60)
     - r09 (0.48)
   * - global-route overflow (tracks)
     - 54,779
     - 45,457
   * - wirelength (um)
     - 16,657,156
     - 18,763,128
   * - placed WNS after setup repair (ns)
     - -0.53
     - -0.21
   * - WNS after the clock tree (ns)
     - -0.42
     - -1.05
   * - placer's routing overflow estimate
     - 2,049 to 2,394
     - 2,099 to 2,181

Spreading the cells took a sixth off the overflow and added 13% of wire, and the placer's own estimate did not move, so the congestion does not come from local density. It comes from the wires of the edge filter's window, which cross the vector stores and the staging banks on Metal5 and TopMetal1 (r08). The setting stays at 0.60, and the next attempt moves the macros out of the window's way in the floorplan.
