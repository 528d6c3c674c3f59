// Core reset synchronizer

module ilu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  // Sample both edges of the reset. Neither stage has an asynchronous reset,
  // so the core reset only changes on clk edges.
  logic reset_sampled_n;
  logic reset_synced_n;

  always_ff @(posedge clk) begin
    reset_sampled_n <= reset_in_n;
    reset_synced_n <= reset_sampled_n;
  end

  // bypass for scan shift
  assign reset_n = test_mode ? reset_in_n : reset_synced_n;

endmodule
