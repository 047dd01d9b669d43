module olmv_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pic_start,
  input  logic        pic_active,
  input  logic [6:0]  p_width,
  input  logic [6:0]  p_height,

  input  logic        it_valid,
  output logic        it_ready,
  input  logic [63:0] it_data,

  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [6:0]  read_address,
  input  logic        read_held,
  output logic        read_ready,
  output logic [6:0]  available [2],
  output logic [63:0] read_data
);

  localparam int DEPTH        = 3;
  localparam int ADDRESS_BITS = 7;

  logic [63:0] it_data_q;
  logic        it_valid_q;

  logic [63:0] fifo [DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_pop;

  logic [6:0]  last_column;
  logic [6:0]  last_row;
  logic [6:0]  accept_word;
  logic [6:0]  accept_column;
  logic [6:0]  accept_row;
  logic        accept_done;
  logic        accept_last_block;
  logic        accept_last_word;
  logic        accept_clock;
  logic        block_clock;
  logic [7:0]  accept_reach;
  logic        more_words;
  logic        room;

  logic        write_bank;
  logic [6:0]  write_pointer;
  logic        write_clock;
  logic [6:0]  released [2];
  logic        complete [2];
  logic        write_allowed;
  logic        read_taken;

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_access;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write_enable;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_write_data [2];
  logic [63:0] bank_read_data [2];
  logic [63:0] capture [2];

  logic        issue_valid;
  logic        issue_bank;
  logic        macro_valid;
  logic        macro_bank;
  logic        capture_valid;
  logic        capture_bank;
  logic        output_clock;

  // input capture
  always_ff @(posedge clk) begin
    it_data_q <= it_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      it_valid_q <= 1'b0;
    end else begin
      it_valid_q <= it_valid && it_ready;
    end
  end

  // The picture size is registered beside its compares. It is stable through
  // a picture, and no compare is used in the cycle of pic_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      last_row    <= '0;
    end else begin
      last_column <= p_width - 7'd1;
      last_row    <= p_height - 7'd1;
    end
  end

  // words of the picture still to accept
  assign accept_last_block = accept_column == last_column && accept_row == last_row;
  assign accept_last_word  = accept_last_block && accept_word == 7'd95;
  assign accept_reach      = {1'b0, accept_word} + {7'd0, it_valid_q} + {7'd0, it_ready};
  assign more_words        = !accept_done && !(accept_last_block && accept_reach >= 8'd96);

  olmv_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (it_valid_q || pic_start),
    .test_enable (scan_en),
    .gated_clk   (accept_clock)
  );

  always_ff @(posedge accept_clock or negedge rst_n) begin
    if (!rst_n) begin
      accept_word <= '0;
      accept_done <= 1'b0;
    end else if (pic_start) begin
      accept_word <= '0;
      accept_done <= 1'b0;
    end else begin
      accept_word <= (accept_word == 7'd95) ? 7'd0 : accept_word + 7'd1;
      accept_done <= accept_last_word;
    end
  end

  olmv_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((it_valid_q && accept_word == 7'd95) || pic_start),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      accept_column <= '0;
      accept_row    <= '0;
    end else if (pic_start) begin
      accept_column <= '0;
      accept_row    <= '0;
    end else begin
      accept_column <= (accept_column == last_column) ? 7'd0 : accept_column + 7'd1;
      accept_row    <= accept_row + {6'd0, accept_column == last_column};
    end
  end

  // skid fifo, with room for the word in flight behind a registered ready
  assign fifo_count_next = fifo_count + {1'b0, it_valid_q} - {1'b0, fifo_pop};
  assign room            = {1'b0, fifo_count_next} + {2'd0, it_ready} + 3'd1 <= 3'(DEPTH);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic        entry_clock;
    logic [63:0] entry_q;

    olmv_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (it_valid_q && fifo_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= it_data_q;
    end

    assign fifo[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      it_ready   <= 1'b0;
    end else begin
      if (it_valid_q) begin
        fifo_write <= (fifo_write == 2'(DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count_next;
      it_ready   <= pic_active && !pic_start && more_words && room;
    end
  end

  // a word is written once the macroblock it replaces is read past its address
  assign write_allowed = write_pointer < released[write_bank];
  // a held-column read frees the bank for the writer, so it goes first; other
  // reads wait for the writer, which is then filling their own macroblock
  assign fifo_pop      = fifo_count != 2'd0 && write_allowed && !(read_valid && read_held && read_bank == write_bank);
  assign read_ready    = !(fifo_pop && read_bank == write_bank);
  assign read_taken    = read_valid && read_ready;

  olmv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fifo_pop || pic_start),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_bank    <= 1'b0;
      write_pointer <= '0;
    end else if (pic_start) begin
      write_bank    <= 1'b0;
      write_pointer <= '0;
    end else if (write_pointer == 7'd95) begin
      write_bank    <= !write_bank;
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // bank hand-over between writer and reader
  for (genvar bank = 0; bank < 2; bank++) begin : g_status
    logic       status_clock;
    logic       fill_end;
    logic       held_read;
    logic [6:0] released_q;
    logic       complete_q;

    // With gaps on it_, the held-column reads of a window can reach a bank before the last
    // word of its macroblock is written. Such a read must not hand the bank to the writer,
    // so only the held reads of a complete bank move its release point.
    assign fill_end  = fifo_pop && write_bank == bank && write_pointer == 7'd95;
    assign held_read = read_taken && read_held && read_bank == bank && complete_q;

    olmv_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (fill_end || held_read || pic_start),
      .test_enable (scan_en),
      .gated_clk   (status_clock)
    );

    always_ff @(posedge status_clock or negedge rst_n) begin
      if (!rst_n) begin
        released_q <= 7'd96;
        complete_q <= 1'b0;
      end else if (pic_start) begin
        released_q <= 7'd96;
        complete_q <= 1'b0;
      end else if (fill_end) begin
        released_q <= '0;
        complete_q <= 1'b1;
      end else begin
        released_q <= read_address + 7'd1;
        complete_q <= read_address != 7'd95;
      end
    end

    assign released[bank] = released_q;
    assign complete[bank] = complete_q;

    assign available[bank] = complete[bank] ? 7'd96 : (write_bank == bank) ? write_pointer : 7'd0;
  end

  // bank requests
  assign bank_read[0]  = read_taken && !read_bank;
  assign bank_read[1]  = read_taken && read_bank;
  assign bank_write[0] = fifo_pop && !write_bank;
  assign bank_write[1] = fifo_pop && write_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        address_clock;
    logic        data_clock;
    logic        capture_clock;
    logic [ADDRESS_BITS-1:0] address_q;
    logic [63:0] write_data_q;
    logic [63:0] capture_q;

    assign bank_access[bank] = bank_read[bank] || bank_write[bank];

    // only the addressed bank is enabled
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank]       <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank]       <= bank_access[bank];
        bank_write_enable[bank] <= bank_write[bank];
      end
    end

    // address register
    olmv_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (bank_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      address_q <= bank_read[bank] ? read_address : write_pointer;
    end

    // write data register
    olmv_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      write_data_q <= fifo[fifo_read];
    end

    // capture straight from the macro pins
    olmv_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (macro_valid && macro_bank == 1'(bank)),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_q <= bank_read_data[bank];
    end

    assign bank_address[bank]    = address_q;
    assign bank_write_data[bank] = write_data_q;
    assign capture[bank]         = capture_q;
  end

  olmv_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write_enable[0]),
    .address    ({1'b0, bank_address[0]}),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  olmv_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable[1]),
    .address    ({1'b0, bank_address[1]}),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // read pipeline: address, macro, capture, output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_bank    <= 1'b0;
      macro_valid   <= 1'b0;
      macro_bank    <= 1'b0;
      capture_valid <= 1'b0;
      capture_bank  <= 1'b0;
    end else begin
      issue_valid   <= read_taken;
      issue_bank    <= read_bank;
      macro_valid   <= issue_valid;
      macro_bank    <= issue_bank;
      capture_valid <= macro_valid;
      capture_bank  <= macro_bank;
    end
  end

  // bank mux and output register
  olmv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= capture[capture_bank];
  end

endmodule
