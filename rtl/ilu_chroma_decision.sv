// Chroma tap decision

module ilu_chroma_decision
  import ilu_pkg::*;
(
  input  logic [1:0][2:0] column,
  input  logic [1:0]      column_side,
  input  logic [1:0]      column_block,
  input  logic [3:0]      phase_x,
  // residual decisions use only the upper half of the row phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]      phase_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            in_region,
  input  logic            aborting,
  input  logic            constrained_intra,
  input  logic            intra_bl,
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
  assign side = column_side[0];

  // kind of the enhancement macroblock
  assign texture = intra_bl;

  assign row_member = rows_in_macroblock[side];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      column_member[j] = column_side[j] == side;
    end
  end

  // residual splits, transform blocks are always 4x4
  logic kept_side;
  logic rows_split;
  logic columns_split;

  assign kept_side     = phase_x[3] ? column_side[1] : column_side[0];
  assign rows_split    = !rows_in_block[kept_side][1];
  assign columns_split = column_side[1] != side || column_block[1] != column_block[0];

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
    taps.zero = 4'd0;

    // with two taps the other index is always the home one
    if (texture) begin
      for (int i = 0; i < 2; i++) begin
        taps.row_source[i]    = row_member[i] ? 1'(i) : 1'(1 - i);
        taps.column_source[i] = column_member[i] ? 1'(i) : 1'(1 - i);
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          taps.substitute[2*i+j] = constrained_intra && !tap_intra[column_side[j]][i];
        end
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        taps.row_source[i]    = rows_split ? phase_y[3] : 1'(i);
        taps.column_source[i] = columns_split ? phase_x[3] : 1'(i);
      end
      taps.substitute = 4'hF;

      // taps in intra macroblocks carry no residual
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          taps.zero[2*i+j] = tap_intra[column_side[taps.column_source[j]]][taps.row_source[i]];
        end
      end
    end
  end

endmodule
