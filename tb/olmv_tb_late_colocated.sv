// late colocated words for the testbench's runs: with +colocated_hold=N the
// video DMA withholds the first colocated word of each even macroblock row of
// a B picture until dma_col_ready has been high for N cycles, so the vector
// pipeline meets the row's direct macroblocks before their words arrive and
// each direct read has to wait for its word (interface, section Memories);
// the odd rows are sent as the run's source sends them, while the row above
// is being resolved, and without the plusarg the run is unchanged
module olmv_tb_late_colocated
  import olmv_tb_pkg::*;
(
  input logic clk,
  input logic dma_col_ready
);

  int hold = 0;
  bit held [MAX_ENTRIES];
  int rows_held = 0;
  int rows_released = 0;
  bit holding = 0;
  int count = 0;
  int released = -1;

  // the first word of every other row, from row 0, starts each
  // 2 * width words of a B picture's colocated words
  initial begin
    picture_list_t pictures;
    int first;
    if (!$value$plusargs("colocated_hold=%d", hold)) begin
      hold = 0;
    end
    pictures = read_pictures(case_folder());
    first = 0;
    for (int p = 0; p < pictures.size(); p++) begin
      if (hold > 0 && picture_entries(LAYOUT_COLOCATED, pictures[p]) > 0) begin
        for (int row = 0; row < picture_height(pictures[p]); row += 2) begin
          if (first + row * picture_width(pictures[p]) < MAX_ENTRIES) begin
            held[first + row * picture_width(pictures[p])] = 1'b1;
            rows_held++;
          end
        end
      end
      first += picture_entries(LAYOUT_COLOCATED, pictures[p]);
    end
    if (hold > 0 && rows_held == 0) begin
      $display("BENCH FAIL: +colocated_hold is given, but the case has no B picture");
    end else if (hold > 0) begin
      $display("late colocated words: the first word of %0d rows is held for %0d cycles of dma_col_ready", rows_held,
               hold);
    end
  end

  // the source offers a word at a rising edge; holding its valid low from the
  // falling edge keeps the word from being taken and the source from moving on
  always @(negedge clk) begin
    if (hold > 0) begin
      if (!holding && olmv_tb.u_colocated.valid && held[olmv_tb.u_colocated.position]
          && olmv_tb.u_colocated.position != released) begin
        force olmv_tb.u_colocated.valid = 1'b0;
        holding = 1;
        count = 0;
      end else if (holding) begin
        if (dma_col_ready) begin
          count++;
        end
        if (count >= hold) begin
          release olmv_tb.u_colocated.valid;
          holding = 0;
          released = olmv_tb.u_colocated.position;
          rows_released++;
          $display("late colocated words: word %0d released, row %0d of %0d", released, rows_released, rows_held);
        end
      end
    end
  end

endmodule

bind olmv_tb olmv_tb_late_colocated u_late_colocated (
  .clk           (clk),
  .dma_col_ready (dma_col_ready)
);
