// Read-to-output latency harness

`timescale 1ns/1ps

module latency_tb;

  localparam real PERIOD_NS = 7.142;
  localparam int  LIMIT = 10;

  // ports
  logic        clk = 0;
  logic        clk_ctrl = 0;
  logic        rst_n = 0;
  logic        base_valid = 0;
  logic        base_ready;
  logic [35:0] base_data = 0;
  logic        mode_valid = 0;
  logic        mode_ready;
  logic [15:0] mode_data = 0;
  logic        out_valid;
  logic        out_ready = 1;
  logic [53:0] out_data;
  logic        s_axi_aresetn = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = 0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  riverain_ilu dut (.*);

  // clocks from one process, clk_ctrl rising on every other clk edge
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      clk = 1;
      clk_ctrl = ~clk_ctrl;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // picture: 64x32 base to 128x64, all intra
  localparam int BASE_WIDTH = 64;
  localparam int BASE_HEIGHT = 32;
  localparam int BASE_WORDS = BASE_HEIGHT * 3 / 2 * BASE_WIDTH / 4;
  localparam int MODE_WORDS = BASE_HEIGHT / 16 * BASE_WIDTH / 16;
  localparam int OUT_WORDS = 64 * 128 / 4;

  // starvation: hold base_valid low for a while in the middle of some rows
  bit starve = 0;
  int base_count = 0;
  int mode_count = 0;
  int hold_left = 0;

  always @(posedge clk) begin
    if (base_valid && base_ready) base_count++;
    if (mode_valid && mode_ready) mode_count++;
    if (starve && base_valid && base_ready && base_count % (BASE_WIDTH / 4) == BASE_WIDTH / 8)
      hold_left = 300;
    if (hold_left > 0) hold_left--;
    base_valid <= rst_n && base_count < BASE_WORDS && hold_left == 0;
    base_data <= {4'd0, 32'(base_count * 32'h0102_0408)} & 36'h0_FF_FF_FF_FF;
    mode_valid <= rst_n && mode_count < MODE_WORDS;
    mode_data <= 16'h0001;
  end

  // Edge 0 of a word is the edge at which the row buffers take the read
  // address issued with its first part. A word that reuses window words read
  // earlier is also timed from the last read before it, for information only.
  longint read_edge = -1;
  longint first_part_edge = -1;
  longint pending[$];
  longint pending_read[$];
  int     latency_max = 0;
  int     reuse_max = 0;
  int     words = 0;

  always @(posedge clk) begin
    if (dut.row_read && dut.u_position.issue_read) read_edge = cycle;
    if (dut.advance && dut.u_position.issue_word && (dut.LUMA_LANES == 4 || !dut.u_position.issue_part))
      first_part_edge = cycle;
    if (dut.advance && dut.u_position.issue_word && (dut.LUMA_LANES == 4 || dut.u_position.issue_part)) begin
      if (!dut.row_read) begin
        $display("LATENCY FAIL: a word was issued in a cycle without a row-buffer read");
        $finish;
      end
      pending.push_back(first_part_edge);
      pending_read.push_back(read_edge);
    end
    if (dut.u_output.head_load) begin
      int latency;
      int reuse;
      if (pending.size() == 0) begin
        $display("LATENCY FAIL: a word entered the output register with no word issued");
        $finish;
      end
      latency = int'(cycle - pending.pop_front());
      reuse = int'(cycle - pending_read.pop_front());
      if (latency > latency_max) latency_max = latency;
      if (reuse > reuse_max) reuse_max = reuse;
      words++;
    end
  end

  // Drive requests a quarter period after a clk_ctrl edge, away from the sampling edge.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    @(posedge clk_ctrl);
    #(PERIOD_NS / 4.0);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_bready = 1;
    for (int count = 0; ; count++) begin
      @(posedge clk_ctrl);
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (s_axi_bvalid && address_done && data_done) break;
      if (count > 100) begin
        $display("LATENCY FAIL: no response to a write of %h", address);
        $finish;
      end
      #(PERIOD_NS / 4.0);
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
    end
    #(PERIOD_NS / 4.0);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
  endtask

  task automatic run_picture(input string name);
    longint started;
    int words_before;
    base_count = 0;
    mode_count = 0;
    words_before = words;
    latency_max = 0;
    reuse_max = 0;
    axi_write(8'h10, BASE_WIDTH | (BASE_HEIGHT << 16));
    axi_write(8'h14, 128 | (64 << 16));
    axi_write(8'h18, 128 | (64 << 16));
    axi_write(8'h00, 32'h1);
    started = cycle;
    while (words - words_before < OUT_WORDS) begin
      @(posedge clk);
      if (cycle - started > 200000) begin
        $display("LATENCY FAIL: %s timed out after %0d of %0d words", name, words - words_before, OUT_WORDS);
        $finish;
      end
    end
    $display("latency %s: %0d words in %0d cycles, max %0d cycles from a word's read, %0d from the newest window word's read",
             name, words - words_before, cycle - started, latency_max, reuse_max);
  endtask

  initial begin
    int latency_worst;

    // apply both resets
    repeat (4) @(posedge clk_ctrl);
    #(PERIOD_NS * 0.3);
    s_axi_aresetn = 1;
    rst_n = 1;
    repeat (4) @(posedge clk);

    // measure with no backpressure, then with base input starved in mid-row
    run_picture("no backpressure");
    latency_worst = latency_max;
    starve = 1;
    run_picture("input starvation");
    if (latency_max > latency_worst) latency_worst = latency_max;

    if (words == 0) begin
      $display("LATENCY FAIL: no words measured");
      $finish;
    end
    $display("latency max %0d cycles", latency_worst);
    if (latency_worst > LIMIT) $display("LATENCY FAIL: above the limit of %0d cycles", LIMIT);
    else $display("LATENCY PASS");
    $finish;
  end

endmodule
