// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  riverain_ilu dut (
    .clk           (clk),
    .clk_ctrl      (clk),
    .rst_n         (rst_n),
    .base_valid    (1'b0),
    .base_ready    (),
    .base_data     (36'd0),
    .mode_valid    (1'b0),
    .mode_ready    (),
    .mode_data     (16'd0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clock ports are driven from one signal, so they are exactly in phase.
  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  string clock_name [CHAINS];
  string traced [CHAINS];
  logic [7:0] pattern [MAX_CYCLES];
  logic [7:0] observed [MAX_CYCLES];
  int longest;
  int cycles;
  int seed;
  int passed;
  string key;
  string verdict;
  int number;
  logic bit_out;
  string text;

  initial begin
    // read the traced chains
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      number = -1;
      key = $sformatf("length%0d=%%d", i);
      void'($value$plusargs(key, number));
      length[i] = number;
      text = "none";
      key = $sformatf("clock%0d=%%s", i);
      void'($value$plusargs(key, text));
      clock_name[i] = text;
      text = "broken";
      key = $sformatf("traced%0d=%%s", i);
      void'($value$plusargs(key, text));
      traced[i] = text;
      if (length[i] > longest) longest = length[i];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + 256;
    if (longest <= 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, longest traced chain is %0d flops", longest);
      $fatal(1);
    end

    // draw the pattern
    // $urandom writes its seed argument back, so it gets a copy
    number = seed;
    void'($urandom(number));
    for (int k = 0; k < cycles; k++) pattern[k] = 8'($urandom);
    $display("scan_shift: shifting %0d cycles at %0.1f ns, seed %0d", cycles, PERIOD, seed);

    // shift, sampling and driving in the low half of each cycle
    // Nothing toggles on the falling edge, so scan_out has settled from the
    // previous rising edge and scan_in is stable well before the next one.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      #(PERIOD / 4);
      observed[k] = scan_out;
      scan_in = pattern[k];
      if (k % 256 == 0) $display("scan_shift: cycle %0d", k);
    end

    $display("scan_shift: scan_out was %b in cycle 0, before any pattern bit arrived", observed[0]);

    // compare each scan_out with its scan_in delayed by the chain length
    passed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      verdict = "pass";
      if (length[i] < 1) begin
        verdict = "FAIL, no traced length";
      end else begin
        for (int k = length[i]; k < cycles; k++) begin
          bit_out = observed[k][i];
          if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
            verdict = $sformatf("FAIL, scan_out[%0d] is %b in cycle %0d", i, bit_out, k);
            break;
          end
          if (bit_out !== pattern[k - length[i]][i]) begin
            verdict = $sformatf("FAIL, first mismatch in cycle %0d: scan_out[%0d] = %b, scan_in[%0d] was %b %0d cycles before",
                                k, i, bit_out, i, pattern[k - length[i]][i], length[i]);
            break;
          end
        end
        if (verdict == "pass" && traced[i] != "ok") verdict = "shifts, but FAIL, the trace found the chain broken";
      end
      if (verdict == "pass") passed++;
      $display("chain %0d: %0d flops, clock %s, %s", i, length[i], clock_name[i], verdict);
    end
    $display("scan_shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end
endmodule
