// Luma filter coefficients

module ilu_luma_coefficients (
  input  logic [3:0] phase,
  input  logic       residual,
  output logic [2:0] outer_left,
  output logic [4:0] slope,
  output logic [2:0] outer_right
);

  // The lane filters taps t0..t3 as 32*t1 + slope*(t2-t1) - outer_left*(t0-t1)
  // - outer_right*(t3-t2), which equals the four-tap table because every row
  // of it sums to 32. Here slope = e2 + e3, outer_left = -e0, outer_right = -e3.
  always_comb begin
    if (residual) begin
      outer_left  = 3'd0;
      slope       = {phase, 1'b0};
      outer_right = 3'd0;
    end else begin
      case (phase)
        4'd0:    {outer_left, slope, outer_right} = {3'd0, 5'd0,  3'd0};
        4'd1:    {outer_left, slope, outer_right} = {3'd1, 5'd1,  3'd1};
        4'd2:    {outer_left, slope, outer_right} = {3'd2, 5'd3,  3'd1};
        4'd3:    {outer_left, slope, outer_right} = {3'd3, 5'd5,  3'd1};
        4'd4:    {outer_left, slope, outer_right} = {3'd3, 5'd7,  3'd1};
        4'd5:    {outer_left, slope, outer_right} = {3'd4, 5'd10, 3'd1};
        4'd6:    {outer_left, slope, outer_right} = {3'd4, 5'd12, 3'd2};
        4'd7:    {outer_left, slope, outer_right} = {3'd3, 5'd13, 3'd3};
        4'd8:    {outer_left, slope, outer_right} = {3'd3, 5'd16, 3'd3};
        4'd9:    {outer_left, slope, outer_right} = {3'd3, 5'd19, 3'd3};
        4'd10:   {outer_left, slope, outer_right} = {3'd2, 5'd20, 3'd4};
        4'd11:   {outer_left, slope, outer_right} = {3'd1, 5'd22, 3'd4};
        4'd12:   {outer_left, slope, outer_right} = {3'd1, 5'd25, 3'd3};
        4'd13:   {outer_left, slope, outer_right} = {3'd1, 5'd27, 3'd3};
        4'd14:   {outer_left, slope, outer_right} = {3'd1, 5'd29, 3'd2};
        default: {outer_left, slope, outer_right} = {3'd1, 5'd31, 3'd1};
      endcase
    end
  end

endmodule
