// Mode map SRAM wrapper

module ilu_sram_map (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  // drive the macro
  logic        memory_enable;
  logic [15:0] memory_read_data;

  assign memory_enable = (write_enable | read_enable) & ~test_mode;

  // A_REN takes read_enable alone, because the caller never reads and writes in one cycle.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // capture the word on the edge after the read
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  ilu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_read_data;
  end

endmodule
