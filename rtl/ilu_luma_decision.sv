// Luma tap decision

module ilu_luma_decision
  import ilu_pkg::*;
(
  input  logic [3:0][3:0] column,
  input  logic [3:0]      column_side,
  input  logic [3:0][1:0] column_block,
  input  logic [3:0]      phase_x,
  input  logic            in_region,
  input  logic            aborting,
  input  logic            constrained_intra,
  input  logic [1:0]      reference_intra,
  input  logic [1:0]      reference_transform8x8,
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
  logic       transform8x8;
  logic [3:0] columns_in_macroblock;
  logic [3:0] columns_in_block;
  logic [3:0] row_member;
  logic [3:0] column_member;

  // reference macroblock by the side of tap column 1
  assign side         = column_side[1];
  assign texture      = reference_intra[side];
  assign transform8x8 = reference_transform8x8[side];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      columns_in_macroblock[j] = column_side[j] == side;
      if (transform8x8) begin
        columns_in_block[j] = columns_in_macroblock[j] && column_block[j][1] == column_block[1][1];
      end else begin
        columns_in_block[j] = columns_in_macroblock[j] && column_block[j] == column_block[1];
      end
    end
  end

  assign row_member    = texture ? rows_in_macroblock[side] : rows_in_block[side];
  assign column_member = texture ? columns_in_macroblock : columns_in_block;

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
    for (int i = 0; i < 4; i++) begin
      taps.row_source[i]    = nearest(row_member, i);
      taps.column_source[i] = nearest(column_member, i);
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (texture) begin
          taps.substitute[4*i+j] = constrained_intra && !tap_intra[column_side[j]][i];
        end else begin
          taps.substitute[4*i+j] = !(row_member[i] && column_member[j]);
        end
      end
    end
  end

endmodule
