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
  input  logic        read_slot,
  input  logic [6:0]  read_address,
  output logic        read_ready,
  input  logic        grant,
  output logic [63:0] read_data
);

  localparam int DEPTH = 3;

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

  logic [1:0]  write_block;
  logic [6:0]  write_pointer;
  logic        write_clock;
  logic [1:0]  credit;
  logic [1:0]  grant_block;
  logic [3:0]  full;
  logic        status_clock;
  logic        write_allowed;
  logic        word_written;
  logic        read_taken;

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_access;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write_enable;
  logic [7:0]  bank_address [2];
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

  // picture size, registered beside its compares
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

  // macroblock n fills slot n[1] of macro n[0]; a read of an arrived word goes
  // ahead of a write to its macro, and the write waits a cycle
  assign word_written = full[{read_slot, read_bank}]
                     || (write_block == {read_slot, read_bank} && read_address < write_pointer);
  assign read_ready   = word_written;
  assign read_taken   = read_valid && read_ready;

  assign write_allowed = credit != 2'd0;
  assign fifo_pop      = fifo_count != 2'd0 && write_allowed && !(read_taken && read_bank == write_block[0]);

  olmv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fifo_pop || pic_start),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_block   <= '0;
      write_pointer <= '0;
    end else if (pic_start) begin
      write_block   <= '0;
      write_pointer <= '0;
    end else if (write_pointer == 7'd95) begin
      write_block   <= write_block + 2'd1;
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // macroblocks 0 and 1 are granted at the picture start, each later one when
  // the filter starts the window before it; the granted slot is emptied then,
  // since every read of its old macroblock has been taken
  olmv_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (pic_start || grant || (fifo_pop && write_pointer == 7'd95)),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      credit      <= '0;
      grant_block <= '0;
      full        <= '0;
    end else if (pic_start) begin
      credit      <= 2'd2;
      grant_block <= 2'd2;
      full        <= '0;
    end else begin
      credit <= credit + {1'b0, grant} - {1'b0, fifo_pop && write_pointer == 7'd95};
      if (grant) begin
        grant_block <= grant_block + 2'd1;
      end
      for (int block = 0; block < 4; block++) begin
        if (grant && grant_block == 2'(block)) begin
          full[block] <= 1'b0;
        end else if (fifo_pop && write_pointer == 7'd95 && write_block == 2'(block)) begin
          full[block] <= 1'b1;
        end
      end
    end
  end

  // bank requests
  assign bank_read[0]  = read_taken && !read_bank;
  assign bank_read[1]  = read_taken && read_bank;
  assign bank_write[0] = fifo_pop && !write_block[0];
  assign bank_write[1] = fifo_pop && write_block[0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        address_clock;
    logic        data_clock;
    logic        capture_clock;
    logic [7:0]  address_q;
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
      address_q <= bank_read[bank] ? {read_slot, read_address} : {write_block[1], write_pointer};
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
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  olmv_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable[1]),
    .address    (bank_address[1]),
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

  // macro mux and output register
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
