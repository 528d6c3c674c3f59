// Riverain-ILU output buffer

module ilu_output #(
  parameter int LUMA_LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        luma_valid,
  input  logic        luma_part,
  input  logic [8:0]  luma_sample [LUMA_LANES],
  input  logic [8:0]  cb_sample,
  input  logic [8:0]  cr_sample,
  input  logic        aborting,

  output logic        advance,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [53:0] out_data,
  output logic        out_taken
);

  // assemble the arriving word
  logic        complete;
  logic [35:0] luma_word;

  if (LUMA_LANES == 4) begin : g_whole
    assign complete = luma_valid;
    assign luma_word = {luma_sample[3], luma_sample[2], luma_sample[1], luma_sample[0]};
  end else begin : g_halves
    logic        low_enable;
    logic        low_clk;
    logic [17:0] low_half;

    // keep samples 0 and 1 until part 1 arrives
    assign low_enable = advance & luma_valid & ~luma_part;

    ilu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= {luma_sample[1], luma_sample[0]};
    end

    assign complete = luma_valid & luma_part;
    assign luma_word = {luma_sample[1], luma_sample[0], low_half};
  end

  logic        arriving;
  logic [53:0] arriving_word;

  assign arriving = advance & complete;
  assign arriving_word = {cr_sample, cb_sample, luma_word};

  // spare entry
  logic        spare_valid;
  logic        spare_clk;
  logic [53:0] spare_data;

  ilu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= arriving_word;
  end

  // head entry, which drives the port
  logic        head_open;
  logic        head_load;
  logic        head_clk;
  logic [53:0] head_word;

  assign head_open = ~out_valid | out_ready;
  assign head_load = head_open & (spare_valid | arriving);
  assign head_word = spare_valid ? spare_data : arriving_word;

  ilu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  // Clear a word as it enters the head while aborting, even if it came from the spare.
  always_ff @(posedge head_clk) begin
    out_data <= aborting ? 54'd0 : head_word;
  end

  // track the fill and register advance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      advance <= 1'b0;
    end else begin
      if (head_open) begin
        out_valid <= spare_valid | arriving;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid | arriving;
      end
      advance <= ~(out_valid & ~out_ready & (spare_valid | arriving));
    end
  end

  // register the handshake so that out_ready reaches only this flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_taken <= 1'b0;
    end else begin
      out_taken <= out_valid & out_ready;
    end
  end

endmodule
