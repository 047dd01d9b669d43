module olmv_edge_filter #(
  parameter int LINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pic_start,
  input  logic        pic_active,
  input  logic [6:0]  p_width,
  input  logic [6:0]  p_height,

  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [9:0]  fe_data,

  output logic        stage_read_valid,
  output logic        stage_read_bank,
  output logic [6:0]  stage_read_address,
  output logic        stage_read_held,
  input  logic        stage_read_ready,
  input  logic [6:0]  stage_available [2],
  input  logic [63:0] stage_read_data,

  output logic        luma_read_valid,
  output logic        luma_read_row,
  output logic [8:0]  luma_read_address,
  output logic        luma_write_valid,
  output logic        luma_write_row,
  output logic [8:0]  luma_write_address,
  output logic [63:0] luma_write_data,
  input  logic        luma_read_data_valid,
  input  logic [63:0] luma_read_data,

  output logic        chroma_read_valid,
  output logic        chroma_read_row,
  output logic [8:0]  chroma_read_address,
  output logic        chroma_write_valid,
  output logic        chroma_write_row,
  output logic [8:0]  chroma_write_address,
  output logic [63:0] chroma_write_data,
  input  logic        chroma_read_data_valid,
  input  logic [63:0] chroma_read_data,

  output logic        rc_valid,
  input  logic        rc_ready,
  output logic [63:0] rc_data,
  output logic [1:0]  rc_comp,
  output logic [10:0] rc_row,
  output logic [8:0]  rc_word,
  output logic        rc_last,

  output logic        smp_done
);

  // window slots: luma rows -2 to 15 of four word columns (slots 0 to 71),
  // then Cb and Cr rows -2 to 7 of two word columns (72 to 91, 92 to 111);
  // slot order is the output order, so drain and loaders compare slot numbers
  localparam int SLOTS     = 112;
  localparam int SEGMENTS  = 12;
  localparam int STEPS     = (8 + LINES - 1) / LINES;
  localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;

  // the drain gathers one word column of the window at a time: groups 0 to 3
  // are the luma word columns, 4 to 7 those of Cb and Cr
  localparam int GROUPS = 8;

  // read latencies in cycles: staging address, macro, capture and output
  // registers; the row buffers add the request register of this side
  localparam int STAGE_DEPTH = 4;
  localparam int ABOVE_DEPTH = 5;

  // edge-enable word
  localparam int V_LEFT0  = 0;
  localparam int V_LEFT1  = 1;
  localparam int V_LEFT_C = 2;
  localparam int V_INNER0 = 3;
  localparam int V_INNER1 = 4;
  localparam int H_INNER0 = 5;
  localparam int H_INNER1 = 6;
  localparam int H_TOP0   = 7;
  localparam int H_TOP1   = 8;
  localparam int H_TOP_C  = 9;

  // segments of eight lines:
  //  0 to 3   luma left edge rows 0-7, 8-15, inner edge rows 0-7, 8-15
  //  4, 5     Cb and Cr left edge
  //  6, 7     luma top edge, window columns 0-7 and 8-15
  //  8, 9     luma inner horizontal edge, window columns 0-7 and 8-15
  //  10, 11   Cb and Cr top edge
  // luma goes first, so that its edges run while chroma still loads and the
  // drain starts on luma before chroma is smoothed
  localparam logic [4*SEGMENTS-1:0] ORDER = {4'd11, 4'd10, 4'd5, 4'd4, 4'd9, 4'd8, 4'd7, 4'd6, 4'd3, 4'd2, 4'd1, 4'd0};
  localparam int FIRST_CHROMA = 8;
  function automatic int slot_of(int component, int row, int word);
    if (component == 0) begin
      return 4 * row + word;
    end
    return 72 + 20 * (component - 1) + 2 * row + word;
  endfunction

  function automatic int slot_component(int slot);
    if (slot < 72) begin
      return 0;
    end
    return (slot < 92) ? 1 : 2;
  endfunction

  function automatic int slot_row(int slot);
    if (slot < 72) begin
      return slot / 4;
    end
    return ((slot - 72) % 20) / 2;
  endfunction

  function automatic int slot_word(int slot);
    if (slot < 72) begin
      return slot % 4;
    end
    return (slot - 72) % 2;
  endfunction

  function automatic int tap_slot(int segment, int line, int tap);
    if (segment < 4) begin
      return slot_of(0, 2 + 8 * (segment % 2) + line, 2 * (segment / 2) + tap / 2);
    end
    if (segment < 6) begin
      return slot_of(segment - 3, 2 + line, tap / 2);
    end
    if (segment < 10) begin
      return slot_of(0, (segment < 8 ? 0 : 8) + tap, 2 * (segment % 2) + line / 4);
    end
    return slot_of(segment - 9, tap, line / 4);
  endfunction

  function automatic int tap_sample(int segment, int line, int tap);
    if (segment < 6) begin
      return (tap < 2) ? tap + 2 : tap - 2;
    end
    return line % 4;
  endfunction

  function automatic int vertical_segment(int component, int row, int word, int sample);
    if (row < 2 || ((word % 2 == 0) ? sample < 2 : sample >= 2)) begin
      return -1;
    end
    if (component == 0) begin
      return 2 * (word / 2) + (row - 2) / 8;
    end
    return 3 + component;
  endfunction

  // a horizontal segment reads the lines that these vertical segments write
  function automatic logic depends(logic [3:0] horizontal, logic [3:0] vertical);
    case (horizontal)
      4'd6:    return vertical == 4'd0;
      4'd7:    return vertical == 4'd2;
      4'd8:    return vertical == 4'd0 || vertical == 4'd1;
      4'd9:    return vertical == 4'd2 || vertical == 4'd3;
      4'd10:   return vertical == 4'd4;
      4'd11:   return vertical == 4'd5;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int horizontal_segment(int component, int row, int word);
    if (component == 0) begin
      if (row < 4) begin
        return 6 + word / 2;
      end
      if (row >= 8 && row < 12) begin
        return 8 + word / 2;
      end
      return -1;
    end
    return (row < 4) ? 9 + component : -1;
  endfunction

  logic [15:0] sample_value [SLOTS][4];

  // picture size
  logic [6:0]  end_column;
  logic [6:0]  end_row;

  // loader
  logic        load_begin;
  logic        load_pending;
  logic        load_unclaimed;
  logic        load_follows;
  logic        load_active;
  logic [6:0]  load_row;
  logic [6:0]  load_column;
  logic [6:0]  load_next_row;
  logic [6:0]  load_next_column;
  logic [1:0]  load_component;
  logic [4:0]  load_line;
  logic [1:0]  load_word;
  logic        next_bank;
  logic [1:0]  load_first_word;
  logic [1:0]  load_last_word;
  logic [6:0]  load_slot;
  logic        load_held;
  logic        load_bank;
  logic [6:0]  load_stage_address;
  logic        load_drained;
  logic        load_staged;
  logic        load_go;
  logic        request_free;
  logic        request_taken;
  logic        request_clock;
  logic [6:0]  request_slot;
  logic        load_word_last;
  logic        load_line_last;
  logic        place_clock;
  logic        line_clock;
  logic        tag_valid [STAGE_DEPTH];
  logic [6:0]  tag_slot [STAGE_DEPTH];
  logic        above_active;
  logic [1:0]  above_component;
  logic        above_line;
  logic [1:0]  above_word;
  logic [1:0]  above_last_word;
  logic [6:0]  above_slot;
  logic        above_drained;
  logic        above_go;
  logic [8:0]  above_luma_column;
  logic [7:0]  above_chroma_column;
  logic        above_tag_valid [ABOVE_DEPTH];
  logic [6:0]  above_tag_slot [ABOVE_DEPTH];
  logic        above_request_clock;
  logic        luma_in_flight;
  logic        tags_empty;
  logic        luma_landed;
  logic        all_landed;

  // edge-enable words
  logic [9:0]  fe_next;
  logic        fe_next_valid;
  logic        fe_take;
  logic        fe_use;
  logic        fe_clock;
  logic [9:0]  current_enables;
  logic [9:0]  previous_enables;
  logic        previous_clock;
  logic        current_clock;

  // edge work
  logic        edge_start;
  logic        edge_end;
  logic        edge_busy;
  logic        edge_clock;
  logic [6:0]  edge_row;
  logic [6:0]  edge_column;
  logic        first_row;
  logic        last_row;
  logic        has_held;
  logic        has_block;
  logic        edge_last_window;
  logic        chroma_ready;
  logic        edge_luma_done;
  logic        edge_filtered;
  logic        edge_undrained;

  logic        issue_active;
  logic [3:0]  issue_order;
  logic [3:0]  issue_segment;
  logic [STEP_BITS-1:0] issue_step;
  logic        issue_hold;
  logic        issue_go;
  logic        issue_step_last;
  logic        issue_clock;
  logic        issue_select [SEGMENTS][STEPS];
  logic [LINES-1:0] issue_enable;
  logic [LINES-1:0] issue_parity;
  logic        select_line [LINES][SEGMENTS][STEPS];
  logic        select_valid;
  logic [3:0]  select_segment;
  logic [STEP_BITS-1:0] select_step;
  logic [LINES-1:0] select_enable;
  logic [LINES-1:0] select_parity;
  logic [15:0] operand [LINES][4];
  logic [15:0] operand_q [LINES][4];
  logic        operand_clock;
  logic        stage_valid;
  logic [3:0]  stage_segment;
  logic [STEP_BITS-1:0] stage_step;
  logic [LINES-1:0] stage_enable;
  logic [LINES-1:0] stage_parity;
  logic [18:0] partial [LINES][8];
  logic [18:0] partial_q [LINES][8];
  logic        partial_clock;
  logic        sum_valid;
  logic [3:0]  sum_segment;
  logic [STEP_BITS-1:0] sum_step;
  logic [LINES-1:0] sum_enable;
  logic [15:0] result [LINES][4];
  logic [15:0] result_q [LINES][4];
  logic        result_clock;
  logic        result_valid;
  logic [3:0]  result_segment;
  logic [STEP_BITS-1:0] result_step;
  logic        result_step_last;
  logic        result_write [SEGMENTS][8];

  // row-buffer stores
  logic        luma_store_active;
  logic [2:0]  luma_store_count;
  logic        luma_store_done;
  logic        luma_store_in;
  logic [7:0]  luma_store_select [4];
  logic [63:0] luma_store_data;
  logic        luma_request_clock;
  logic        chroma_store_active;
  logic [2:0]  chroma_store_count;
  logic        chroma_store_done;
  logic        chroma_store_in;
  logic [7:0]  chroma_store_select [4];
  logic [63:0] chroma_store_data;
  logic        chroma_request_clock;

  // drain
  logic        drain_start;
  logic        drain_active;
  logic        drain_chroma_ok;
  logic [6:0]  drain_window_row;
  logic [6:0]  drain_window_column;
  logic        drain_window_clock;
  logic        drain_first_row;
  logic        drain_last_row;
  logic        drain_has_held;
  logic        drain_has_block;
  logic        drain_last_window;
  logic [1:0]  drain_component;
  logic [4:0]  drain_line;
  logic [1:0]  drain_word;
  logic [4:0]  drain_first_line;
  logic [4:0]  drain_last_line;
  logic [1:0]  drain_first_word;
  logic [1:0]  drain_last_word;
  logic [6:0]  drain_slot;
  logic [2:0]  drain_group;
  logic        drain_final;
  logic        drain_line_clock;
  logic        drain_issue;
  logic [10:0] drain_row;
  logic [8:0]  drain_column;
  logic        gather_valid;
  logic        gather_clock;
  logic [63:0] gather_data [GROUPS];
  logic [GROUPS-1:0] gather_select [4];
  logic [1:0]  gather_component;
  logic [10:0] gather_row;
  logic [8:0]  gather_column;
  logic        gather_last;
  logic [63:0] gathered;
  logic        merge_valid;
  logic        merge_free;
  logic        merge_load;
  logic        merge_clock;
  logic [63:0] merge_data;
  logic [1:0]  merge_component;
  logic [10:0] merge_row;
  logic [8:0]  merge_column;
  logic        merge_last;
  logic        output_free;
  logic        output_load;
  logic        output_clock;

  // the loaders fill window n+1 behind the drain of window n, the edges of
  // n+1 start once its luma has landed, and its drain once its luma is smoothed

  // The picture size is registered beside its compares. It is stable through
  // a picture, and no compare is used in the cycle of pic_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_column <= '0;
      end_row    <= '0;
    end else begin
      end_column <= p_width;
      end_row    <= p_height - 7'd1;
    end
  end

  // loader: staging rows 0 to 15, slot by slot behind the drain
  assign load_next_row    = (drain_window_column == end_column) ? drain_window_row + 7'd1 : drain_window_row;
  assign load_next_column = (drain_window_column == end_column) ? 7'd0 : drain_window_column + 7'd1;
  assign load_begin       = pic_start || (load_pending && !load_active && !above_active && tags_empty);

  assign load_first_word = (load_column == 7'd0) ? 2'd1 : 2'd0;
  assign load_last_word  = (load_column == end_column) ? 2'd0 : (load_component == 2'd0) ? 2'd3 : 2'd1;
  assign load_word_last  = load_word == load_last_word;
  assign load_line_last  = load_line == ((load_component == 2'd0) ? 5'd17 : 5'd9);

  assign load_slot = (load_component == 2'd0) ? {load_line, load_word}
                   : 7'd72 + ((load_component == 2'd2) ? 7'd20 : 7'd0) + {1'b0, load_line, 1'b0} + {6'd0, load_word[0]};

  assign load_held = load_word == 2'd0;
  assign load_bank = load_held ? !next_bank : next_bank;

  // staging address: word column 3 (luma) or 1 (chroma) of the held macroblock
  always_comb begin
    if (load_component == 2'd0) begin
      load_stage_address = {1'b0, 4'(load_line - 5'd2), load_held ? 2'd3 : 2'(load_word - 2'd1)};
    end else begin
      load_stage_address = {2'b10, load_component == 2'd2, 3'(load_line - 5'd2), load_held};
    end
  end

  assign load_drained = !load_follows || load_slot < drain_slot;
  assign load_staged  = load_stage_address < stage_available[load_bank];
  assign load_go      = load_active && load_drained && load_staged && request_free;

  // a staging read waits in the request register until staging takes it
  assign request_free  = !stage_read_valid || stage_read_ready;
  assign request_taken = stage_read_valid && stage_read_ready;

  olmv_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_go),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    stage_read_bank    <= load_bank;
    stage_read_address <= load_stage_address;
    stage_read_held    <= load_held;
    request_slot       <= load_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read_valid <= 1'b0;
    end else begin
      stage_read_valid <= load_go || (stage_read_valid && !stage_read_ready);
    end
  end

  olmv_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (load_begin),
    .test_enable (scan_en),
    .gated_clk   (place_clock)
  );

  always_ff @(posedge place_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_row    <= '0;
      load_column <= '0;
    end else begin
      load_row    <= pic_start ? 7'd0 : load_next_row;
      load_column <= pic_start ? 7'd0 : load_next_column;
    end
  end

  olmv_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load_begin || (load_go && load_word_last)),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_line <= '0;
    end else if (load_begin || load_line_last) begin
      load_line <= 5'd2;
    end else begin
      load_line <= load_line + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active    <= 1'b0;
      load_component <= '0;
      load_word      <= '0;
      next_bank      <= 1'b0;
    end else if (load_begin) begin
      load_active    <= 1'b1;
      load_component <= '0;
      load_word      <= (pic_start || load_next_column == 7'd0) ? 2'd1 : 2'd0;
      if (pic_start) begin
        next_bank <= 1'b0;
      end
    end else if (load_go) begin
      if (!load_word_last) begin
        load_word <= load_word + 2'd1;
      end else begin
        load_word <= load_first_word;
        if (load_line_last) begin
          load_component <= load_component + 2'd1;
          if (load_component == 2'd2) begin
            load_active <= 1'b0;
            if (load_column != end_column) begin
              next_bank <= !next_bank;
            end
          end
        end
      end
    end
  end

  // loader bookkeeping: begin after the drain starts, follow that drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending   <= 1'b0;
      load_unclaimed <= 1'b0;
      load_follows   <= 1'b0;
    end else if (pic_start) begin
      load_pending   <= 1'b0;
      load_unclaimed <= 1'b1;
      load_follows   <= 1'b0;
    end else begin
      if (load_begin) begin
        load_pending <= 1'b0;
      end else if (drain_start) begin
        load_pending <= !edge_last_window;
      end
      if (load_begin) begin
        load_unclaimed <= 1'b1;
      end else if (edge_start) begin
        load_unclaimed <= 1'b0;
      end
      if (load_begin) begin
        load_follows <= drain_active && !(drain_issue && drain_final);
      end else if (drain_issue && drain_final) begin
        load_follows <= 1'b0;
      end
    end
  end

  // rows -2 and -1 from the row buffers, after the first macroblock row
  assign above_last_word = (load_column == end_column) ? 2'd0 : (above_component == 2'd0) ? 2'd3 : 2'd1;

  assign above_slot = (above_component == 2'd0) ? {4'd0, above_line, above_word}
                    : 7'd72 + ((above_component == 2'd2) ? 7'd20 : 7'd0) + {5'd0, above_line, above_word[0]};

  // chroma reads wait for the chroma store of the window before, which shares
  // the row-buffer port and ends with that window's edge work
  assign above_drained = !load_follows || above_slot < drain_slot;
  assign above_go      = above_active && above_drained && (above_component == 2'd0 || !edge_busy || !load_unclaimed);

  assign above_luma_column   = {load_column, 2'b00} - 9'd1 + {7'd0, above_word};
  assign above_chroma_column = {load_column, 1'b0} - 8'd1 + {6'd0, above_word};

  // row-buffer read requests leave from registers
  olmv_clock_gate u_above_request_gate (
    .clk         (clk),
    .enable      (above_go),
    .test_enable (scan_en),
    .gated_clk   (above_request_clock)
  );

  always_ff @(posedge above_request_clock) begin
    luma_read_row       <= above_line;
    luma_read_address   <= above_luma_column;
    chroma_read_row     <= above_line;
    chroma_read_address <= {above_component == 2'd2, above_chroma_column};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_read_valid   <= 1'b0;
      chroma_read_valid <= 1'b0;
    end else begin
      luma_read_valid   <= above_go && above_component == 2'd0;
      chroma_read_valid <= above_go && above_component != 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_active    <= 1'b0;
      above_component <= '0;
      above_line      <= 1'b0;
      above_word      <= '0;
    end else if (load_begin) begin
      above_active    <= !pic_start && load_next_row != 7'd0;
      above_component <= '0;
      above_line      <= 1'b0;
      above_word      <= (load_next_column == 7'd0) ? 2'd1 : 2'd0;
    end else if (above_go) begin
      if (above_word != above_last_word) begin
        above_word <= above_word + 2'd1;
      end else begin
        above_word <= load_first_word;
        above_line <= !above_line;
        if (above_line) begin
          above_component <= above_component + 2'd1;
          if (above_component == 2'd2) begin
            above_active <= 1'b0;
          end
        end
      end
    end
  end

  // slots of the reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGE_DEPTH; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_slot[stage]  <= '0;
      end
      for (int stage = 0; stage < ABOVE_DEPTH; stage++) begin
        above_tag_valid[stage] <= 1'b0;
        above_tag_slot[stage]  <= '0;
      end
    end else begin
      tag_valid[0]       <= request_taken;
      tag_slot[0]        <= request_slot;
      above_tag_valid[0] <= above_go;
      above_tag_slot[0]  <= above_slot;
      for (int stage = 1; stage < STAGE_DEPTH; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_slot[stage]  <= tag_slot[stage - 1];
      end
      for (int stage = 1; stage < ABOVE_DEPTH; stage++) begin
        above_tag_valid[stage] <= above_tag_valid[stage - 1];
        above_tag_slot[stage]  <= above_tag_slot[stage - 1];
      end
    end
  end

  always_comb begin
    luma_in_flight = stage_read_valid && request_slot < 7'd72;
    tags_empty     = !stage_read_valid;
    for (int stage = 0; stage < STAGE_DEPTH; stage++) begin
      luma_in_flight = luma_in_flight || (tag_valid[stage] && tag_slot[stage] < 7'd72);
      tags_empty     = tags_empty && !tag_valid[stage];
    end
    for (int stage = 0; stage < ABOVE_DEPTH; stage++) begin
      luma_in_flight = luma_in_flight || (above_tag_valid[stage] && above_tag_slot[stage] < 7'd72);
      tags_empty     = tags_empty && !above_tag_valid[stage];
    end
  end

  assign luma_landed = load_unclaimed && (load_component != 2'd0 || !load_active) && (above_component != 2'd0 || !above_active) && !luma_in_flight;
  assign all_landed  = !load_active && !above_active && tags_empty;

  // edge enables from the queue head
  assign fe_take = fe_valid && fe_ready;
  assign fe_use  = edge_start && load_column != end_column;

  olmv_clock_gate u_fe_gate (
    .clk         (clk),
    .enable      (fe_take),
    .test_enable (scan_en),
    .gated_clk   (fe_clock)
  );

  always_ff @(posedge fe_clock) begin
    fe_next <= fe_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_next_valid <= 1'b0;
      fe_ready      <= 1'b0;
    end else if (pic_start) begin
      fe_next_valid <= 1'b0;
      fe_ready      <= 1'b0;
    end else begin
      fe_next_valid <= fe_take || (fe_next_valid && !fe_use);
      fe_ready      <= pic_active && !fe_take && !(fe_next_valid && !fe_use);
    end
  end

  // window c takes the word of macroblock c and keeps that of c-1
  olmv_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (edge_start),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_enables <= current_enables;
  end

  olmv_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (fe_use),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_enables <= fe_next;
  end

  // edge window
  assign edge_start = !edge_busy && luma_landed && (fe_next_valid || load_column == end_column);
  assign edge_end   = edge_busy && edge_filtered && luma_store_done && chroma_store_done;

  assign first_row        = edge_row == 7'd0;
  assign last_row         = edge_row == end_row;
  assign has_held         = edge_column != 7'd0;
  assign has_block        = edge_column != end_column;
  assign edge_last_window = last_row && !has_block;

  olmv_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_start),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge edge_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_row    <= '0;
      edge_column <= '0;
    end else begin
      edge_row    <= load_row;
      edge_column <= load_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_busy      <= 1'b0;
      chroma_ready   <= 1'b0;
      edge_luma_done <= 1'b0;
      edge_filtered  <= 1'b0;
      edge_undrained <= 1'b0;
    end else if (pic_start) begin
      edge_busy      <= 1'b0;
      chroma_ready   <= 1'b0;
      edge_luma_done <= 1'b0;
      edge_filtered  <= 1'b0;
      edge_undrained <= 1'b0;
    end else if (edge_start) begin
      edge_busy      <= 1'b1;
      chroma_ready   <= all_landed;
      edge_luma_done <= 1'b0;
      edge_filtered  <= 1'b0;
      edge_undrained <= 1'b1;
    end else begin
      if (edge_end) begin
        edge_busy <= 1'b0;
      end
      if (all_landed) begin
        chroma_ready <= 1'b1;
      end
      if (result_valid && result_step_last && result_segment == ORDER[4 * (FIRST_CHROMA - 1) +: 4]) begin
        edge_luma_done <= 1'b1;
      end
      if (result_valid && result_step_last && result_segment == ORDER[4 * (SEGMENTS - 1) +: 4]) begin
        edge_filtered <= 1'b1;
      end
      if (drain_start) begin
        edge_undrained <= 1'b0;
      end
    end
  end

  // edge steps; a horizontal segment waits until the vertical lines it reads are written
  assign issue_segment   = ORDER[4 * issue_order +: 4];
  assign issue_step_last = issue_step == STEP_BITS'(STEPS - 1);
  assign issue_hold      = (issue_order == 4'(FIRST_CHROMA) && !chroma_ready)
                        || (select_valid && depends(issue_segment, select_segment))
                        || (stage_valid && depends(issue_segment, stage_segment))
                        || (sum_valid && depends(issue_segment, sum_segment));
  assign issue_go        = issue_active && !issue_hold;

  olmv_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (edge_start || (issue_go && issue_step_last)),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_order <= '0;
    end else if (edge_start) begin
      issue_order <= '0;
    end else begin
      issue_order <= issue_order + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
    end else if (pic_start) begin
      issue_active <= 1'b0;
      issue_step   <= '0;
    end else if (edge_start) begin
      issue_active <= 1'b1;
      issue_step   <= '0;
    end else if (issue_go) begin
      if (issue_step_last) begin
        issue_step <= '0;
        if (issue_order == 4'(SEGMENTS - 1)) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_step <= issue_step + 1'b1;
      end
    end
  end

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int step = 0; step < STEPS; step++) begin
        issue_select[segment][step] = issue_go && issue_segment == 4'(segment) && issue_step == STEP_BITS'(step);
      end
    end
  end

  // line enables; a block edge at the picture boundary is never smoothed
  always_comb begin
    for (int lane = 0; lane < LINES; lane++) begin
      int  line;
      logic left_half;
      logic enable;

      line      = int'(issue_step) * LINES + lane;
      left_half = line < 4;
      case (issue_segment)
        4'd0:    enable = current_enables[V_LEFT0] && has_held && has_block;
        4'd1:    enable = current_enables[V_LEFT1] && has_held && has_block;
        4'd2:    enable = current_enables[V_INNER0] && has_block;
        4'd3:    enable = current_enables[V_INNER1] && has_block;
        4'd4,
        4'd5:    enable = current_enables[V_LEFT_C] && has_held && has_block;
        4'd6:    enable = !first_row && (left_half ? previous_enables[H_TOP1] && has_held : current_enables[H_TOP0] && has_block);
        4'd7:    enable = !first_row && has_block && (left_half ? current_enables[H_TOP0] : current_enables[H_TOP1]);
        4'd8:    enable = left_half ? previous_enables[H_INNER1] && has_held : current_enables[H_INNER0] && has_block;
        4'd9:    enable = has_block && (left_half ? current_enables[H_INNER0] : current_enables[H_INNER1]);
        default: enable = !first_row && (left_half ? previous_enables[H_TOP_C] && has_held : current_enables[H_TOP_C] && has_block);
      endcase
      issue_enable[lane] = line < 8 && enable;
      issue_parity[lane] = line[0];
    end
  end

  // Operand selects are registered, one copy for each lane. The copies are
  // equal by design and kept apart, so that each drives only its own lane.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LINES; lane++) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          for (int step = 0; step < STEPS; step++) begin
            select_line[lane][segment][step] <= 1'b0;
          end
        end
      end
    end else begin
      for (int lane = 0; lane < LINES; lane++) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          for (int step = 0; step < STEPS; step++) begin
            select_line[lane][segment][step] <= issue_select[segment][step];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LINES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        operand[lane][tap] = '0;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          for (int step = 0; step < STEPS; step++) begin
            if (step * LINES + lane < 8) begin
              operand[lane][tap] = operand[lane][tap]
                                 | (sample_value[tap_slot(segment, step * LINES + lane, tap)][tap_sample(segment, step * LINES + lane, tap)]
                                    & {16{select_line[lane][segment][step]}});
            end
          end
        end
      end
    end
  end

  olmv_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int lane = 0; lane < LINES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        operand_q[lane][tap] <= operand[lane][tap];
      end
    end
  end

  // four-tap filter, first stage: 7*x0 + x3 + r0 and so on, as two partial sums each
  always_comb begin
    for (int lane = 0; lane < LINES; lane++) begin
      logic [18:0] x0;
      logic [18:0] x1;
      logic [18:0] x2;
      logic [18:0] x3;
      logic [18:0] round_even;
      logic [18:0] round_odd;

      x0 = 19'(signed'(operand_q[lane][0]));
      x1 = 19'(signed'(operand_q[lane][1]));
      x2 = 19'(signed'(operand_q[lane][2]));
      x3 = 19'(signed'(operand_q[lane][3]));
      round_even = stage_parity[lane] ? 19'd3 : 19'd4;
      round_odd  = stage_parity[lane] ? 19'd4 : 19'd3;
      partial[lane][0] = (x0 << 3) - x0;
      partial[lane][1] = x3 + round_even;
      partial[lane][2] = (x1 << 3) - x1 - x0;
      partial[lane][3] = x2 + x3 + round_odd;
      partial[lane][4] = (x2 << 3) - x2 - x3;
      partial[lane][5] = x0 + x1 + round_even;
      partial[lane][6] = (x3 << 3) - x3;
      partial[lane][7] = x0 + round_odd;
    end
  end

  olmv_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int lane = 0; lane < LINES; lane++) begin
      for (int term = 0; term < 8; term++) begin
        partial_q[lane][term] <= partial[lane][term];
      end
    end
  end

  // second stage: add, shift right by three, keep 16 bits
  always_comb begin
    for (int lane = 0; lane < LINES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        result[lane][tap] = 16'((partial_q[lane][2 * tap] + partial_q[lane][2 * tap + 1]) >> 3);
      end
    end
  end

  // results are registered before they fan out to the window
  olmv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    for (int lane = 0; lane < LINES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        result_q[lane][tap] <= result[lane][tap];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      select_segment <= '0;
      select_step    <= '0;
      select_enable  <= '0;
      select_parity  <= '0;
      stage_valid    <= 1'b0;
      stage_segment  <= '0;
      stage_step     <= '0;
      stage_enable   <= '0;
      stage_parity   <= '0;
      sum_valid      <= 1'b0;
      sum_segment    <= '0;
      sum_step       <= '0;
      sum_enable     <= '0;
      result_valid   <= 1'b0;
      result_segment <= '0;
      result_step    <= '0;
    end else begin
      select_valid   <= issue_go;
      select_segment <= issue_segment;
      select_step    <= issue_step;
      select_enable  <= issue_enable;
      select_parity  <= issue_parity;
      stage_valid    <= select_valid;
      stage_segment  <= select_segment;
      stage_step     <= select_step;
      stage_enable   <= select_enable;
      stage_parity   <= select_parity;
      sum_valid      <= stage_valid;
      sum_segment    <= stage_segment;
      sum_step       <= stage_step;
      sum_enable     <= stage_enable;
      result_valid   <= sum_valid;
      result_segment <= sum_segment;
      result_step    <= sum_step;
    end
  end

  // One write strobe for each line of each segment. Lines of one step often
  // have equal strobes, which are kept apart so that each drives one line.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        for (int line = 0; line < 8; line++) begin
          result_write[segment][line] <= 1'b0;
        end
      end
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        for (int line = 0; line < 8; line++) begin
          result_write[segment][line] <= sum_valid && sum_segment == 4'(segment)
                                      && sum_step == STEP_BITS'(line / LINES) && sum_enable[line % LINES];
        end
      end
    end
  end

  assign result_step_last = result_step == STEP_BITS'(STEPS - 1);

  // bottom two rows to the row buffers once their vertical edges are written
  assign luma_store_in   = (has_held || luma_store_count[1:0] != 2'd0) && (has_block || luma_store_count[1:0] == 2'd0);
  assign chroma_store_in = (has_held || chroma_store_count[0]) && (has_block || !chroma_store_count[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_store_active   <= 1'b0;
      luma_store_count    <= '0;
      luma_store_done     <= 1'b1;
      chroma_store_active <= 1'b0;
      chroma_store_count  <= '0;
      chroma_store_done   <= 1'b1;
    end else if (edge_start) begin
      luma_store_done   <= load_row == end_row;
      chroma_store_done <= load_row == end_row;
    end else begin
      if (luma_store_active) begin
        luma_store_count <= luma_store_count + 3'd1;
        if (luma_store_count == 3'd7) begin
          luma_store_active <= 1'b0;
          luma_store_done   <= 1'b1;
        end
      end else if (result_valid && result_step_last && result_segment == 4'd3 && !luma_store_done) begin
        luma_store_active <= 1'b1;
      end
      if (chroma_store_active) begin
        chroma_store_count <= chroma_store_count + 3'd1;
        if (chroma_store_count == 3'd7) begin
          chroma_store_active <= 1'b0;
          chroma_store_done   <= 1'b1;
        end
      end else if (result_valid && result_step_last && result_segment == 4'd5 && !chroma_store_done) begin
        chroma_store_active <= 1'b1;
      end
    end
  end

  // The word selects of the stores follow their counts as one-hot copies,
  // one for each sample, kept apart so that each drives 16 bits.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int sample = 0; sample < 4; sample++) begin
        luma_store_select[sample]   <= 8'd1;
        chroma_store_select[sample] <= 8'd1;
      end
    end else begin
      for (int sample = 0; sample < 4; sample++) begin
        if (luma_store_active && !edge_start) begin
          luma_store_select[sample] <= {luma_store_select[sample][6:0], luma_store_select[sample][7]};
        end
        if (chroma_store_active && !edge_start) begin
          chroma_store_select[sample] <= {chroma_store_select[sample][6:0], chroma_store_select[sample][7]};
        end
      end
    end
  end

  always_comb begin
    luma_store_data   = '0;
    chroma_store_data = '0;
    for (int index = 0; index < 8; index++) begin
      logic [63:0] luma_word;
      logic [63:0] chroma_word;

      for (int sample = 0; sample < 4; sample++) begin
        luma_word[16 * sample +: 16]   = sample_value[slot_of(0, 16 + index / 4, index % 4)][sample];
        chroma_word[16 * sample +: 16] = sample_value[slot_of(1 + index / 4, 8 + (index / 2) % 2, index % 2)][sample];
      end
      for (int sample = 0; sample < 4; sample++) begin
        luma_store_data[16 * sample +: 16]   = luma_store_data[16 * sample +: 16]
                                             | (luma_word[16 * sample +: 16] & {16{luma_store_select[sample][index]}});
        chroma_store_data[16 * sample +: 16] = chroma_store_data[16 * sample +: 16]
                                             | (chroma_word[16 * sample +: 16] & {16{chroma_store_select[sample][index]}});
      end
    end
  end

  // row-buffer write requests leave from registers
  olmv_clock_gate u_luma_request_gate (
    .clk         (clk),
    .enable      (luma_store_active),
    .test_enable (scan_en),
    .gated_clk   (luma_request_clock)
  );

  always_ff @(posedge luma_request_clock) begin
    luma_write_row     <= luma_store_count[2];
    luma_write_address <= {edge_column, 2'b00} - 9'd1 + {7'd0, luma_store_count[1:0]};
    luma_write_data    <= luma_store_data;
  end

  olmv_clock_gate u_chroma_request_gate (
    .clk         (clk),
    .enable      (chroma_store_active),
    .test_enable (scan_en),
    .gated_clk   (chroma_request_clock)
  );

  always_ff @(posedge chroma_request_clock) begin
    chroma_write_row     <= chroma_store_count[1];
    chroma_write_address <= {chroma_store_count[2], {edge_column, 1'b0} - 8'd1 + {7'd0, chroma_store_count[0]}};
    chroma_write_data    <= chroma_store_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_write_valid   <= 1'b0;
      chroma_write_valid <= 1'b0;
    end else begin
      luma_write_valid   <= luma_store_active && luma_store_in;
      chroma_write_valid <= chroma_store_active && chroma_store_in;
    end
  end

  // window storage, one clock gate for each sample that the filter writes
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int COMPONENT = slot_component(slot);
    localparam int ROW       = slot_row(slot);
    localparam int WORD      = slot_word(slot);
    localparam int H_SEGMENT = horizontal_segment(COMPONENT, ROW, WORD);

    logic        load;
    logic        load_strobe;
    logic [63:0] load_data;

    // the slot is decoded a cycle before its word lands
    if (ROW >= 2) begin : g_staged
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load_strobe <= 1'b0;
        end else begin
          load_strobe <= tag_valid[STAGE_DEPTH - 2] && tag_slot[STAGE_DEPTH - 2] == 7'(slot);
        end
      end

      assign load      = load_strobe;
      assign load_data = stage_read_data;
    end else begin : g_above
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load_strobe <= 1'b0;
        end else begin
          load_strobe <= above_tag_valid[ABOVE_DEPTH - 2] && above_tag_slot[ABOVE_DEPTH - 2] == 7'(slot);
        end
      end

      if (COMPONENT == 0) begin : g_luma
        assign load      = load_strobe && luma_read_data_valid;
        assign load_data = luma_read_data;
      end else begin : g_chroma
        assign load      = load_strobe && chroma_read_data_valid;
        assign load_data = chroma_read_data;
      end
    end

    if (H_SEGMENT < 0) begin : g_load_only
      logic slot_clock;

      olmv_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );
    end

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      localparam int V_SEGMENT = vertical_segment(COMPONENT, ROW, WORD, sample);
      localparam int V_LINE    = (ROW + 6) % 8;
      localparam int V_TAP     = (WORD % 2 == 0) ? sample - 2 : sample + 2;
      localparam int H_LINE    = 4 * (WORD % 2) + sample;
      localparam int H_TAP     = ROW % 4;

      logic [15:0] value;

      if (V_SEGMENT < 0 && H_SEGMENT < 0) begin : g_load
        always_ff @(posedge g_load_only.slot_clock) begin
          value <= load_data[16 * sample +: 16];
        end
      end else begin : g_filtered
        logic vertical_write;
        logic horizontal_write;
        logic sample_clock;

        if (V_SEGMENT >= 0) begin : g_vertical
          assign vertical_write = result_write[V_SEGMENT][V_LINE];
        end else begin : g_no_vertical
          assign vertical_write = 1'b0;
        end

        if (H_SEGMENT >= 0) begin : g_horizontal
          assign horizontal_write = result_write[H_SEGMENT][H_LINE];
        end else begin : g_no_horizontal
          assign horizontal_write = 1'b0;
        end

        olmv_clock_gate u_gate (
          .clk         (clk),
          .enable      (load || vertical_write || horizontal_write),
          .test_enable (scan_en),
          .gated_clk   (sample_clock)
        );

        if (V_SEGMENT >= 0 && H_SEGMENT >= 0) begin : g_both
          always_ff @(posedge sample_clock) begin
            value <= vertical_write ? result_q[V_LINE % LINES][V_TAP]
                   : horizontal_write ? result_q[H_LINE % LINES][H_TAP]
                   : load_data[16 * sample +: 16];
          end
        end else if (V_SEGMENT >= 0) begin : g_vertical_only
          always_ff @(posedge sample_clock) begin
            value <= vertical_write ? result_q[V_LINE % LINES][V_TAP] : load_data[16 * sample +: 16];
          end
        end else begin : g_horizontal_only
          always_ff @(posedge sample_clock) begin
            value <= horizontal_write ? result_q[H_LINE % LINES][H_TAP] : load_data[16 * sample +: 16];
          end
        end
      end

      assign sample_value[slot][sample] = value;
    end
  end

  // drain in output order; chroma waits for its edges and stores
  assign drain_start = !drain_active && edge_undrained && edge_luma_done && luma_store_done;

  assign drain_first_row   = drain_window_row == 7'd0;
  assign drain_last_row    = drain_window_row == end_row;
  assign drain_has_held    = drain_window_column != 7'd0;
  assign drain_has_block   = drain_window_column != end_column;
  assign drain_last_window = drain_last_row && !drain_has_block;

  assign drain_first_line = drain_first_row ? 5'd2 : 5'd0;
  assign drain_last_line  = (drain_component == 2'd0) ? (drain_last_row ? 5'd17 : 5'd15) : (drain_last_row ? 5'd9 : 5'd7);
  assign drain_first_word = drain_has_held ? 2'd0 : 2'd1;
  assign drain_last_word  = !drain_has_block ? 2'd0 : (drain_component == 2'd0) ? 2'd3 : 2'd1;
  assign drain_final      = drain_component == 2'd2 && drain_line == drain_last_line && drain_word == drain_last_word;

  assign drain_slot = (drain_component == 2'd0) ? {drain_line, drain_word}
                    : 7'd72 + ((drain_component == 2'd2) ? 7'd20 : 7'd0) + {1'b0, drain_line, 1'b0} + {6'd0, drain_word[0]};

  assign drain_row    = (drain_component == 2'd0) ? {drain_window_row, 4'b0000} + {6'd0, drain_line} - 11'd2
                                                  : {1'b0, drain_window_row, 3'b000} + {6'd0, drain_line} - 11'd2;
  assign drain_column = (drain_component == 2'd0) ? {drain_window_column, 2'b00} + {7'd0, drain_word} - 9'd1
                                                  : {1'b0, drain_window_column, 1'b0} + {7'd0, drain_word} - 9'd1;

  assign drain_group = (drain_component == 2'd0) ? {1'b0, drain_word} : {1'b1, drain_component == 2'd2, drain_word[0]};

  // a word is taken when the gather stage is empty or moves on
  assign output_free = !rc_valid || rc_ready;
  assign drain_issue = drain_active && (drain_component == 2'd0 || drain_chroma_ok) && (!gather_valid || merge_free);

  olmv_clock_gate u_drain_window_gate (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (drain_window_clock)
  );

  always_ff @(posedge drain_window_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_window_row    <= '0;
      drain_window_column <= '0;
    end else begin
      drain_window_row    <= edge_row;
      drain_window_column <= edge_column;
    end
  end

  olmv_clock_gate u_drain_line_gate (
    .clk         (clk),
    .enable      (drain_start || (drain_issue && drain_word == drain_last_word)),
    .test_enable (scan_en),
    .gated_clk   (drain_line_clock)
  );

  always_ff @(posedge drain_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_line <= '0;
    end else if (drain_start) begin
      drain_line <= first_row ? 5'd2 : 5'd0;
    end else if (drain_line == drain_last_line) begin
      drain_line <= drain_first_line;
    end else begin
      drain_line <= drain_line + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active    <= 1'b0;
      drain_chroma_ok <= 1'b0;
      drain_component <= '0;
      drain_word      <= '0;
    end else if (pic_start) begin
      drain_active    <= 1'b0;
      drain_chroma_ok <= 1'b0;
    end else if (drain_start) begin
      drain_active    <= 1'b1;
      drain_chroma_ok <= !edge_busy || edge_end;
      drain_component <= '0;
      drain_word      <= has_held ? 2'd0 : 2'd1;
    end else begin
      if (edge_end) begin
        drain_chroma_ok <= 1'b1;
      end
      if (drain_issue) begin
        if (drain_word != drain_last_word) begin
          drain_word <= drain_word + 2'd1;
        end else begin
          drain_word <= drain_first_word;
          if (drain_line == drain_last_line) begin
            drain_component <= drain_component + 2'd1;
            if (drain_component == 2'd2) begin
              drain_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Gather stage: a register for each word column, each with its own copy
  // of the line select. The copies are kept apart, so that no decoded line
  // is spread over the window.
  for (genvar group = 0; group < GROUPS; group++) begin : g_gather
    localparam int COMPONENT = (group < 4) ? 0 : 1 + (group - 4) / 2;
    localparam int WORD      = (group < 4) ? group : group % 2;
    localparam int ROWS      = (group < 4) ? 18 : 10;

    logic [ROWS-1:0] line_select;
    logic [63:0]     group_next;
    logic [63:0]     group_q;
    logic            group_clock;

    (* keep *)
    always_ff @(posedge drain_line_clock or negedge rst_n) begin
      if (!rst_n) begin
        line_select <= ROWS'(1);
      end else if (drain_start) begin
        line_select <= first_row ? ROWS'(4) : ROWS'(1);
      end else if (drain_line == drain_last_line) begin
        line_select <= drain_first_row ? ROWS'(4) : ROWS'(1);
      end else begin
        line_select <= line_select << 1;
      end
    end

    always_comb begin
      group_next = '0;
      for (int line = 0; line < ROWS; line++) begin
        group_next = group_next
                   | ({sample_value[slot_of(COMPONENT, line, WORD)][3], sample_value[slot_of(COMPONENT, line, WORD)][2],
                       sample_value[slot_of(COMPONENT, line, WORD)][1], sample_value[slot_of(COMPONENT, line, WORD)][0]}
                      & {64{line_select[line]}});
      end
    end

    olmv_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_issue && drain_group == 3'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_q <= group_next;
    end

    assign gather_data[group] = group_q;
  end

  olmv_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (drain_issue),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  // the group select has a kept copy for each sample of the word
  (* keep *)
  always_ff @(posedge gather_clock) begin
    for (int sample = 0; sample < 4; sample++) begin
      for (int group = 0; group < GROUPS; group++) begin
        gather_select[sample][group] <= drain_group == 3'(group);
      end
    end
  end

  always_ff @(posedge gather_clock) begin
    gather_component <= drain_component;
    gather_row       <= drain_row;
    gather_column    <= drain_column;
    gather_last      <= drain_final && drain_last_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= drain_issue || (gather_valid && !merge_free);
    end
  end

  always_comb begin
    gathered = '0;
    for (int sample = 0; sample < 4; sample++) begin
      for (int group = 0; group < GROUPS; group++) begin
        gathered[16 * sample +: 16] = gathered[16 * sample +: 16] | (gather_data[group][16 * sample +: 16] & {16{gather_select[sample][group]}});
      end
    end
  end

  // merge stage, between the window and the output pins
  assign merge_free = !merge_valid || output_free;
  assign merge_load = gather_valid && merge_free;

  olmv_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data      <= gathered;
    merge_component <= gather_component;
    merge_row       <= gather_row;
    merge_column    <= gather_column;
    merge_last      <= gather_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_load || (merge_valid && !output_free);
    end
  end

  // output register
  assign output_load = merge_valid && output_free;

  olmv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rc_data <= merge_data;
    rc_comp <= merge_component;
    rc_row  <= merge_row;
    rc_word <= merge_column;
    rc_last <= merge_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
      smp_done <= 1'b0;
    end else begin
      rc_valid <= output_load || (rc_valid && !rc_ready);
      smp_done <= rc_valid && rc_ready && rc_last;
    end
  end

endmodule
