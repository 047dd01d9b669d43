`timescale 1ns / 1ps

module olmv_x_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real HCLK_PERIOD = 13.33;
  localparam int RUN_CYCLES = 300;
  localparam int REPORT_LIMIT = 3;
  localparam int READ_TIMEOUT = 8;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_4D56;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam int OUT_ED_READY = 0;
  localparam int OUT_ED_HYBRID_VALID = 1;
  localparam int OUT_IT_READY = 2;
  localparam int OUT_RC_VALID = 3;
  localparam int OUT_MC_VALID = 4;
  localparam int OUT_DMA_COL_READY = 5;
  localparam int OUT_DMA_ANC_VALID = 6;
  localparam int OUT_SCAN_OUT = 7;
  localparam int OUT_AHB_HREADYOUT = 8;
  localparam int OUT_AHB_HRESP = 9;
  localparam int OUT_AHB_IRQ = 10;
  localparam int OUT_AHB_HRDATA = 11;
  localparam int OUTPUTS = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;

  logic        ed_valid = 1'bx;
  logic        ed_ready;
  logic [63:0] ed_data = 'x;
  logic        ed_hybrid_valid;
  logic        ed_hybrid_ready = 1'bx;
  logic        ed_hybrid_needed;
  logic        it_valid = 1'bx;
  logic        it_ready;
  logic [63:0] it_data = 'x;
  logic        rc_valid;
  logic        rc_ready = 1'bx;
  logic [63:0] rc_data;
  logic [1:0]  rc_comp;
  logic [10:0] rc_row;
  logic [8:0]  rc_word;
  logic        rc_last;
  logic        mc_valid;
  logic        mc_ready = 1'bx;
  logic [95:0] mc_data;
  logic        dma_col_valid = 1'bx;
  logic        dma_col_ready;
  logic [63:0] dma_col_data = 'x;
  logic        dma_anc_valid;
  logic        dma_anc_ready = 1'bx;
  logic [63:0] dma_anc_data;
  logic        ahb_hsel = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'bx;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  logic        core_checked = 1'b0;
  logic        fabric_checked = 1'b0;
  logic        read_data_checked = 1'b0;
  logic        readys_running = 1'b0;
  int          ready_count = 0;
  int          unknown_edges [OUTPUTS];
  int          other_errors = 0;
  int          core_edges = 0;
  int          fabric_edges = 0;
  logic [31:0] read_value;

  olmv u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ed_valid         (ed_valid),
    .ed_ready         (ed_ready),
    .ed_data          (ed_data),
    .ed_hybrid_valid  (ed_hybrid_valid),
    .ed_hybrid_ready  (ed_hybrid_ready),
    .ed_hybrid_needed (ed_hybrid_needed),
    .it_valid         (it_valid),
    .it_ready         (it_ready),
    .it_data          (it_data),
    .rc_valid         (rc_valid),
    .rc_ready         (rc_ready),
    .rc_data          (rc_data),
    .rc_comp          (rc_comp),
    .rc_row           (rc_row),
    .rc_word          (rc_word),
    .rc_last          (rc_last),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_data          (mc_data),
    .dma_col_valid    (dma_col_valid),
    .dma_col_ready    (dma_col_ready),
    .dma_col_data     (dma_col_data),
    .dma_anc_valid    (dma_anc_valid),
    .dma_anc_ready    (dma_anc_ready),
    .dma_anc_data     (dma_anc_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 3.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // stream partners stall and release at different rates
  always @(posedge clk) begin
    if (readys_running) begin
      ready_count <= ready_count + 1;
      rc_ready <= ready_count[0];
      mc_ready <= ready_count[1];
      dma_anc_ready <= ~ready_count[2];
      ed_hybrid_ready <= ~ready_count[0];
    end
  end

  function automatic string output_name(int index);
    case (index)
      OUT_ED_READY: return "ed_ready";
      OUT_ED_HYBRID_VALID: return "ed_hybrid_valid";
      OUT_IT_READY: return "it_ready";
      OUT_RC_VALID: return "rc_valid";
      OUT_MC_VALID: return "mc_valid";
      OUT_DMA_COL_READY: return "dma_col_ready";
      OUT_DMA_ANC_VALID: return "dma_anc_valid";
      OUT_SCAN_OUT: return "scan_out";
      OUT_AHB_HREADYOUT: return "ahb_hreadyout";
      OUT_AHB_HRESP: return "ahb_hresp";
      OUT_AHB_IRQ: return "ahb_irq";
      OUT_AHB_HRDATA: return "ahb_hrdata";
      default: return "unknown index";
    endcase
  endfunction

  task automatic check_output(input int index, input logic [31:0] value, input string clock_edge);
    if ((^value) === 1'bx) begin
      if (unknown_edges[index] < REPORT_LIMIT) begin
        $display("four-state: %s is unknown (%0b) at %t on %s", output_name(index), value, $realtime, clock_edge);
      end
      unknown_edges[index] = unknown_edges[index] + 1;
    end
  endtask

  task automatic check_core(input string clock_edge);
    core_edges++;
    check_output(OUT_ED_READY, {31'd0, ed_ready}, clock_edge);
    check_output(OUT_ED_HYBRID_VALID, {31'd0, ed_hybrid_valid}, clock_edge);
    check_output(OUT_IT_READY, {31'd0, it_ready}, clock_edge);
    check_output(OUT_RC_VALID, {31'd0, rc_valid}, clock_edge);
    check_output(OUT_MC_VALID, {31'd0, mc_valid}, clock_edge);
    check_output(OUT_DMA_COL_READY, {31'd0, dma_col_ready}, clock_edge);
    check_output(OUT_DMA_ANC_VALID, {31'd0, dma_anc_valid}, clock_edge);
    check_output(OUT_SCAN_OUT, {24'd0, scan_out}, clock_edge);
  endtask

  task automatic check_fabric(input string clock_edge);
    fabric_edges++;
    check_output(OUT_AHB_HREADYOUT, {31'd0, ahb_hreadyout}, clock_edge);
    check_output(OUT_AHB_HRESP, {31'd0, ahb_hresp}, clock_edge);
    check_output(OUT_AHB_IRQ, {31'd0, ahb_irq}, clock_edge);
    if (read_data_checked) begin
      check_output(OUT_AHB_HRDATA, ahb_hrdata, clock_edge);
    end
  endtask

  // checks on every edge once each domain has left its first reset
  always @(posedge clk) begin
    if (core_checked) begin
      check_core("rising clk");
    end
  end

  always @(negedge clk) begin
    if (core_checked) begin
      check_core("falling clk");
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked) begin
      check_fabric("rising hclk");
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      check_fabric("falling hclk");
    end
  end

  always @(posedge rst_n) begin
    core_checked <= 1'b1;
  end

  always @(posedge hresetn) begin
    fabric_checked <= 1'b1;
  end

  // bus master
  task automatic bus_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    ahb_hwdata <= 'x;
  endtask

  task automatic bus_data_phase(input string name);
    int waited;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT);
    if (ahb_hreadyout !== 1'b1) begin
      $display("four-state: %s got no ready within %0d hclk cycles (ahb_hreadyout %b) at %t", name, READ_TIMEOUT, ahb_hreadyout, $realtime);
      other_errors++;
    end else if (ahb_hresp !== 1'b0) begin
      $display("four-state: %s got response %b at %t", name, ahb_hresp, $realtime);
      other_errors++;
    end
  endtask

  // the address phase is driven in the current hclk cycle, so a call right
  // after a reset release is the first transfer after that reset
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= HSIZE_WORD;
    @(posedge hclk);
    bus_idle();
    bus_data_phase($sformatf("read of 0x%03h", address));
    data = ahb_hrdata;
    read_data_checked = 1'b1;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= HSIZE_WORD;
    @(posedge hclk);
    bus_idle();
    ahb_hwdata <= data;
    bus_data_phase($sformatf("write of 0x%03h", address));
    ahb_hwdata <= 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    bus_read(address, read_value);
    if ((^read_value) === 1'bx) begin
      $display("four-state: read of 0x%03h returned %h at %t", address, read_value, $realtime);
    end else if ((read_value & mask) !== (expected & mask)) begin
      $display("four-state: read of 0x%03h returned %h, expected %h under mask %h at %t", address, read_value, expected, mask, $realtime);
      other_errors++;
    end
  endtask

  task automatic finish_run();
    int unknown_outputs;

    $display("four-state: checked %0d clk edges and %0d hclk edges", core_edges, fabric_edges);
    if (core_edges == 0 || fabric_edges == 0) begin
      $display("four-state: a domain was never checked");
      other_errors++;
    end
    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] > 0) begin
        $display("four-state: %s unknown on %0d clock edges", output_name(index), unknown_edges[index]);
        unknown_outputs++;
      end
    end
    if (unknown_outputs == 0 && other_errors == 0) begin
      $display("four-state: pass");
    end else if (other_errors == 0) begin
      $display("four-state: FAIL (%0d unknown control outputs)", unknown_outputs);
    end else begin
      $display("four-state: FAIL (%0d unknown control outputs, %0d other errors)", unknown_outputs, other_errors);
    end
    $finish;
  endtask

  initial begin
    #(40.0 * RUN_CYCLES * CLK_PERIOD);
    $display("four-state: watchdog expired at %t", $realtime);
    other_errors++;
    finish_run();
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_edges[index] = 0;
    end

    // both resets with every other input unknown, then the idle values
    repeat (4) @(posedge clk);
    #1;
    ed_valid = 1'b0;
    it_valid = 1'b0;
    dma_col_valid = 1'b0;
    rc_ready = 1'b1;
    mc_ready = 1'b1;
    dma_anc_ready = 1'b1;
    ed_hybrid_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hready = 1'b1;

    // fabric reset released on hclk, core reset between clk edges
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 3.0);
    rst_n = 1'b1;
    readys_running = 1'b1;

    // idle bus, then register reads
    repeat (20) @(posedge hclk);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFF0);
    bus_write(ADDRESS_IRQ_ENABLE, 32'h3);
    repeat (RUN_CYCLES / 2) @(posedge clk);

    // core reset alone, then a status read as it ends
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 5.0);
    rst_n = 1'b1;
    @(posedge hclk);
    expect_read(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFF0);
    repeat (RUN_CYCLES / 4) @(posedge clk);
    expect_read(ADDRESS_IRQ, 32'h2, 32'hFFFF_FFFE);

    // fabric reset alone, with a read in the first cycle after it
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_IRQ, 32'h0, 32'hFFFF_FFFF);
    repeat (RUN_CYCLES / 4) @(posedge clk);

    finish_run();
  end

endmodule
