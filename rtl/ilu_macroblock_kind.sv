// Enhancement macroblock kind

module ilu_macroblock_kind (
  input  logic        clk,
  input  logic        run,

  input  logic        load_column,
  input  logic        load_column_span,
  input  logic        load_row,
  input  logic        load_row_span,
  input  logic [40:0] start_value,
  input  logic [27:0] scale_x,
  input  logic [27:0] scale_y,
  input  logic [9:0]  base_width,
  input  logic [9:0]  luma_rows,

  // point rows of the enhancement macroblock row
  input  logic        next_row,
  output logic [5:0]  first_row,
  output logic [5:0]  last_row,

  // intra flags of both point rows, one map column at a time
  input  logic        write,
  input  logic [5:0]  write_column,
  input  logic        write_flag,
  input  logic        take,

  // words entering the decisions
  input  logic        next_column,
  input  logic        rewind,
  input  logic        from_capture,
  output logic        intra_bl
);

  // Point 1 of a macroblock is walked at shift 28 with the adds split in a low
  // and a high half, as the generator's accumulators are. Point 13 lies 12
  // samples on, less than a macroblock of the base, so its macroblock is the
  // next one exactly when the low 32 bits of point 1 reach 2**32 less 12
  // scales, which the setup stores as the span.
  function automatic logic [5:0] first_macroblock(input logic [40:0] point, input logic [9:0] size);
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

  function automatic logic [5:0] last_macroblock(input logic [40:0] point, input logic [31:0] span,
                                                 input logic [9:0] size);
    logic [5:0] first;
    first = first_macroblock(point, size);
    if (point[40] || first == size[9:4] - 6'd1) begin
      return first;
    end else begin
      return first + 6'(point[31:0] >= span);
    end
  endfunction

  logic [40:0] column_step;
  logic [40:0] row_step;

  assign column_step = {9'd0, scale_x, 4'd0};
  assign row_step    = {9'd0, scale_y, 4'd0};

  // setup values
  logic [40:0] column_start;
  logic [31:0] column_span;
  logic [31:0] row_span;

  always_ff @(posedge clk) begin
    if (load_column) begin
      column_start <= start_value;
    end
    if (load_column_span) begin
      column_span <= start_value[31:0];
    end
    if (load_row_span) begin
      row_span <= start_value[31:0];
    end
  end

  // Column walker
  // The point runs a macroblock ahead of the registered columns, which the
  // words use. A row starts again from the setup value.
  logic [40:0] column_point;
  logic        column_carry;
  logic        column_high;
  logic        column_restart;
  logic [5:0]  first_column;
  logic [5:0]  last_column;

  always_ff @(posedge clk) begin
    column_high <= 1'b0;
    if (!run || rewind) begin
      first_column                        <= first_macroblock(column_start, base_width);
      last_column                         <= last_macroblock(column_start, column_span, base_width);
      {column_carry, column_point[15:0]}  <= {1'b0, column_start[15:0]} + {1'b0, column_step[15:0]};
      column_high                         <= 1'b1;
      column_restart                      <= 1'b1;
    end else if (next_column) begin
      first_column                        <= first_macroblock(column_point, base_width);
      last_column                         <= last_macroblock(column_point, column_span, base_width);
      {column_carry, column_point[15:0]}  <= {1'b0, column_point[15:0]} + {1'b0, column_step[15:0]};
      column_high                         <= 1'b1;
      column_restart                      <= 1'b0;
    end
    if (column_high) begin
      column_point[40:16] <= (column_restart ? column_start[40:16] : column_point[40:16])
                           + column_step[40:16] + 25'(column_carry);
    end
  end

  // Row walker, one step a macroblock row
  logic [40:0] row_point;
  logic        row_carry;
  logic        row_high;

  always_ff @(posedge clk) begin
    row_high <= 1'b0;
    if (load_row) begin
      row_point <= start_value;
    end else if (next_row) begin
      {row_carry, row_point[15:0]} <= {1'b0, row_point[15:0]} + {1'b0, row_step[15:0]};
      row_high                     <= 1'b1;
    end
    if (row_high) begin
      row_point[40:16] <= row_point[40:16] + row_step[40:16] + 25'(row_carry);
    end
  end

  // The rows are read at the first output row of the next macroblock row, and
  // by the kind pass from the decisions' next take, both long after a step.
  always_ff @(posedge clk) begin
    first_row <= first_macroblock(row_point, luma_rows);
    last_row  <= last_macroblock(row_point, row_span, luma_rows);
  end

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
