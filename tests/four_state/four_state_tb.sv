// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 7.142;
  localparam int  CHECK_CYCLES = 400;

  logic        clk = 0;
  logic        clk_ctrl = 0;
  logic        rst_n = 0;
  logic        base_valid = 0;
  wire         base_ready;
  logic [35:0] base_data = 0;
  logic        mode_valid = 0;
  wire         mode_ready;
  logic [15:0] mode_data = 0;
  wire         out_valid;
  logic        out_ready = 1;
  wire  [53:0] out_data;
  logic        s_axi_aresetn = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr = 0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  riverain_ilu dut (.*);

  // clocks from one process, clk_ctrl rising on every other clk edge
  integer cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      clk = 1;
      clk_ctrl = ~clk_ctrl;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // Compare each bit with === because $isunknown misreads some packed values in Icarus 13.
  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  integer unknown = 0;

  task automatic check(input string name, input logic value);
    if (!known(value)) begin
      unknown = unknown + 1;
      if (unknown <= 20) $display("four_state: %s is %b at clk cycle %0d", name, value, cycle);
    end
  endtask

  bit checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      check("base_ready", base_ready);
      check("mode_ready", mode_ready);
      check("out_valid", out_valid);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_rvalid", s_axi_rvalid);
      for (int i = 0; i < 8; i++) check($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  end

  initial begin
    // hold both resets for their minimum length from an unknown start
    $display("four_state: resets low, rst_n for 8 clk cycles and s_axi_aresetn for 4 clk_ctrl cycles");
    repeat (4) @(posedge clk_ctrl);
    #(PERIOD_NS / 4.0);
    s_axi_aresetn = 1;
    rst_n = 1;

    // the core leaves reset at the third edge that samples rst_n high
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0);
    checking = 1;
    $display("four_state: checking the control outputs for %0d clk cycles", CHECK_CYCLES);

    // make one register write and one read while checking
    repeat (20) @(posedge clk);
    #(PERIOD_NS / 4.0);
    s_axi_awaddr = 8'h0C;
    s_axi_wdata = 32'h220;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    repeat (6) @(posedge clk_ctrl);
    #(PERIOD_NS / 4.0);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_araddr = 8'h04;
    s_axi_arvalid = 1;
    repeat (6) @(posedge clk_ctrl);
    #(PERIOD_NS / 4.0);
    s_axi_arvalid = 0;

    repeat (CHECK_CYCLES - 44) @(posedge clk);
    if (unknown != 0) $display("FOUR_STATE FAIL: %0d unknown values on control outputs", unknown);
    else $display("FOUR_STATE PASS: no unknown control output in %0d clk cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
