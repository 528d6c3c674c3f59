// Riverain-ILU mode map

module ilu_mode_map
  import ilu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        mode_valid,
  output logic        mode_ready,
  input  logic [15:0] mode_data,

  input  logic        picture_start,
  input  config_t     picture,
  input  logic        aborting,

  input  logic [6:0]  release_row,
  output logic [6:0]  rows_written,
  output logic        map_done,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  output logic        read_valid,

  output logic        sram_write,
  output logic        sram_read,
  output logic [7:0]  sram_address,
  output logic [15:0] sram_write_data,
  input  logic [15:0] sram_read_data
);

  // picture shadow
  logic [5:0] last_column;
  logic [5:0] last_row;

  // map position of the next word
  logic       active;
  logic [5:0] column;
  logic [5:0] row;

  // holding register
  logic        hold_valid;
  logic [15:0] hold_data;
  logic [7:0]  hold_address;
  logic        hold_row_end;

  // handshake
  logic take;
  logic store;
  logic row_end;
  logic picture_end;
  logic row_free;
  logic hold_stays;

  assign take = mode_valid & mode_ready;
  assign store = take & ~aborting;
  assign row_end = column == last_column;
  assign picture_end = row_end & (row == last_row);
  assign row_free = {2'b00, row} < {1'b0, release_row} + 8'd4;
  assign hold_stays = hold_valid & read_enable;

  // give reads the map port first
  assign sram_read = read_enable;
  assign sram_write = hold_valid & ~read_enable;
  assign sram_address = read_enable ? read_address : hold_address;
  assign sram_write_data = hold_data;

  // copy the picture sizes at start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_column <= '0;
      last_row <= '0;
    end else if (picture_start) begin
      last_column <= picture.base_width[9:4] - 6'd1;
      if (picture.field) begin
        last_row <= {1'b0, picture.base_height[9:5]} - 6'd1;
      end else begin
        last_row <= picture.base_height[9:4] - 6'd1;
      end
    end
  end

  // step through macroblocks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      column <= '0;
      row <= '0;
    end else if (picture_start) begin
      active <= 1'b1;
      column <= '0;
      row <= '0;
    end else if (take) begin
      column <= row_end ? 6'd0 : column + 6'd1;
      if (row_end) begin
        row <= row + 6'd1;
      end
      if (picture_end) begin
        active <= 1'b0;
      end
    end
  end

  // accept only into an empty holding register and a free slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_ready <= 1'b0;
    end else if (picture_start) begin
      mode_ready <= ~hold_stays;
    end else if (take) begin
      mode_ready <= aborting & ~picture_end;
    end else begin
      mode_ready <= active & (aborting | (~hold_stays & row_free));
    end
  end

  // hold a taken word until the port is free
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= store | hold_stays;
    end
  end

  // Load whenever the register is empty, so the select is off the input path.
  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_data <= mode_data;
      hold_address <= {row[1:0], column};
      hold_row_end <= row_end;
    end
  end

  // count complete macroblock rows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_written <= '0;
    end else if (picture_start) begin
      rows_written <= '0;
    end else if (sram_write & hold_row_end) begin
      rows_written <= rows_written + 7'd1;
    end
  end

  // flag the whole picture as received
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_done <= 1'b0;
    end else if (picture_start) begin
      map_done <= 1'b0;
    end else if (take & picture_end) begin
      map_done <= 1'b1;
    end
  end

  // mark read data two cycles after the request
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_enable;
      read_valid <= read_issued;
    end
  end

  assign read_data = sram_read_data;

endmodule
