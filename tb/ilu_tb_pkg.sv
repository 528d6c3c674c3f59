// Riverain-ILU testbench model

`timescale 1ns/1ps

package ilu_tb_pkg;

  // model coverage points
  typedef enum int {
    COVER_TEXTURE,
    COVER_RESIDUAL,
    COVER_OUTSIDE,
    COVER_CI_SUBSTITUTE,
    COVER_CI_DIAGONAL_UP_LEFT,
    COVER_CI_DIAGONAL_UP_RIGHT,
    COVER_CI_DIAGONAL_DOWN_LEFT,
    COVER_CI_DIAGONAL_DOWN_RIGHT,
    COVER_RESIDUAL_EDGE_4X4,
    COVER_RESIDUAL_EDGE_8X8,
    COVER_CHROMA_EDGE_IN_8X8,
    COVER_FIELD_FLAG,
    COVER_EDGE_CLAMP,
    COVER_RESIDUAL_INTRA_ZERO,
    COVER_RESIDUAL_ROW_STEP,
    COVER_RESIDUAL_COLUMN_STEP,
    COVER_RESIDUAL_FAR_SIDE,
    COVER_MIXED_MACROBLOCK,
    COVER_TEXTURE_INTER_REFERENCE,
    COVER_RESIDUAL_INTRA_REFERENCE,
    COVER_COUNT
  } cover_t;

  localparam int TEXTURE_TABLE [16][4] = '{
    '{ 0, 32,  0,  0},
    '{-1, 32,  2, -1},
    '{-2, 31,  4, -1},
    '{-3, 30,  6, -1},
    '{-3, 28,  8, -1},
    '{-4, 26, 11, -1},
    '{-4, 24, 14, -2},
    '{-3, 22, 16, -3},
    '{-3, 19, 19, -3},
    '{-3, 16, 22, -3},
    '{-2, 14, 24, -4},
    '{-1, 11, 26, -4},
    '{-1,  8, 28, -3},
    '{-1,  6, 30, -3},
    '{-1,  4, 31, -2},
    '{-1,  2, 32, -1}
  };

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_CAPABILITY  = 8'h08;
  localparam logic [7:0] ADDR_CONFIG      = 8'h0C;
  localparam logic [7:0] ADDR_BASE_SIZE   = 8'h10;
  localparam logic [7:0] ADDR_SCALED_SIZE = 8'h14;
  localparam logic [7:0] ADDR_OUT_SIZE    = 8'h18;
  localparam logic [7:0] ADDR_OFFSET      = 8'h1C;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0220;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0F7F;
  localparam logic [31:0] BASE_MASK    = 32'h03FF_03FF;
  localparam logic [31:0] SIZE_MASK    = 32'h0FFF_0FFF;

  // per-component resampling parameters
  typedef struct {
    longint row_length;
    longint rows;
    longint offset_x;
    longint top;
    longint scaled_width;
    longint height;
    longint scale_x;
    longint scale_y;
    longint add_x;
    longint add_y;
    longint delta_x;
    longint delta_y;
    int     shift_x;
    int     shift_y;
    longint point_scale_y;
    int     point_shift_y;
  } component_t;

  function automatic int clip(longint value, longint low, longint high);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
  endfunction

  // smallest k with 2**k >= value
  function automatic int log2up(longint value);
    int k;
    k = 0;
    while ((64'sd1 <<< k) < value) k++;
    return k;
  endfunction

  // Positions in 1/16 sample. The products reach 2**42 at the finest shift.
  function automatic longint x_ref16_of(component_t c, longint x);
    return (((x - c.offset_x) * c.scale_x + c.add_x) >>> (c.shift_x - 4)) - c.delta_x;
  endfunction

  function automatic longint y_ref16_of(component_t c, longint y);
    return (((y - c.top) * c.scale_y + c.add_y) >>> (c.shift_y - 4)) - c.delta_y;
  endfunction

  class picture;
    string name;

    // configuration
    int  base_width;
    int  base_height;
    int  scaled_width;
    int  scaled_height;
    int  out_width;
    int  out_height;
    int  left_offset;
    int  top_offset;
    bit  constrained_intra;
    bit  field;
    bit  bottom;
    bit  level_above_3;
    bit  ref_interlaced;
    int  chroma_phase_x_plus1;
    int  chroma_phase_y_plus1;
    int  ref_chroma_phase_x_plus1;
    int  ref_chroma_phase_y_plus1;

    // stored base picture
    int  luma_rows;
    int  chroma_rows;
    int  mb_columns;
    int  mb_rows;
    logic [8:0]  luma[];
    logic [8:0]  cb[];
    logic [8:0]  cr[];
    logic [15:0] modes[];

    // streams and expected output
    int  out_rows;
    int  words_per_row;
    logic [35:0] base_words[];
    logic [15:0] mode_words[];
    logic [53:0] expected[];
    logic [53:0] received[];
    int  reached[COVER_COUNT];
    component_t component[2];

    // I_BL flags of the enhancement macroblocks
    int  enhancement_columns;
    bit  intra_base[];

    // run record
    bit     aborted;
    longint abort_edge;
    longint first_out_edge;
    longint last_out_edge;
    longint start_edge;
    int     zero_words;
    int     timed_rows;
    longint row_taken_edge[];
    bit     row_stalled[];
    int     base_row_free[];
    longint base_row_edge[];
    longint mode_row_edge[];

    function new(string name_in, int width, int height, int scaled_w, int scaled_h,
                 int out_w, int out_h);
      name = name_in;
      base_width = width;
      base_height = height;
      scaled_width = scaled_w;
      scaled_height = scaled_h;
      out_width = out_w;
      out_height = out_h;
      left_offset = 0;
      top_offset = 0;
      constrained_intra = 0;
      field = 0;
      bottom = 0;
      level_above_3 = 0;
      chroma_phase_x_plus1 = 0;
      chroma_phase_y_plus1 = 1;
      ref_chroma_phase_x_plus1 = 0;
      ref_chroma_phase_y_plus1 = 1;
      aborted = 0;
      abort_edge = 0;
      first_out_edge = -1;
      last_out_edge = -1;
      start_edge = 0;
      zero_words = 0;
      timed_rows = 0;
      out_rows = 0;
      words_per_row = 0;
      foreach (reached[i]) reached[i] = 0;
      size_arrays();
    endfunction

    // Resize the stored picture after a change of size or of FIELD. A start
    // is taken only with REF_INTERLACED equal to FIELD, so it follows here.
    function void size_arrays();
      ref_interlaced = field;
      luma_rows = field ? base_height / 2 : base_height;
      chroma_rows = luma_rows / 2;
      mb_columns = base_width / 16;
      mb_rows = luma_rows / 16;
      luma = new[luma_rows * base_width];
      cb = new[chroma_rows * base_width / 2];
      cr = new[chroma_rows * base_width / 2];
      modes = new[mb_rows * mb_columns];
      foreach (luma[i]) luma[i] = 0;
      foreach (cb[i]) cb[i] = 0;
      foreach (cr[i]) cr[i] = 0;
      foreach (modes[i]) modes[i] = 0;
    endfunction

    // register images
    function logic [31:0] config_word();
      return 32'(constrained_intra) | (32'(field) << 1) | (32'(bottom) << 2) | (32'(level_above_3) << 3)
           | (32'(chroma_phase_x_plus1 & 1) << 4) | (32'(chroma_phase_y_plus1 & 3) << 5)
           | (32'(ref_chroma_phase_x_plus1 & 1) << 8) | (32'(ref_chroma_phase_y_plus1 & 3) << 9)
           | (32'(ref_interlaced) << 11);
    endfunction

    function logic [31:0] base_size_word();
      return 32'(base_width & 'h3FF) | (32'(base_height & 'h3FF) << 16);
    endfunction

    function logic [31:0] scaled_size_word();
      return 32'(scaled_width & 'hFFF) | (32'(scaled_height & 'hFFF) << 16);
    endfunction

    function logic [31:0] out_size_word();
      return 32'(out_width & 'hFFF) | (32'(out_height & 'hFFF) << 16);
    endfunction

    function logic [31:0] offset_word();
      return 32'(left_offset & 'hFFF) | (32'(top_offset & 'hFFF) << 16);
    endfunction

    function bit config_ok();
      return base_width % 16 == 0 && base_width >= 16 && base_width <= 960
          && base_height % 32 == 0 && base_height >= 32 && base_height <= 1008
          && out_width % 16 == 0 && out_width >= 16 && out_width <= 1920
          && out_height % 32 == 0 && out_height >= 32 && out_height <= 2016
          && 2 * scaled_width >= 3 * base_width && scaled_width <= 2 * base_width
          && 2 * scaled_height >= 3 * base_height && scaled_height <= 2 * base_height
          && scaled_width % 2 == 0 && left_offset % 2 == 0
          && scaled_height % 4 == 0 && top_offset % 4 == 0
          && chroma_phase_y_plus1 <= 2 && ref_chroma_phase_y_plus1 <= 2
          && ref_interlaced == field;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%s base %0dx%0d scaled %0dx%0d out %0dx%0d offset %0d,%0d", name, base_width, base_height,
                       scaled_width, scaled_height, out_width, out_height, left_offset, top_offset);
      if (field) text = {text, bottom ? " bottom field" : " top field"};
      if (constrained_intra) text = {text, " constrained"};
      if (level_above_3) text = {text, " level>3"};
      if (ref_interlaced != field) text = {text, ref_interlaced ? " over interlaced base" : " over progressive base"};
      return {text, $sformatf(" phase %0d%0d/%0d%0d", chroma_phase_x_plus1, chroma_phase_y_plus1,
                              ref_chroma_phase_x_plus1, ref_chroma_phase_y_plus1)};
    endfunction

    function logic [15:0] mode(int mb_row, int mb_column);
      return modes[mb_row * mb_columns + mb_column];
    endfunction

    function void set_mode(int mb_row, int mb_column, logic [15:0] value);
      modes[mb_row * mb_columns + mb_column] = value;
    endfunction

    // Fill modes at random with the given percentages.
    function void random_modes(int intra_percent, int transform8_percent, int field_percent);
      foreach (modes[i]) begin
        logic [15:0] word;
        word = 16'($urandom()) & 16'hFFF8;
        word[0] = $urandom_range(99) < intra_percent;
        word[1] = $urandom_range(99) < transform8_percent;
        word[2] = $urandom_range(99) < field_percent;
        modes[i] = word;
      end
    endfunction

    // Find the macroblock that holds a stored sample. The field flags of
    // the mode words are stored and not used.
    function void locate(int row, int column, int unit, output int mb_row, output int mb_column,
                         output int ry, output int rx);
      mb_column = column / unit;
      rx = column % unit;
      mb_row = row / unit;
      ry = row % unit;
    endfunction

    // Fill the samples by the intra flag of each macroblock.
    function void random_samples();
      int style[];
      int mb_row, mb_column, ry, rx;
      style = new[modes.size()];
      foreach (style[i]) style[i] = $urandom_range(3);
      for (int r = 0; r < luma_rows; r++)
        for (int c = 0; c < base_width; c++) begin
          locate(r, c, 16, mb_row, mb_column, ry, rx);
          luma[r * base_width + c] = random_sample(modes[mb_row * mb_columns + mb_column][0],
                                                   style[mb_row * mb_columns + mb_column], r, c);
        end
      for (int r = 0; r < chroma_rows; r++)
        for (int c = 0; c < base_width / 2; c++) begin
          locate(r, c, 8, mb_row, mb_column, ry, rx);
          cb[r * base_width / 2 + c] = random_sample(modes[mb_row * mb_columns + mb_column][0],
                                                     style[mb_row * mb_columns + mb_column], r, c);
          cr[r * base_width / 2 + c] = random_sample(modes[mb_row * mb_columns + mb_column][0],
                                                     style[mb_row * mb_columns + mb_column], r, c + 1);
        end
    endfunction

    // Draw one sample: full range, a smooth ramp, extremes or small values.
    function logic [8:0] random_sample(bit intra, int sample_style, int row, int column);
      int value;
      case (sample_style)
        0: value = intra ? $urandom_range(255) : int'($urandom_range(511)) - 256;
        1: value = intra ? (row * 7 + column * 5 + $urandom_range(6)) % 256
                         : ((row * 3 + column * 11) % 64) - 32 + $urandom_range(4);
        2: value = intra ? (($urandom_range(1) != 0) ? 255 : 0)
                         : (($urandom_range(1) != 0) ? 255 : -256);
        default: value = intra ? 120 + $urandom_range(16) : int'($urandom_range(15)) - 8;
      endcase
      return 9'(value);
    endfunction

    // Derive the per-component scales and offsets.
    function component_t component_of(bit chroma);
      component_t c;
      longint ref_w, ref_h, s_w, s_h, offset_y;
      longint phase_x, phase_y, ref_phase_x, ref_phase_y;
      ref_w = chroma ? base_width / 2 : base_width;
      ref_h = chroma ? base_height / 2 : base_height;
      s_w = chroma ? scaled_width / 2 : scaled_width;
      s_h = chroma ? scaled_height / 2 : scaled_height;
      c.offset_x = chroma ? left_offset / 2 : left_offset;
      offset_y = chroma ? top_offset / 2 : top_offset;
      phase_x = chroma ? chroma_phase_x_plus1 - 1 : 0;
      phase_y = chroma ? chroma_phase_y_plus1 - 1 : 0;
      ref_phase_x = chroma ? ref_chroma_phase_x_plus1 - 1 : 0;
      ref_phase_y = chroma ? ref_chroma_phase_y_plus1 - 1 : 0;
      c.row_length = ref_w;
      c.scaled_width = s_w;
      c.shift_x = level_above_3 ? 31 - log2up(ref_w) : 16;
      c.shift_y = level_above_3 ? 31 - log2up(ref_h) : 16;
      c.scale_x = ((ref_w <<< c.shift_x) + (s_w >> 1)) / s_w;
      c.scale_y = ((ref_h <<< c.shift_y) + (s_h >> 1)) / s_h;
      c.add_x = (((ref_w * (2 + phase_x)) <<< (c.shift_x - 2)) + (s_w >> 1)) / s_w + (64'sd1 <<< (c.shift_x - 5));
      c.delta_x = 4 * (2 + ref_phase_x);
      if (!field) begin
        c.add_y = (((ref_h * (2 + phase_y)) <<< (c.shift_y - 2)) + (s_h >> 1)) / s_h + (64'sd1 <<< (c.shift_y - 5));
        c.delta_y = 4 * (2 + ref_phase_y);
        c.rows = ref_h;
        c.top = offset_y;
        c.height = s_h;
      end else begin
        phase_y = phase_y + 4 * bottom;
        ref_phase_y = ref_phase_y + 4 * bottom;
        c.add_y = (((ref_h * (2 + phase_y)) <<< (c.shift_y - 3)) + (s_h >> 1)) / s_h + (64'sd1 <<< (c.shift_y - 5));
        c.delta_y = 2 * (2 + ref_phase_y);
        c.rows = ref_h / 2;
        c.top = offset_y / 2;
        c.height = s_h / 2;
      end

      // Map the macroblock points with the heights as coded. Only a field
      // above level 3 differs from the frame's shift and scale.
      c.point_shift_y = level_above_3 ? 31 - log2up(c.rows) : 16;
      c.point_scale_y = ((c.rows <<< c.point_shift_y) + (c.height >> 1)) / c.height;
      return c;
    endfunction

    // Return the lowest tap row of a component at output row y. Rows outside
    // the scaled region still step the positions, so the formula applies to
    // every output row.
    function int lowest_tap_row(bit chroma, int y);
      component_t c;
      longint row, y_ref;
      c = component[chroma];
      row = chroma ? y / 2 : y;
      y_ref = y_ref16_of(c, row) >>> 4;
      return clip(chroma ? y_ref : y_ref - 1, 0, c.rows - 1);
    endfunction

    function int highest_tap_row(bit chroma, int y);
      component_t c;
      longint row, y_ref;
      c = component[chroma];
      row = chroma ? y / 2 : y;
      y_ref = y_ref16_of(c, row) >>> 4;
      return clip(chroma ? y_ref + 1 : y_ref + 2, 0, c.rows - 1);
    endfunction

    // Return the clk edge at which the last base and mode word that output
    // row y reads was taken, or -1 if one has not been taken yet. A frame
    // picture waits for both macroblock rows of a pair, which can only leave
    // rows out of the period check.
    function longint inputs_taken_edge(int y);
      int luma_row, chroma_row, mode_row;
      longint last;
      luma_row = highest_tap_row(0, y);
      chroma_row = highest_tap_row(1, y);
      if (field) mode_row = (luma_row / 16 > chroma_row / 8) ? luma_row / 16 : chroma_row / 8;
      else mode_row = 2 * ((luma_row / 32 > chroma_row / 16) ? luma_row / 32 : chroma_row / 16) + 1;
      last = base_row_edge[3 * (luma_row / 2) + 1 + luma_row % 2];
      if (base_row_edge[3 * chroma_row] < 0 || mode_row_edge[mode_row] < 0 || last < 0) return -1;
      if (base_row_edge[3 * chroma_row] > last) last = base_row_edge[3 * chroma_row];
      if (mode_row_edge[mode_row] > last) last = mode_row_edge[mode_row];
      return last;
    endfunction

    // For each base row of the stream, find the output row whose start shows
    // that the row's buffer is free: the first one that no longer reads the
    // row held there before. -1 marks a buffer free from the start.
    function void find_buffer_rows();
      base_row_free = new[chroma_rows * 3];
      foreach (base_row_free[s]) begin
        bit chroma;
        int previous;
        chroma = s % 3 == 0;
        previous = chroma ? s / 3 - 3 : 2 * (s / 3) + s % 3 - 1 - 5;
        base_row_free[s] = -1;
        if (previous >= 0) begin
          base_row_free[s] = out_rows;
          for (int y = 0; y < out_rows; y++)
            if (lowest_tap_row(chroma, y) > previous) begin
              base_row_free[s] = y;
              break;
            end
        end
      end
    endfunction

    function int stored(int plane, int row, int column);
      logic [8:0] raw;
      if (plane == 0) raw = luma[row * base_width + column];
      else if (plane == 1) raw = cb[row * base_width / 2 + column];
      else raw = cr[row * base_width / 2 + column];
      return int'(raw);
    endfunction

    function int coefficient(bit chroma, bit texture, int phase, int index);
      if (chroma) return index == 0 ? 32 - 2 * phase : 2 * phase;
      if (texture) return TEXTURE_TABLE[phase][index];
      case (index)
        1: return 32 - 2 * phase;
        2: return 2 * phase;
        default: return 0;
      endcase
    endfunction

    // Compute one output sample of a plane (0 luma, 1 Cb, 2 Cr).
    function logic [8:0] sample(int plane, longint x, longint y);
      component_t c;
      bit chroma, texture;
      int taps, home, unit;
      longint x_ref16, y_ref16, x_ref, y_ref;
      int px, py;
      int row[4], column[4];
      int mb_row[4][4], mb_column[4][4], ry[4][4], rx[4][4];
      int value[4][4], tap[4][4];
      longint block[4][4];
      bit intra[4][4];
      longint h[4];
      longint v, result;
      logic [15:0] reference_mode;

      chroma = plane != 0;
      c = component[chroma];
      taps = chroma ? 2 : 4;
      home = chroma ? 0 : 1;
      unit = chroma ? 8 : 16;

      if (x < c.offset_x || x >= c.offset_x + c.scaled_width || y < c.top || y >= c.top + c.height) begin
        reached[COVER_OUTSIDE]++;
        return 0;
      end

      // positions
      x_ref16 = x_ref16_of(c, x);
      y_ref16 = y_ref16_of(c, y);
      x_ref = x_ref16 >>> 4;
      y_ref = y_ref16 >>> 4;
      px = int'(x_ref16 & 15);
      py = int'(y_ref16 & 15);

      // taps, their macroblocks and transform blocks
      for (int i = 0; i < taps; i++) begin
        row[i] = clip(y_ref - home + i, 0, c.rows - 1);
        column[i] = clip(x_ref - home + i, 0, c.row_length - 1);
        if (row[i] != y_ref - home + i || column[i] != x_ref - home + i) reached[COVER_EDGE_CLAMP]++;
      end
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          logic [8:0] raw;
          int size;
          locate(row[i], column[j], unit, mb_row[i][j], mb_column[i][j], ry[i][j], rx[i][j]);
          intra[i][j] = mode(mb_row[i][j], mb_column[i][j])[0];
          raw = 9'(stored(plane, row[i], column[j]));
          value[i][j] = intra[i][j] ? int'(raw) : int'($signed(raw));
          tap[i][j] = value[i][j];
          size = (!chroma && mode(mb_row[i][j], mb_column[i][j])[1]) ? 8 : 4;
          block[i][j] = ((longint'(mb_row[i][j]) * 4096 + mb_column[i][j]) * 16 + ry[i][j] / size) * 16
                        + rx[i][j] / size;
        end

      // kind of the enhancement macroblock
      reference_mode = mode(mb_row[home][home], mb_column[home][home]);
      texture = intra_base[(y / unit) * enhancement_columns + x / unit];
      reached[texture ? COVER_TEXTURE : COVER_RESIDUAL]++;
      if (texture && !reference_mode[0]) reached[COVER_TEXTURE_INTER_REFERENCE]++;
      if (!texture && reference_mode[0]) reached[COVER_RESIDUAL_INTRA_REFERENCE]++;
      if (!field && reference_mode[2]) reached[COVER_FIELD_FLAG]++;

      if (texture && constrained_intra) begin
        bit in_home[4][4];
        int source_row[4], source_column[4];

        // nearest row and column inside the reference macroblock
        for (int i = 0; i < taps; i++)
          for (int j = 0; j < taps; j++)
            in_home[i][j] = mb_row[i][j] == mb_row[home][home] && mb_column[i][j] == mb_column[home][home];
        for (int i = 0; i < taps; i++) begin
          source_row[i] = home;
          source_column[i] = home;
          for (int d = 0; d < taps; d++) begin
            bit below, above;
            below = i - d >= 0 && in_home[i - d >= 0 ? i - d : 0][home];
            above = i + d < taps && in_home[i + d < taps ? i + d : 0][home];
            if (below && above) begin
              source_row[i] = ((i - d - home) * (i - d - home) <= (i + d - home) * (i + d - home)) ? i - d : i + d;
              break;
            end else if (below) begin
              source_row[i] = i - d;
              break;
            end else if (above) begin
              source_row[i] = i + d;
              break;
            end
          end
          for (int d = 0; d < taps; d++) begin
            bit left, right;
            left = i - d >= 0 && in_home[home][i - d >= 0 ? i - d : 0];
            right = i + d < taps && in_home[home][i + d < taps ? i + d : 0];
            if (left && right) begin
              source_column[i] = ((i - d - home) * (i - d - home) <= (i + d - home) * (i + d - home)) ? i - d : i + d;
              break;
            end else if (left) begin
              source_column[i] = i - d;
              break;
            end else if (right) begin
              source_column[i] = i + d;
              break;
            end
          end
        end

        // substitute taps of macroblocks that are not intra
        for (int i = 0; i < taps; i++)
          for (int j = 0; j < taps; j++) begin
            if (intra[i][j]) continue;
            tap[i][j] = value[source_row[i]][source_column[j]];
            reached[COVER_CI_SUBSTITUTE]++;
            if (!chroma && mb_row[i][j] != mb_row[home][home] && mb_column[i][j] != mb_column[home][home]
                && mode(mb_row[i][j], mb_column[home][home])[0] && mode(mb_row[home][home], mb_column[i][j])[0]) begin
              if (mb_row[i][j] < mb_row[home][home])
                reached[mb_column[i][j] < mb_column[home][home] ? COVER_CI_DIAGONAL_UP_LEFT : COVER_CI_DIAGONAL_UP_RIGHT]++;
              else
                reached[mb_column[i][j] < mb_column[home][home] ? COVER_CI_DIAGONAL_DOWN_LEFT : COVER_CI_DIAGONAL_DOWN_RIGHT]++;
            end
          end
      end

      if (!texture) begin
        int a, b, n, kept, near_column;
        a = home;
        b = home + 1;

        // read the taps of intra macroblocks as 0
        for (int i = 0; i < taps; i++)
          for (int j = 0; j < taps; j++)
            if (intra[i][j]) begin
              tap[i][j] = 0;
              if (i >= a && i <= b && j >= a && j <= b) reached[COVER_RESIDUAL_INTRA_ZERO]++;
            end

        // step the rows at the column nearer the position
        n = px >= 8 ? b : a;
        kept = a;
        if (block[a][n] != block[b][n]) begin
          kept = py >= 8 ? b : a;
          for (int j = 0; j < taps; j++) begin
            tap[a][j] = tap[kept][j];
            tap[b][j] = tap[kept][j];
          end
          reached[COVER_RESIDUAL_ROW_STEP]++;
          if (kept == b) reached[COVER_RESIDUAL_FAR_SIDE]++;
          cover_step(chroma, mb_row[a][n], mb_column[a][n], mb_row[b][n], mb_column[b][n]);
        end

        // step the columns in the kept row
        if (block[kept][a] != block[kept][b]) begin
          near_column = px >= 8 ? b : a;
          for (int i = 0; i < taps; i++) begin
            tap[i][a] = tap[i][near_column];
            tap[i][b] = tap[i][near_column];
          end
          reached[COVER_RESIDUAL_COLUMN_STEP]++;
          if (near_column == b) reached[COVER_RESIDUAL_FAR_SIDE]++;
          cover_step(chroma, mb_row[kept][a], mb_column[kept][a], mb_row[kept][b], mb_column[kept][b]);
        end
      end

      // filter
      v = 0;
      for (int i = 0; i < taps; i++) begin
        h[i] = 0;
        for (int j = 0; j < taps; j++) h[i] += coefficient(chroma, texture, px, j) * tap[i][j];
        v += coefficient(chroma, texture, py, i) * h[i];
      end
      result = (v + 512) >>> 10;
      if (texture) result = clip(result, 0, 255);
      else result = clip(result, -256, 255);
      return 9'(result);
    endfunction

    // Classify a residual step between two taps of one macroblock.
    function void cover_step(bit chroma, int first_row, int first_column, int second_row, int second_column);
      if (first_row != second_row || first_column != second_column) return;
      if (chroma && mode(first_row, first_column)[1]) reached[COVER_CHROMA_EDGE_IN_8X8]++;
      else if (!chroma) reached[mode(first_row, first_column)[1] ? COVER_RESIDUAL_EDGE_8X8 : COVER_RESIDUAL_EDGE_4X4]++;
    endfunction

    // Mark an enhancement macroblock I_BL when all 16 of its points lie in
    // intra base macroblocks. The points map with the luma parameters, also
    // for the chroma samples of the macroblock, and their rows with the
    // point shift and scale rather than those of the samples.
    function void find_intra_base();
      component_t c;
      c = component[0];
      enhancement_columns = out_width / 16;
      intra_base = new[out_rows / 16 * enhancement_columns];
      for (int n = 0; n < out_rows / 16; n++)
        for (int m = 0; m < enhancement_columns; m++) begin
          int intra_points;
          intra_points = 0;
          for (int j = 0; j < 4; j++)
            for (int i = 0; i < 4; i++) begin
              longint x_point, y_point;
              x_point = ((16 * m + 4 * i + 1 - c.offset_x) * c.scale_x + (64'sd1 <<< (c.shift_x - 1))) >>> c.shift_x;
              y_point = ((16 * n + 4 * j + 1 - c.top) * c.point_scale_y + (64'sd1 <<< (c.point_shift_y - 1)))
                        >>> c.point_shift_y;
              if (mode(clip(y_point, 0, c.rows - 1) / 16, clip(x_point, 0, c.row_length - 1) / 16)[0]) intra_points++;
            end
          intra_base[n * enhancement_columns + m] = intra_points == 16;
          if (intra_points != 0 && intra_points != 16) reached[COVER_MIXED_MACROBLOCK]++;
        end
    endfunction

    // Build the streams and every expected output word.
    function void build();
      int words;
      int index;
      component[0] = component_of(0);
      component[1] = component_of(1);
      foreach (reached[i]) reached[i] = 0;

      words = base_width / 4;
      base_words = new[chroma_rows * 3 * words];
      index = 0;
      for (int k = 0; k < chroma_rows; k++) begin
        for (int w = 0; w < words; w++) begin
          int b;
          b = k * base_width / 2 + 2 * w;
          base_words[index++] = {cr[b + 1], cb[b + 1], cr[b], cb[b]};
        end
        for (int r = 2 * k; r < 2 * k + 2; r++)
          for (int w = 0; w < words; w++) begin
            int b;
            b = r * base_width + 4 * w;
            base_words[index++] = {luma[b + 3], luma[b + 2], luma[b + 1], luma[b]};
          end
      end
      mode_words = new[modes.size()];
      foreach (modes[i]) mode_words[i] = modes[i];

      out_rows = field ? out_height / 2 : out_height;
      words_per_row = out_width / 4;
      expected = new[out_rows * words_per_row];
      received = new[out_rows * words_per_row];
      find_intra_base();
      for (int y = 0; y < out_rows; y++)
        for (int n = 0; n < words_per_row; n++) begin
          logic [53:0] word;
          for (int k = 0; k < 4; k++) word[9 * k +: 9] = sample(0, 4 * n + k, y);
          word[44:36] = sample(1, 2 * n + y % 2, y / 2);
          word[53:45] = sample(2, 2 * n + y % 2, y / 2);
          expected[y * words_per_row + n] = word;
        end
      row_taken_edge = new[out_rows];
      foreach (row_taken_edge[y]) row_taken_edge[y] = -1;
      row_stalled = new[out_rows];
      base_row_edge = new[chroma_rows * 3];
      foreach (base_row_edge[r]) base_row_edge[r] = -1;
      mode_row_edge = new[mb_rows];
      foreach (mode_row_edge[r]) mode_row_edge[r] = -1;
      find_buffer_rows();
    endfunction

    function string cover_text();
      return $sformatf("texture %0d residual %0d outside %0d mixed macroblocks %0d texture over inter %0d residual over intra %0d ci %0d diagonal %0d/%0d/%0d/%0d edge4 %0d edge8 %0d chroma8 %0d field flag %0d clamp %0d intra zero %0d row step %0d column step %0d far side %0d",
                       reached[COVER_TEXTURE], reached[COVER_RESIDUAL], reached[COVER_OUTSIDE],
                       reached[COVER_MIXED_MACROBLOCK], reached[COVER_TEXTURE_INTER_REFERENCE],
                       reached[COVER_RESIDUAL_INTRA_REFERENCE], reached[COVER_CI_SUBSTITUTE],
                       reached[COVER_CI_DIAGONAL_UP_LEFT], reached[COVER_CI_DIAGONAL_UP_RIGHT],
                       reached[COVER_CI_DIAGONAL_DOWN_LEFT], reached[COVER_CI_DIAGONAL_DOWN_RIGHT],
                       reached[COVER_RESIDUAL_EDGE_4X4], reached[COVER_RESIDUAL_EDGE_8X8],
                       reached[COVER_CHROMA_EDGE_IN_8X8], reached[COVER_FIELD_FLAG], reached[COVER_EDGE_CLAMP],
                       reached[COVER_RESIDUAL_INTRA_ZERO], reached[COVER_RESIDUAL_ROW_STEP],
                       reached[COVER_RESIDUAL_COLUMN_STEP], reached[COVER_RESIDUAL_FAR_SIDE]);
    endfunction

    // Count the columns and rows of the scaled region whose positions differ
    // from those at the shift of level 3 and below: luma columns, luma rows,
    // chroma columns and chroma rows.
    function void position_changes(output int changes[4]);
      component_t fine;
      component_t coarse;
      bit level;
      level = level_above_3;
      for (int chroma = 0; chroma < 2; chroma++) begin
        level_above_3 = 1;
        fine = component_of(chroma);
        level_above_3 = 0;
        coarse = component_of(chroma);
        level_above_3 = level;
        changes[2 * chroma] = 0;
        changes[2 * chroma + 1] = 0;
        for (longint x = fine.offset_x; x < fine.offset_x + fine.scaled_width; x++)
          if (x_ref16_of(fine, x) != x_ref16_of(coarse, x)) changes[2 * chroma]++;
        for (longint y = fine.top; y < fine.top + fine.height; y++)
          if (y_ref16_of(fine, y) != y_ref16_of(coarse, y)) changes[2 * chroma + 1]++;
      end
    endfunction
  endclass

endpackage
