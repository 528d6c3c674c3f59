// Luma tap decision

module ilu_luma_decision
  import ilu_pkg::*;
(
  input  logic [3:0][3:0] column,
  input  logic [3:0]      column_side,
  // Residual decisions use only the centre columns and the upper half of the row phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][1:0] column_block,
  input  logic [3:0]      phase_x,
  input  logic [3:0]      phase_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            in_region,
  input  logic            aborting,
  input  logic            constrained_intra,
  input  logic            intra_bl,
  input  logic [1:0]      reference_transform8x8,
  input  logic [1:0]      lower_transform8x8,
  input  logic [1:0][3:0] rows_in_macroblock,
  input  logic [1:0][3:0] rows_in_block,
  input  logic [1:0][3:0] tap_intra,
  output luma_taps_t      taps
);

  // nearest member of a home set, ties toward the reference tap
  function automatic logic [1:0] nearest(input logic [3:0] member, input int index);
    int best;
    int best_distance;
    int distance;
    int home_distance;
    best = 1;
    best_distance = 8;
    for (int k = 0; k < 4; k++) begin
      distance = (k > index) ? k - index : index - k;
      home_distance = (k > 1) ? k - 1 : 1 - k;
      if (member[k]) begin
        if (distance < best_distance) begin
          best = k;
          best_distance = distance;
        end else if (distance == best_distance && home_distance < ((best > 1) ? best - 1 : 1 - best)) begin
          best = k;
        end
      end
    end
    return 2'(best);
  endfunction

  logic       side;
  logic       texture;
  logic [3:0] columns_in_macroblock;

  // reference macroblock by the side of tap column 1
  assign side = column_side[1];

  // kind of the enhancement macroblock
  assign texture = intra_bl;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      columns_in_macroblock[j] = column_side[j] == side;
    end
  end

  // Residual rows: split at the kept column, keep the nearer row
  logic       kept_side;
  logic       rows_split;
  logic [1:0] nearer_row;
  logic [1:0] nearer_column;
  logic       row_used_lower;
  logic       used_transform8x8;
  logic       columns_split;

  assign kept_side     = phase_x[3] ? column_side[2] : column_side[1];
  assign rows_split    = !rows_in_block[kept_side][2];
  assign nearer_row    = phase_y[3] ? 2'd2 : 2'd1;
  assign nearer_column = phase_x[3] ? 2'd2 : 2'd1;

  // Residual columns: judged in the row that stays
  assign row_used_lower    = rows_split && phase_y[3];
  assign used_transform8x8 = row_used_lower ? lower_transform8x8[side] : reference_transform8x8[side];

  always_comb begin
    if (column_side[2] != side) begin
      columns_split = 1'b1;
    end else if (used_transform8x8) begin
      columns_split = column_block[2][1] != column_block[1][1];
    end else begin
      columns_split = column_block[2] != column_block[1];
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
    taps.zero = 4'd0;
    if (texture) begin
      for (int i = 0; i < 4; i++) begin
        taps.row_source[i]    = nearest(rows_in_macroblock[side], i);
        taps.column_source[i] = nearest(columns_in_macroblock, i);
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          taps.substitute[4*i+j] = constrained_intra && !tap_intra[column_side[j]][i];
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        taps.row_source[i]    = 2'(i);
        taps.column_source[i] = 2'(i);
      end
      for (int i = 1; i < 3; i++) begin
        if (rows_split) begin
          taps.row_source[i] = nearer_row;
        end
        if (columns_split) begin
          taps.column_source[i] = nearer_column;
        end
      end
      taps.substitute = 16'hFFFF;

      // taps in intra macroblocks carry no residual
      for (int i = 1; i < 3; i++) begin
        for (int j = 1; j < 3; j++) begin
          taps.zero[2*(i-1)+(j-1)] = tap_intra[column_side[taps.column_source[j]]][taps.row_source[i]];
        end
      end
    end
  end

endmodule
