module olmv_mv_pred (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pic_start,
  input  logic [6:0]       p_width,
  input  logic [6:0]       p_height,
  input  logic [1:0]       p_type,
  input  logic [1:0]       p_coding,
  input  logic [4:0]       p_pquant,
  input  logic [1:0]       p_condover,
  input  logic [1:0]       p_mvrange,
  input  logic [9:0]       p_scale_opp,
  input  logic [9:0]       p_scale_same,

  input  logic             word_valid,
  input  logic [1:0]       word_kind,
  input  logic [32:0]      word_data,
  output logic             word_pop,

  output logic             ed_hybrid_valid,
  input  logic             ed_hybrid_ready,
  output logic             ed_hybrid_needed,

  output logic             fetch_start,
  output logic             fetch_first,
  output logic             fetch_right,
  output logic [6:0]       fetch_column,
  output logic             store_start,
  output logic             store_first_row,
  output logic             store_first_column,
  output logic [3:0][31:0] current_forward,
  output logic [31:0]      current_backward,
  output logic [4:0]       current_intra,
  output logic             current_overlap,
  output logic             current_two_field,
  output logic [1:0]       current_polarity_forward,
  output logic             current_polarity_backward,
  input  logic             store_busy,
  input  logic             edge_idle,

  input  logic [3:0][31:0] above_forward,
  input  logic [31:0]      above_backward,
  input  logic             above_two_field,
  input  logic [1:0]       above_polarity_forward,
  input  logic             above_polarity_backward,
  input  logic [31:0]      right_forward0,
  input  logic [31:0]      right_forward2,
  input  logic [31:0]      right_backward,
  input  logic             right_two_field,
  input  logic             right_polarity_forward,
  input  logic             right_polarity_backward,
  input  logic [31:0]      above_left_forward1,
  input  logic [31:0]      above_left_forward3,
  input  logic [31:0]      above_left_backward,
  input  logic             above_left_two_field,
  input  logic             above_left_polarity_forward,
  input  logic             above_left_polarity_backward,

  output logic [6:0]       mb_row,
  output logic [6:0]       mb_column,
  output logic             direct_request,
  input  logic             direct_valid,
  input  logic [31:0]      direct_forward,
  input  logic [31:0]      direct_backward,
  output logic             anchor_push,
  input  logic             anchor_free,
  output logic             anchor_intra,
  output logic             anchor_two_field,
  input  logic             direct_idle,

  output logic             vector_push,
  output logic [31:0]      vector_value,
  output logic             vector_backward,
  output logic [1:0]       vector_part,
  output logic [1:0]       vector_kind,
  output logic             vector_intra_block,
  output logic             vector_ref_opp,
  output logic             vector_last_mb,
  output logic             vector_last_picture,
  input  logic             vector_empty,
  input  logic             vector_idle,

  output logic             vec_done
);

  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DIFFERENTIAL = 2'd2;
  localparam logic [1:0] KIND_HYBRID = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    HEADER,
    SLOTS,
    DIRECT_WAIT,
    DIRECT_FORWARD,
    DIRECT_BACKWARD,
    DRAIN,
    FINISH,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    SLOT_OP,
    SLOT_INTRA,
    SLOT_BLOCK_INTRA,
    SLOT_DIRECT
  } slot_type_t;

  state_t      state;

  // picture
  logic        picture_intra;
  logic        picture_p;
  logic        picture_b;
  logic        field_picture;
  logic        frame_picture;
  logic        hybrid_picture;
  logic        anchor_picture;
  logic        quant_overlap;
  logic        condover_all;
  logic        condover_flag;
  logic [1:0]  mvrange;
  logic [6:0]  width_last;
  logic [6:0]  height_last;
  logic signed [15:0] high_base_x;
  logic signed [15:0] high_base_y;
  logic        first_column;
  logic        first_row;
  logic        last_column;
  logic        last_row;
  logic [6:0]  row_next;
  logic [6:0]  column_next;
  logic        position_clk;

  // macroblock header
  logic        header_pop;
  logic        header_take;
  logic        header_intra;
  logic [1:0]  header_mode;
  logic        header_skipped;
  logic [4:0]  header_intra_blocks;
  logic        header_overlap;
  logic        mb_intra;
  logic [1:0]  mb_mode;
  logic        mb_skipped;
  logic [1:0]  mb_bdir;
  logic [4:0]  mb_intra_blocks;
  logic        mb_overlap;
  logic        header_clk;

  // slot descriptor
  logic [1:0]  slot;
  slot_type_t  slot_type;
  logic        slot_backward;
  logic        slot_use;
  logic        slot_differential;
  logic        slot_last;
  logic        slot_emit_last;
  logic        slot_fourmv;
  logic [3:0]  slot_mask;
  logic [1:0]  slot_part;
  logic [1:0]  slot_index;
  slot_type_t  slot_type_next;
  logic        slot_backward_next;
  logic        slot_use_next;
  logic        slot_last_next;
  logic        slot_emit_last_next;
  logic        slot_fourmv_next;
  logic        slot_field_next;
  logic        slot_differential_next;
  logic [3:0]  slot_mask_next;
  logic [1:0]  slot_part_next;
  logic [1:0]  slot_index_next;
  logic        slot_settled;
  logic        slot_done;
  logic        pipeline_empty;

  // issue
  logic        issue;
  logic        issue_ref_opp;
  logic [1:0][12:0] issue_differential;
  logic [2:0][31:0] issue_candidate;
  logic [2:0]  issue_loop;
  logic [2:0][1:0] issue_index;
  logic [2:0]  issue_scale;
  logic [2:0]  issue_available;
  logic [2:0]  issue_polarity;
  logic [2:0]  issue_loop_next;
  logic [2:0][1:0] issue_index_next;
  logic [2:0]  issue_available_next;
  logic [2:0]  source_zero_next;
  logic [2:0]  source_backward_next;
  logic [2:0][1:0] source_pair_next;
  logic [2:0][1:0] source_pick_next;
  logic [2:0]  source_polarity_next;
  logic [3:0]  select_a_next;
  logic [6:0]  select_b_next;
  logic [14:0] select_c_next;
  logic [3:0]  select_a;
  logic [6:0]  select_b;
  logic [14:0] select_c;
  logic [2:0]  source_polarity;
  logic [3:0][31:0] input_a;
  logic [6:0][31:0] input_b;
  logic [14:0][31:0] input_c;
  logic [12:0] offset_x;
  logic [12:0] offset_y;
  logic signed [15:0] base_limit;

  logic        s0_valid;
  logic        s1_valid;
  logic        s1_scaled;
  logic        op_backward;
  logic [3:0]  op_mask;
  logic        op_add;
  logic        op_emit;
  logic        op_emit_last;
  logic        op_hybrid;
  logic [1:0]  op_part;
  logic [1:0]  op_kind;
  logic [1:0]  op_index;
  logic        op_ref_opp;
  logic [1:0][12:0] op_differential;
  logic [9:0]  issue_factor;
  logic [2:0][9:0] op_factor;
  logic [2:0][31:0] op_value;
  logic [2:0][3:0] op_loop_select;
  logic        op_median;
  logic        op_both;
  logic signed [15:0] op_low_x;
  logic signed [15:0] op_high_x;
  logic signed [15:0] op_low_y;
  logic signed [15:0] op_high_y;
  logic        issue_clk;

  // field scaling
  logic        product_valid;
  logic        scale_valid;
  logic [2:0][31:0] scale_input;
  logic [2:0][1:0][20:0] product_low_next;
  logic [2:0][1:0][20:0] product_high_next;
  logic [2:0][1:0][20:0] product_low;
  logic [2:0][1:0][20:0] product_high;
  logic [2:0][1:0][17:0] scaled_next;
  logic [2:0][1:0][17:0] scaled;
  logic        input_clk;
  logic        product_clk;
  logic        scale_clk;

  // stage 1
  logic [2:0][31:0] candidate_raw;
  logic [2:0][1:0][17:0] candidate;
  logic [1:0][17:0] median;

  logic        s2_valid;
  logic [1:0][17:0] s2_median;
  logic [1:0][17:0] s2_a;
  logic [1:0][17:0] s2_b;
  logic        s2_backward;
  logic        s2_add;
  logic        s2_emit;
  logic        s2_emit_last;
  logic        s2_ref_opp;
  logic [1:0][12:0] s2_differential;
  logic        stage_clk;

  // stage 2
  logic [1:0][15:0] predictor;
  logic [31:0] sum_predictor;
  logic [31:0] sum_a;
  logic [31:0] sum_b;
  logic [31:0] result;
  logic        s3_valid;
  logic [31:0] s3_predictor;
  logic [1:0][18:0] difference_a;
  logic [1:0][18:0] difference_b;
  logic        needed;
  logic        test_clk;

  // hybrid request
  logic        hybrid_bit_wait;
  logic        hybrid_resolve;
  logic        hybrid_busy;
  logic [31:0] hybrid_choice;

  // current macroblock vectors
  logic [3:0][31:0] x_forward;
  logic [31:0] x_backward;
  logic [3:0]  x_polarity;
  logic        x_polarity_backward;
  logic [3:0]  x_forward_load;
  logic        x_backward_load;
  logic [31:0] x_forward_next;
  logic [31:0] x_backward_next;
  logic        x_backward_clk;
  logic        polarity_clk;

  // left macroblock
  logic [31:0] left_forward1;
  logic [31:0] left_forward3;
  logic [31:0] left_backward;
  logic        left_two_field;
  logic [1:0]  left_polarity_forward;
  logic        left_polarity_backward;
  logic        left_clk;

  // emission
  logic        emit_set;
  logic        emit_valid;
  logic        emit_backward;
  logic [1:0]  emit_index;
  logic [1:0]  emit_part;
  logic [1:0]  emit_kind;
  logic        emit_intra_block;
  logic        emit_ref_opp;
  logic        emit_last;
  logic        emit_backward_next;
  logic [1:0]  emit_index_next;
  logic [1:0]  emit_part_next;
  logic [1:0]  emit_kind_next;
  logic        emit_intra_block_next;
  logic        emit_ref_opp_next;
  logic        emit_last_next;
  logic        emit_clk;

  logic        finish_go;
  logic        anchor_needed;

  // picture
  // registered a cycle behind the parameters, which change only while the
  // unit is idle, and the first macroblock is read several cycles after
  // pic_start
  always_ff @(posedge clk) begin
    picture_intra  <= (p_type == 2'd0) || (p_type == 2'd3);
    picture_p      <= p_type == 2'd1;
    picture_b      <= p_type == 2'd2;
    field_picture  <= p_coding == 2'd2;
    frame_picture  <= p_coding == 2'd1;
    hybrid_picture <= (p_type == 2'd1) && (p_coding != 2'd1);
    anchor_picture <= (p_type == 2'd0) || (p_type == 2'd1);
    quant_overlap  <= p_pquant >= 5'd9;
    condover_all   <= p_condover == 2'd2;
    condover_flag  <= p_condover == 2'd3;
    mvrange        <= p_mvrange;
    width_last     <= p_width - 7'd1;
    height_last    <= p_height - 7'd1;
    high_base_x    <= $signed({3'd0, p_width, 6'd0}) - 16'sd4;
    high_base_y    <= $signed({3'd0, p_height, 6'd0}) - 16'sd4;
  end

  // macroblock header
  assign header_pop  = (state == HEADER) && !store_busy && vector_empty && word_valid;
  assign header_take = header_pop && (word_kind == KIND_HEADER);

  always_comb begin
    header_intra   = picture_intra || (word_data[1:0] == 2'd0);
    header_mode    = header_intra ? 2'd0 : (picture_b ? 2'd1 : word_data[1:0]);
    header_skipped = word_data[10] && !header_intra;
    if (header_intra) begin
      header_intra_blocks = 5'b11111;
    end else if ((header_mode == 2'd2) && !header_skipped) begin
      header_intra_blocks = {word_data[6], word_data[5:2]};
    end else begin
      header_intra_blocks = 5'b00000;
    end
    if (picture_intra) begin
      header_overlap = quant_overlap || condover_all || (condover_flag && word_data[7]);
    end else begin
      header_overlap = picture_p && quant_overlap;
    end
  end

  olmv_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    mb_intra        <= header_intra;
    mb_mode         <= header_mode;
    mb_skipped      <= header_skipped;
    mb_bdir         <= word_data[9:8];
    mb_intra_blocks <= header_intra_blocks;
    mb_overlap      <= header_overlap;
  end

  // slot descriptor
  always_comb begin
    slot_type_next         = SLOT_OP;
    slot_backward_next     = 1'b0;
    slot_use_next          = 1'b1;
    slot_last_next         = 1'b1;
    slot_emit_last_next    = 1'b1;
    slot_fourmv_next       = 1'b0;
    slot_field_next        = 1'b0;
    if (mb_intra) begin
      slot_type_next = SLOT_INTRA;
    end else if (picture_b) begin
      if (mb_bdir == 2'd0) begin
        slot_type_next = SLOT_DIRECT;
      end else begin
        // the unused direction keeps its predictor, with no differential
        slot_backward_next  = slot[0];
        slot_use_next       = slot[0] ? (mb_bdir != 2'd1) : (mb_bdir != 2'd2);
        slot_last_next      = slot[0];
        slot_emit_last_next = slot[0] || (mb_bdir == 2'd1);
      end
    end else begin
      case (mb_mode)
        2'd2: begin
          slot_fourmv_next    = 1'b1;
          if (mb_intra_blocks[{1'b0, slot}]) begin
            slot_type_next = SLOT_BLOCK_INTRA;
          end
          slot_last_next      = slot == 2'd3;
          slot_emit_last_next = slot == 2'd3;
        end
        2'd3: begin
          slot_field_next     = 1'b1;
          slot_last_next      = slot[0];
          slot_emit_last_next = slot[0];
        end
        default: begin
        end
      endcase
    end
    slot_differential_next = slot_use_next && !mb_skipped;
  end

  always_comb begin
    slot_part_next  = 2'd0;
    slot_index_next = 2'd0;
    slot_mask_next  = 4'b1111;
    if (slot_fourmv_next) begin
      slot_part_next  = slot;
      slot_index_next = slot;
      slot_mask_next  = 4'b0001 << slot;
    end else if (slot_field_next) begin
      slot_part_next  = {1'b0, slot[0]};
      slot_index_next = {slot[0], 1'b0};
      slot_mask_next  = slot[0] ? 4'b1100 : 4'b0011;
    end
  end

  // candidate sources
  // a forward neighbour gives its top or bottom vector, or their average when
  // it has two field vectors and the current vector is a frame one
  localparam logic [1:0] PICK_TOP = 2'd0;
  localparam logic [1:0] PICK_BOTTOM = 2'd1;
  localparam logic [1:0] PICK_AVERAGE = 2'd2;

  localparam logic [1:0] PAIR_ABOVE_EVEN = 2'd0;
  localparam logic [1:0] PAIR_ABOVE_ODD = 2'd1;
  localparam logic [1:0] PAIR_ABOVE_LEFT = 2'd2;
  localparam logic [1:0] PAIR_RIGHT = 2'd3;

  function automatic logic [1:0] pick(input logic from_bottom, input logic two_field,
                                      input logic field_vector, input logic field);
    if (two_field && field_vector) begin
      return field ? PICK_BOTTOM : PICK_TOP;
    end else if (two_field) begin
      return PICK_AVERAGE;
    end else begin
      return from_bottom ? PICK_BOTTOM : PICK_TOP;
    end
  endfunction

  always_comb begin
    logic convert_enable;
    logic fourmv;
    logic field;
    convert_enable = frame_picture && !slot_backward_next;
    fourmv         = slot_fourmv_next;
    field          = slot_field_next;

    issue_loop_next      = 3'b000;
    issue_index_next     = '0;
    source_backward_next = {3{slot_backward_next}};
    source_pair_next     = '0;
    source_pick_next     = '0;

    // a: left
    issue_available_next[0] = !first_column;
    if (slot_backward_next) begin
      source_polarity_next[0] = left_polarity_backward;
    end else if (fourmv && slot[0]) begin
      issue_loop_next[0]      = 1'b1;
      issue_index_next[0]     = {slot[1], 1'b0};
      issue_available_next[0] = 1'b1;
      source_polarity_next[0] = 1'b0;
    end else begin
      source_pick_next[0]     = pick(fourmv && slot[1], convert_enable && left_two_field, field, slot[0]);
      source_polarity_next[0] = left_polarity_forward[fourmv && slot[1]];
    end

    // b: above
    issue_available_next[1] = !first_row;
    if (slot_backward_next) begin
      source_polarity_next[1] = above_polarity_backward;
    end else if (fourmv && slot[1]) begin
      issue_loop_next[1]      = 1'b1;
      issue_index_next[1]     = {1'b0, slot[0]};
      issue_available_next[1] = 1'b1;
      source_polarity_next[1] = 1'b0;
    end else if (fourmv && slot[0]) begin
      source_pair_next[1]     = PAIR_ABOVE_ODD;
      source_pick_next[1]     = pick(1'b1, convert_enable && above_two_field, 1'b0, 1'b0);
      source_polarity_next[1] = above_polarity_forward[1];
    end else begin
      source_pair_next[1]     = PAIR_ABOVE_EVEN;
      source_pick_next[1]     = pick(1'b1, convert_enable && above_two_field, field, slot[0]);
      source_polarity_next[1] = above_polarity_forward[0];
    end

    // c: above right, or above left for block 0 and for a 1MV macroblock in
    // the last column
    // the above macroblock stands in where that neighbour is outside the picture;
    // in a picture one macroblock wide block 1 keeps the last column's U.Y2
    issue_available_next[2] = !first_row;
    if (slot_backward_next) begin
      if (!last_column) begin
        source_pair_next[2]     = PAIR_RIGHT;
        source_polarity_next[2] = right_polarity_backward;
      end else if (first_column) begin
        source_pair_next[2]     = PAIR_ABOVE_EVEN;
        source_polarity_next[2] = above_polarity_backward;
      end else begin
        source_pair_next[2]     = PAIR_ABOVE_LEFT;
        source_polarity_next[2] = above_left_polarity_backward;
      end
    end else if (fourmv && slot[1]) begin
      issue_loop_next[2]      = 1'b1;
      issue_index_next[2]     = {1'b0, !slot[0]};
      issue_available_next[2] = 1'b1;
      source_polarity_next[2] = 1'b0;
    end else if ((fourmv && !slot[0]) || (!fourmv && last_column && first_column)) begin
      if (first_column) begin
        source_pair_next[2]     = PAIR_ABOVE_ODD;
        source_pick_next[2]     = pick(1'b1, convert_enable && above_two_field, field, slot[0]);
        source_polarity_next[2] = above_polarity_forward[1];
      end else begin
        source_pair_next[2]     = PAIR_ABOVE_LEFT;
        source_pick_next[2]     = pick(1'b1, convert_enable && above_left_two_field, field, slot[0]);
        source_polarity_next[2] = above_left_polarity_forward;
      end
    end else if (fourmv || !last_column) begin
      if (last_column) begin
        source_pair_next[2]     = PAIR_ABOVE_EVEN;
        source_pick_next[2]     = pick(1'b1, convert_enable && above_two_field, 1'b0, 1'b0);
        source_polarity_next[2] = above_polarity_forward[0];
      end else begin
        source_pair_next[2]     = PAIR_RIGHT;
        source_pick_next[2]     = pick(1'b1, convert_enable && right_two_field, field, slot[0]);
        source_polarity_next[2] = right_polarity_forward;
      end
    end else begin
      source_pair_next[2]     = PAIR_ABOVE_LEFT;
      source_pick_next[2]     = pick(1'b1, convert_enable && above_left_two_field, field, slot[0]);
      source_polarity_next[2] = above_left_polarity_forward;
    end

    for (int index = 0; index < 3; index++) begin
      source_zero_next[index] = issue_loop_next[index] || !issue_available_next[index];
    end

    // one select per input of each candidate mux, none for a zero candidate
    select_a_next = '0;
    select_b_next = '0;
    select_c_next = '0;
    if (source_zero_next[0]) begin
    end else if (source_backward_next[0]) begin
      select_a_next[0] = 1'b1;
    end else begin
      select_a_next[2'd1 + source_pick_next[0]] = 1'b1;
    end
    if (source_zero_next[1]) begin
    end else if (source_backward_next[1]) begin
      select_b_next[0] = 1'b1;
    end else begin
      select_b_next[3'd1 + 3'd3 * 3'(source_pair_next[1]) + 3'(source_pick_next[1])] = 1'b1;
    end
    if (source_zero_next[2]) begin
    end else if (source_backward_next[2]) begin
      case (source_pair_next[2])
        PAIR_RIGHT:      select_c_next[0] = 1'b1;
        PAIR_ABOVE_LEFT: select_c_next[2] = 1'b1;
        default:         select_c_next[1] = 1'b1;
      endcase
    end else begin
      select_c_next[4'd3 + 4'd3 * 4'(source_pair_next[2]) + 4'(source_pick_next[2])] = 1'b1;
    end
  end

  // descriptor registers
  // the descriptor selects the whole candidate mux, so it is registered and
  // settles a cycle after each slot change (slot_settled)
  // the neighbour registers that it reads hold still during the slots
  always_ff @(posedge clk) begin
    slot_type         <= slot_type_next;
    slot_backward     <= slot_backward_next;
    slot_use          <= slot_use_next;
    slot_last         <= slot_last_next;
    slot_emit_last    <= slot_emit_last_next;
    slot_fourmv       <= slot_fourmv_next;
    slot_differential <= slot_differential_next;
    slot_mask         <= slot_mask_next;
    slot_part         <= slot_part_next;
    slot_index        <= slot_index_next;
    issue_loop        <= issue_loop_next;
    issue_index       <= issue_index_next;
    issue_available   <= issue_available_next;
    select_a          <= select_a_next;
    select_b          <= select_b_next;
    select_c          <= select_c_next;
    source_polarity   <= source_polarity_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_settled <= 1'b0;
    end else begin
      slot_settled <= (state == SLOTS) && !slot_done;
    end
  end

  // candidate values
  function automatic logic [31:0] average(input logic [31:0] top, input logic [31:0] bottom);
    logic signed [16:0] sum_x;
    logic signed [16:0] sum_y;
    sum_x = 17'($signed(top[15:0])) + 17'($signed(bottom[15:0])) + 17'sd1;
    sum_y = 17'($signed(top[31:16])) + 17'($signed(bottom[31:16])) + 17'sd1;
    return {16'(sum_y >>> 1), 16'(sum_x >>> 1)};
  endfunction

  assign input_a[0] = left_backward;
  assign input_a[1] = left_forward1;
  assign input_a[2] = left_forward3;
  assign input_a[3] = average(left_forward1, left_forward3);

  assign input_b[0] = above_backward;
  assign input_b[1] = above_forward[0];
  assign input_b[2] = above_forward[2];
  assign input_b[3] = average(above_forward[0], above_forward[2]);
  assign input_b[4] = above_forward[1];
  assign input_b[5] = above_forward[3];
  assign input_b[6] = average(above_forward[1], above_forward[3]);

  assign input_c[0]  = right_backward;
  assign input_c[1]  = above_backward;
  assign input_c[2]  = above_left_backward;
  assign input_c[3]  = above_forward[0];
  assign input_c[4]  = above_forward[2];
  assign input_c[5]  = input_b[3];
  assign input_c[6]  = above_forward[1];
  assign input_c[7]  = above_forward[3];
  assign input_c[8]  = input_b[6];
  assign input_c[9]  = above_left_forward1;
  assign input_c[10] = above_left_forward3;
  assign input_c[11] = average(above_left_forward1, above_left_forward3);
  assign input_c[12] = right_forward0;
  assign input_c[13] = right_forward2;
  assign input_c[14] = average(right_forward0, right_forward2);

  // and-or muxes, zero when no select is set
  always_comb begin
    issue_candidate = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      issue_candidate[0] = issue_candidate[0] | ({32{select_a[input_index]}} & input_a[input_index]);
    end
    for (int input_index = 0; input_index < 7; input_index++) begin
      issue_candidate[1] = issue_candidate[1] | ({32{select_b[input_index]}} & input_b[input_index]);
    end
    for (int input_index = 0; input_index < 15; input_index++) begin
      issue_candidate[2] = issue_candidate[2] | ({32{select_c[input_index]}} & input_c[input_index]);
    end
  end

  assign issue_ref_opp      = slot_differential && word_data[32];
  assign issue_differential = slot_differential ? {word_data[28:16], word_data[12:0]} : 26'd0;

  // scale selects
  for (genvar index = 0; index < 3; index++) begin : g_issue
    assign issue_polarity[index]  = issue_loop[index] ? x_polarity[issue_index[index]]
                                                      : source_polarity[index];
    assign issue_scale[index]     = field_picture && issue_available[index]
                                    && (issue_polarity[index] != issue_ref_opp);
  end

  // slot scheduling
  // a vector may follow one of the other direction into stage 1 at once, but
  // one of the same direction waits until the earlier one is in stage 2,
  // which writes it back on the edge before the new one reads it
  // field pictures add the scaling stages and take one vector at a time,
  // which costs nothing in P pictures because the hybrid request serializes
  // them anyway
  assign hybrid_busy    = ((s0_valid || product_valid || scale_valid || s1_valid || s2_valid) && op_hybrid)
                          || s3_valid || ed_hybrid_valid || hybrid_bit_wait;
  assign pipeline_empty = !s0_valid && !product_valid && !scale_valid && !s1_valid && !s2_valid
                          && !hybrid_busy;

  always_comb begin
    issue     = 1'b0;
    slot_done = 1'b0;
    if ((state == SLOTS) && slot_settled) begin
      case (slot_type)
        SLOT_OP: begin
          issue = !s0_valid && !product_valid && !scale_valid && !hybrid_busy
                  && !(s1_valid && ((op_backward == slot_backward) || field_picture))
                  && (!slot_differential || (word_valid && (word_kind == KIND_DIFFERENTIAL)));
          slot_done = issue;
        end
        default: begin
          slot_done = pipeline_empty;
        end
      endcase
    end
  end

  assign direct_request = (state == SLOTS) && (slot_type == SLOT_DIRECT) && slot_done;

  // pullback limits
  assign offset_x   = {mb_column, slot_fourmv && slot[0], 5'd0};
  assign offset_y   = {mb_row, slot_fourmv && slot[1], 5'd0};
  assign base_limit = slot_fourmv ? -16'sd28 : -16'sd60;

  // unscaled candidates take a factor of 256, which returns them unchanged
  assign issue_factor = issue_ref_opp ? p_scale_opp : p_scale_same;

  olmv_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    op_backward        <= slot_backward;
    op_mask            <= slot_mask;
    op_add             <= slot_use;
    op_emit            <= slot_use;
    op_emit_last       <= slot_emit_last;
    op_hybrid          <= hybrid_picture;
    op_part            <= slot_part;
    op_kind            <= mb_mode;
    op_index           <= slot_index;
    op_ref_opp         <= issue_ref_opp;
    op_differential    <= issue_differential;
    op_factor[0]       <= issue_scale[0] ? issue_factor : 10'd256;
    op_factor[1]       <= issue_scale[1] ? issue_factor : 10'd256;
    op_factor[2]       <= issue_scale[2] ? issue_factor : 10'd256;
    op_value           <= issue_candidate;
    op_loop_select[0]  <= issue_loop[0] ? 4'b0001 << issue_index[0] : 4'b0000;
    op_loop_select[1]  <= issue_loop[1] ? 4'b0001 << issue_index[1] : 4'b0000;
    op_loop_select[2]  <= issue_loop[2] ? 4'b0001 << issue_index[2] : 4'b0000;
    op_median          <= issue_available[1];
    op_both            <= issue_available[0] && issue_available[1];
    op_low_x           <= base_limit - $signed({3'd0, offset_x});
    op_high_x          <= high_base_x - $signed({3'd0, offset_x});
    op_low_y           <= base_limit - $signed({3'd0, offset_y});
    op_high_y          <= high_base_y - $signed({3'd0, offset_y});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid      <= 1'b0;
      product_valid <= 1'b0;
      scale_valid   <= 1'b0;
      s1_valid      <= 1'b0;
      s1_scaled     <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid      <= issue && field_picture;
      product_valid <= s0_valid;
      scale_valid   <= product_valid;
      s1_valid      <= (issue && !field_picture) || scale_valid;
      s1_scaled     <= scale_valid;
      s2_valid      <= s1_valid;
      s3_valid      <= s2_valid && op_hybrid;
    end
  end

  // field scaling
  // only field pictures scale, three cycles ahead of stage 1, so the product
  // stays off the two-cycle recurrence
  // the candidates are registered, then the partial products of the factor
  // split at bit 5, then their sum
  for (genvar index = 0; index < 3; index++) begin : g_scale
    // a candidate from the current macroblock has a zero op_value
    assign candidate_raw[index] = op_value[index]
                                  | ({32{op_loop_select[index][0]}} & x_forward[0])
                                  | ({32{op_loop_select[index][1]}} & x_forward[1])
                                  | ({32{op_loop_select[index][2]}} & x_forward[2])
                                  | ({32{op_loop_select[index][3]}} & x_forward[3]);

    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [15:0] value;
      logic signed [26:0] product;

      assign value = $signed(scale_input[index][16*component +: 16]);
      assign product_low_next[index][component]  = value * $signed({1'b0, op_factor[index][4:0]});
      assign product_high_next[index][component] = value * $signed({1'b0, op_factor[index][9:5]});

      assign product = 27'($signed(product_low[index][component]))
                       + (27'($signed(product_high[index][component])) <<< 5) + 27'sd128;
      assign scaled_next[index][component] = 18'(product >>> 8);
    end
  end

  olmv_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    scale_input <= candidate_raw;
  end

  olmv_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low  <= product_low_next;
    product_high <= product_high_next;
  end

  olmv_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scaled <= scaled_next;
  end

  // stage 1: median
  function automatic logic signed [17:0] median3(input logic signed [17:0] a,
                                                 input logic signed [17:0] b,
                                                 input logic signed [17:0] c);
    logic a_below_b;
    logic b_below_c;
    logic a_below_c;
    a_below_b = a < b;
    b_below_c = b < c;
    a_below_c = a < c;
    if (a_below_b == b_below_c) begin
      return b;
    end else if (a_below_b == a_below_c) begin
      return c;
    end else begin
      return a;
    end
  endfunction

  for (genvar index = 0; index < 3; index++) begin : g_candidate
    assign candidate[index] = s1_scaled ? scaled[index]
                                            : {18'($signed(candidate_raw[index][31:16])),
                                               18'($signed(candidate_raw[index][15:0]))};
  end

  for (genvar component = 0; component < 2; component++) begin : g_median
    assign median[component] = op_median ? median3($signed(candidate[0][component]),
                                                   $signed(candidate[1][component]),
                                                   $signed(candidate[2][component]))
                                         : candidate[0][component];
  end

  // the limits and emission fields are equal for the two directions of a
  // macroblock, so they stay in the issue registers through stage 2
  olmv_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_median       <= median;
    s2_a            <= candidate[0];
    s2_b            <= candidate[1];
    s2_backward     <= op_backward;
    s2_add          <= op_add;
    s2_emit         <= op_emit;
    s2_emit_last    <= op_emit_last;
    s2_ref_opp      <= op_ref_opp;
    s2_differential <= op_differential;
  end

  // stage 2: pullback and sums with wrap
  // ((v + R) mod 2R) - R keeps the bits below 2R and extends their sign,
  // so the sums need only their low 13 bits
  function automatic logic [15:0] wrap(input logic [12:0] sum, input logic [1:0] range,
                                       input logic vertical);
    case ({vertical, range})
      3'b000:  return {{7{sum[8]}}, sum[8:0]};
      3'b001:  return {{6{sum[9]}}, sum[9:0]};
      3'b010:  return {{4{sum[11]}}, sum[11:0]};
      3'b011:  return {{3{sum[12]}}, sum[12:0]};
      3'b100:  return {{8{sum[7]}}, sum[7:0]};
      3'b101:  return {{7{sum[8]}}, sum[8:0]};
      3'b110:  return {{6{sum[9]}}, sum[9:0]};
      default: return {{5{sum[10]}}, sum[10:0]};
    endcase
  endfunction

  // the sums of both limits and of the median are formed beside the
  // pullback compares, which then select one
  for (genvar component = 0; component < 2; component++) begin : g_pullback
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic signed [17:0] middle;
    logic [12:0] differential;
    logic        below;
    logic        beyond;
    logic [15:0] sum_low;
    logic [15:0] sum_high;
    logic [15:0] sum_middle;

    assign low          = (component == 0) ? op_low_x : op_low_y;
    assign high         = (component == 0) ? op_high_x : op_high_y;
    assign middle       = $signed(s2_median[component]);
    assign differential = s2_differential[component];
    assign below        = middle < 18'(low);
    assign beyond       = middle > 18'(high);

    assign sum_low    = wrap(low[12:0] + differential, mvrange, component == 1);
    assign sum_high   = wrap(high[12:0] + differential, mvrange, component == 1);
    assign sum_middle = wrap(middle[12:0] + differential, mvrange, component == 1);

    assign predictor[component] = below ? low : (beyond ? high : middle[15:0]);
    assign sum_predictor[16*component +: 16] = below ? sum_low : (beyond ? sum_high : sum_middle);
    assign sum_a[16*component +: 16] = wrap(s2_a[component][12:0] + differential,
                                            mvrange, component == 1);
    assign sum_b[16*component +: 16] = wrap(s2_b[component][12:0] + differential,
                                            mvrange, component == 1);
  end

  assign result = s2_add ? sum_predictor : predictor;

  // stage 3: hybrid tests
  olmv_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    s3_predictor <= predictor;
  end

  // |x| + |y| > 32 holds when either part alone is beyond 32, and otherwise
  // both magnitudes fit in six bits, so only those are added
  function automatic logic far_apart(input logic signed [18:0] x, input logic signed [18:0] y);
    logic       x_large;
    logic       y_large;
    logic [6:0] x_small;
    logic [6:0] y_small;
    x_large = (x > 19'sd32) || (x < -19'sd32);
    y_large = (y > 19'sd32) || (y < -19'sd32);
    x_small = x[18] ? 7'(-x[6:0]) : x[6:0];
    y_small = y[18] ? 7'(-y[6:0]) : y[6:0];
    return x_large || y_large || ({1'b0, x_small} + {1'b0, y_small} > 8'd32);
  endfunction

  for (genvar component = 0; component < 2; component++) begin : g_distance
    logic signed [18:0] value;

    assign value = 19'($signed(s3_predictor[16*component +: 16]));
    assign difference_a[component] = value - 19'($signed(s2_a[component]));
    assign difference_b[component] = value - 19'($signed(s2_b[component]));
  end

  assign needed = op_both && (far_apart(difference_a[0], difference_a[1])
                              || far_apart(difference_b[0], difference_b[1]));

  // hybrid request
  assign hybrid_resolve = hybrid_bit_wait && word_valid && (word_kind == KIND_HYBRID);
  assign hybrid_choice  = word_data[0] ? sum_b : sum_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ed_hybrid_valid  <= 1'b0;
      ed_hybrid_needed <= 1'b0;
      hybrid_bit_wait  <= 1'b0;
    end else begin
      if (s3_valid) begin
        ed_hybrid_valid  <= 1'b1;
        ed_hybrid_needed <= needed;
        hybrid_bit_wait  <= needed;
      end else begin
        if (ed_hybrid_ready) begin
          ed_hybrid_valid <= 1'b0;
        end
        if (hybrid_resolve) begin
          hybrid_bit_wait <= 1'b0;
        end
      end
    end
  end

  assign word_pop = header_pop || (issue && slot_differential) || hybrid_resolve;

  // current macroblock vectors
  always_comb begin
    if (header_take) begin
      x_forward_next  = 32'd0;
      x_backward_next = 32'd0;
    end else if (state == DIRECT_WAIT) begin
      x_forward_next  = direct_forward;
      x_backward_next = direct_backward;
    end else if (hybrid_bit_wait) begin
      x_forward_next  = hybrid_choice;
      x_backward_next = hybrid_choice;
    end else begin
      x_forward_next  = result;
      x_backward_next = result;
    end
  end

  for (genvar block = 0; block < 4; block++) begin : g_block
    logic block_clk;

    assign x_forward_load[block] = header_take
                                   || ((state == DIRECT_WAIT) && direct_valid)
                                   || (hybrid_resolve && op_mask[block])
                                   || (s2_valid && !s2_backward && op_mask[block]);

    olmv_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (x_forward_load[block]),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    logic [31:0] block_vector;

    always_ff @(posedge block_clk) begin
      block_vector <= x_forward_next;
    end

    assign x_forward[block] = block_vector;
  end

  assign x_backward_load = header_take
                           || ((state == DIRECT_WAIT) && direct_valid)
                           || (s2_valid && s2_backward);

  olmv_clock_gate u_backward_gate (
    .clk         (clk),
    .enable      (x_backward_load),
    .test_enable (scan_en),
    .gated_clk   (x_backward_clk)
  );

  always_ff @(posedge x_backward_clk) begin
    x_backward <= x_backward_next;
  end

  // polarity is the differential's reference field, known at issue
  olmv_clock_gate u_polarity_gate (
    .clk         (clk),
    .enable      (header_take || issue),
    .test_enable (scan_en),
    .gated_clk   (polarity_clk)
  );

  always_ff @(posedge polarity_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_polarity          <= 4'd0;
      x_polarity_backward <= 1'b0;
    end else if (header_take) begin
      x_polarity          <= 4'd0;
      x_polarity_backward <= 1'b0;
    end else if (slot_backward) begin
      x_polarity_backward <= issue_ref_opp;
    end else begin
      x_polarity <= (x_polarity & ~slot_mask) | (slot_mask & {4{issue_ref_opp}});
    end
  end

  // emission
  always_comb begin
    emit_set              = 1'b0;
    emit_backward_next    = 1'b0;
    emit_index_next       = op_index;
    emit_part_next        = op_part;
    emit_kind_next        = op_kind;
    emit_intra_block_next = 1'b0;
    emit_ref_opp_next     = op_ref_opp;
    emit_last_next        = op_emit_last;
    if (s2_valid && s2_emit && !op_hybrid) begin
      emit_set           = 1'b1;
      emit_backward_next = s2_backward;
      emit_ref_opp_next  = s2_ref_opp;
      emit_last_next     = s2_emit_last;
    end else if ((s3_valid && !needed) || hybrid_resolve) begin
      emit_set = 1'b1;
    end else if ((state == SLOTS) && slot_done && (slot_type == SLOT_INTRA)) begin
      emit_set          = 1'b1;
      emit_index_next   = 2'd0;
      emit_part_next    = 2'd0;
      emit_kind_next    = 2'd0;
      emit_ref_opp_next = 1'b0;
      emit_last_next    = 1'b1;
    end else if ((state == SLOTS) && slot_done && (slot_type == SLOT_BLOCK_INTRA)) begin
      emit_set              = 1'b1;
      emit_index_next       = slot;
      emit_part_next        = slot;
      emit_kind_next        = 2'd2;
      emit_intra_block_next = 1'b1;
      emit_ref_opp_next     = 1'b0;
      emit_last_next        = slot_emit_last;
    end else if ((state == DIRECT_FORWARD) || (state == DIRECT_BACKWARD)) begin
      emit_set           = 1'b1;
      emit_backward_next = state == DIRECT_BACKWARD;
      emit_index_next    = 2'd0;
      emit_part_next     = 2'd0;
      emit_kind_next     = 2'd1;
      emit_ref_opp_next  = 1'b0;
      emit_last_next     = state == DIRECT_BACKWARD;
    end
  end

  olmv_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_set),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_backward    <= emit_backward_next;
    emit_index       <= emit_index_next;
    emit_part        <= emit_part_next;
    emit_kind        <= emit_kind_next;
    emit_intra_block <= emit_intra_block_next;
    emit_ref_opp     <= emit_ref_opp_next;
    emit_last        <= emit_last_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit_set;
    end
  end

  assign vector_push         = emit_valid;
  assign vector_value        = emit_backward ? x_backward : x_forward[emit_index];
  assign vector_backward     = emit_backward;
  assign vector_part         = emit_part;
  assign vector_kind         = emit_kind;
  assign vector_intra_block  = emit_intra_block;
  assign vector_ref_opp      = emit_ref_opp;
  assign vector_last_mb      = emit_last;
  assign vector_last_picture = emit_last && last_row && last_column;

  // macroblock sequence
  assign anchor_needed = anchor_picture;
  assign finish_go     = (state == FINISH) && !store_busy && (anchor_free || !anchor_needed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      slot     <= 2'd0;
      vec_done <= 1'b0;
    end else begin
      vec_done <= 1'b0;
      case (state)
        IDLE: begin
          if (pic_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (!store_busy) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (header_take) begin
            state <= SLOTS;
            slot  <= 2'd0;
          end
        end
        SLOTS: begin
          if (slot_done) begin
            slot <= slot + 2'd1;
            if (slot_type == SLOT_DIRECT) begin
              state <= DIRECT_WAIT;
            end else if (slot_last) begin
              state <= DRAIN;
            end
          end
        end
        DIRECT_WAIT: begin
          if (direct_valid) begin
            state <= DIRECT_FORWARD;
          end
        end
        DIRECT_FORWARD: begin
          state <= DIRECT_BACKWARD;
        end
        DIRECT_BACKWARD: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (pipeline_empty && !emit_valid) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_go) begin
            if (last_row && last_column) begin
              state <= DONE;
            end else begin
              state <= FETCH;
            end
          end
        end
        DONE: begin
          if (vector_idle && direct_idle && edge_idle && !store_busy) begin
            state    <= IDLE;
            vec_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // position
  olmv_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && pic_start) || finish_go),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_comb begin
    if (state == IDLE) begin
      row_next    = 7'd0;
      column_next = 7'd0;
    end else if (last_column) begin
      row_next    = mb_row + 7'd1;
      column_next = 7'd0;
    end else begin
      row_next    = mb_row;
      column_next = mb_column + 7'd1;
    end
  end

  // edge flags are registered with the position, since they select the whole
  // candidate mux and the above-store control
  // the first position compares the picture size itself, because
  // width_last and height_last follow it only a cycle after pic_start
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_row       <= 7'd0;
      mb_column    <= 7'd0;
      first_row    <= 1'b1;
      first_column <= 1'b1;
      last_row     <= 1'b0;
      last_column  <= 1'b0;
    end else begin
      mb_row       <= row_next;
      mb_column    <= column_next;
      first_row    <= row_next == 7'd0;
      first_column <= column_next == 7'd0;
      last_row     <= (state == IDLE) ? (p_height == 7'd1) : (row_next == height_last);
      last_column  <= (state == IDLE) ? (p_width == 7'd1) : (column_next == width_last);
    end
  end

  // left macroblock
  olmv_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (finish_go),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_forward1          <= x_forward[1];
    left_forward3          <= x_forward[3];
    left_backward          <= x_backward;
    left_two_field         <= mb_mode == 2'd3;
    left_polarity_forward  <= {x_polarity[3], x_polarity[1]};
    left_polarity_backward <= x_polarity_backward;
  end

  // above store
  assign fetch_start  = (state == FETCH) && !store_busy && !first_row
                        && (first_column || !last_column);
  assign fetch_first  = first_column;
  assign fetch_right  = !last_column;
  assign fetch_column = mb_column + 7'd1;

  assign store_start        = finish_go;
  assign store_first_row    = first_row;
  assign store_first_column = first_column;
  assign current_forward           = x_forward;
  assign current_backward          = x_backward;
  assign current_intra             = mb_intra_blocks;
  assign current_overlap           = mb_overlap;
  assign current_two_field         = mb_mode == 2'd3;
  assign current_polarity_forward  = x_polarity[3:2];
  assign current_polarity_backward = x_polarity_backward;

  // anchor
  assign anchor_push      = finish_go && anchor_needed;
  assign anchor_intra     = mb_intra;
  assign anchor_two_field = mb_mode == 2'd3;

endmodule
