// Riverain-ILU row-buffer writer

module ilu_row_writer
  import ilu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        base_valid,
  output logic        base_ready,
  input  logic [35:0] base_data,

  input  logic        picture_start,
  input  config_t     picture,
  input  logic        aborting,

  input  logic [9:0]  luma_release_row,
  input  logic [9:0]  chroma_release_row,
  output logic [9:0]  luma_rows_written,
  output logic [9:0]  chroma_rows_written,
  output logic        writer_done,

  output logic [35:0] write_data,
  output logic [7:0]  write_address,
  output logic [4:0]  luma_write_enable,
  output logic [2:0]  chroma_write_enable
);

  typedef enum logic [1:0] {
    ROW_CHROMA    = 2'd0,
    ROW_LUMA_EVEN = 2'd1,
    ROW_LUMA_ODD  = 2'd2
  } row_kind_t;

  // picture shadow
  logic [7:0] last_word;
  logic [8:0] last_chroma_row;

  // stream position of the next word
  logic       active;
  row_kind_t  row_kind;
  logic [7:0] word;
  logic [8:0] chroma_row;
  logic [4:0] luma_slot;
  logic [2:0] chroma_slot;

  // handshake
  logic take;
  logic keep;
  logic row_end;
  logic picture_end;

  assign take = base_valid & base_ready;
  assign keep = take & ~aborting;
  assign row_end = word == last_word;
  assign picture_end = row_end & (row_kind == ROW_LUMA_ODD) & (chroma_row == last_chroma_row);

  // compare rows with the buffer reuse limits
  logic [10:0] luma_limit;
  logic [10:0] chroma_limit;
  logic [10:0] even_row;
  logic [10:0] chroma_index;
  logic        chroma_free;
  logic        chroma_next_free;
  logic        even_free;
  logic        odd_free;

  assign luma_limit = {1'b0, luma_release_row} + 11'd5;
  assign chroma_limit = {1'b0, chroma_release_row} + 11'd3;
  assign even_row = {1'b0, chroma_row, 1'b0};
  assign chroma_index = {2'b00, chroma_row};

  assign chroma_free = chroma_index < chroma_limit;
  assign chroma_next_free = chroma_index + 11'd1 < chroma_limit;
  assign even_free = even_row < luma_limit;
  assign odd_free = even_row + 11'd1 < luma_limit;

  // check room for the current and the next row
  logic current_free;
  logic next_free;
  logic room_now;
  logic room_after;

  always_comb begin
    case (row_kind)
      ROW_LUMA_EVEN: begin
        current_free = even_free;
        next_free = odd_free;
      end
      ROW_LUMA_ODD: begin
        current_free = odd_free;
        next_free = chroma_next_free;
      end
      default: begin
        current_free = chroma_free;
        next_free = even_free;
      end
    endcase
  end

  assign room_now = aborting | current_free;
  assign room_after = aborting | (row_end ? next_free : current_free);

  // copy the picture sizes at start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_word <= '0;
      last_chroma_row <= '0;
    end else if (picture_start) begin
      last_word <= picture.base_width[9:2] - 8'd1;
      if (picture.field) begin
        last_chroma_row <= {1'b0, picture.base_height[9:2]} - 9'd1;
      end else begin
        last_chroma_row <= picture.base_height[9:1] - 9'd1;
      end
    end
  end

  // step through words, rows and buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      row_kind <= ROW_CHROMA;
      word <= '0;
      chroma_row <= '0;
      luma_slot <= 5'b00001;
      chroma_slot <= 3'b001;
    end else if (picture_start) begin
      active <= 1'b1;
      row_kind <= ROW_CHROMA;
      word <= '0;
      chroma_row <= '0;
      luma_slot <= 5'b00001;
      chroma_slot <= 3'b001;
    end else if (take) begin
      word <= row_end ? 8'd0 : word + 8'd1;
      if (picture_end) begin
        active <= 1'b0;
      end
      if (row_end) begin
        case (row_kind)
          ROW_CHROMA: begin
            row_kind <= ROW_LUMA_EVEN;
            chroma_slot <= {chroma_slot[1:0], chroma_slot[2]};
          end
          ROW_LUMA_EVEN: begin
            row_kind <= ROW_LUMA_ODD;
            luma_slot <= {luma_slot[3:0], luma_slot[4]};
          end
          default: begin
            row_kind <= ROW_CHROMA;
            chroma_row <= chroma_row + 9'd1;
            luma_slot <= {luma_slot[3:0], luma_slot[4]};
          end
        endcase
      end
    end
  end

  // decide readiness for the next word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_ready <= 1'b0;
    end else if (picture_start) begin
      base_ready <= 1'b1;
    end else if (take) begin
      base_ready <= ~picture_end & room_after;
    end else begin
      base_ready <= active & room_now;
    end
  end

  // capture register, written to the buffer in the next cycle
  logic write_row_end;

  always_ff @(posedge clk) begin
    write_data <= base_data;
    write_address <= word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      luma_write_enable <= '0;
      chroma_write_enable <= '0;
      write_row_end <= 1'b0;
    end else begin
      luma_write_enable <= (keep && row_kind != ROW_CHROMA) ? luma_slot : 5'd0;
      chroma_write_enable <= (keep && row_kind == ROW_CHROMA) ? chroma_slot : 3'd0;
      write_row_end <= keep & row_end;
    end
  end

  // count complete rows
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      luma_rows_written <= '0;
      chroma_rows_written <= '0;
    end else if (picture_start) begin
      luma_rows_written <= '0;
      chroma_rows_written <= '0;
    end else if (write_row_end) begin
      if (|luma_write_enable) begin
        luma_rows_written <= luma_rows_written + 10'd1;
      end
      if (|chroma_write_enable) begin
        chroma_rows_written <= chroma_rows_written + 10'd1;
      end
    end
  end

  // flag the whole picture as received
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writer_done <= 1'b0;
    end else if (picture_start) begin
      writer_done <= 1'b0;
    end else if (take & picture_end) begin
      writer_done <= 1'b1;
    end
  end

endmodule
