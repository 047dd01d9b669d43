module olmv_edge_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       advance,
  input  logic       whole_line,
  input  logic [6:0] end_column,
  input  logic [6:0] end_row,

  output logic [6:0] row,
  output logic [6:0] column,
  output logic [1:0] component,
  output logic [4:0] line,
  output logic [1:0] word,
  output logic [1:0] block,
  output logic [1:0] window,
  output logic       done,

  output logic       first_row,
  output logic       last_row,
  output logic       has_held,
  output logic       has_block,
  output logic       word_first,
  output logic       word_last,
  output logic       line_last,
  output logic       window_last
);

  logic       walk_clock;
  logic [1:0] last_word;
  logic       next_first_row;

  assign first_row   = row == 7'd0;
  assign last_row    = row == end_row;
  assign has_held    = column != 7'd0;
  assign has_block   = column != end_column;
  assign last_word   = !has_block ? 2'd0 : (component == 2'd0) ? 2'd3 : 2'd1;
  assign word_first  = word == (has_held ? 2'd0 : 2'd1);
  assign word_last   = whole_line || word == last_word;
  assign line_last   = line == ((component == 2'd0) ? 5'd17 : 5'd9);
  assign window_last = component == 2'd2 && line_last && word_last;

  assign next_first_row = first_row && has_block;

  olmv_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      row       <= '0;
      column    <= '0;
      component <= '0;
      line      <= '0;
      word      <= '0;
      block     <= '0;
      window    <= '0;
      done      <= 1'b0;
    end else if (start) begin
      row       <= '0;
      column    <= '0;
      component <= '0;
      line      <= 5'd2;
      word      <= 2'd1;
      block     <= '0;
      window    <= '0;
      done      <= 1'b0;
    end else if (!word_last) begin
      word <= word + 2'd1;
    end else if (!line_last) begin
      line <= line + 5'd1;
      word <= has_held ? 2'd0 : 2'd1;
    end else if (component != 2'd2) begin
      component <= component + 2'd1;
      line      <= first_row ? 5'd2 : 5'd0;
      word      <= has_held ? 2'd0 : 2'd1;
    end else begin
      component <= '0;
      line      <= next_first_row ? 5'd2 : 5'd0;
      word      <= has_block ? 2'd0 : 2'd1;
      window    <= window + 2'd1;
      if (has_block) begin
        column <= column + 7'd1;
        block  <= block + 2'd1;
      end else begin
        column <= '0;
        row    <= row + 7'd1;
        done   <= last_row;
      end
    end
  end

endmodule
