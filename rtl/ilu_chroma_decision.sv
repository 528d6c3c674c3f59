// Chroma tap decision

module ilu_chroma_decision
  import ilu_pkg::*;
(
  input  logic [1:0][2:0] column,
  input  logic [1:0]      column_side,
  input  logic [1:0]      column_block,
  input  logic [3:0]      phase_x,
  input  logic            in_region,
  input  logic            aborting,
  input  logic            constrained_intra,
  input  logic [1:0]      reference_intra,
  input  logic [1:0][1:0] rows_in_macroblock,
  input  logic [1:0][1:0] rows_in_block,
  input  logic [1:0][1:0] tap_intra,
  output chroma_taps_t    taps
);

  logic       side;
  logic       texture;
  logic [1:0] row_member;
  logic [1:0] column_member;

  // reference tap is (0, 0), so tap column 0 picks the macroblock
  assign side    = column_side[0];
  assign texture = reference_intra[side];

  assign row_member = texture ? rows_in_macroblock[side] : rows_in_block[side];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      column_member[j] = column_side[j] == side && (texture || column_block[j] == column_block[0]);
    end
  end

  always_comb begin
    taps.column  = column;
    taps.phase_x = phase_x;
    if (aborting || !in_region) begin
      taps.kind = KIND_ZERO;
    end else if (texture) begin
      taps.kind = KIND_TEXTURE;
    end else begin
      taps.kind = KIND_RESIDUAL;
    end

    // with two taps the other index is always the home one
    for (int i = 0; i < 2; i++) begin
      taps.row_source[i]    = row_member[i] ? 1'(i) : 1'(1 - i);
      taps.column_source[i] = column_member[i] ? 1'(i) : 1'(1 - i);
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (texture) begin
          taps.substitute[2*i+j] = constrained_intra && !tap_intra[column_side[j]][i];
        end else begin
          taps.substitute[2*i+j] = !(row_member[i] && column_member[j]);
        end
      end
    end
  end

endmodule
