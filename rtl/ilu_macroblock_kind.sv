// Enhancement macroblock kind

module ilu_macroblock_kind (
  input  logic              clk,
  input  logic              run,

  input  logic              load_column,
  input  logic              load_row,
  input  logic [40:0]       start_value,
  input  logic [27:0]       scale_x,
  input  logic [27:0]       scale_y,
  input  logic [9:0]        base_width,
  input  logic [9:0]        luma_rows,

  // point rows of the enhancement macroblock row
  input  logic              next_row,
  output logic [5:0]        first_row,
  output logic [5:0]        last_row,

  // intra flags of both point rows, one map column at a time
  input  logic              write,
  input  logic [5:0]        write_column,
  input  logic              write_flag,
  input  logic              take,

  // words entering the decisions
  input  logic              next_column,
  input  logic              rewind,
  input  logic              from_capture,
  output logic              intra_bl
);

  // point columns and rows at shift 28, for point 1 of the macroblock
  logic [40:0] column_start;
  logic [40:0] column_point;
  logic [40:0] row_point;
  logic [40:0] column_step;
  logic [40:0] row_step;
  logic [40:0] column_span;
  logic [40:0] row_span;

  assign column_step = {9'd0, scale_x, 4'd0};
  assign row_step    = {9'd0, scale_y, 4'd0};
  assign column_span = {10'd0, scale_x, 3'd0} + {11'd0, scale_x, 2'd0};
  assign row_span    = {10'd0, scale_y, 3'd0} + {11'd0, scale_y, 2'd0};

  always_ff @(posedge clk) begin
    if (load_column) begin
      column_start <= start_value;
    end
    if (load_row) begin
      row_point <= start_value;
    end else if (next_row) begin
      row_point <= row_point + row_step;
    end
  end

  // columns rewind at the end of each row
  always_ff @(posedge clk) begin
    if (!run || rewind) begin
      column_point <= column_start;
    end else if (next_column) begin
      column_point <= column_point + column_step;
    end
  end

  // clipped point positions as macroblock indices
  function automatic logic [5:0] macroblock(input logic [40:0] point, input logic [9:0] size);
    logic signed [12:0] position;
    position = $signed(point[40:28]);
    if (position < 0) begin
      return 6'd0;
    end else if (position >= $signed({3'd0, size})) begin
      return size[9:4] - 6'd1;
    end else begin
      return position[9:4];
    end
  endfunction

  logic [5:0] first_column;
  logic [5:0] last_column;

  assign first_column = macroblock(column_point, base_width);
  assign last_column  = macroblock(column_point + column_span, base_width);
  assign first_row    = macroblock(row_point, luma_rows);
  assign last_row     = macroblock(row_point + row_span, luma_rows);

  // Intra columns of the two point rows. They are captured while the map holds
  // both rows and become active when the macroblock row's first word is decided,
  // because the rows before it still use the previous ones.
  logic [59:0] captured;
  logic [59:0] active;
  logic [63:0] columns;

  always_ff @(posedge clk) begin
    if (write) begin
      captured[write_column] <= write_flag;
    end
    if (take) begin
      active <= captured;
    end
  end

  assign columns  = {4'd0, from_capture ? captured : active};
  assign intra_bl = columns[first_column] && columns[last_column];

endmodule
