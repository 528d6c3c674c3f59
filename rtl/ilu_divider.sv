// Sequential divider

module ilu_divider (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [25:0] numerator,
  input  logic [11:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  // The quotient must fit in 16 bits, so numerator[25:16] < divisor.
  logic [11:0] remainder;
  logic [15:0] shift;
  logic [11:0] denominator;
  logic [4:0]  count;
  logic        running;
  logic [12:0] trial;

  assign trial = {remainder, shift[15]} - {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count   <= 5'd16;
      end else if (running) begin
        count <= count - 5'd1;
        if (count == 5'd1) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  logic divisor_clk;
  logic step_clk;

  ilu_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (divisor_clk)
  );

  ilu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge divisor_clk) begin
    denominator <= divisor;
  end

  // restoring step, quotient bits shift in behind the numerator bits
  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {2'b00, numerator[25:16]};
      shift     <= numerator[15:0];
    end else begin
      if (!trial[12]) begin
        remainder <= trial[11:0];
      end else begin
        remainder <= {remainder[10:0], shift[15]};
      end
      shift <= {shift[14:0], !trial[12]};
    end
  end

  assign quotient = shift;

endmodule
