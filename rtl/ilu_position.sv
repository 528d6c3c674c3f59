// Position and phase generator

module ilu_position
  import ilu_pkg::*;
#(
  parameter int LUMA_LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  input  config_t      registers,
  input  logic         start_toggle,
  input  logic         abort_toggle,
  input  logic         control_in_reset,
  output logic         start_seen,
  output logic         abort_seen,
  output logic         done_toggle,
  output logic         busy,
  output logic         error,

  output logic         picture_start,
  output config_t      picture,
  output logic         aborting,

  input  logic [9:0]   luma_rows_written,
  input  logic [9:0]   chroma_rows_written,
  input  logic         writer_done,
  output logic [9:0]   luma_release_row,
  output logic [9:0]   chroma_release_row,

  output logic         map_read_enable,
  output logic [7:0]   map_read_address,
  input  logic [15:0]  map_read_data,
  input  logic         map_read_valid,
  input  logic [6:0]   map_rows_written,
  output logic [6:0]   map_release_row,
  input  logic         map_done,

  input  logic         advance,
  input  logic         out_taken,
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         issue_read,
  output logic         issue_word,
  output logic         issue_part,
  output luma_taps_t   issue_luma [LUMA_LANES],
  output chroma_taps_t issue_chroma,
  output row_taps_t    issue_row
);

  localparam int LANES = LUMA_LANES;
  localparam int PARTS = 4 / LUMA_LANES;

  // row state shared by the decisions and the issue stage
  typedef struct packed {
    logic            parity;
    logic [3:0][2:0] luma_buffer;
    logic [3:0]      luma_phase_y;
    logic [1:0][1:0] chroma_buffer;
    logic [3:0]      chroma_phase_y;
    logic            luma_in_rows;
    logic            chroma_in_rows;
    logic [3:0]      luma_pair;
    logic [3:0]      luma_frame_row;
    logic [3:0][1:0] luma_frame_block;
    logic [1:0]      chroma_pair;
    logic [1:0]      chroma_frame_row;
    logic [1:0]      chroma_frame_block;
    logic            macroblock_start;
  } row_record_t;

  // one slot of the front pipeline
  typedef struct packed {
    logic       valid;
    logic       word;
    logic       read;
    logic       pre_address;
    logic       first;
    logic       last;
    logic       last_row;
    logic       part;
    logic [8:0] index;
    logic       parity;
  } entry_t;

  typedef enum logic [1:0] {
    PICTURE_IDLE,
    PICTURE_SETUP,
    PICTURE_RUN
  } picture_state_t;

  picture_state_t state;

  // Start, abort and shadow configuration

  function automatic logic config_valid(input config_t c);
    logic ok;
    ok = 1'b1;
    if (c.base_width[3:0] != 4'd0 || c.base_width < 10'd16 || c.base_width > 10'd960) ok = 1'b0;
    if (c.base_height[4:0] != 5'd0 || c.base_height < 10'd32) ok = 1'b0;
    if (c.out_width[3:0] != 4'd0 || c.out_width < 12'd16 || c.out_width > 12'd1920) ok = 1'b0;
    if (c.out_height[4:0] != 5'd0 || c.out_height < 12'd32 || c.out_height > 12'd2016) ok = 1'b0;
    if ({c.scaled_width, 1'b0} < 13'(c.base_width) + {2'b00, c.base_width, 1'b0}) ok = 1'b0;
    if ({1'b0, c.scaled_width} > {2'b00, c.base_width, 1'b0}) ok = 1'b0;
    if ({c.scaled_height, 1'b0} < 13'(c.base_height) + {2'b00, c.base_height, 1'b0}) ok = 1'b0;
    if ({1'b0, c.scaled_height} > {2'b00, c.base_height, 1'b0}) ok = 1'b0;
    if (c.scaled_width[0] || c.left_offset[0]) ok = 1'b0;
    if (c.scaled_height[1:0] != 2'd0 || c.top_offset[1:0] != 2'd0) ok = 1'b0;
    if (c.chroma_phase_y_plus1 == 2'd3 || c.ref_chroma_phase_y_plus1 == 2'd3) ok = 1'b0;
    if (c.ref_interlaced != c.field) ok = 1'b0;
    return ok;
  endfunction

  logic start_request;
  logic picture_end;
  logic take_start;

  assign start_request = start_toggle != start_seen;
  assign take_start    = state == PICTURE_IDLE && start_request && !control_in_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picture <= '0;
    end else if (take_start) begin
      picture <= registers;
    end
  end

  logic setup_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen    <= start_toggle;
      abort_seen    <= abort_toggle;
      state         <= PICTURE_IDLE;
      busy          <= 1'b0;
      error         <= 1'b0;
      aborting      <= 1'b0;
      done_toggle   <= 1'b0;
      picture_start <= 1'b0;
    end else begin
      picture_start <= 1'b0;
      abort_seen    <= abort_toggle;

      // events are ignored while the control domain is in reset
      if (control_in_reset) begin
        start_seen <= start_toggle;
      end else begin
        if (take_start) begin
          start_seen <= start_toggle;
          if (config_valid(registers)) begin
            error         <= 1'b0;
            busy          <= 1'b1;
            picture_start <= 1'b1;
            state         <= PICTURE_SETUP;
          end else begin
            error <= 1'b1;
          end
        end
        if (busy && abort_toggle != abort_seen) begin
          aborting <= 1'b1;
        end
      end

      if (state == PICTURE_SETUP && setup_done) begin
        state <= PICTURE_RUN;
      end

      if (picture_end) begin
        state    <= PICTURE_IDLE;
        busy     <= 1'b0;
        aborting <= 1'b0;
        if (!aborting) begin
          done_toggle <= !done_toggle;
        end
      end
    end
  end

  // Picture geometry

  logic        field_picture;
  logic [9:0]  base_width;
  logic [5:0]  macroblock_columns;
  logic [7:0]  window_last;
  logic [9:0]  row_words;
  logic [10:0] output_rows;
  logic [9:0]  luma_rows;
  logic [9:0]  chroma_rows;
  logic [6:0]  macroblock_rows;
  logic [11:0] luma_top;
  logic [11:0] chroma_top;

  assign field_picture      = picture.field;
  assign base_width         = picture.base_width;
  assign macroblock_columns = picture.base_width[9:4];
  assign window_last        = picture.base_width[9:2] - 8'd3;
  assign row_words          = picture.out_width[11:2];
  assign output_rows        = field_picture ? picture.out_height[11:1] : picture.out_height[10:0];
  assign luma_rows          = field_picture ? {1'b0, picture.base_height[9:1]} : picture.base_height;
  assign chroma_rows        = {1'b0, luma_rows[9:1]};
  assign macroblock_rows    = {1'b0, luma_rows[9:4]};
  assign luma_top           = field_picture ? {1'b0, picture.top_offset[11:1]} : picture.top_offset;
  assign chroma_top         = field_picture ? {2'b00, picture.top_offset[11:2]} : {1'b0, picture.top_offset[11:1]};

  // sums registered once per picture
  logic [12:0] right_edge;
  logic [12:0] luma_bottom;
  logic [12:0] chroma_bottom;

  logic edge_clk;

  ilu_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (state == PICTURE_SETUP),
    .test_enable (test_mode),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    right_edge    <= {1'b0, picture.left_offset} + {1'b0, picture.scaled_width};
    luma_bottom   <= {1'b0, luma_top} + (field_picture ? {2'b00, picture.scaled_height[11:1]}
                                                       : {1'b0, picture.scaled_height});
    chroma_bottom <= {1'b0, chroma_top} + (field_picture ? {3'b000, picture.scaled_height[11:2]}
                                                         : {2'b00, picture.scaled_height[11:1]});
  end

  // Setup: nine divisions, then lane and row start values

  typedef enum logic [2:0] {
    SETUP_DIVIDE,
    SETUP_WAIT,
    SETUP_LOAD,
    SETUP_LOW,
    SETUP_HIGH,
    SETUP_STORE
  } setup_phase_t;

  setup_phase_t setup_phase;
  logic [4:0]   setup_step;
  logic [1:0]   setup_lane;

  logic         divide_start;
  logic [37:0]  divide_numerator;
  logic [11:0]  divide_divisor;
  logic [3:0]   divide_align;
  logic         divide_done;
  logic [27:0]  divide_quotient;

  ilu_divider u_divider (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .align     (divide_align),
    .done      (divide_done),
    .quotient  (divide_quotient)
  );

  // Scales and offsets are aligned to shift 28, whatever the picture's shift, so
  // that every position has its phase in bits 27:24 of the accumulators.
  // scale_kind maps the sample points of the enhancement macroblocks. It is
  // scale_y except in a field picture above level 3, where the points map with
  // the field's heights and so at a shift one greater than the frame's.
  logic [27:0] scale_kind;
  logic [27:0] scale_x;
  logic [27:0] scale_x_chroma;
  logic [27:0] scale_y;
  logic [27:0] scale_y_chroma;
  logic [27:0] add_x;
  logic [27:0] add_x_chroma;
  logic [27:0] add_y;
  logic [27:0] add_y_chroma;
  logic [27:0] add_quotient;

  // steps 0..8 divide, 9..22 multiply and accumulate
  localparam logic [4:0] STEP_KIND_SCALE     = 5'd0;
  localparam logic [4:0] STEP_LUMA_LANES     = 5'd9;
  localparam logic [4:0] STEP_CHROMA_LANES   = 5'd10;
  localparam logic [4:0] STEP_LUMA_ROWS      = 5'd11;
  localparam logic [4:0] STEP_CHROMA_ROWS    = 5'd12;
  localparam logic [4:0] STEP_LUMA_REWIND    = 5'd13;
  localparam logic [4:0] STEP_CHROMA_REWIND  = 5'd14;
  localparam logic [4:0] STEP_REWIND_TO_ODD  = 5'd15;
  localparam logic [4:0] STEP_REWIND_TO_EVEN = 5'd16;
  localparam logic [4:0] STEP_LUMA_LAST      = 5'd17;
  localparam logic [4:0] STEP_CHROMA_LAST    = 5'd18;
  localparam logic [4:0] STEP_POINT_COLUMN   = 5'd19;
  localparam logic [4:0] STEP_COLUMN_SPAN    = 5'd20;
  localparam logic [4:0] STEP_POINT_ROW      = 5'd21;
  localparam logic [4:0] STEP_ROW_SPAN       = 5'd22;
  localparam logic [4:0] STEP_FINISHED       = 5'd23;

  // division operands
  logic [9:0]  divide_reference;
  logic [2:0]  divide_factor;
  logic [1:0]  divide_shift;
  logic [11:0] divide_scaled;
  logic [12:0] divide_product;
  logic [3:0]  reference_log2;
  logic [3:0]  quotient_align;
  logic [37:0] divide_rounding;
  logic [1:0]  chroma_phase_y_plus1;
  logic        kind_shift;

  assign chroma_phase_y_plus1 = picture.chroma_phase_y_plus1;

  // The kind scale of a field picture above level 3 is the frame heights'
  // quotient at a shift one greater: the field's reference height has a
  // log2up one less, and halving both heights leaves the quotient.
  assign kind_shift = setup_step == STEP_KIND_SCALE && field_picture && picture.level_above_3;

  always_comb begin
    divide_reference = picture.base_width;
    divide_factor    = 3'd1;
    divide_shift     = 2'd2;
    divide_scaled    = picture.scaled_width;
    case (setup_step[3:0])
      4'd0: begin
        divide_reference = picture.base_height;
        divide_scaled    = picture.scaled_height;
      end
      4'd1: begin
      end
      4'd2: begin
        divide_factor = 3'd2;
        divide_shift  = 2'd1;
      end
      4'd3: begin
        divide_reference = {1'b0, picture.base_width[9:1]};
        divide_scaled    = {1'b0, picture.scaled_width[11:1]};
      end
      4'd4: begin
        divide_reference = {1'b0, picture.base_width[9:1]};
        divide_scaled    = {1'b0, picture.scaled_width[11:1]};
        divide_factor    = {2'b00, picture.chroma_phase_x_plus1} + 3'd1;
        divide_shift     = 2'd1;
      end
      4'd5: begin
        divide_reference = picture.base_height;
        divide_scaled    = picture.scaled_height;
      end
      4'd6: begin
        divide_reference = picture.base_height;
        divide_scaled    = picture.scaled_height;
        divide_factor    = {picture.field & picture.bottom, 2'b10};
        divide_shift     = field_picture ? 2'd0 : 2'd1;
      end
      4'd7: begin
        divide_reference = {1'b0, picture.base_height[9:1]};
        divide_scaled    = {1'b0, picture.scaled_height[11:1]};
      end
      4'd8: begin
        divide_reference = {1'b0, picture.base_height[9:1]};
        divide_scaled    = {1'b0, picture.scaled_height[11:1]};
        divide_factor    = {picture.field & picture.bottom, 1'b0, 1'b1} + {1'b0, chroma_phase_y_plus1};
        divide_shift     = field_picture ? 2'd0 : 2'd1;
      end
      default: begin
      end
    endcase
  end

  assign divide_product = (divide_factor[0] ? {3'b000, divide_reference} : 13'd0)
                        + (divide_factor[1] ? {2'b00, divide_reference, 1'b0} : 13'd0)
                        + (divide_factor[2] ? {1'b0, divide_reference, 2'b00} : 13'd0);

  // log2up of the reference size
  always_comb begin
    logic [9:0] size_less_one;
    size_less_one  = divide_reference - 10'd1;
    reference_log2 = 4'd0;
    for (int b = 0; b < 10; b++) begin
      if (size_less_one[b]) begin
        reference_log2 = 4'(b + 1);
      end
    end
  end

  // Quotients are aligned by 28 less the picture's shift, which is
  // 31 - log2up(reference) above level 3 and 16 otherwise. The kind scale of a
  // field picture above level 3 takes 32 - log2up(reference).
  assign quotient_align  = picture.level_above_3 ? reference_log2 - 4'd3 - 4'(kind_shift) : 4'd12;
  assign divide_rounding = 38'(divide_scaled[11:1]) << quotient_align;

  // multiply and accumulate operands: value = base - multiplier * scale
  logic signed [30:0] mac_base;
  logic signed [12:0] mac_multiplier;
  logic [27:0]        mac_scale;
  logic [3:0]         mac_delta;
  logic               mac_with_base;
  logic               mac_point;

  always_comb begin
    mac_delta      = 4'd8;
    mac_with_base  = 1'b0;
    mac_point      = 1'b0;
    mac_scale      = scale_x;
    mac_multiplier = $signed({1'b0, picture.left_offset}) - $signed({11'd0, setup_lane});
    add_quotient   = add_x;
    case (setup_step)
      STEP_LUMA_LANES: begin
        mac_with_base = 1'b1;
      end
      STEP_CHROMA_LANES: begin
        mac_with_base  = 1'b1;
        mac_delta      = picture.ref_chroma_phase_x_plus1 ? 4'd8 : 4'd4;
        mac_scale      = scale_x_chroma;
        mac_multiplier = {2'b00, picture.left_offset[11:1]};
        add_quotient   = add_x_chroma;
      end
      STEP_LUMA_ROWS: begin
        mac_with_base  = 1'b1;
        mac_delta      = field_picture ? (picture.bottom ? 4'd12 : 4'd4) : 4'd8;
        mac_scale      = scale_y;
        mac_multiplier = {1'b0, luma_top};
        add_quotient   = add_y;
      end
      STEP_CHROMA_ROWS: begin
        mac_with_base  = 1'b1;
        if (field_picture) begin
          mac_delta = {picture.bottom, 3'b000} + {1'b0, picture.ref_chroma_phase_y_plus1, 1'b0} + 4'd2;
        end else begin
          mac_delta = {picture.ref_chroma_phase_y_plus1, 2'b00} + 4'd4;
        end
        mac_scale      = scale_y_chroma;
        mac_multiplier = {1'b0, chroma_top};
        add_quotient   = add_y_chroma;
      end
      STEP_LUMA_REWIND: begin
        mac_multiplier = {1'b0, picture.out_width} - 13'(LANES);
      end
      STEP_CHROMA_REWIND: begin
        mac_scale      = scale_x_chroma;
        mac_multiplier = {2'b00, picture.out_width[11:1]} - 13'd2;
      end
      STEP_REWIND_TO_ODD: begin
        mac_scale      = scale_x_chroma;
        mac_multiplier = {2'b00, picture.out_width[11:1]} - 13'd3;
      end
      STEP_LUMA_LAST: begin
        mac_with_base  = 1'b1;
        mac_multiplier = {1'b0, picture.left_offset} - ({1'b0, picture.out_width} - 13'd4);
      end
      STEP_CHROMA_LAST: begin
        mac_with_base  = 1'b1;
        mac_delta      = picture.ref_chroma_phase_x_plus1 ? 4'd8 : 4'd4;
        mac_scale      = scale_x_chroma;
        mac_multiplier = {2'b00, picture.left_offset[11:1]} - ({2'b00, picture.out_width[11:1]} - 13'd2);
        add_quotient   = add_x_chroma;
      end
      // point 1 of the first enhancement macroblock column and row
      STEP_POINT_COLUMN: begin
        mac_point      = 1'b1;
        mac_multiplier = {1'b0, picture.left_offset} - 13'd1;
      end
      STEP_POINT_ROW: begin
        mac_point      = 1'b1;
        mac_scale      = scale_kind;
        mac_multiplier = {1'b0, luma_top} - 13'd1;
      end
      // less 12 scales, from point 1 to point 13
      STEP_COLUMN_SPAN: begin
        mac_multiplier = 13'd12;
      end
      STEP_ROW_SPAN: begin
        mac_scale      = scale_kind;
        mac_multiplier = 13'd12;
      end
      default: begin
        mac_scale      = scale_x_chroma;
        mac_multiplier = {2'b00, picture.out_width[11:1]} - 13'd1;
      end
    endcase
    if (mac_with_base) begin
      mac_base = $signed({3'b000, add_quotient}) + (31'sd1 <<< 23) - $signed({3'b000, mac_delta, 24'd0});
    end else if (mac_point) begin
      mac_base = 31'sd1 <<< 27;
    end else begin
      mac_base = 31'sd0;
    end
  end

  // accumulator with a split add, low half then high half
  logic [40:0] mac_value;
  logic [40:0] mac_operand;
  logic [12:0] mac_bits;
  logic [3:0]  mac_count;
  logic        mac_carry;
  logic        mac_subtract;
  logic [40:0] mac_addend;

  assign mac_subtract = mac_count != 4'd12;
  assign mac_addend   = mac_bits[0] ? mac_operand : 41'd0;

  // rewinds at row ends, start values go straight into the accumulators
  logic                   store_value;
  logic [40:0]            luma_rewind;
  logic [40:0]            chroma_rewind;
  logic [40:0]            rewind_to_odd;
  logic [40:0]            rewind_to_even;
  logic                   start_values_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setup_phase        <= SETUP_DIVIDE;
      setup_step         <= '0;
      setup_lane         <= '0;
      divide_start       <= 1'b0;
      start_values_ready <= 1'b0;
    end else begin
      divide_start       <= 1'b0;
      start_values_ready <= 1'b0;
      if (state != PICTURE_SETUP) begin
        setup_phase <= SETUP_DIVIDE;
        setup_step  <= '0;
        setup_lane  <= '0;
      end else begin
        case (setup_phase)
          SETUP_DIVIDE: begin
            if (setup_step == STEP_FINISHED) begin
              start_values_ready <= 1'b1;
            end else if (setup_step >= STEP_LUMA_LANES) begin
              setup_phase <= SETUP_LOAD;
            end else begin
              divide_start <= 1'b1;
              setup_phase  <= SETUP_WAIT;
            end
          end
          SETUP_WAIT: begin
            if (divide_done) begin
              setup_step  <= setup_step + 5'd1;
              setup_phase <= SETUP_DIVIDE;
            end
          end
          SETUP_LOAD: begin
            setup_phase <= SETUP_LOW;
          end
          SETUP_LOW: begin
            setup_phase <= SETUP_HIGH;
          end
          SETUP_HIGH: begin
            setup_phase <= (mac_count == 4'd12) ? SETUP_STORE : SETUP_LOW;
          end
          default: begin
            setup_phase <= SETUP_DIVIDE;
            if (setup_step == STEP_LUMA_LANES && setup_lane != 2'(LANES - 1)) begin
              setup_lane <= setup_lane + 2'd1;
            end else begin
              setup_step <= setup_step + 5'd1;
            end
          end
        endcase
      end
    end
  end

  // division operands are held in registers for the divider
  logic operand_clk;

  ilu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (state == PICTURE_SETUP && setup_phase == SETUP_DIVIDE),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  // The numerator is the dividend shifted left by the alignment, so that only
  // the rounding term needs a variable shift.
  always_ff @(posedge operand_clk) begin
    divide_divisor <= divide_scaled;
    divide_align   <= quotient_align;
    case (divide_shift)
      2'd0:    divide_numerator <= {divide_product, 25'd0} | divide_rounding;
      2'd1:    divide_numerator <= {divide_product[11:0], 26'd0} | divide_rounding;
      default: divide_numerator <= {divide_product[9:0], 28'd0} | divide_rounding;
    endcase
  end

  // Quotients shift in from the top in division order, so that after the ninth
  // one every register holds its own and no select is needed.
  logic quotient_clk;

  ilu_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (state == PICTURE_SETUP && setup_phase == SETUP_WAIT && divide_done),
    .test_enable (test_mode),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    add_y_chroma   <= divide_quotient;
    scale_y_chroma <= add_y_chroma;
    add_y          <= scale_y_chroma;
    scale_y        <= add_y;
    add_x_chroma   <= scale_y;
    scale_x_chroma <= add_x_chroma;
    add_x          <= scale_x_chroma;
    scale_x        <= add_x;
    scale_kind     <= scale_x;
  end

  always_ff @(posedge clk) begin
    case (setup_phase)
      SETUP_LOAD: begin
        mac_value   <= 41'(mac_base);
        mac_operand <= {13'd0, mac_scale};
        mac_bits    <= mac_multiplier;
        mac_count   <= 4'd0;
      end
      SETUP_LOW: begin
        {mac_carry, mac_value[15:0]} <= {1'b0, mac_value[15:0]}
                                      + {1'b0, mac_subtract ? ~mac_addend[15:0] : mac_addend[15:0]}
                                      + 17'(mac_subtract);
      end
      SETUP_HIGH: begin
        mac_value[40:16] <= mac_value[40:16] + (mac_subtract ? ~mac_addend[40:16] : mac_addend[40:16])
                          + 25'(mac_carry);
        mac_operand      <= {mac_operand[39:0], 1'b0};
        mac_bits         <= {1'b0, mac_bits[12:1]};
        mac_count        <= mac_count + 4'd1;
      end
      default: begin
      end
    endcase
  end

  assign store_value = state == PICTURE_SETUP && setup_phase == SETUP_STORE;

  // rewinds shift in like the quotients, steps 13 to 16 in order
  logic rewind_clk;

  ilu_clock_gate u_rewind_gate (
    .clk         (clk),
    .enable      (store_value && setup_step >= STEP_LUMA_REWIND && setup_step <= STEP_REWIND_TO_EVEN),
    .test_enable (test_mode),
    .gated_clk   (rewind_clk)
  );

  always_ff @(posedge rewind_clk) begin
    rewind_to_even <= mac_value;
    rewind_to_odd  <= rewind_to_even;
    chroma_rewind  <= rewind_to_odd;
    luma_rewind    <= chroma_rewind;
  end

  assign setup_done = start_values_ready;

  // Map columns that a row reaches
  // Every row ends at the same window word, so the fetcher stops after the
  // last macroblock column of that window instead of walking the whole base
  // row, which held rows of narrow crops far apart.
  logic [12:0] last_luma_position;
  logic [12:0] last_chroma_position;
  logic [5:0]  row_columns_next;
  logic [5:0]  row_columns;

  always_ff @(posedge clk) begin
    if (store_value && setup_step == STEP_LUMA_LAST) begin
      last_luma_position <= mac_value[40:28];
    end
    if (store_value && setup_step == STEP_CHROMA_LAST) begin
      last_chroma_position <= mac_value[40:28];
    end
  end

  always_comb begin
    logic signed [13:0] luma_last;
    logic signed [13:0] chroma_last;
    logic signed [13:0] minimum;
    logic [5:0]         last_column;
    logic [6:0]         reach;
    luma_last   = $signed({last_luma_position[12], last_luma_position}) - 14'sd1;
    chroma_last = $signed({last_chroma_position, 1'b0});
    minimum     = (luma_last < chroma_last) ? luma_last : chroma_last;
    if (minimum < 0) begin
      last_column = 6'd0;
    end else if (minimum >= $signed({4'd0, base_width}) - 14'sd8) begin
      last_column = window_last[7:2];
    end else begin
      last_column = minimum[9:4];
    end
    reach = {1'b0, last_column} + 7'd2;
    row_columns_next = (reach < {1'b0, macroblock_columns}) ? reach[5:0] : macroblock_columns;
  end

  // The column count is registered, because its compare chain ahead of the
  // stage 2 window logic missed the clock by 0.6 ns. The last chroma
  // position is stored a cycle before start_values_ready rises, so the count
  // is ready before any row starts.
  always_ff @(posedge clk) begin
    row_columns <= row_columns_next;
  end

  // Row engine: vertical positions and the record of the next output row

  typedef enum logic [2:0] {
    ROW_IDLE,
    ROW_LOW,
    ROW_HIGH,
    ROW_CLAMP,
    ROW_TRACK,
    ROW_WRITE
  } row_phase_t;

  row_phase_t  row_phase;
  logic [10:0] row_count;
  logic [15:0] luma_y_low;
  logic [24:0] luma_y_high;
  logic [15:0] chroma_y_low;
  logic [24:0] chroma_y_high;
  logic        luma_y_carry;
  logic        chroma_y_carry;
  logic [3:0][9:0] luma_tap_row;
  logic [3:0][2:0] luma_tap_buffer;
  logic [1:0][9:0] chroma_tap_row;
  logic [1:0][1:0] chroma_tap_buffer;
  logic [3:0][9:0] luma_clamped;
  logic [1:0][9:0] chroma_clamped;
  logic        luma_in_rows;
  logic        chroma_in_rows;

  // next row record
  row_record_t next_row;
  logic        next_valid;
  logic        next_started;
  logic [9:0]  next_luma_first;
  logic [9:0]  next_chroma_first;
  logic [9:0]  next_luma_last;
  logic [9:0]  next_chroma_last;
  logic [6:0]  next_map_need;

  // fetch queue entry of the next row
  logic        queue_valid;
  logic [6:0]  queue_base;
  logic [6:0]  queue_release;
  logic        queue_kind_start;

  logic        take_next_row;
  logic        fetch_take_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma_clamped[i] = clamp_row($signed({luma_y_high[24], luma_y_high[24:12]}) + 14'(i - 1), luma_rows);
    end
    for (int i = 0; i < 2; i++) begin
      chroma_clamped[i] = clamp_row($signed({chroma_y_high[24], chroma_y_high[24:12]}) + 14'(i), chroma_rows);
    end
  end

  // pair and macroblock figures of the tracked rows
  logic [4:0] luma_pair_low;
  logic [4:0] luma_pair_high;
  logic [4:0] chroma_pair_low;
  logic [4:0] chroma_pair_high;
  logic [4:0] pair_low;
  logic [4:0] pair_high;
  logic [5:0] luma_mb_low;
  logic [5:0] luma_mb_high;
  logic [5:0] chroma_mb_low;
  logic [5:0] chroma_mb_high;
  logic [5:0] mb_low;
  logic [5:0] mb_high;

  assign luma_pair_low    = luma_tap_row[0][9:5];
  assign luma_pair_high   = luma_tap_row[3][9:5];
  assign chroma_pair_low  = chroma_tap_row[0][8:4];
  assign chroma_pair_high = chroma_tap_row[1][8:4];
  assign pair_low         = (luma_pair_low < chroma_pair_low) ? luma_pair_low : chroma_pair_low;
  assign pair_high        = (luma_pair_high > chroma_pair_high) ? luma_pair_high : chroma_pair_high;
  assign luma_mb_low      = luma_tap_row[0][9:4];
  assign luma_mb_high     = luma_tap_row[3][9:4];
  assign chroma_mb_low    = chroma_tap_row[0][8:3];
  assign chroma_mb_high   = chroma_tap_row[1][8:3];
  assign mb_low           = (luma_mb_low < chroma_mb_low) ? luma_mb_low : chroma_mb_low;
  assign mb_high          = (luma_mb_high > chroma_mb_high) ? luma_mb_high : chroma_mb_high;

  // The g_*_two blocks serve two lanes only. The four-lane section at the end
  // of the module replaces them.
  if (PARTS == 2) begin : g_engine_two
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_phase   <= ROW_IDLE;
        row_count   <= '0;
        next_valid  <= 1'b0;
        queue_valid <= 1'b0;
      end else if (state != PICTURE_RUN) begin
        row_phase   <= ROW_IDLE;
        row_count   <= '0;
        next_valid  <= 1'b0;
        queue_valid <= 1'b0;
      end else begin
        if (take_next_row) begin
          next_valid <= 1'b0;
        end
        if (fetch_take_row) begin
          queue_valid <= 1'b0;
        end
        case (row_phase)
          ROW_IDLE: begin
            if (row_count != output_rows && !next_valid && (!queue_valid || aborting)) begin
              row_phase <= ROW_LOW;
            end
          end
          ROW_LOW: begin
            row_phase <= ROW_HIGH;
          end
          ROW_HIGH: begin
            row_phase <= ROW_CLAMP;
          end
          ROW_CLAMP: begin
            row_phase <= ROW_TRACK;
          end
          ROW_TRACK: begin
            row_phase <= ROW_WRITE;
          end
          default: begin
            row_phase   <= ROW_IDLE;
            row_count   <= row_count + 11'd1;
            next_valid  <= 1'b1;
            queue_valid <= 1'b1;
          end
        endcase
      end
    end
  end

  // vertical accumulators, yRef16 in bits 24:8 of the high halves
  always_ff @(posedge clk) begin
    if (state == PICTURE_SETUP) begin
      if (store_value && setup_step == STEP_LUMA_ROWS) begin
        luma_y_low  <= mac_value[15:0];
        luma_y_high <= mac_value[40:16];
      end
      if (store_value && setup_step == STEP_CHROMA_ROWS) begin
        chroma_y_low  <= mac_value[15:0];
        chroma_y_high <= mac_value[40:16];
      end
    end else begin
      case (row_phase)
        ROW_LOW: begin
          if (row_count != 11'd0) begin
            {luma_y_carry, luma_y_low} <= {1'b0, luma_y_low} + {1'b0, scale_y[15:0]};
          end
          // chroma row y/2 moves on even output rows
          if (row_count != 11'd0 && !row_count[0]) begin
            {chroma_y_carry, chroma_y_low} <= {1'b0, chroma_y_low} + {1'b0, scale_y_chroma[15:0]};
          end
        end
        ROW_HIGH: begin
          if (row_count != 11'd0) begin
            luma_y_high <= luma_y_high + 25'(scale_y[27:16]) + 25'(luma_y_carry);
          end
          if (row_count != 11'd0 && !row_count[0]) begin
            chroma_y_high <= chroma_y_high + 25'(scale_y_chroma[27:16]) + 25'(chroma_y_carry);
          end
        end
        ROW_CLAMP: begin
          luma_in_rows   <= {2'b00, row_count} >= {1'b0, luma_top} && {2'b00, row_count} < luma_bottom;
          chroma_in_rows <= {3'b000, row_count[10:1]} >= {1'b0, chroma_top}
                         && {3'b000, row_count[10:1]} < chroma_bottom;
        end
        default: begin
        end
      endcase
    end
  end

  // tap rows of the next output row
  logic track_clk;

  ilu_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (row_phase == ROW_TRACK),
    .test_enable (test_mode),
    .gated_clk   (track_clk)
  );

  // clamped rows move by at most one per output row; row 0 starts below buffer 5
  always_ff @(posedge track_clk) begin
    for (int i = 0; i < 4; i++) begin
      luma_tap_row[i] <= luma_clamped[i];
      if (row_count == 11'd0) begin
        luma_tap_buffer[i] <= luma_clamped[i][2:0];
      end else if (luma_clamped[i] != luma_tap_row[i]) begin
        luma_tap_buffer[i] <= (luma_tap_buffer[i] == 3'd4) ? 3'd0 : luma_tap_buffer[i] + 3'd1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      chroma_tap_row[i] <= chroma_clamped[i];
      if (row_count == 11'd0) begin
        chroma_tap_buffer[i] <= chroma_clamped[i][1:0];
      end else if (chroma_clamped[i] != chroma_tap_row[i]) begin
        chroma_tap_buffer[i] <= (chroma_tap_buffer[i] == 2'd2) ? 2'd0 : chroma_tap_buffer[i] + 2'd1;
      end
    end
  end

  // enhancement macroblock kinds
  logic       kind_next_row;
  logic [5:0] kind_first_row;
  logic [5:0] kind_last_row;
  logic       kind_write;
  logic [5:0] kind_write_column;
  logic       kind_write_flag;
  logic       kind_take;
  logic       kind_next_column;
  logic       kind_rewind;
  logic       kind_from_capture;
  logic       kind_intra_bl;
  logic       macroblock_start;
  logic [6:0] map_need;
  logic       kind_pending;
  logic       kind_ready;
  logic [1:0] kind_first_slot;
  logic [1:0] kind_last_slot;
  logic [6:0] kind_need;
  logic       kind_request;
  logic [5:0] kind_column;
  logic       kind_second;
  logic [2:0] kind_issued;
  logic       kind_response;
  logic [5:0] kind_fill_column;
  logic       kind_fill_second;
  logic       kind_first_flag;

  assign macroblock_start = row_count[3:0] == 4'd0;
  assign kind_next_row    = row_phase == ROW_WRITE && macroblock_start;

  // The first row of a macroblock row also needs the map row of its last point row.
  always_comb begin
    if (field_picture) begin
      map_need = {1'b0, mb_high} + 7'd1;
    end else begin
      map_need = {1'b0, pair_high, 1'b0} + 7'd2;
    end
    if (macroblock_start && {1'b0, kind_last_row} >= map_need) begin
      map_need = {1'b0, kind_last_row} + 7'd1;
    end
  end

  // record written at the end of the row engine sequence
  logic record_clk;

  ilu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (row_phase == ROW_WRITE),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    next_row.parity         <= row_count[0];
    next_row.luma_buffer    <= luma_tap_buffer;
    next_row.luma_phase_y   <= luma_y_high[11:8];
    next_row.chroma_buffer  <= chroma_tap_buffer;
    next_row.chroma_phase_y <= chroma_y_high[11:8];
    next_row.luma_in_rows   <= luma_in_rows;
    next_row.chroma_in_rows <= chroma_in_rows;
    next_row.macroblock_start <= macroblock_start;
    for (int i = 0; i < 4; i++) begin
      next_row.luma_pair[i]        <= luma_tap_row[i][9:5] != pair_low;
      next_row.luma_frame_row[i]   <= luma_tap_row[i][4];
      next_row.luma_frame_block[i] <= luma_tap_row[i][3:2];
    end
    for (int i = 0; i < 2; i++) begin
      next_row.chroma_pair[i]        <= chroma_tap_row[i][8:4] != pair_low;
      next_row.chroma_frame_row[i]   <= chroma_tap_row[i][3];
      next_row.chroma_frame_block[i] <= chroma_tap_row[i][2];
    end
    next_luma_first       <= luma_tap_row[0];
    next_chroma_first     <= chroma_tap_row[0];
    next_luma_last        <= luma_tap_row[3];
    next_chroma_last      <= chroma_tap_row[1];
    queue_base            <= {1'b0, pair_low, 1'b0};
    queue_kind_start      <= macroblock_start;
    next_map_need         <= map_need;
    if (field_picture) begin
      queue_release <= {1'b0, mb_low};
    end else begin
      queue_release <= {1'b0, pair_low, 1'b0};
    end
  end

  // rows ready for the row that the head starts next
  logic rows_ready;

  if (PARTS == 2) begin : g_ready_two
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rows_ready <= 1'b0;
      end else begin
        rows_ready <= aborting
                   || (next_valid
                       && luma_rows_written > next_luma_last
                       && chroma_rows_written > next_chroma_last
                       && map_rows_written >= next_map_need);
      end
    end
  end

  // Head: the entries of each output row in order

  typedef enum logic [1:0] {
    HEAD_WAIT,
    HEAD_PRELOAD,
    HEAD_WORDS,
    HEAD_DONE
  } head_state_t;

  head_state_t head_state;
  logic [10:0] head_row;
  logic [8:0]  head_word;
  logic        head_part;
  logic        step;
  logic        stall;
  entry_t      inject;
  logic        head_last;

  if (PARTS == 2) begin : g_step_two
    assign step = advance && !stall;
  end

  assign head_last = head_word == 9'(row_words - 10'd1) && (PARTS == 1 || head_part);

  if (PARTS == 2) begin : g_inject_two
    always_comb begin
      inject             = '0;
      inject.last_row    = head_row == output_rows - 11'd1;
      inject.parity      = head_row[0];
      inject.index       = head_word;
      inject.part        = head_part;
      case (head_state)
        HEAD_WAIT: begin
          inject.valid = next_valid && !next_started && rows_ready;
          inject.read  = 1'b1;
        end
        HEAD_PRELOAD: begin
          inject.valid       = 1'b1;
          inject.read        = 1'b1;
          inject.pre_address = 1'b1;
        end
        HEAD_WORDS: begin
          inject.valid = 1'b1;
          inject.word  = 1'b1;
          inject.first = head_word == 9'd0 && !head_part;
          inject.last  = head_last;
        end
        default: begin
        end
      endcase
      if (!inject.valid) begin
        inject = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_state   <= HEAD_WAIT;
      head_row     <= '0;
      head_word    <= '0;
      head_part    <= 1'b0;
      next_started <= 1'b0;
    end else if (state != PICTURE_RUN) begin
      head_state   <= HEAD_WAIT;
      head_row     <= '0;
      head_word    <= '0;
      head_part    <= 1'b0;
      next_started <= 1'b0;
    end else begin
      if (row_phase == ROW_WRITE) begin
        next_started <= 1'b0;
      end
      if (step && inject.valid) begin
        case (head_state)
          HEAD_WAIT: begin
            next_started <= 1'b1;
            head_state   <= HEAD_PRELOAD;
          end
          HEAD_PRELOAD: begin
            head_state <= HEAD_WORDS;
            head_word  <= '0;
            head_part  <= 1'b0;
          end
          HEAD_WORDS: begin
            if (PARTS == 2 && !head_part) begin
              head_part <= 1'b1;
            end else begin
              head_part <= 1'b0;
              head_word <= head_word + 9'd1;
            end
            if (head_last) begin
              head_row   <= head_row + 11'd1;
              head_state <= inject.last_row ? HEAD_DONE : HEAD_WAIT;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Stage 0 and 1: horizontal accumulators, low half then high half

  typedef enum logic [1:0] {
    ADD_NONE,
    ADD_STEP,
    ADD_REWIND,
    ADD_REWIND_EVEN
  } addend_t;

  logic        first_word_of_picture;
  logic        chroma_moves;
  addend_t     luma_addend;
  addend_t     chroma_addend;
  addend_t     sample_addend;
  logic [40:0] luma_step;
  logic [40:0] chroma_step;
  logic [40:0] luma_addend_value;
  logic [40:0] chroma_addend_value;
  logic [40:0] sample_addend_value;

  assign luma_step   = 41'(scale_x) << $clog2(LANES);
  assign chroma_step = {12'd0, scale_x_chroma, 1'b0};

  assign first_word_of_picture = inject.first && head_row == 11'd0;
  assign chroma_moves          = inject.word && !inject.part;

  always_comb begin
    if (!inject.word || first_word_of_picture) begin
      luma_addend = ADD_NONE;
    end else if (inject.first) begin
      luma_addend = ADD_REWIND;
    end else begin
      luma_addend = ADD_STEP;
    end
    chroma_addend = chroma_moves ? luma_addend : ADD_NONE;
    sample_addend = chroma_addend;
    if (chroma_addend == ADD_REWIND && !inject.parity) begin
      sample_addend = ADD_REWIND_EVEN;
    end
  end

  assign luma_addend_value   = addend_value(luma_addend, luma_step, luma_rewind, luma_rewind);
  assign chroma_addend_value = addend_value(chroma_addend, chroma_step, chroma_rewind, chroma_rewind);
  assign sample_addend_value = addend_value(sample_addend, chroma_step, rewind_to_odd, rewind_to_even);

  entry_t                 stage0;
  // Keep these as plain binary registers. Yosys would recode them one-hot and
  // drop the unused codes, which the RTL comparison cannot map back.
  (* fsm_encoding = "none" *) addend_t stage0_luma_addend;
  (* fsm_encoding = "none" *) addend_t stage0_chroma_addend;
  (* fsm_encoding = "none" *) addend_t stage0_sample_addend;
  logic [LANES-1:0][15:0] luma_low;
  logic [LANES-1:0]       luma_carry;
  logic [1:0][15:0]       chroma_low;
  logic [1:0]             chroma_carry;

  entry_t                 stage1;
  logic [LANES-1:0][24:0] luma_high;
  logic [1:0][24:0]       chroma_high;
  logic [LANES-1:0][12:0] luma_position;
  logic [LANES-1:0][3:0]  luma_phase;
  logic [1:0][12:0]       chroma_position;
  logic [3:0]             chroma_phase;

  // xRef16 in bits 24:8 of the high halves
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      luma_position[k] = luma_high[k][24:12];
      luma_phase[k]    = luma_high[k][11:8];
    end
    for (int k = 0; k < 2; k++) begin
      chroma_position[k] = chroma_high[k][24:12];
    end
    chroma_phase = chroma_high[1][11:8];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0 <= '0;
      stage1 <= '0;
    end else if (state != PICTURE_RUN) begin
      stage0 <= '0;
      stage1 <= '0;
    end else if (step) begin
      stage0 <= inject;
      stage1 <= stage0;
    end
  end

  // Lane start values shift in from the top, lane 0 first. Carries and addends
  // need no clearing, because every word writes them before the high half uses them.
  logic                   store_luma_lanes;
  logic                   store_chroma_lanes;
  logic                   load_low;
  logic                   load_high;
  logic [LANES-1:0][15:0] luma_low_sum;
  logic [LANES-1:0]       luma_low_carry;
  logic [1:0][15:0]       chroma_low_sum;
  logic [1:0]             chroma_low_carry;

  assign store_luma_lanes   = store_value && setup_step == STEP_LUMA_LANES;
  assign store_chroma_lanes = store_value && setup_step == STEP_CHROMA_LANES;
  assign load_low           = state == PICTURE_RUN && step && inject.valid && inject.word;
  assign load_high          = state == PICTURE_RUN && step && stage0.valid && stage0.word;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      {luma_low_carry[k], luma_low_sum[k]} = {1'b0, luma_low[k]} + {1'b0, luma_addend_value[15:0]};
    end
    {chroma_low_carry[0], chroma_low_sum[0]} = {1'b0, chroma_low[0]} + {1'b0, chroma_addend_value[15:0]};
    {chroma_low_carry[1], chroma_low_sum[1]} = {1'b0, chroma_low[1]} + {1'b0, sample_addend_value[15:0]};
  end

  logic luma_low_clk;
  logic chroma_low_clk;
  logic luma_high_clk;
  logic chroma_high_clk;

  ilu_clock_gate u_luma_low_gate (
    .clk         (clk),
    .enable      (store_luma_lanes || load_low),
    .test_enable (test_mode),
    .gated_clk   (luma_low_clk)
  );

  ilu_clock_gate u_chroma_low_gate (
    .clk         (clk),
    .enable      (store_chroma_lanes || load_low),
    .test_enable (test_mode),
    .gated_clk   (chroma_low_clk)
  );

  ilu_clock_gate u_luma_high_gate (
    .clk         (clk),
    .enable      (store_luma_lanes || load_high),
    .test_enable (test_mode),
    .gated_clk   (luma_high_clk)
  );

  ilu_clock_gate u_chroma_high_gate (
    .clk         (clk),
    .enable      (store_chroma_lanes || load_high),
    .test_enable (test_mode),
    .gated_clk   (chroma_high_clk)
  );

  // low halves
  always_ff @(posedge luma_low_clk) begin
    if (store_luma_lanes) begin
      luma_low <= {mac_value[15:0], luma_low[LANES-1:1]};
    end else begin
      luma_low <= luma_low_sum;
    end
    luma_carry         <= luma_low_carry;
    stage0_luma_addend <= luma_addend;
  end

  always_ff @(posedge chroma_low_clk) begin
    if (store_chroma_lanes) begin
      chroma_low[0] <= mac_value[15:0];
      chroma_low[1] <= mac_value[15:0];
    end else begin
      chroma_low <= chroma_low_sum;
    end
    chroma_carry         <= chroma_low_carry;
    stage0_chroma_addend <= chroma_addend;
    stage0_sample_addend <= sample_addend;
  end

  // high halves, one entry behind with the registered carry
  always_ff @(posedge luma_high_clk) begin
    if (store_luma_lanes) begin
      luma_high <= {mac_value[40:16], luma_high[LANES-1:1]};
    end else begin
      for (int k = 0; k < LANES; k++) begin
        luma_high[k] <= luma_high[k]
                      + addend_value(stage0_luma_addend, luma_step, luma_rewind, luma_rewind)[40:16]
                      + 25'(luma_carry[k]);
      end
    end
  end

  always_ff @(posedge chroma_high_clk) begin
    if (store_chroma_lanes) begin
      chroma_high[0] <= mac_value[40:16];
      chroma_high[1] <= mac_value[40:16];
    end else begin
      chroma_high[0] <= chroma_high[0]
                      + addend_value(stage0_chroma_addend, chroma_step, chroma_rewind, chroma_rewind)[40:16]
                      + 25'(chroma_carry[0]);
      chroma_high[1] <= chroma_high[1]
                      + addend_value(stage0_sample_addend, chroma_step, rewind_to_odd, rewind_to_even)[40:16]
                      + 25'(chroma_carry[1]);
    end
  end

  // Stage 2: first window word

  entry_t                 stage2;
  logic [7:0]             stage2_window;
  logic [LANES-1:0][12:0] stage2_luma_position;
  logic [LANES-1:0][3:0]  stage2_luma_phase;
  logic [12:0]            stage2_chroma_position;
  logic [3:0]             stage2_chroma_phase;

  logic signed [13:0] luma_candidate;
  logic signed [13:0] chroma_candidate;
  logic signed [13:0] window_minimum;
  logic [7:0]         window_start;

  assign luma_candidate   = $signed({luma_position[0][12], luma_position[0]}) - 14'sd1;
  assign chroma_candidate = $signed({chroma_position[0], 1'b0});
  assign window_minimum   = (luma_candidate < chroma_candidate) ? luma_candidate : chroma_candidate;

  always_comb begin
    if (window_minimum < 0) begin
      window_start = 8'd0;
    end else if (window_minimum >= $signed({4'd0, base_width}) - 14'sd8) begin
      window_start = window_last;
    end else begin
      window_start = window_minimum[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2 <= '0;
    end else if (state != PICTURE_RUN) begin
      stage2 <= '0;
    end else if (step) begin
      stage2 <= stage1;
      if (stage1.word) begin
        stage2.read <= !stage1.part && (stage1.first || window_start != stage2_window);
      end
    end
  end

  logic window_clk;
  logic stage2_clk;

  ilu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step && stage1.valid && stage1.word && !stage1.part),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  ilu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (step && stage1.valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  // the window of the previous word stays for part 1 and for the read decision
  always_ff @(posedge window_clk) begin
    stage2_window <= window_start;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_luma_position   <= luma_position;
    stage2_luma_phase      <= luma_phase;
    stage2_chroma_position <= chroma_position[1];
    stage2_chroma_phase    <= chroma_phase;
  end

  // Stage 3: tap offsets in the window, region columns, macroblock columns

  entry_t                stage3;
  logic [7:0]            stage3_address;
  logic [1:0]            stage3_window_low;
  logic [LANES-1:0][4:0] stage3_luma_offset;
  logic [LANES-1:0][3:0] stage3_luma_phase;
  logic [LANES-1:0]      stage3_luma_inside;
  logic [3:0]            stage3_chroma_offset;
  logic [3:0]            stage3_chroma_phase;
  logic                  stage3_chroma_inside;
  logic                  stage3_advance;
  logic [1:0]            stage3_pops;
  logic [5:0]            stage3_skip;

  logic [LANES-1:0][4:0] luma_offset;
  logic [3:0]            chroma_offset;
  logic [3:0]            word_inside;
  logic [LANES-1:0]      luma_inside;
  logic                  chroma_inside;
  logic [5:0]            window_column;
  logic                  column_advance;
  logic [1:0]            pops;
  logic [5:0]            skip;

  always_comb begin
    logic signed [13:0] offset;
    for (int k = 0; k < LANES; k++) begin
      offset = $signed({stage2_luma_position[k][12], stage2_luma_position[k]}) - 14'sd1
             - $signed({4'd0, stage2_window, 2'b00});
      if (offset < -14'sd3) begin
        luma_offset[k] = 5'h1D;
      end else if (offset > 14'sd11) begin
        luma_offset[k] = 5'd11;
      end else begin
        luma_offset[k] = offset[4:0];
      end
    end
    offset = $signed({stage2_chroma_position[12], stage2_chroma_position})
           - $signed({5'd0, stage2_window, 1'b0});
    if (offset < -14'sd1) begin
      chroma_offset = 4'hF;
    end else if (offset > 14'sd5) begin
      chroma_offset = 4'd5;
    end else begin
      chroma_offset = offset[3:0];
    end
  end

  // scaled region by word index, sample s of word n is column 4n + s
  logic [9:0]  left_word;
  logic [10:0] right_word;
  logic [9:0]  chroma_column;

  assign left_word     = picture.left_offset[11:2];
  assign right_word    = right_edge[12:2];
  assign chroma_column = {stage2.index, stage2.parity};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      word_inside[s] = ({1'b0, stage2.index} > left_word
                        || ({1'b0, stage2.index} == left_word && 2'(s) >= picture.left_offset[1:0]))
                    && ({2'b00, stage2.index} < right_word
                        || ({2'b00, stage2.index} == right_word && 2'(s) < right_edge[1:0]));
    end
    for (int k = 0; k < LANES; k++) begin
      luma_inside[k] = word_inside[(PARTS == 2 && stage2.part) ? k + 2 : k];
    end
    chroma_inside = {1'b0, chroma_column} >= picture.left_offset[11:1]
                 && {2'b00, chroma_column} < right_edge[12:1];
  end

  assign window_column  = stage2_window[7:2];
  assign column_advance = stage2.word && !stage2.part && !stage2.first && stage2.read
                       && stage2_window[1:0] == 2'd0;

  always_comb begin
    pops = 2'd0;
    if (stage2.first) begin
      pops = (row_columns == 6'd1) ? 2'd1 : 2'd2;
    end else if (column_advance && window_column + 6'd1 < row_columns) begin
      pops = 2'd1;
    end
    skip = 6'd0;
    if (stage2.last && window_column + 6'd2 < row_columns) begin
      skip = row_columns - window_column - 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3 <= '0;
    end else if (state != PICTURE_RUN) begin
      stage3 <= '0;
    end else if (step) begin
      stage3 <= stage2;
    end
  end

  // every use of the stage 3 fields is qualified by stage3.valid
  logic stage3_clk;

  ilu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (step && stage2.valid),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_address       <= stage2.word ? stage2_window + 8'd2 : {7'd0, stage2.pre_address};
    stage3_window_low    <= stage2_window[1:0];
    stage3_luma_offset   <= luma_offset;
    stage3_luma_phase    <= stage2_luma_phase;
    stage3_luma_inside   <= luma_inside;
    stage3_chroma_offset <= chroma_offset;
    stage3_chroma_phase  <= stage2_chroma_phase;
    stage3_chroma_inside <= chroma_inside;
    stage3_advance       <= column_advance;
    stage3_pops          <= pops;
    stage3_skip          <= skip;
  end

  // Mode flags: two macroblock columns in registers, four prefetched slots

  logic [3:0][3:0][1:0] slot_flags;
  logic [3:0]       slot_valid;
  logic [2:0]       slot_write;
  logic [2:0]       slot_read;
  logic [1:0]       slot_fill;
  logic [1:0]       slot_fill_row;
  logic [5:0]       skip_count;
  logic [1:0]       available;
  logic [3:0][1:0]  flags_left;
  logic [3:0][1:0]  flags_right;
  logic [1:0]       pop_count;
  logic             skip_pop;

  always_comb begin
    available = 2'd0;
    if (skip_count == 6'd0 && slot_valid[slot_read[1:0]]) begin
      available = slot_valid[slot_read[1:0] + 2'd1] ? 2'd2 : 2'd1;
    end
  end

  assign stall    = stage3.valid && !aborting && stage3_pops > available;
  assign skip_pop = skip_count != 6'd0 && slot_valid[slot_read[1:0]] && !aborting;

  always_comb begin
    pop_count = 2'd0;
    if (step && stage3.valid && !aborting && stage3_pops != 2'd0) begin
      pop_count = stage3_pops;
    end else if (skip_pop) begin
      pop_count = 2'd1;
    end
  end

  logic flags_clk;

  ilu_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (step && stage3.valid && !aborting && (stage3.first || stage3_advance)),
    .test_enable (test_mode),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (stage3.first) begin
      flags_left  <= slot_flags[slot_read[1:0]];
      flags_right <= (stage3_pops == 2'd2) ? slot_flags[slot_read[1:0] + 2'd1] : '0;
    end else begin
      flags_left  <= flags_right;
      flags_right <= (stage3_pops == 2'd1) ? slot_flags[slot_read[1:0]] : '0;
    end
  end

  // fetcher: one macroblock column of four macroblock rows per slot
  logic       fetch_active;
  logic [6:0] fetch_base;
  logic [6:0] fetch_need;
  logic [6:0] fetch_release;
  logic       fetch_release_pending;
  logic [5:0] fetch_column;
  logic       fetch_requesting;
  logic [1:0] fetch_row;
  logic [2:0] outstanding;
  logic [1:0] final_ticks;
  logic       fetch_begin;

  assign fetch_take_row = state == PICTURE_RUN && !aborting && !fetch_active && queue_valid
                       && (!queue_kind_start || kind_ready);
  assign fetch_begin    = fetch_active && !fetch_release_pending && !fetch_requesting && !aborting
                       && slot_write - slot_read < 3'd4 && map_rows_written >= fetch_need;

  // Kind pass
  // The point rows of the next macroblock row are read in every map column
  // once the decisions have taken the current one's kinds, in cycles that the
  // slot reads leave free. The walker has then moved on to the next macroblock
  // row, whose map rows the releases up to its first output row keep. The
  // fetcher takes that output row only after the pass, so the row's slot
  // responses follow the pass's and its kinds are complete when its first
  // word is decided.
  assign kind_request  = kind_pending && !aborting && !fetch_requesting && map_rows_written >= kind_need;
  assign kind_response = map_read_valid && kind_issued[2];

  // step through the map columns, upper point row first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kind_pending <= 1'b0;
      kind_ready   <= 1'b0;
      kind_column  <= '0;
      kind_second  <= 1'b0;
      kind_issued  <= '0;
    end else if (state != PICTURE_RUN) begin
      kind_pending <= state == PICTURE_SETUP && setup_done;
      kind_ready   <= 1'b0;
      kind_column  <= '0;
      kind_second  <= 1'b0;
      kind_issued  <= '0;
    end else begin
      kind_issued <= {kind_issued[1:0], kind_request};
      if (kind_take) begin
        kind_pending <= 1'b1;
      end else if (kind_request && kind_second && kind_column == row_columns - 6'd1) begin
        kind_pending <= 1'b0;
      end
      if (kind_request && kind_second && kind_column == row_columns - 6'd1) begin
        kind_ready <= 1'b1;
      end else if (fetch_take_row && queue_kind_start) begin
        kind_ready <= 1'b0;
      end
      if (kind_request) begin
        kind_second <= !kind_second;
        if (kind_second) begin
          kind_column <= (kind_column == row_columns - 6'd1) ? 6'd0 : kind_column + 6'd1;
        end
      end
    end
  end

  // rows of the pass, taken when it is armed
  always_ff @(posedge clk) begin
    if ((state == PICTURE_SETUP && setup_done) || kind_take) begin
      kind_first_slot <= kind_first_row[1:0];
      kind_last_slot  <= kind_last_row[1:0];
      kind_need       <= {1'b0, kind_last_row} + 7'd1;
    end
  end

  // pair the two responses of each column
  always_ff @(posedge clk) begin
    if (state != PICTURE_RUN) begin
      kind_fill_column <= '0;
      kind_fill_second <= 1'b0;
    end else if (kind_response) begin
      kind_fill_second <= !kind_fill_second;
      if (kind_fill_second) begin
        kind_fill_column <= (kind_fill_column == row_columns - 6'd1) ? 6'd0 : kind_fill_column + 6'd1;
      end else begin
        kind_first_flag <= map_read_data[0];
      end
    end
  end

  assign kind_write        = kind_response && kind_fill_second;
  assign kind_write_column = kind_fill_column;
  assign kind_write_flag   = kind_first_flag && map_read_data[0];

  if (PARTS == 2) begin : g_fetcher_two
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_active          <= 1'b0;
        fetch_release_pending <= 1'b0;
        fetch_requesting      <= 1'b0;
        map_read_enable       <= 1'b0;
        map_release_row       <= '0;
        outstanding           <= '0;
        slot_write            <= '0;
        slot_read             <= '0;
        slot_fill             <= '0;
        slot_fill_row         <= '0;
        slot_valid            <= '0;
        skip_count            <= '0;
      end else if (state != PICTURE_RUN) begin
        fetch_active          <= 1'b0;
        fetch_release_pending <= 1'b0;
        fetch_requesting      <= 1'b0;
        map_read_enable       <= 1'b0;
        if (picture_start) begin
          map_release_row <= '0;
        end
        outstanding           <= '0;
        slot_write            <= '0;
        slot_read             <= '0;
        slot_fill             <= '0;
        slot_fill_row         <= '0;
        slot_valid            <= '0;
        skip_count            <= '0;
      end else begin
        map_read_enable <= 1'b0;

        // next row of the fetcher
        if (fetch_take_row) begin
          fetch_active          <= 1'b1;
          fetch_base            <= queue_base;
          fetch_need            <= next_map_need;
          fetch_release         <= queue_release;
          fetch_release_pending <= 1'b1;
          fetch_column          <= '0;
        end

        // release map rows once the reads of earlier rows have returned
        if (fetch_release_pending && outstanding == 3'd0 && !fetch_take_row) begin
          map_release_row       <= fetch_release;
          fetch_release_pending <= 1'b0;
        end
        if (advance && final_ticks == 2'd2) begin
          map_release_row <= macroblock_rows;
        end

        if (fetch_begin) begin
          fetch_requesting <= 1'b1;
          fetch_row        <= 2'd0;
          slot_write       <= slot_write + 3'd1;
        end

        if (kind_request) begin
          map_read_enable  <= 1'b1;
          map_read_address <= {kind_second ? kind_last_slot : kind_first_slot, kind_column};
        end

        if (fetch_requesting) begin
          map_read_enable  <= 1'b1;
          map_read_address <= {fetch_base[1:0] + fetch_row, fetch_column};
          fetch_row        <= fetch_row + 2'd1;
          if (fetch_row == 2'd3) begin
            fetch_requesting <= 1'b0;
            fetch_column     <= fetch_column + 6'd1;
            if (fetch_column == row_columns - 6'd1) begin
              fetch_active <= 1'b0;
            end
          end
        end

        outstanding <= outstanding + 3'(fetch_requesting || kind_request) - 3'(map_read_valid);

        // responses arrive in request order
        if (map_read_valid && !kind_response) begin
          slot_fill_row <= slot_fill_row + 2'd1;
          if (slot_fill_row == 2'd3) begin
            slot_fill <= slot_fill + 2'd1;
          end
        end

        for (int s = 0; s < 4; s++) begin
          if (map_read_valid && !kind_response && slot_fill_row == 2'd3 && slot_fill == 2'(s)) begin
            slot_valid[s] <= 1'b1;
          end
          if ((pop_count != 2'd0 && slot_read[1:0] == 2'(s))
              || (pop_count == 2'd2 && slot_read[1:0] + 2'd1 == 2'(s))) begin
            slot_valid[s] <= 1'b0;
          end
        end
        slot_read <= slot_read + 3'(pop_count);

        if (skip_pop && !(step && stage3.valid && stage3_pops != 2'd0)) begin
          skip_count <= skip_count - 6'd1;
        end else if (step && stage3.valid && stage3.last && !aborting) begin
          skip_count <= stage3_skip;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_read_valid && !kind_response) begin
      slot_flags[slot_fill][slot_fill_row] <= map_read_data[1:0];
    end
  end

  // Stage 4: tap columns and their macroblock sides

  entry_t                     stage4;
  logic [7:0]                 stage4_address;
  logic [LANES-1:0][3:0][3:0] stage4_luma_column;
  logic [LANES-1:0][3:0]      stage4_luma_side;
  logic [LANES-1:0][3:0][1:0] stage4_luma_block;
  logic [LANES-1:0][3:0]      stage4_luma_phase;
  logic [LANES-1:0]           stage4_luma_inside;
  logic [1:0][2:0]            stage4_chroma_column;
  logic [1:0]                 stage4_chroma_side;
  logic [1:0]                 stage4_chroma_block;
  logic [3:0]                 stage4_chroma_phase;
  logic                       stage4_chroma_inside;
  logic                       stage4_intra_bl;
  row_record_t                decision_row;
  row_record_t                taking_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4 <= '0;
    end else if (state != PICTURE_RUN) begin
      stage4 <= '0;
    end else if (step) begin
      stage4 <= stage3;
    end
  end

  logic stage4_clk;
  logic decision_clk;

  assign take_next_row = step && stage3.valid && stage3.first;

  ilu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (step && stage3.valid),
    .test_enable (test_mode),
    .gated_clk   (stage4_clk)
  );

  ilu_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (take_next_row),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge stage4_clk) begin
    logic signed [5:0] tap;
    logic [4:0]        position;
    logic [3:0]        chroma_position_in;
    stage4_address <= stage3_address;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 4; j++) begin
        tap = $signed({stage3_luma_offset[k][4], stage3_luma_offset[k]}) + 6'(j);
        if (tap < 0) begin
          tap = 6'd0;
        end else if (tap > 6'sd11) begin
          tap = 6'd11;
        end
        position = {1'b0, tap[3:0]} + {1'b0, stage3_window_low, 2'b00};
        stage4_luma_column[k][j] <= tap[3:0];
        stage4_luma_side[k][j]   <= position[4];
        stage4_luma_block[k][j]  <= position[3:2];
      end
    end
    stage4_luma_phase  <= stage3_luma_phase;
    stage4_luma_inside <= stage3_luma_inside;
    for (int j = 0; j < 2; j++) begin
      tap = 6'($signed(stage3_chroma_offset)) + 6'(j);
      if (tap < 0) begin
        tap = 6'd0;
      end else if (tap > 6'sd5) begin
        tap = 6'd5;
      end
      chroma_position_in      = {1'b0, tap[2:0]} + {1'b0, stage3_window_low, 1'b0};
      stage4_chroma_column[j] <= tap[2:0];
      stage4_chroma_side[j]   <= chroma_position_in[3];
      stage4_chroma_block[j]  <= chroma_position_in[2];
    end
    stage4_chroma_phase  <= stage3_chroma_phase;
    stage4_chroma_inside <= stage3_chroma_inside;
    stage4_intra_bl      <= kind_intra_bl;
  end

  // walk the point columns with the words entering the decisions
  assign kind_take         = take_next_row && taking_row.macroblock_start;
  assign kind_from_capture = stage3.first && taking_row.macroblock_start;
  assign kind_rewind       = step && stage3.valid && stage3.last;
  assign kind_next_column  = step && stage3.valid && stage3.word && stage3.index[1:0] == 2'd3
                          && (PARTS == 1 || stage3.part);

  ilu_macroblock_kind u_kind (
    .clk            (clk),
    .run            (state == PICTURE_RUN),
    .load_column    (store_value && setup_step == STEP_POINT_COLUMN),
    .load_column_span (store_value && setup_step == STEP_COLUMN_SPAN),
    .load_row       (store_value && setup_step == STEP_POINT_ROW),
    .load_row_span  (store_value && setup_step == STEP_ROW_SPAN),
    .start_value    (mac_value),
    .scale_x        (scale_x),
    .scale_y        (scale_kind),
    .base_width     (base_width),
    .luma_rows      (luma_rows),
    .next_row       (kind_next_row),
    .first_row      (kind_first_row),
    .last_row       (kind_last_row),
    .write          (kind_write),
    .write_column   (kind_write_column),
    .write_flag     (kind_write_flag),
    .take           (kind_take),
    .next_column    (kind_next_column),
    .rewind         (kind_rewind),
    .from_capture   (kind_from_capture),
    .intra_bl       (kind_intra_bl)
  );

  if (PARTS == 2) begin : g_decision_two
    assign taking_row = next_row;

    always_ff @(posedge decision_clk) begin
      decision_row <= next_row;
    end
  end

  // Stage 5: tap decisions into the issue registers

  logic [1:0]      luma_reference_transform;
  logic [1:0]      luma_lower_transform;
  logic [1:0][3:0] luma_rows_in_macroblock;
  logic [1:0][3:0] luma_rows_in_block;
  logic [1:0][3:0] luma_tap_intra;
  logic [1:0][1:0] chroma_rows_in_macroblock;
  logic [1:0][1:0] chroma_rows_in_block;
  logic [1:0][1:0] chroma_tap_intra;

  // per macroblock column side, shared by every lane
  always_comb begin
    logic [3:0][1:0] flags;
    logic [1:0]      slot;
    logic [1:0]      reference_slot;
    logic [1:0]      reference_block;
    for (int c = 0; c < 2; c++) begin
      flags = (c == 1) ? flags_right : flags_left;

      // luma rows
      reference_block = decision_row.luma_frame_block[1];
      reference_slot  = {decision_row.luma_pair[1], decision_row.luma_frame_row[1]};
      luma_reference_transform[c] = flags[reference_slot][1];
      luma_lower_transform[c]     = 1'b0;
      for (int i = 0; i < 4; i++) begin
        slot = {decision_row.luma_pair[i], decision_row.luma_frame_row[i]};
        luma_tap_intra[c][i] = flags[slot][0];
        if (i == 2) begin
          luma_lower_transform[c] = flags[slot][1];
        end
        luma_rows_in_macroblock[c][i] = slot == reference_slot;
        luma_rows_in_block[c][i] = luma_rows_in_macroblock[c][i]
                                && (luma_reference_transform[c] ? decision_row.luma_frame_block[i][1] == reference_block[1]
                                                                : decision_row.luma_frame_block[i] == reference_block);
      end

      // chroma rows, transform blocks are always 4x4
      reference_slot = {decision_row.chroma_pair[0], decision_row.chroma_frame_row[0]};
      for (int i = 0; i < 2; i++) begin
        slot = {decision_row.chroma_pair[i], decision_row.chroma_frame_row[i]};
        chroma_tap_intra[c][i] = flags[slot][0];
        chroma_rows_in_macroblock[c][i] = slot == reference_slot;
        chroma_rows_in_block[c][i] = chroma_rows_in_macroblock[c][i]
                                  && decision_row.chroma_frame_block[i] == decision_row.chroma_frame_block[0];
      end
    end
  end

  luma_taps_t   luma_decision [LANES];
  chroma_taps_t chroma_decision;

  for (genvar k = 0; k < LANES; k++) begin : g_luma_decision
    ilu_luma_decision u_decision (
      .column                 (stage4_luma_column[k]),
      .column_side            (stage4_luma_side[k]),
      .column_block           (stage4_luma_block[k]),
      .phase_x                (stage4_luma_phase[k]),
      .phase_y                (decision_row.luma_phase_y),
      .in_region              (stage4_luma_inside[k] && decision_row.luma_in_rows),
      .aborting               (aborting),
      .constrained_intra      (picture.constrained_intra),
      .intra_bl               (stage4_intra_bl),
      .reference_transform8x8 (luma_reference_transform),
      .lower_transform8x8     (luma_lower_transform),
      .rows_in_macroblock     (luma_rows_in_macroblock),
      .rows_in_block          (luma_rows_in_block),
      .tap_intra              (luma_tap_intra),
      .taps                   (luma_decision[k])
    );
  end

  ilu_chroma_decision u_chroma_decision (
    .column             (stage4_chroma_column),
    .column_side        (stage4_chroma_side),
    .column_block       (stage4_chroma_block),
    .phase_x            (stage4_chroma_phase),
    .phase_y            (decision_row.chroma_phase_y),
    .in_region          (stage4_chroma_inside && decision_row.chroma_in_rows),
    .aborting           (aborting),
    .constrained_intra  (picture.constrained_intra),
    .intra_bl           (stage4_intra_bl),
    .rows_in_macroblock (chroma_rows_in_macroblock),
    .rows_in_block      (chroma_rows_in_block),
    .tap_intra          (chroma_tap_intra),
    .taps               (chroma_decision)
  );

  // issue registers change only on advance; read_address is the loop cut
  logic issue_now;
  logic walk_issued;

  assign issue_now = step && stage4.valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_read  <= 1'b0;
      issue_word  <= 1'b0;
      walk_issued <= 1'b0;
    end else if (state != PICTURE_RUN) begin
      issue_read  <= 1'b0;
      issue_word  <= 1'b0;
      walk_issued <= 1'b0;
    end else if (advance) begin
      issue_read <= issue_now && stage4.read;
      issue_word <= issue_now && stage4.word;
      if (issue_now && stage4.last && stage4.last_row) begin
        walk_issued <= 1'b1;
      end
    end
  end

  logic address_clk;
  logic issue_clk;

  ilu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_now && stage4.read),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  ilu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_now),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= stage4_address;
  end

  always_ff @(posedge issue_clk) begin
    issue_part               <= stage4.part;
    issue_luma               <= luma_decision;
    issue_chroma             <= chroma_decision;
    issue_row.luma_buffer    <= decision_row.luma_buffer;
    issue_row.luma_phase_y   <= decision_row.luma_phase_y;
    issue_row.chroma_buffer  <= decision_row.chroma_buffer;
    issue_row.chroma_phase_y <= decision_row.chroma_phase_y;
  end

  assign read_enable = state == PICTURE_RUN && !aborting;

  // Row releases, taken words and the end of the picture

  // A row closes when its last word is issued. Its buffers are released to the
  // lowest tap rows of the next output row once the capture registers have taken
  // the last read, without waiting for that row to start, because the writer
  // may need those buffers to complete it.
  logic       row_closing;
  logic [1:0] closing_ticks;
  logic       closing_known;
  logic [9:0] closing_luma;
  logic [9:0] closing_chroma;
  logic       row_closes;
  logic       closing_load;

  assign row_closes   = issue_now && stage4.last && !stage4.last_row;
  if (PARTS == 2) begin : g_closing_two
    assign closing_load = next_valid && (row_closes || (row_closing && !closing_known));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_closing        <= 1'b0;
        closing_ticks      <= '0;
        closing_known      <= 1'b0;
        luma_release_row   <= '0;
        chroma_release_row <= '0;
        final_ticks        <= '0;
      end else if (picture_start) begin
        // the rows below the first output row go as soon as it is known
        row_closing        <= 1'b1;
        closing_ticks      <= 2'd2;
        closing_known      <= 1'b0;
        luma_release_row   <= '0;
        chroma_release_row <= '0;
        final_ticks        <= '0;
      end else if (state == PICTURE_RUN) begin
        if (row_closing && next_valid) begin
          closing_known <= 1'b1;
        end

        if (advance) begin
          if (row_closes) begin
            row_closing   <= 1'b1;
            closing_ticks <= '0;
            closing_known <= next_valid;
          end else if (row_closing && closing_ticks != 2'd2) begin
            closing_ticks <= closing_ticks + 2'd1;
          end
        end

        if (row_closing && closing_known && closing_ticks == 2'd2) begin
          row_closing        <= 1'b0;
          luma_release_row   <= closing_luma;
          chroma_release_row <= closing_chroma;
        end

        // after the last capture every row is free, so the writer can drain the stream
        if (advance) begin
          if (walk_issued && final_ticks != 2'd3) begin
            final_ticks <= final_ticks + 2'd1;
          end
          if (final_ticks == 2'd2) begin
            luma_release_row   <= luma_rows;
            chroma_release_row <= chroma_rows;
          end
        end
      end
    end
  end

  // Latch the next row's lowest rows when the row closes, or when the row engine
  // writes them later, because the record moves on before the release is due.
  logic closing_clk;

  ilu_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (closing_load),
    .test_enable (test_mode),
    .gated_clk   (closing_clk)
  );

  if (PARTS == 2) begin : g_closing_rows_two
    always_ff @(posedge closing_clk) begin
      closing_luma   <= next_luma_first;
      closing_chroma <= next_chroma_first;
    end
  end

  logic [9:0]  taken_word;
  logic [10:0] taken_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_word <= '0;
      taken_row  <= '0;
    end else if (picture_start) begin
      taken_word <= '0;
      taken_row  <= '0;
    end else if (out_taken) begin
      if (taken_word == row_words - 10'd1) begin
        taken_word <= '0;
        taken_row  <= taken_row + 11'd1;
      end else begin
        taken_word <= taken_word + 10'd1;
      end
    end
  end

  assign picture_end = state == PICTURE_RUN && walk_issued && final_ticks == 2'd3
                    && taken_row == output_rows && writer_done && map_done;

  // Four-lane row scheduling

  // A four-lane row issues in fewer cycles than the row engine and the map fetch
  // need once the decisions have taken its record. The head therefore takes the
  // record when it starts the row, and the engine prepares the next row while
  // this one issues. The two-lane blocks stay in place and unchanged, so that the
  // two-lane netlist does not change, and their replacements are collected here.
  // Note that fetch_begin and the release state of the two-lane fetcher
  // (fetch_release_pending, fetch_release, outstanding) are unused here.
  if (PARTS == 1) begin : g_started
    row_record_t started_row;
    logic        started_valid;
    logic [9:0]  started_luma_first;
    logic [9:0]  started_chroma_first;
    logic [9:0]  started_luma_last;
    logic [9:0]  started_chroma_last;
    logic [6:0]  started_map_need;
    logic        row_started;
    logic        started_clk;
    logic        row_waits;
    logic        column_begin;
    logic        following_known;

    assign row_started = step && inject.valid && head_state == HEAD_WAIT;

    // record of the started row
    ilu_clock_gate u_started_gate (
      .clk         (clk),
      .enable      (row_started),
      .test_enable (test_mode),
      .gated_clk   (started_clk)
    );

    always_ff @(posedge started_clk) begin
      started_row          <= next_row;
      started_luma_first   <= next_luma_first;
      started_chroma_first <= next_chroma_first;
      started_luma_last    <= next_luma_last;
      started_chroma_last  <= next_chroma_last;
      started_map_need     <= next_map_need;
    end

    // a row can start in the step in which the decisions take the one before
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        started_valid <= 1'b0;
      end else if (state != PICTURE_RUN) begin
        started_valid <= 1'b0;
      end else if (row_started) begin
        started_valid <= 1'b1;
      end else if (take_next_row) begin
        started_valid <= 1'b0;
      end
    end

    // row sequence
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_phase   <= ROW_IDLE;
        row_count   <= '0;
        next_valid  <= 1'b0;
        queue_valid <= 1'b0;
      end else if (state != PICTURE_RUN) begin
        row_phase   <= ROW_IDLE;
        row_count   <= '0;
        next_valid  <= 1'b0;
        queue_valid <= 1'b0;
      end else begin
        if (row_started) begin
          next_valid <= 1'b0;
        end
        if (fetch_take_row) begin
          queue_valid <= 1'b0;
        end
        case (row_phase)
          ROW_IDLE: begin
            if (row_count != output_rows && !next_valid && (!queue_valid || aborting)) begin
              row_phase <= ROW_LOW;
            end
          end
          ROW_LOW: begin
            row_phase <= ROW_HIGH;
          end
          ROW_HIGH: begin
            row_phase <= ROW_CLAMP;
          end
          ROW_CLAMP: begin
            row_phase <= ROW_TRACK;
          end
          ROW_TRACK: begin
            row_phase <= ROW_WRITE;
          end
          default: begin
            row_phase   <= ROW_IDLE;
            row_count   <= row_count + 11'd1;
            next_valid  <= 1'b1;
            queue_valid <= 1'b1;
          end
        endcase
      end
    end

    // rows ready for the started row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rows_ready <= 1'b0;
      end else begin
        rows_ready <= aborting
                   || (started_valid
                       && luma_rows_written > started_luma_last
                       && chroma_rows_written > started_chroma_last
                       && map_rows_written >= started_map_need);
      end
    end

    // The first read of a row waits in stage 4 until its rows are written, which
    // leaves the writer four more cycles to finish them.
    assign row_waits = !aborting && stage4.valid && stage4.read && !stage4.word && !stage4.pre_address
                    && !rows_ready;
    assign step      = advance && !stall && !row_waits;

    // head entries without the wait for rows_ready
    always_comb begin
      inject             = '0;
      inject.last_row    = head_row == output_rows - 11'd1;
      inject.parity      = head_row[0];
      inject.index       = head_word;
      inject.part        = head_part;
      case (head_state)
        HEAD_WAIT: begin
          inject.valid = next_valid && !next_started;
          inject.read  = 1'b1;
        end
        HEAD_PRELOAD: begin
          inject.valid       = 1'b1;
          inject.read        = 1'b1;
          inject.pre_address = 1'b1;
        end
        HEAD_WORDS: begin
          inject.valid = 1'b1;
          inject.word  = 1'b1;
          inject.first = head_word == 9'd0 && !head_part;
          inject.last  = head_last;
        end
        default: begin
        end
      endcase
      if (!inject.valid) begin
        inject = '0;
      end
    end

    // A four-lane row needs a column of map reads every four cycles, so the
    // fetcher starts the next column in the last request of the one before.
    assign column_begin = fetch_active && !aborting
                       && (!fetch_requesting || (fetch_row == 2'd3 && fetch_column != row_columns - 6'd1))
                       && slot_write - slot_read < 3'd4 && map_rows_written >= fetch_need;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fetch_active          <= 1'b0;
        fetch_requesting      <= 1'b0;
        map_read_enable       <= 1'b0;
        map_release_row       <= '0;
        slot_write            <= '0;
        slot_read             <= '0;
        slot_fill             <= '0;
        slot_fill_row         <= '0;
        slot_valid            <= '0;
        skip_count            <= '0;
      end else if (state != PICTURE_RUN) begin
        fetch_active          <= 1'b0;
        fetch_requesting      <= 1'b0;
        map_read_enable       <= 1'b0;
        if (picture_start) begin
          map_release_row <= '0;
        end
        slot_write            <= '0;
        slot_read             <= '0;
        slot_fill             <= '0;
        slot_fill_row         <= '0;
        slot_valid            <= '0;
        skip_count            <= '0;
      end else begin
        map_read_enable <= 1'b0;

        // Take the next row and release the map rows above it at once. The last
        // read of the row before was requested at least a cycle earlier and
        // reaches the SRAM before any mode word for a released row can.
        if (fetch_take_row) begin
          fetch_active    <= 1'b1;
          fetch_base      <= queue_base;
          fetch_need      <= next_map_need;
          fetch_column    <= '0;
          map_release_row <= queue_release;
        end
        if (advance && final_ticks == 2'd2) begin
          map_release_row <= macroblock_rows;
        end

        if (kind_request) begin
          map_read_enable  <= 1'b1;
          map_read_address <= {kind_second ? kind_last_slot : kind_first_slot, kind_column};
        end

        if (fetch_requesting) begin
          map_read_enable  <= 1'b1;
          map_read_address <= {fetch_base[1:0] + fetch_row, fetch_column};
          fetch_row        <= fetch_row + 2'd1;
          if (fetch_row == 2'd3) begin
            fetch_requesting <= 1'b0;
            fetch_column     <= fetch_column + 6'd1;
            if (fetch_column == row_columns - 6'd1) begin
              fetch_active <= 1'b0;
            end
          end
        end

        // start the next column, also in the last request of this one
        if (column_begin) begin
          fetch_requesting <= 1'b1;
          fetch_row        <= 2'd0;
          slot_write       <= slot_write + 3'd1;
        end

        // responses arrive in request order
        if (map_read_valid && !kind_response) begin
          slot_fill_row <= slot_fill_row + 2'd1;
          if (slot_fill_row == 2'd3) begin
            slot_fill <= slot_fill + 2'd1;
          end
        end

        for (int s = 0; s < 4; s++) begin
          if (map_read_valid && !kind_response && slot_fill_row == 2'd3 && slot_fill == 2'(s)) begin
            slot_valid[s] <= 1'b1;
          end
          if ((pop_count != 2'd0 && slot_read[1:0] == 2'(s))
              || (pop_count == 2'd2 && slot_read[1:0] + 2'd1 == 2'(s))) begin
            slot_valid[s] <= 1'b0;
          end
        end
        slot_read <= slot_read + 3'(pop_count);

        if (skip_pop && !(step && stage3.valid && stage3_pops != 2'd0)) begin
          skip_count <= skip_count - 6'd1;
        end else if (step && stage3.valid && stage3.last && !aborting) begin
          skip_count <= stage3_skip;
        end
      end
    end

    // decisions on the started row
    assign taking_row = started_row;

    always_ff @(posedge decision_clk) begin
      decision_row <= started_row;
    end

    // The row after a closing one can already be started, so its lowest rows
    // come from the started record.
    assign following_known = started_valid || next_valid;
    assign closing_load    = following_known && (row_closes || (row_closing && !closing_known));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_closing        <= 1'b0;
        closing_ticks      <= '0;
        closing_known      <= 1'b0;
        luma_release_row   <= '0;
        chroma_release_row <= '0;
        final_ticks        <= '0;
      end else if (picture_start) begin
        // the rows below the first output row go as soon as it is known
        row_closing        <= 1'b1;
        closing_ticks      <= 2'd2;
        closing_known      <= 1'b0;
        luma_release_row   <= '0;
        chroma_release_row <= '0;
        final_ticks        <= '0;
      end else if (state == PICTURE_RUN) begin
        if (row_closing && following_known) begin
          closing_known <= 1'b1;
        end

        if (advance) begin
          if (row_closes) begin
            row_closing   <= 1'b1;
            closing_ticks <= '0;
            closing_known <= following_known;
          end else if (row_closing && closing_ticks != 2'd2) begin
            closing_ticks <= closing_ticks + 2'd1;
          end
        end

        if (row_closing && closing_known && closing_ticks == 2'd2) begin
          row_closing        <= 1'b0;
          luma_release_row   <= closing_luma;
          chroma_release_row <= closing_chroma;
        end

        // after the last capture every row is free, so the writer can drain the stream
        if (advance) begin
          if (walk_issued && final_ticks != 2'd3) begin
            final_ticks <= final_ticks + 2'd1;
          end
          if (final_ticks == 2'd2) begin
            luma_release_row   <= luma_rows;
            chroma_release_row <= chroma_rows;
          end
        end
      end
    end

    always_ff @(posedge closing_clk) begin
      closing_luma   <= started_valid ? started_luma_first : next_luma_first;
      closing_chroma <= started_valid ? started_chroma_first : next_chroma_first;
    end
  end

  // Functions

  // These are declared after their use, because the number of items ahead of
  // the stage 3 and 4 blocks names their local variables and so changes the
  // two-lane netlist.
  function automatic logic [9:0] clamp_row(input logic signed [13:0] value, input logic [9:0] rows);
    if (value < 0) begin
      return 10'd0;
    end else if (value >= $signed({4'd0, rows})) begin
      return rows - 10'd1;
    end else begin
      return value[9:0];
    end
  endfunction

  function automatic logic [40:0] addend_value(input addend_t addend, input logic [40:0] step_value,
                                               input logic [40:0] rewind, input logic [40:0] rewind_even);
    case (addend)
      ADD_STEP:        return step_value;
      ADD_REWIND:      return rewind;
      ADD_REWIND_EVEN: return rewind_even;
      default:         return 41'd0;
    endcase
  endfunction

endmodule
