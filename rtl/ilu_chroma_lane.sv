// Riverain-ILU chroma lane

module ilu_chroma_lane
  import ilu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic [1:0][1:0][8:0] taps,
  input  logic [3:0]           phase_x,
  input  logic [3:0]           phase_y,
  input  kind_t                kind,
  output logic [8:0]           sample
);

  // stage clocks
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  ilu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (stage4_clk)
  );

  ilu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (stage5_clk)
  );

  ilu_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (stage6_clk)
  );

  ilu_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (stage7_clk)
  );

  // Each pass forms 32*a + 2p*(b-a), the bilinear filter [32-2p, 2p]. Sums
  // are kept modulo a power of two that holds their true range.

  // stage 4: horizontal products
  logic signed [8:0]  left_tap [2];
  logic signed [13:0] slope_product [2];
  logic        [3:0]  stage4_phase_y;
  kind_t              stage4_kind;

  always_ff @(posedge stage4_clk) begin
    for (int i = 0; i < 2; i++) begin
      left_tap[i]      <= taps[i][0];
      slope_product[i] <= $signed({1'b0, phase_x}) * (14'(signed'(taps[i][1])) - 14'(signed'(taps[i][0])));
    end
    stage4_phase_y <= phase_y;
    stage4_kind    <= kind;
  end

  // stage 5: row sums in [-8192, 8160]
  logic signed [13:0] row_sum [2];
  logic        [3:0]  stage5_phase_y;
  kind_t              stage5_kind;

  always_ff @(posedge stage5_clk) begin
    for (int i = 0; i < 2; i++) begin
      row_sum[i] <= {left_tap[i], 5'd0} + {slope_product[i][12:0], 1'b0};
    end
    stage5_phase_y <= stage4_phase_y;
    stage5_kind    <= stage4_kind;
  end

  // stage 6: vertical product
  logic signed [13:0] top_row;
  logic signed [17:0] slope_weighted;
  kind_t              stage6_kind;

  always_ff @(posedge stage6_clk) begin
    top_row        <= row_sum[0];
    slope_weighted <= $signed({1'b0, stage5_phase_y}) * (18'(row_sum[1]) - 18'(row_sum[0]));
    stage6_kind    <= stage5_kind;
  end

  // final sum and rounding, in [-262144, 261120] before rounding
  logic signed [18:0] total;
  logic signed [8:0]  rounded;

  assign total   = {top_row, 5'd0} + {slope_weighted, 1'b0} + 19'sd512;
  assign rounded = total[18:10];

  // stage 7: kind select
  // The output cannot exceed 255 or fall below -256, so texture needs only
  // its lower clip and residual none.
  always_ff @(posedge stage7_clk) begin
    case (stage6_kind)
      KIND_TEXTURE:  sample <= rounded[8] ? 9'd0 : rounded;
      KIND_RESIDUAL: sample <= rounded;
      default:       sample <= 9'd0;
    endcase
  end

endmodule
