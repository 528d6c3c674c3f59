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
    COVER_FIELD_PAIR_PARITY,
    COVER_EDGE_CLAMP,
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
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_0777;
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
  } component_t;

  function automatic int clip(longint value, longint low, longint high);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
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
    int  reached[COVER_COUNT];
    component_t component[2];

    // run record
    bit     aborted;
    longint abort_edge;
    longint first_out_edge;
    longint last_out_edge;
    longint start_edge;
    int     zero_words;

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
      out_rows = 0;
      words_per_row = 0;
      foreach (reached[i]) reached[i] = 0;
      size_arrays();
    endfunction

    // Resize the stored picture after a change of size or of FIELD.
    function void size_arrays();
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
      return 32'(constrained_intra) | (32'(field) << 1) | (32'(bottom) << 2)
           | (32'(chroma_phase_x_plus1 & 1) << 4) | (32'(chroma_phase_y_plus1 & 3) << 5)
           | (32'(ref_chroma_phase_x_plus1 & 1) << 8) | (32'(ref_chroma_phase_y_plus1 & 3) << 9);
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
          && chroma_phase_y_plus1 <= 2 && ref_chroma_phase_y_plus1 <= 2;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%s base %0dx%0d scaled %0dx%0d out %0dx%0d offset %0d,%0d", name, base_width, base_height,
                       scaled_width, scaled_height, out_width, out_height, left_offset, top_offset);
      if (field) text = {text, bottom ? " bottom field" : " top field"};
      if (constrained_intra) text = {text, " constrained"};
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

    // Find the macroblock that holds a stored sample.
    function void locate(int row, int column, int unit, output int mb_row, output int mb_column,
                         output int ry, output int rx);
      int pair;
      mb_column = column / unit;
      rx = column % unit;
      pair = row / (2 * unit);
      if (!field && modes[2 * pair * mb_columns + mb_column][2]) begin
        mb_row = 2 * pair + row % 2;
        ry = (row % (2 * unit)) / 2;
      end else begin
        mb_row = row / unit;
        ry = row % unit;
      end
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
      c.scale_x = ((ref_w << 16) + (s_w >> 1)) / s_w;
      c.scale_y = ((ref_h << 16) + (s_h >> 1)) / s_h;
      c.add_x = (((ref_w * (2 + phase_x)) << 14) + (s_w >> 1)) / s_w + 2048;
      c.delta_x = 4 * (2 + ref_phase_x);
      if (!field) begin
        c.add_y = (((ref_h * (2 + phase_y)) << 14) + (s_h >> 1)) / s_h + 2048;
        c.delta_y = 4 * (2 + ref_phase_y);
        c.rows = ref_h;
        c.top = offset_y;
        c.height = s_h;
      end else begin
        phase_y = phase_y + 4 * bottom;
        ref_phase_y = ref_phase_y + 4 * bottom;
        c.add_y = (((ref_h * (2 + phase_y)) << 13) + (s_h >> 1)) / s_h + 2048;
        c.delta_y = 2 * (2 + ref_phase_y);
        c.rows = ref_h / 2;
        c.top = offset_y / 2;
        c.height = s_h / 2;
      end
      return c;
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
      int taps, home, unit, transform;
      longint x_ref16, y_ref16, x_ref, y_ref;
      int px, py;
      int row[4], column[4];
      int mb_row[4][4], mb_column[4][4], ry[4][4], rx[4][4];
      int value[4][4];
      bit intra[4][4], in_home[4][4], substitute[4][4];
      int source_row[4], source_column[4];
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
      x_ref16 = (((x - c.offset_x) * c.scale_x + c.add_x) >>> 12) - c.delta_x;
      y_ref16 = (((y - c.top) * c.scale_y + c.add_y) >>> 12) - c.delta_y;
      x_ref = x_ref16 >>> 4;
      y_ref = y_ref16 >>> 4;
      px = int'(x_ref16 & 15);
      py = int'(y_ref16 & 15);

      // taps and their macroblocks
      for (int i = 0; i < taps; i++) begin
        row[i] = clip(y_ref - home + i, 0, c.rows - 1);
        column[i] = clip(x_ref - home + i, 0, c.row_length - 1);
        if (row[i] != y_ref - home + i || column[i] != x_ref - home + i) reached[COVER_EDGE_CLAMP]++;
      end
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          logic [8:0] raw;
          locate(row[i], column[j], unit, mb_row[i][j], mb_column[i][j], ry[i][j], rx[i][j]);
          intra[i][j] = mode(mb_row[i][j], mb_column[i][j])[0];
          raw = 9'(stored(plane, row[i], column[j]));
          value[i][j] = intra[i][j] ? int'(raw) : int'($signed(raw));
        end

      // home set
      reference_mode = mode(mb_row[home][home], mb_column[home][home]);
      texture = reference_mode[0];
      transform = (!chroma && reference_mode[1]) ? 8 : 4;
      reached[texture ? COVER_TEXTURE : COVER_RESIDUAL]++;
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          bit same_mb;
          same_mb = mb_row[i][j] == mb_row[home][home] && mb_column[i][j] == mb_column[home][home];
          if (texture)
            in_home[i][j] = same_mb;
          else
            in_home[i][j] = same_mb && ry[i][j] / transform == ry[home][home] / transform
                                    && rx[i][j] / transform == rx[home][home] / transform;
          if (texture)
            substitute[i][j] = constrained_intra && !intra[i][j];
          else
            substitute[i][j] = !in_home[i][j];
        end

      // nearest row and column inside the home set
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

      // coverage of the substitution cases
      for (int i = 0; i < taps; i++)
        for (int j = 0; j < taps; j++) begin
          if (!substitute[i][j]) continue;
          if (texture) begin
            reached[COVER_CI_SUBSTITUTE]++;
            if (!chroma && mb_row[i][j] != mb_row[home][home] && mb_column[i][j] != mb_column[home][home]
                && mode(mb_row[i][j], mb_column[home][home])[0] && mode(mb_row[home][home], mb_column[i][j])[0]) begin
              if (mb_row[i][j] < mb_row[home][home])
                reached[mb_column[i][j] < mb_column[home][home] ? COVER_CI_DIAGONAL_UP_LEFT : COVER_CI_DIAGONAL_UP_RIGHT]++;
              else
                reached[mb_column[i][j] < mb_column[home][home] ? COVER_CI_DIAGONAL_DOWN_LEFT : COVER_CI_DIAGONAL_DOWN_RIGHT]++;
            end
          end else if (mb_row[i][j] == mb_row[home][home] && mb_column[i][j] == mb_column[home][home]) begin
            if (chroma && reference_mode[1]) reached[COVER_CHROMA_EDGE_IN_8X8]++;
            else if (!chroma) reached[transform == 8 ? COVER_RESIDUAL_EDGE_8X8 : COVER_RESIDUAL_EDGE_4X4]++;
          end else if (!field && mb_column[i][j] == mb_column[home][home]
                       && mb_row[i][j] / 2 == mb_row[home][home] / 2
                       && mode(2 * (mb_row[home][home] / 2), mb_column[home][home])[2]) begin
            reached[COVER_FIELD_PAIR_PARITY]++;
          end
        end

      // filter
      v = 0;
      for (int i = 0; i < taps; i++) begin
        h[i] = 0;
        for (int j = 0; j < taps; j++) begin
          int t;
          t = substitute[i][j] ? value[source_row[i]][source_column[j]] : value[i][j];
          h[i] += coefficient(chroma, texture, px, j) * t;
        end
        v += coefficient(chroma, texture, py, i) * h[i];
      end
      result = (v + 512) >>> 10;
      if (texture) result = clip(result, 0, 255);
      else result = clip(result, -256, 255);
      return 9'(result);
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
      for (int y = 0; y < out_rows; y++)
        for (int n = 0; n < words_per_row; n++) begin
          logic [53:0] word;
          for (int k = 0; k < 4; k++) word[9 * k +: 9] = sample(0, 4 * n + k, y);
          word[44:36] = sample(1, 2 * n + y % 2, y / 2);
          word[53:45] = sample(2, 2 * n + y % 2, y / 2);
          expected[y * words_per_row + n] = word;
        end
    endfunction

    function string cover_text();
      return $sformatf("texture %0d residual %0d outside %0d ci %0d diagonal %0d/%0d/%0d/%0d edge4 %0d edge8 %0d chroma8 %0d parity %0d clamp %0d",
                       reached[COVER_TEXTURE], reached[COVER_RESIDUAL], reached[COVER_OUTSIDE], reached[COVER_CI_SUBSTITUTE],
                       reached[COVER_CI_DIAGONAL_UP_LEFT], reached[COVER_CI_DIAGONAL_UP_RIGHT],
                       reached[COVER_CI_DIAGONAL_DOWN_LEFT], reached[COVER_CI_DIAGONAL_DOWN_RIGHT],
                       reached[COVER_RESIDUAL_EDGE_4X4], reached[COVER_RESIDUAL_EDGE_8X8],
                       reached[COVER_CHROMA_EDGE_IN_8X8], reached[COVER_FIELD_PAIR_PARITY], reached[COVER_EDGE_CLAMP]);
    endfunction
  endclass

endpackage
