r33 narrow pictures: interval of pictures one and three macroblocks wide
========================================================================

Run r33 measures design review row W7 on the RTL of main (the RTL of commit de63648, unchanged since) and, for comparison, on the RTL of release 1.0 (commit c95ae4e). It is an RTL simulation of the locked testbench's ``small`` run (``+test=small +case=small +seed=9 +period_ns=8.51``), built as the sign-off's ``bench`` check builds it (Verilator 5.046), with one probe file added to the build. The probe is not committed; its text is below. It forces the bench's three stall settings to 0, so that the figures hold no port stall, and prints the cycles from the first ``it_`` word of a picture to the last ``rc_last`` before the picture ends.

.. code-block:: systemverilog

   module w7_probe (input logic clk, input logic pic_start, input logic picture_done,
                    input logic it_valid, input logic it_ready, input logic rc_valid,
                    input logic rc_ready, input logic rc_last);
     longint cycle = 0, first_it = -1, last_rc = 0;
     int picture = 0;
     always @(posedge clk) begin
       cycle <= cycle + 1;
       if (pic_start) first_it <= -1;
       if (it_valid && it_ready && first_it < 0) first_it <= cycle;
       if (rc_valid && rc_ready && rc_last) last_rc <= cycle;
       if (picture_done) begin
         $display("W7 picture %0d span %0d", picture, last_rc - first_it);
         picture <= picture + 1;
       end
     end
     initial begin
       #1;
       force olmv_tb.reconstruction_stall = 0;
       force olmv_tb.motion_stall = 0;
       force olmv_tb.anchor_stall = 0;
     end
   endmodule
   bind olmv w7_probe w7 (.clk(clk), .pic_start(pic_start), .picture_done(picture_done),
                          .it_valid(it_valid), .it_ready(it_ready), .rc_valid(rc_valid),
                          .rc_ready(rc_ready), .rc_last(rc_last));

Both builds ended the run with ``BENCH PASS``. The ``small`` case has four pictures (I, P, B, BI) of each size 1 x 1, 3 x 1, 1 x 3 and 2 x 2 macroblocks (width x height), then two interlaced pictures each of 1 x 1 and 2 x 2. The spans of the four pictures of one size lie within 7 cycles of each other; their mean:

.. list-table::
   :header-rows: 1

   * - picture (width x height)
     - release 1.0, c95ae4e (cycles)
     - main, de63648 RTL (cycles)
   * - 1 x 1
     - 311
     - 246
   * - 3 x 1
     - 587
     - 575
   * - 1 x 3
     - 689
     - 772
   * - 2 x 2
     - 779
     - 854

Taking the 1 x 1 span as the latency of one macroblock, each further macroblock costs:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.0
     - main
   * - along a row (3 x 1 less 1 x 1, over 2)
     - 138
     - 165
   * - down a picture one macroblock wide (1 x 3 less 1 x 1, over 2)
     - 189
     - 263
   * - 2 x 2 (less 1 x 1, over 3)
     - 156
     - 202

A picture one macroblock wide takes 263 cycles for each macroblock after the first on main, over the 200 of the throughput requirement, where release 1.0 took 189. The requirement's figure is a sustained one, and the locked workload run (full-width pictures) gives 169; the ``small`` run has no throughput check and passes. The figure agrees with W7's reasoning, that a picture one macroblock wide runs about twice the pool rows a macroblock, since each window is there both the first and the closing window of its row; the probe measured spans only and did not trace the cause inside the filter. The figure is listed as a weakness of release 1.1 (README, section Status); the RTL is not changed for it in this release.

Not run: the netlists, and pictures two macroblocks wide and taller than two.
