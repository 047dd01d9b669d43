module olmv #(
  parameter int LINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ed_valid,
  output logic        ed_ready,
  input  logic [63:0] ed_data,
  output logic        ed_hybrid_valid,
  input  logic        ed_hybrid_ready,
  output logic        ed_hybrid_needed,

  input  logic        it_valid,
  output logic        it_ready,
  input  logic [63:0] it_data,

  output logic        rc_valid,
  input  logic        rc_ready,
  output logic [63:0] rc_data,
  output logic [1:0]  rc_comp,
  output logic [10:0] rc_row,
  output logic [8:0]  rc_word,
  output logic        rc_last,

  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [95:0] mc_data,

  input  logic        dma_col_valid,
  output logic        dma_col_ready,
  input  logic [63:0] dma_col_data,
  output logic        dma_anc_valid,
  input  logic        dma_anc_ready,
  output logic [63:0] dma_anc_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;

  logic        pic_start;
  logic        pic_active;
  logic [6:0]  p_width;
  logic [6:0]  p_height;
  logic [1:0]  p_type;
  logic [1:0]  p_coding;
  logic        p_parity;
  logic [4:0]  p_pquant;
  logic [1:0]  p_condover;
  logic [1:0]  p_mvrange;
  logic [9:0]  p_scale_opp;
  logic [9:0]  p_scale_same;
  logic [8:0]  p_bfraction;
  logic [16:0] p_ic_top;
  logic [16:0] p_ic_bottom;
  logic        ee_valid;
  logic        ee_ready;
  logic [9:0]  ee_data;
  logic        fe_valid;
  logic        fe_ready;
  logic [9:0]  fe_data;
  logic        vec_done;
  logic        smp_done;

  logic        start;
  logic        handoff;
  logic        core_busy;
  logic        core_reset;
  logic        orphan;
  logic        done_event;
  logic        abort_event;
  logic        slot_free;
  logic        capture;
  logic        fabric_reset;
  logic        picture_done;
  logic        busy_level;
  logic        orphan_level;

  logic [6:0]  next_width;
  logic [6:0]  next_height;
  logic [1:0]  next_type;
  logic [1:0]  next_coding;
  logic        next_parity;
  logic [4:0]  next_pquant;
  logic [1:0]  next_condover;
  logic [1:0]  next_mvrange;
  logic [9:0]  next_scale_opp;
  logic [9:0]  next_scale_same;
  logic [8:0]  next_bfraction;
  logic [12:0] next_ic_top;
  logic [12:0] next_ic_bottom;

  // core reset
  olmv_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // registers
  olmv_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .start           (start),
    .handoff         (handoff),
    .core_busy       (core_busy),
    .core_reset      (core_reset),
    .orphan          (orphan),
    .done_event      (done_event),
    .abort_event     (abort_event),
    .next_width      (next_width),
    .next_height     (next_height),
    .next_type       (next_type),
    .next_coding     (next_coding),
    .next_parity     (next_parity),
    .next_pquant     (next_pquant),
    .next_condover   (next_condover),
    .next_mvrange    (next_mvrange),
    .next_scale_opp  (next_scale_opp),
    .next_scale_same (next_scale_same),
    .next_bfraction  (next_bfraction),
    .next_ic_top     (next_ic_top),
    .next_ic_bottom  (next_ic_bottom)
  );

  // parameter crossing
  olmv_param_cdc u_param_cdc (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (start),
    .handoff      (handoff),
    .core_busy    (core_busy),
    .core_reset   (core_reset),
    .orphan       (orphan),
    .done_event   (done_event),
    .abort_event  (abort_event),
    .slot_free    (slot_free),
    .capture      (capture),
    .fabric_reset (fabric_reset),
    .picture_done (picture_done),
    .busy_level   (busy_level),
    .orphan_level (orphan_level)
  );

  // sequencer
  olmv_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .capture         (capture),
    .fabric_reset    (fabric_reset),
    .slot_free       (slot_free),
    .picture_done    (picture_done),
    .busy_level      (busy_level),
    .orphan_level    (orphan_level),
    .next_width      (next_width),
    .next_height     (next_height),
    .next_type       (next_type),
    .next_coding     (next_coding),
    .next_parity     (next_parity),
    .next_pquant     (next_pquant),
    .next_condover   (next_condover),
    .next_mvrange    (next_mvrange),
    .next_scale_opp  (next_scale_opp),
    .next_scale_same (next_scale_same),
    .next_bfraction  (next_bfraction),
    .next_ic_top     (next_ic_top),
    .next_ic_bottom  (next_ic_bottom),
    .pic_start       (pic_start),
    .pic_active      (pic_active),
    .p_width         (p_width),
    .p_height        (p_height),
    .p_type          (p_type),
    .p_coding        (p_coding),
    .p_parity        (p_parity),
    .p_pquant        (p_pquant),
    .p_condover      (p_condover),
    .p_mvrange       (p_mvrange),
    .p_scale_opp     (p_scale_opp),
    .p_scale_same    (p_scale_same),
    .p_bfraction     (p_bfraction),
    .p_ic_top        (p_ic_top),
    .p_ic_bottom     (p_ic_bottom),
    .vec_done        (vec_done),
    .smp_done        (smp_done),
    .ee_valid        (ee_valid),
    .ee_ready        (ee_ready),
    .ee_data         (ee_data),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .fe_data         (fe_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // vector pipeline
  logic             hdr_word_valid;
  logic [1:0]       hdr_word_kind;
  logic [32:0]      hdr_word_data;
  logic             hdr_word_pop;

  logic             fetch_start;
  logic             fetch_first;
  logic             fetch_right;
  logic [6:0]       fetch_column;
  logic             store_start;
  logic             store_first_row;
  logic             store_first_column;
  logic             store_busy;
  logic             edge_idle;
  logic [3:0][31:0] current_forward;
  logic [31:0]      current_backward;
  logic [4:0]       current_intra;
  logic             current_overlap;
  logic             current_two_field;
  logic [1:0]       current_polarity_forward;
  logic             current_polarity_backward;

  logic [3:0][31:0] above_forward;
  logic [31:0]      above_backward;
  logic             above_two_field;
  logic [1:0]       above_polarity_forward;
  logic             above_polarity_backward;
  logic [31:0]      right_forward0;
  logic [31:0]      right_forward2;
  logic [31:0]      right_backward;
  logic             right_two_field;
  logic             right_polarity_forward;
  logic             right_polarity_backward;
  logic [31:0]      above_left_forward1;
  logic [31:0]      above_left_forward3;
  logic [31:0]      above_left_backward;
  logic             above_left_two_field;
  logic             above_left_polarity_forward;
  logic             above_left_polarity_backward;

  logic [6:0]       vec_mb_row;
  logic [6:0]       vec_mb_column;
  logic             direct_request;
  logic             direct_valid;
  logic [31:0]      direct_forward;
  logic [31:0]      direct_backward;
  logic             direct_idle;
  logic             anchor_push;
  logic             anchor_free;
  logic             anchor_intra;
  logic             anchor_two_field;

  logic             vector_push;
  logic [31:0]      vector_value;
  logic             vector_backward;
  logic [1:0]       vector_part;
  logic [1:0]       vector_kind;
  logic             vector_intra_block;
  logic             vector_ref_opp;
  logic             vector_last_mb;
  logic             vector_last_picture;
  logic             vector_empty;
  logic             vector_idle;

  olmv_hdr_unpack u_hdr_unpack (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ed_valid   (ed_valid),
    .ed_ready   (ed_ready),
    .ed_data    (ed_data),
    .word_valid (hdr_word_valid),
    .word_kind  (hdr_word_kind),
    .word_data  (hdr_word_data),
    .word_pop   (hdr_word_pop)
  );

  olmv_mv_pred u_mv_pred (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .pic_start                    (pic_start),
    .p_width                      (p_width),
    .p_height                     (p_height),
    .p_type                       (p_type),
    .p_coding                     (p_coding),
    .p_pquant                     (p_pquant),
    .p_condover                   (p_condover),
    .p_mvrange                    (p_mvrange),
    .p_scale_opp                  (p_scale_opp),
    .p_scale_same                 (p_scale_same),
    .word_valid                   (hdr_word_valid),
    .word_kind                    (hdr_word_kind),
    .word_data                    (hdr_word_data),
    .word_pop                     (hdr_word_pop),
    .ed_hybrid_valid              (ed_hybrid_valid),
    .ed_hybrid_ready              (ed_hybrid_ready),
    .ed_hybrid_needed             (ed_hybrid_needed),
    .fetch_start                  (fetch_start),
    .fetch_first                  (fetch_first),
    .fetch_right                  (fetch_right),
    .fetch_column                 (fetch_column),
    .store_start                  (store_start),
    .store_first_row              (store_first_row),
    .store_first_column           (store_first_column),
    .current_forward              (current_forward),
    .current_backward             (current_backward),
    .current_intra                (current_intra),
    .current_overlap              (current_overlap),
    .current_two_field            (current_two_field),
    .current_polarity_forward     (current_polarity_forward),
    .current_polarity_backward    (current_polarity_backward),
    .store_busy                   (store_busy),
    .edge_idle                    (edge_idle),
    .above_forward                (above_forward),
    .above_backward               (above_backward),
    .above_two_field              (above_two_field),
    .above_polarity_forward       (above_polarity_forward),
    .above_polarity_backward      (above_polarity_backward),
    .right_forward0               (right_forward0),
    .right_forward2               (right_forward2),
    .right_backward               (right_backward),
    .right_two_field              (right_two_field),
    .right_polarity_forward       (right_polarity_forward),
    .right_polarity_backward      (right_polarity_backward),
    .above_left_forward1          (above_left_forward1),
    .above_left_forward3          (above_left_forward3),
    .above_left_backward          (above_left_backward),
    .above_left_two_field         (above_left_two_field),
    .above_left_polarity_forward  (above_left_polarity_forward),
    .above_left_polarity_backward (above_left_polarity_backward),
    .mb_row                       (vec_mb_row),
    .mb_column                    (vec_mb_column),
    .direct_request               (direct_request),
    .direct_valid                 (direct_valid),
    .direct_forward               (direct_forward),
    .direct_backward              (direct_backward),
    .anchor_push                  (anchor_push),
    .anchor_free                  (anchor_free),
    .anchor_intra                 (anchor_intra),
    .anchor_two_field             (anchor_two_field),
    .direct_idle                  (direct_idle),
    .vector_push                  (vector_push),
    .vector_value                 (vector_value),
    .vector_backward              (vector_backward),
    .vector_part                  (vector_part),
    .vector_kind                  (vector_kind),
    .vector_intra_block           (vector_intra_block),
    .vector_ref_opp               (vector_ref_opp),
    .vector_last_mb               (vector_last_mb),
    .vector_last_picture          (vector_last_picture),
    .vector_empty                 (vector_empty),
    .vector_idle                  (vector_idle),
    .vec_done                     (vec_done)
  );

  olmv_above_store u_above_store (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .fetch_start                  (fetch_start),
    .fetch_first                  (fetch_first),
    .fetch_right                  (fetch_right),
    .fetch_column                 (fetch_column),
    .store_start                  (store_start),
    .store_column                 (vec_mb_column),
    .store_first_row              (store_first_row),
    .store_first_column           (store_first_column),
    .store_forward                (current_forward),
    .store_backward               (current_backward),
    .store_intra                  (current_intra),
    .store_overlap                (current_overlap),
    .store_two_field              (current_two_field),
    .store_polarity_forward       (current_polarity_forward),
    .store_polarity_backward      (current_polarity_backward),
    .store_busy                   (store_busy),
    .edge_idle                    (edge_idle),
    .above_forward                (above_forward),
    .above_backward               (above_backward),
    .above_two_field              (above_two_field),
    .above_polarity_forward       (above_polarity_forward),
    .above_polarity_backward      (above_polarity_backward),
    .right_forward0               (right_forward0),
    .right_forward2               (right_forward2),
    .right_backward               (right_backward),
    .right_two_field              (right_two_field),
    .right_polarity_forward       (right_polarity_forward),
    .right_polarity_backward      (right_polarity_backward),
    .above_left_forward1          (above_left_forward1),
    .above_left_forward3          (above_left_forward3),
    .above_left_backward          (above_left_backward),
    .above_left_two_field         (above_left_two_field),
    .above_left_polarity_forward  (above_left_polarity_forward),
    .above_left_polarity_backward (above_left_polarity_backward),
    .ee_valid                     (ee_valid),
    .ee_ready                     (ee_ready),
    .ee_data                      (ee_data)
  );

  olmv_direct u_direct (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pic_start        (pic_start),
    .pic_active       (pic_active),
    .p_type           (p_type),
    .p_width          (p_width),
    .p_height         (p_height),
    .p_bfraction      (p_bfraction),
    .dma_col_valid    (dma_col_valid),
    .dma_col_ready    (dma_col_ready),
    .dma_col_data     (dma_col_data),
    .dma_anc_valid    (dma_anc_valid),
    .dma_anc_ready    (dma_anc_ready),
    .dma_anc_data     (dma_anc_data),
    .mb_row           (vec_mb_row),
    .mb_column        (vec_mb_column),
    .direct_request   (direct_request),
    .direct_valid     (direct_valid),
    .direct_forward   (direct_forward),
    .direct_backward  (direct_backward),
    .anchor_push      (anchor_push),
    .anchor_free      (anchor_free),
    .anchor_intra     (anchor_intra),
    .anchor_two_field (anchor_two_field),
    .anchor_vectors   (current_forward),
    .direct_idle      (direct_idle)
  );

  olmv_ref_sel u_ref_sel (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .p_type              (p_type),
    .p_coding            (p_coding),
    .p_parity            (p_parity),
    .p_ic_top            (p_ic_top),
    .p_ic_bottom         (p_ic_bottom),
    .vector_push         (vector_push),
    .vector_value        (vector_value),
    .vector_backward     (vector_backward),
    .vector_part         (vector_part),
    .vector_kind         (vector_kind),
    .vector_intra_block  (vector_intra_block),
    .vector_ref_opp      (vector_ref_opp),
    .vector_column       (vec_mb_column),
    .vector_row          (vec_mb_row),
    .vector_last_mb      (vector_last_mb),
    .vector_last_picture (vector_last_picture),
    .vector_empty        (vector_empty),
    .vector_idle         (vector_idle),
    .mc_valid            (mc_valid),
    .mc_ready            (mc_ready),
    .mc_data             (mc_data)
  );

  // sample pipeline
  logic        staging_read_valid;
  logic        staging_read_bank;
  logic [6:0]  staging_read_address;
  logic        staging_read_slot;
  logic        staging_read_ready;
  logic        staging_grant;
  logic [63:0] staging_read_data;

  logic        luma_rows_read_valid;
  logic        luma_rows_read_row;
  logic [8:0]  luma_rows_read_address;
  logic        luma_rows_write_valid;
  logic        luma_rows_write_row;
  logic [8:0]  luma_rows_write_address;
  logic [63:0] luma_rows_write_data;
  logic        luma_rows_read_data_valid;
  logic [63:0] luma_rows_read_data;

  logic        chroma_rows_read_valid;
  logic        chroma_rows_read_row;
  logic [8:0]  chroma_rows_read_address;
  logic        chroma_rows_write_valid;
  logic        chroma_rows_write_row;
  logic [8:0]  chroma_rows_write_address;
  logic [63:0] chroma_rows_write_data;
  logic        chroma_rows_read_data_valid;
  logic [63:0] chroma_rows_read_data;

  olmv_staging u_staging (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pic_start    (pic_start),
    .pic_active   (pic_active),
    .p_width      (p_width),
    .p_height     (p_height),
    .it_valid     (it_valid),
    .it_ready     (it_ready),
    .it_data      (it_data),
    .read_valid   (staging_read_valid),
    .read_bank    (staging_read_bank),
    .read_address (staging_read_address),
    .read_slot    (staging_read_slot),
    .read_ready   (staging_read_ready),
    .grant        (staging_grant),
    .read_data    (staging_read_data)
  );

  olmv_rowbuf u_rowbuf_luma (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_valid      (luma_rows_read_valid),
    .read_row        (luma_rows_read_row),
    .read_address    (luma_rows_read_address),
    .write_valid     (luma_rows_write_valid),
    .write_row       (luma_rows_write_row),
    .write_address   (luma_rows_write_address),
    .write_data      (luma_rows_write_data),
    .read_data_valid (luma_rows_read_data_valid),
    .read_data       (luma_rows_read_data)
  );

  olmv_rowbuf u_rowbuf_chroma (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_valid      (chroma_rows_read_valid),
    .read_row        (chroma_rows_read_row),
    .read_address    (chroma_rows_read_address),
    .write_valid     (chroma_rows_write_valid),
    .write_row       (chroma_rows_write_row),
    .write_address   (chroma_rows_write_address),
    .write_data      (chroma_rows_write_data),
    .read_data_valid (chroma_rows_read_data_valid),
    .read_data       (chroma_rows_read_data)
  );

  olmv_edge_filter #(
    .LINES (LINES)
  ) u_edge_filter (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .pic_start              (pic_start),
    .pic_active             (pic_active),
    .p_width                (p_width),
    .p_height               (p_height),
    .fe_valid               (fe_valid),
    .fe_ready               (fe_ready),
    .fe_data                (fe_data),
    .stage_read_valid       (staging_read_valid),
    .stage_read_bank        (staging_read_bank),
    .stage_read_address     (staging_read_address),
    .stage_read_slot        (staging_read_slot),
    .stage_read_ready       (staging_read_ready),
    .stage_grant            (staging_grant),
    .stage_read_data        (staging_read_data),
    .luma_read_valid        (luma_rows_read_valid),
    .luma_read_row          (luma_rows_read_row),
    .luma_read_address      (luma_rows_read_address),
    .luma_write_valid       (luma_rows_write_valid),
    .luma_write_row         (luma_rows_write_row),
    .luma_write_address     (luma_rows_write_address),
    .luma_write_data        (luma_rows_write_data),
    .luma_read_data_valid   (luma_rows_read_data_valid),
    .luma_read_data         (luma_rows_read_data),
    .chroma_read_valid      (chroma_rows_read_valid),
    .chroma_read_row        (chroma_rows_read_row),
    .chroma_read_address    (chroma_rows_read_address),
    .chroma_write_valid     (chroma_rows_write_valid),
    .chroma_write_row       (chroma_rows_write_row),
    .chroma_write_address   (chroma_rows_write_address),
    .chroma_write_data      (chroma_rows_write_data),
    .chroma_read_data_valid (chroma_rows_read_data_valid),
    .chroma_read_data       (chroma_rows_read_data),
    .rc_valid               (rc_valid),
    .rc_ready               (rc_ready),
    .rc_data                (rc_data),
    .rc_comp                (rc_comp),
    .rc_row                 (rc_row),
    .rc_word                (rc_word),
    .rc_last                (rc_last),
    .smp_done               (smp_done)
  );

endmodule
