// vector-side transfers at the ports
module olmv_vector_probe (
  input logic        clk,
  input logic        ed_valid,
  input logic        ed_ready,
  input logic [63:0] ed_data,
  input logic        ed_hybrid_valid,
  input logic        ed_hybrid_ready,
  input logic        ed_hybrid_needed,
  input logic        mc_valid,
  input logic        mc_ready,
  input logic [95:0] mc_data,
  input logic        header_take,
  input logic        waiting
);

  longint cycle = 0;
  int idle = 0;
  int margin = 8;
  bit holding = 0;

  initial begin
    if (!$value$plusargs("probe_margin=%d", margin)) begin
      margin = 8;
    end
  end

  // transfers, by the edge that takes them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    idle <= waiting ? idle + 1 : 0;
    if (ed_valid && ed_ready) begin
      $display("PROBE ed %0d tag %0d", cycle, ed_data[63:60]);
    end
    if (ed_hybrid_valid && ed_hybrid_ready) begin
      $display("PROBE request %0d needed %0d", cycle, ed_hybrid_needed);
    end
    if (mc_valid && mc_ready) begin
      $display("PROBE mc %0d row %0d column %0d part %0d kind %0d last %0d", cycle, mc_data[65:59], mc_data[58:52],
               mc_data[34:33], mc_data[36:35], mc_data[66]);
    end
    if (header_take) begin
      $display("PROBE take %0d", cycle);
    end
  end

  // a header is held back until the vector side has waited for one for
  // margin cycles, since the word queue would otherwise take it long before
  // the picture starts or the previous macroblock ends
  always @(negedge clk) begin
    if (!holding && ed_valid && ed_data[63:60] == 4'd1 && idle < margin) begin
      force olmv_tb.u_decoder.ed_valid = 1'b0;
      holding = 1;
    end else if (holding && idle >= margin) begin
      release olmv_tb.u_decoder.ed_valid;
      holding = 0;
      $display("PROBE release %0d", cycle);
    end
  end

  // every gap and stall of the run held at zero
  initial begin
    #1;
    force olmv_tb.source_gap = 0;
    force olmv_tb.reconstruction_stall = 0;
    force olmv_tb.motion_stall = 0;
    force olmv_tb.anchor_stall = 0;
  end

endmodule

bind olmv olmv_vector_probe u_vector_probe (
  .clk              (clk),
  .ed_valid         (ed_valid),
  .ed_ready         (ed_ready),
  .ed_data          (ed_data),
  .ed_hybrid_valid  (ed_hybrid_valid),
  .ed_hybrid_ready  (ed_hybrid_ready),
  .ed_hybrid_needed (ed_hybrid_needed),
  .mc_valid         (mc_valid),
  .mc_ready         (mc_ready),
  .mc_data          (mc_data),
  .header_take      (u_mv_pred.header_take),
  .waiting          (u_mv_pred.state == 4'd2 && !u_mv_pred.store_busy && u_mv_pred.vector_empty
                     && !u_mv_pred.word_valid && !u_hdr_unpack.capture_valid && !mc_valid && !ed_hybrid_valid)
);
