// Riverain-ILU luma lane

module ilu_luma_lane
  import ilu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic                 in_part,
  input  logic [3:0][3:0][8:0] taps,
  input  logic [3:0]           phase_x,
  input  logic [3:0]           phase_y,
  input  kind_t                kind,
  output logic                 out_valid,
  output logic                 out_part,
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

  // Valid bits run on the free clock with advance as a load enable, so that
  // reset clears them even while the output buffer holds advance low.
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else if (advance) begin
      stage4_valid <= in_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      out_valid    <= stage6_valid;
    end
  end

  // horizontal coefficients
  logic [2:0] x_outer_left;
  logic [4:0] x_slope;
  logic [2:0] x_outer_right;

  ilu_luma_coefficients u_x_coefficients (
    .phase       (phase_x),
    .residual    (kind == KIND_RESIDUAL),
    .outer_left  (x_outer_left),
    .slope       (x_slope),
    .outer_right (x_outer_right)
  );

  // stage 4: horizontal products
  // Outer products are formed from magnitudes and subtracted in stage 5.
  logic signed [8:0]  centre_tap [4];
  logic signed [14:0] slope_product [4];
  logic signed [11:0] left_product [4];
  logic signed [11:0] right_product [4];
  logic        [3:0]  stage4_phase_y;
  kind_t              stage4_kind;
  logic               stage4_part;

  always_ff @(posedge stage4_clk) begin
    for (int i = 0; i < 4; i++) begin
      centre_tap[i]    <= taps[i][1];
      slope_product[i] <= $signed({1'b0, x_slope}) * (15'(signed'(taps[i][2])) - 15'(signed'(taps[i][1])));
      left_product[i]  <= $signed({1'b0, x_outer_left}) * (12'(signed'(taps[i][0])) - 12'(signed'(taps[i][1])));
      right_product[i] <= $signed({1'b0, x_outer_right}) * (12'(signed'(taps[i][3])) - 12'(signed'(taps[i][2])));
    end
    stage4_phase_y <= phase_y;
    stage4_kind    <= kind;
    stage4_part    <= in_part;
  end

  // vertical coefficients
  logic [2:0] y_outer_left;
  logic [4:0] y_slope;
  logic [2:0] y_outer_right;

  ilu_luma_coefficients u_y_coefficients (
    .phase       (stage4_phase_y),
    .residual    (stage4_kind == KIND_RESIDUAL),
    .outer_left  (y_outer_left),
    .slope       (y_slope),
    .outer_right (y_outer_right)
  );

  // stage 5: row sums
  // A row sum lies in [-11258, 11226] for any 9-bit taps.
  logic signed [14:0] row_sum [4];
  logic        [2:0]  stage5_outer_left;
  logic        [4:0]  stage5_slope;
  logic        [2:0]  stage5_outer_right;
  kind_t              stage5_kind;
  logic               stage5_part;

  always_ff @(posedge stage5_clk) begin
    for (int i = 0; i < 4; i++) begin
      row_sum[i] <= 15'(signed'({centre_tap[i], 5'd0})) + slope_product[i] - 15'(left_product[i]) - 15'(right_product[i]);
    end
    stage5_outer_left  <= y_outer_left;
    stage5_slope       <= y_slope;
    stage5_outer_right <= y_outer_right;
    stage5_kind        <= stage4_kind;
    stage5_part        <= stage4_part;
  end

  // stage 6: vertical products
  // The slope product can reach 21 bits and is kept modulo 2**20, which is
  // exact because the final sum fits in 20 bits.
  logic signed [14:0] centre_row;
  logic signed [19:0] slope_weighted;
  logic signed [17:0] top_weighted;
  logic signed [17:0] bottom_weighted;
  kind_t              stage6_kind;
  logic               stage6_part;

  always_ff @(posedge stage6_clk) begin
    centre_row      <= row_sum[1];
    slope_weighted  <= 20'($signed({1'b0, stage5_slope}) * (21'(row_sum[2]) - 21'(row_sum[1])));
    top_weighted    <= $signed({1'b0, stage5_outer_left}) * (18'(row_sum[0]) - 18'(row_sum[1]));
    bottom_weighted <= $signed({1'b0, stage5_outer_right}) * (18'(row_sum[3]) - 18'(row_sum[2]));
    stage6_kind     <= stage5_kind;
    stage6_part     <= stage5_part;
  end

  // final sum and rounding
  // The sum lies in [-495616, 494136] for any 9-bit taps.
  logic signed [19:0] total;
  logic signed [9:0]  rounded;
  logic        [8:0]  texture;

  assign total   = {centre_row, 5'd0} + slope_weighted - 20'(top_weighted) - 20'(bottom_weighted) + 20'sd512;
  assign rounded = total[19:10];

  // clip texture to [0, 255]
  always_comb begin
    if (rounded[9]) begin
      texture = 9'd0;
    end else if (rounded[8]) begin
      texture = 9'd255;
    end else begin
      texture = {1'b0, rounded[7:0]};
    end
  end

  // stage 7: kind select
  // The bilinear residual filter cannot leave [-256, 255], so residual
  // takes the low nine bits without a clip.
  always_ff @(posedge stage7_clk) begin
    case (stage6_kind)
      KIND_TEXTURE:  sample <= texture;
      KIND_RESIDUAL: sample <= rounded[8:0];
      default:       sample <= 9'd0;
    endcase
    out_part <= stage6_part;
  end

endmodule
