// Clock gate models

// The kit's Liberty gives these cells as a statetable, which yosys
// read_liberty does not turn into a model.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE;
  end

  assign GCLK = CLK & enable;
endmodule
