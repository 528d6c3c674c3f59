// Row buffer SRAM wrapper

module ilu_sram_row (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        capture_enable,
  output logic [35:0] read_data
);

  // drive the macro, write first
  logic        memory_enable;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [47:0] memory_write_data;

  assign memory_enable = (write_enable | read_enable) & ~test_mode;
  assign memory_read = read_enable & ~write_enable;
  assign memory_address = write_enable ? write_address : read_address;
  assign memory_write_data = {12'd0, write_data};

  // Bits 47:36 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (memory_read),
    .A_ADDR      (memory_address),
    .A_DIN       (memory_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // capture on advance
  logic capture_clk;

  ilu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_read_data[35:0];
  end

endmodule
