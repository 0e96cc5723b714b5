package sru_model;

  typedef struct {
    int chroma, left_edge, right_edge, set0, set1;
    int strip_cols, in_cols, rows, stripe_height, stripe_offset, first_unit_col;
    int position, step, restart_en, restart_col, restart_position;
  } column_cfg_t;

  // CONSTANTS

  // Upscale_Filter of the AV1 Bitstream and Decoding Process Specification, section 7.16
  localparam int UPSCALE_FILTER [64][8] = '{
    '{ 0, 0,   0, 128,   0,   0, 0,  0}, '{ 0, 0,  -1, 128,   2,  -1, 0,  0},
    '{ 0, 1,  -3, 127,   4,  -2, 1,  0}, '{ 0, 1,  -4, 127,   6,  -3, 1,  0},
    '{ 0, 2,  -6, 126,   8,  -3, 1,  0}, '{ 0, 2,  -7, 125,  11,  -4, 1,  0},
    '{-1, 2,  -8, 125,  13,  -5, 2,  0}, '{-1, 3,  -9, 124,  15,  -6, 2,  0},
    '{-1, 3, -10, 123,  18,  -6, 2, -1}, '{-1, 3, -11, 122,  20,  -7, 3, -1},
    '{-1, 4, -12, 121,  22,  -8, 3, -1}, '{-1, 4, -13, 120,  25,  -9, 3, -1},
    '{-1, 4, -14, 118,  28,  -9, 3, -1}, '{-1, 4, -15, 117,  30, -10, 4, -1},
    '{-1, 5, -16, 116,  32, -11, 4, -1}, '{-1, 5, -16, 114,  35, -12, 4, -1},
    '{-1, 5, -17, 112,  38, -12, 4, -1}, '{-1, 5, -18, 111,  40, -13, 5, -1},
    '{-1, 5, -18, 109,  43, -14, 5, -1}, '{-1, 6, -19, 107,  45, -14, 5, -1},
    '{-1, 6, -19, 105,  48, -15, 5, -1}, '{-1, 6, -19, 103,  51, -16, 5, -1},
    '{-1, 6, -20, 101,  53, -16, 6, -1}, '{-1, 6, -20,  99,  56, -17, 6, -1},
    '{-1, 6, -20,  97,  58, -17, 6, -1}, '{-1, 6, -20,  95,  61, -18, 6, -1},
    '{-2, 7, -20,  93,  64, -18, 6, -2}, '{-2, 7, -20,  91,  66, -19, 6, -1},
    '{-2, 7, -20,  88,  69, -19, 6, -1}, '{-2, 7, -20,  86,  71, -19, 6, -1},
    '{-2, 7, -20,  84,  74, -20, 7, -2}, '{-2, 7, -20,  81,  76, -20, 7, -1},
    '{-2, 7, -20,  79,  79, -20, 7, -2}, '{-1, 7, -20,  76,  81, -20, 7, -2},
    '{-2, 7, -20,  74,  84, -20, 7, -2}, '{-1, 6, -19,  71,  86, -20, 7, -2},
    '{-1, 6, -19,  69,  88, -20, 7, -2}, '{-1, 6, -19,  66,  91, -20, 7, -2},
    '{-2, 6, -18,  64,  93, -20, 7, -2}, '{-1, 6, -18,  61,  95, -20, 6, -1},
    '{-1, 6, -17,  58,  97, -20, 6, -1}, '{-1, 6, -17,  56,  99, -20, 6, -1},
    '{-1, 6, -16,  53, 101, -20, 6, -1}, '{-1, 5, -16,  51, 103, -19, 6, -1},
    '{-1, 5, -15,  48, 105, -19, 6, -1}, '{-1, 5, -14,  45, 107, -19, 6, -1},
    '{-1, 5, -14,  43, 109, -18, 5, -1}, '{-1, 5, -13,  40, 111, -18, 5, -1},
    '{-1, 4, -12,  38, 112, -17, 5, -1}, '{-1, 4, -12,  35, 114, -16, 5, -1},
    '{-1, 4, -11,  32, 116, -16, 5, -1}, '{-1, 4, -10,  30, 117, -15, 4, -1},
    '{-1, 3,  -9,  28, 118, -14, 4, -1}, '{-1, 3,  -9,  25, 120, -13, 4, -1},
    '{-1, 3,  -8,  22, 121, -12, 4, -1}, '{-1, 3,  -7,  20, 122, -11, 3, -1},
    '{-1, 2,  -6,  18, 123, -10, 3, -1}, '{ 0, 2,  -6,  15, 124,  -9, 3, -1},
    '{ 0, 2,  -5,  13, 125,  -8, 2, -1}, '{ 0, 1,  -4,  11, 125,  -7, 2,  0},
    '{ 0, 1,  -3,   8, 126,  -6, 2,  0}, '{ 0, 1,  -3,   6, 127,  -4, 1,  0},
    '{ 0, 1,  -2,   4, 127,  -3, 1,  0}, '{ 0, 0,  -1,   2, 128,  -1, 0,  0}
  };

  // Self-guided radii and scales by parameter set. AV1 gives each pass a radius and an eps in
  // Sgr_Params, and its box filter process (section 7.17.3) derives the scale as
  // ((1 << 20) + n*n*eps/2) / (n*n*eps). These are those scales.
  localparam int SGR_R0 [16] = '{  2,   2,   2,   2,   2,   2,   2,   2,   2,   2,    0,    0,    0,   0,  2,  2};
  localparam int SGR_S0 [16] = '{140, 112,  93,  80,  70,  58,  47,  37,  30,  25,    0,    0,    0,   0, 56, 22};
  localparam int SGR_R1 [16] = '{  1,   1,   1,   1,   1,   1,   1,   1,   1,   1,    1,    1,    1,   1,  0,  0};
  localparam int SGR_S1 [16] = '{3236, 2158, 1618, 1438, 1295, 1177, 1079, 996, 925, 863, 2589, 1618, 1177, 925, 0, 0};

  // Wiener_Taps_Min and Wiener_Taps_Max of the loop restoration unit syntax, section 5.11.58
  localparam int WIENER_TAP_MIN [3] = '{-5, -23, -17};
  localparam int WIENER_TAP_MAX [3] = '{10, 8, 46};

  // Sgrproj_Xqd_Min and Sgrproj_Xqd_Max of the same syntax
  localparam int XQD_MIN [2] = '{-96, -32};
  localparam int XQD_MAX [2] = '{31, 95};

  // order of the unit sums, 24 with one candidate and 29 with two
  localparam int CANDIDATES_MAX = 2;
  localparam int STATS = 29;
  localparam int WH = 0;                                // MAA MAB MAC MBB MBC MCC VA VB VC
  localparam int WV = 9;                                // same order
  localparam int ERR0 = 18;
  localparam int SGR = 19;                              // five sums a candidate, candidate 0 first
  localparam int SGR_STATS = 5;

  // offsets within a candidate's sums
  localparam int H00 = 0;
  localparam int H01 = 1;
  localparam int H11 = 2;
  localparam int C0 = 3;
  localparam int C1 = 4;

  // working rows, sized for the widest strip
  localparam int WINDOW_MAX = 479 + 6;
  typedef int window_t [7][WINDOW_MAX];                 // rows c-3 .. c+3, strip columns -3 .. W+2
  typedef int box_rows_t [3][WINDOW_MAX];               // rows c-1 .. c+1, strip columns -1 .. W
  typedef longint segment_t [7][STATS];                 // sums of one centre row by unit column

  // bounds
  localparam int UNIT_PIXELS_MAX = 9785;
  localparam int FEATURE_MAX = 2046;
  localparam int SAMPLE_MAX = 1023;
  localparam int B_MAX = 261120;                        // A = 1 over a 5x5 box of 1023
  localparam longint PROJECTION_MAX = 16415;            // |d| and |e| below 2^14 + 32
  localparam longint SGR_TERM_MAX = 2111738;            // 2^21.01
  localparam longint SGR_SUM_MAX = 64'sd21150899967;    // 2^34.3
  localparam longint SUM_MAX = 64'sd34359738367;        // 2^35 - 1
  localparam longint SUM_MIN = -64'sd34359738368;       // -2^35
  localparam longint NORM_MAX = 64'sd131071;            // 2^17 - 1
  localparam longint NORM_MIN = -64'sd131072;           // -2^17

  // FUNCTIONS

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint clamp64(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint round2(longint value, int n);
    return (value + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  // GEOMETRY

  function automatic int left_apron(column_cfg_t cfg);
    return cfg.left_edge != 0 ? 0 : 3;
  endfunction

  function automatic int right_apron(column_cfg_t cfg);
    if (cfg.right_edge == 0)
      return 3;
    return cfg.left_edge != 0 ? 2 : 0;
  endfunction

  function automatic int row_columns(column_cfg_t cfg);
    return left_apron(cfg) + cfg.strip_cols + right_apron(cfg);
  endfunction

  function automatic int unit_cols(column_cfg_t cfg);
    return cfg.strip_cols + 32 < 64 ? 1 : (cfg.strip_cols + 32) >> 6;
  endfunction

  function automatic int unit_rows(column_cfg_t cfg);
    return cfg.rows + 32 < 64 ? 1 : (cfg.rows + 32) >> 6;
  endfunction

  function automatic int unit_col_of(column_cfg_t cfg, int x);
    return clamp(x >> 6, 0, unit_cols(cfg) - 1);
  endfunction

  function automatic int unit_row_of(column_cfg_t cfg, int c);
    return clamp((c + cfg.stripe_offset) >> 6, 0, unit_rows(cfg) - 1);
  endfunction

  function automatic int num_edges(column_cfg_t cfg);
    int count = 0;
    assert (cfg.stripe_height > 0)
      else $fatal(1, "sru_model: stripe height %0d", cfg.stripe_height);
    while ((count + 1) * cfg.stripe_height - cfg.stripe_offset < cfg.rows)
      count++;
    return count;
  endfunction

  function automatic int edge_row(column_cfg_t cfg, int k);
    return (k + 1) * cfg.stripe_height - cfg.stripe_offset;
  endfunction

  function automatic void check_config(column_cfg_t cfg);
    int columns = row_columns(cfg);
    assert (cfg.strip_cols >= 1 && cfg.strip_cols <= 479)
      else $error("sru_model: STRIP_COLS %0d out of range", cfg.strip_cols);
    assert (cfg.right_edge != 0 || cfg.strip_cols % 64 == 0)
      else $error("sru_model: STRIP_COLS %0d inside the plane is not a multiple of 64", cfg.strip_cols);
    assert (cfg.in_cols >= 1 && cfg.in_cols <= 512)
      else $error("sru_model: IN_COLS %0d out of range", cfg.in_cols);
    assert (cfg.rows >= 1 && cfg.rows <= 8191)
      else $error("sru_model: ROWS %0d out of range", cfg.rows);
    assert ((cfg.stripe_height == 64 && cfg.stripe_offset == 8) || (cfg.stripe_height == 32 && cfg.stripe_offset == 4))
      else $error("sru_model: stripe height %0d with offset %0d", cfg.stripe_height, cfg.stripe_offset);
    assert (cfg.set0 >= 0 && cfg.set0 <= 15 && cfg.set1 >= 0 && cfg.set1 <= 15)
      else $error("sru_model: parameter sets %0d and %0d", cfg.set0, cfg.set1);
    assert (cfg.step >= 8192 && cfg.step <= 16384)
      else $error("sru_model: STEP %0d out of range", cfg.step);
    assert (cfg.restart_en == 0 || (cfg.restart_col >= 1 && cfg.restart_col <= columns - 1))
      else $error("sru_model: RESTART_COL %0d out of range", cfg.restart_col);
    assert (cfg.first_unit_col >= 0 && cfg.first_unit_col + unit_cols(cfg) <= 256)
      else $error("sru_model: FIRST_UNIT_COL %0d out of range", cfg.first_unit_col);
  endfunction

  function automatic void check_samples(string name, ref int samples[], input int count);
    assert (samples.size() == count)
      else $fatal(1, "sru_model: %s holds %0d samples, expected %0d", name, samples.size(), count);
    foreach (samples[i])
      assert (samples[i] >= 0 && samples[i] <= SAMPLE_MAX)
        else $error("sru_model: %s sample %0d is %0d", name, i, samples[i]);
  endfunction

  // UPSCALING

  function automatic int position_of(column_cfg_t cfg, int q);
    if (cfg.restart_en != 0 && q >= cfg.restart_col)
      return cfg.restart_position + (q - cfg.restart_col) * cfg.step;
    return cfg.position + q * cfg.step;
  endfunction

  // up(q) of the unscaled row that starts at samples[first]
  function automatic int upscale_at(column_cfg_t cfg, ref int samples[], input int first, input int q);
    int position = position_of(cfg, q);
    int base = position >>> 14;
    int phase = (position & 16383) >> 8;
    int sum = 0;
    for (int k = 0; k < 8; k++)
      sum += UPSCALE_FILTER[phase][k] * samples[first + clamp(base + k - 3, 0, cfg.in_cols - 1)];
    return clamp(int'(round2(longint'(sum), 7)), 0, SAMPLE_MAX);
  endfunction

  function automatic int upscale_sample(input column_cfg_t cfg, input int row[], int q);
    assert (row.size() >= cfg.in_cols)
      else $fatal(1, "sru_model: row holds %0d samples, IN_COLS is %0d", row.size(), cfg.in_cols);
    return upscale_at(cfg, row, 0, q);
  endfunction

  function automatic void upscale_rows(input column_cfg_t cfg, ref int samples[], input int count, ref int upscaled[]);
    int columns = row_columns(cfg);
    upscaled = new[count * columns];
    for (int r = 0; r < count; r++)
      for (int q = 0; q < columns; q++)
        upscaled[r * columns + q] = upscale_at(cfg, samples, r * cfg.in_cols, q);
  endfunction

  // WINDOW

  // V_c(y, j) from the upscaled CDEF and boundary rows
  function automatic int window_value(column_cfg_t cfg, ref int up_rec[], ref int up_bnd[], input int c, input int y, input int j);
    int columns = row_columns(cfg);
    int stripe = (c + cfg.stripe_offset) / cfg.stripe_height;
    int start = stripe * cfg.stripe_height - cfg.stripe_offset;
    int stop = start + cfg.stripe_height - 1;
    int row = clamp(y, 0, cfg.rows - 1);
    int q;

    if (cfg.left_edge != 0 && j < 0)
      j = 0;
    if (cfg.right_edge != 0 && j > cfg.strip_cols - 1)
      j = cfg.strip_cols - 1;
    q = j + left_apron(cfg);
    assert (q >= 0 && q < columns)
      else $fatal(1, "sru_model: window column %0d outside the row", q);

    // rows above the stripe from edge start, rows below from edge stop+1
    if (row < start)
      return up_bnd[((stripe - 1) * 4 + (row < start - 2 ? 0 : row - start + 2)) * columns + q];
    if (row > stop)
      return up_bnd[(stripe * 4 + (row > stop + 2 ? 3 : row - stop + 1)) * columns + q];
    return up_rec[row * columns + q];
  endfunction

  // SELF-GUIDED A AND B

  function automatic void box_ab(int radius, int scale, int sum, int squares, output int a_out, output int b_out);
    int n = (2 * radius + 1) * (2 * radius + 1);
    int one_over_n = radius == 2 ? 164 : 455;
    longint a = round2(longint'(squares), 4);
    longint d = round2(longint'(sum), 2);
    longint p = a * n - d * d;
    longint z;
    int weight;

    if (p < 0)
      p = 0;
    z = round2(p * scale, 20);
    if (z >= 255)
      a_out = 256;
    else if (z == 0)
      a_out = 1;
    else
      a_out = int'(((z << 8) + z / 2) / (z + 1));
    weight = 256 - a_out;
    b_out = int'(round2(longint'(weight) * sum * one_over_n, 12));
    assert (a_out >= 1 && a_out <= 256 && b_out >= 0 && b_out <= B_MAX)
      else $error("sru_model: A %0d or B %0d out of range", a_out, b_out);
  endfunction

  // A and B of rows c-1 .. c+1 at strip columns -1 .. W
  function automatic void box_rows(int radius, int scale, int width, logic [2:0] row_mask,
                                   ref window_t window, ref box_rows_t a_rows, ref box_rows_t b_rows);
    int column_sum [WINDOW_MAX];
    int column_squares [WINDOW_MAX];

    for (int row = 0; row < 3; row++) begin
      if (row_mask[row] == 0)
        continue;

      // vertical sums, then the horizontal box
      for (int col = 0; col < width + 6; col++) begin
        column_sum[col] = 0;
        column_squares[col] = 0;
        for (int dy = -radius; dy <= radius; dy++) begin
          int value = window[row + 2 + dy][col];
          column_sum[col] += value;
          column_squares[col] += value * value;
        end
      end
      for (int col = 0; col < width + 2; col++) begin
        int sum = 0;
        int squares = 0;
        for (int dx = -radius; dx <= radius; dx++) begin
          sum += column_sum[col + 2 + dx];
          squares += column_squares[col + 2 + dx];
        end
        box_ab(radius, scale, sum, squares, a_rows[row][col], b_rows[row][col]);
      end
    end
  endfunction

  // F0 (pass 0) or F1 (pass 1) at strip column x of centre row c
  function automatic longint sgr_filter(int pass, int c, int x, int u, ref box_rows_t a_rows, ref box_rows_t b_rows);
    longint a = 0;
    longint b = 0;

    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        int weight;
        if (pass == 1)
          weight = (dx == 0 || dy == 0) ? 4 : 3;
        else if (((c + dy) & 1) != 0)
          weight = dx == 0 ? 6 : 5;
        else
          continue;
        a += weight * a_rows[dy + 1][x + 1 + dx];
        b += weight * b_rows[dy + 1][x + 1 + dx];
      end
    return round2(a * u + b, (pass == 0 && (c & 1) != 0) ? 8 : 9);
  endfunction

  // STATISTICS

  // Takes the whole segment and a column because Verilator mishandles a sub-array passed by ref.
  function automatic void add_wiener(ref segment_t segment, input int col, input int offset,
                                     input int t, input int g_a, input int g_b, input int g_c);
    assert (g_a >= -FEATURE_MAX && g_a <= FEATURE_MAX && g_b >= -FEATURE_MAX && g_b <= FEATURE_MAX
            && g_c >= -FEATURE_MAX && g_c <= FEATURE_MAX)
      else $error("sru_model: Wiener feature out of range (%0d %0d %0d)", g_a, g_b, g_c);
    segment[col][offset + 0] += (longint'(g_a) * g_a) >>> 1;
    segment[col][offset + 1] += (longint'(g_a) * g_b) >>> 1;
    segment[col][offset + 2] += (longint'(g_a) * g_c) >>> 1;
    segment[col][offset + 3] += (longint'(g_b) * g_b) >>> 1;
    segment[col][offset + 4] += (longint'(g_b) * g_c) >>> 1;
    segment[col][offset + 5] += (longint'(g_c) * g_c) >>> 1;
    segment[col][offset + 6] += longint'(t) * g_a;
    segment[col][offset + 7] += longint'(t) * g_b;
    segment[col][offset + 8] += longint'(t) * g_c;
  endfunction

  function automatic longint sgr_term(longint p, longint q);
    longint term = (p * q) >>> 7;
    assert (abs64(term) < SGR_TERM_MAX)
      else $error("sru_model: self-guided term %0d out of range", term);
    return term;
  endfunction

  // flat sums of every unit, unit (row, col) at (row * NU + col) * STATS
  function automatic void gather(input column_cfg_t cfg, input int rec[], input int bnd[], input int src[], ref longint sums[],
                                 input int candidates = 1);
    int width = cfg.strip_cols;
    int height = cfg.rows;
    int edges = num_edges(cfg);
    int units = unit_rows(cfg) * unit_cols(cfg);
    int up_rec[];
    int up_bnd[];
    int pixels[];
    window_t window;
    box_rows_t a0;
    box_rows_t b0;
    box_rows_t a1;
    box_rows_t b1;
    segment_t segment;

    check_config(cfg);
    check_samples("reconstruction", rec, height * cfg.in_cols);
    check_samples("boundary", bnd, edges * 4 * cfg.in_cols);
    check_samples("source", src, height * width);
    assert (candidates >= 1 && candidates <= CANDIDATES_MAX)
      else $fatal(1, "sru_model: %0d candidates", candidates);

    upscale_rows(cfg, rec, height, up_rec);
    upscale_rows(cfg, bnd, edges * 4, up_bnd);

    sums = new[units * STATS];
    foreach (sums[i])
      sums[i] = 0;
    pixels = new[units];
    foreach (pixels[i])
      pixels[i] = 0;

    for (int c = 0; c < height; c++) begin
      int unit_row = unit_row_of(cfg, c);

      // window of centre row c
      for (int dy = 0; dy < 7; dy++)
        for (int col = 0; col < width + 6; col++)
          window[dy][col] = window_value(cfg, up_rec, up_bnd, c, c + dy - 3, col - 3);

      for (int col = 0; col < unit_cols(cfg); col++)
        for (int i = 0; i < STATS; i++)
          segment[col][i] = 0;

      // Wiener terms
      for (int x = 0; x < width; x++) begin
        int col = unit_col_of(cfg, x);
        int x0 = window[3][x + 3];
        int t = src[c * width + x] - x0;

        pixels[unit_row * unit_cols(cfg) + col]++;
        assert (t >= -SAMPLE_MAX && t <= SAMPLE_MAX)
          else $error("sru_model: source difference %0d out of range", t);
        add_wiener(segment, col, WH, t,
                   window[3][x] + window[3][x + 6] - 2 * x0,
                   window[3][x + 1] + window[3][x + 5] - 2 * x0,
                   window[3][x + 2] + window[3][x + 4] - 2 * x0);
        add_wiener(segment, col, WV, t,
                   window[0][x + 3] + window[6][x + 3] - 2 * x0,
                   window[1][x + 3] + window[5][x + 3] - 2 * x0,
                   window[2][x + 3] + window[4][x + 3] - 2 * x0);
        segment[col][ERR0] += longint'(t) * t;
      end

      // self-guided projection of each candidate
      for (int k = 0; k < candidates; k++) begin
        int set = k == 0 ? cfg.set0 : cfg.set1;
        int radius0 = SGR_R0[set];
        int radius1 = SGR_R1[set];
        int base = SGR + k * SGR_STATS;

        // pass 0 reads odd rows only
        if (radius0 > 0)
          box_rows(radius0, SGR_S0[set], width, (c & 1) != 0 ? 3'b010 : 3'b101, window, a0, b0);
        if (radius1 > 0)
          box_rows(radius1, SGR_S1[set], width, 3'b111, window, a1, b1);

        for (int x = 0; x < width; x++) begin
          int col = unit_col_of(cfg, x);
          int x0 = window[3][x + 3];
          longint e = 16 * (src[c * width + x] - x0);
          longint d0 = 0;
          longint d1 = 0;

          if (radius0 > 0)
            d0 = sgr_filter(0, c, x, x0, a0, b0) - 16 * x0;
          if (radius1 > 0)
            d1 = sgr_filter(1, c, x, x0, a1, b1) - 16 * x0;
          assert (abs64(d0) <= PROJECTION_MAX && abs64(d1) <= PROJECTION_MAX && abs64(e) <= PROJECTION_MAX)
            else $error("sru_model: projection term out of range (%0d %0d %0d)", d0, d1, e);
          segment[col][base + H00] += sgr_term(d0, d0);
          segment[col][base + H01] += sgr_term(d0, d1);
          segment[col][base + H11] += sgr_term(d1, d1);
          segment[col][base + C0] += sgr_term(e, d0);
          segment[col][base + C1] += sgr_term(e, d1);
        end
      end

      // row segments into the units
      for (int col = 0; col < unit_cols(cfg); col++) begin
        int base = (unit_row * unit_cols(cfg) + col) * STATS;
        for (int i = 0; i < STATS; i++)
          sums[base + i] += segment[col][i];
      end
    end

    // 36-bit sums
    for (int unit = 0; unit < units; unit++) begin
      assert (pixels[unit] <= UNIT_PIXELS_MAX)
        else $error("sru_model: unit %0d holds %0d pixels", unit, pixels[unit]);
      for (int i = 0; i < STATS; i++) begin
        longint value = sums[unit * STATS + i];
        assert (value >= SUM_MIN && value <= SUM_MAX)
          else $error("sru_model: unit %0d sum %0d wraps (%0d)", unit, i, value);
        assert (i < SGR || abs64(value) < SGR_SUM_MAX)
          else $error("sru_model: unit %0d self-guided sum %0d exceeds 2^34.3 (%0d)", unit, i, value);
      end
    end
  endfunction

  // SOLVER

  // smallest shift that brings every value into 18 signed bits
  function automatic int norm_shift(input longint values[9], input int count);
    int shift = 0;
    for (int i = 0; i < count; i++)
      while ((values[i] >>> shift) < NORM_MIN || (values[i] >>> shift) > NORM_MAX)
        shift++;
    return shift;
  endfunction

  function automatic int qdiv(longint n, longint d);
    int q = int'(clamp64(abs64(n) / d, 0, 511));
    return n < 0 ? -q : q;
  endfunction

  function automatic longint det3(longint m11, longint m12, longint m13,
                                  longint m21, longint m22, longint m23,
                                  longint m31, longint m32, longint m33);
    return m11 * (m22 * m33 - m23 * m32) - m12 * (m21 * m33 - m23 * m31) + m13 * (m21 * m32 - m22 * m31);
  endfunction

  // one direction: taps A, B, C and gain, base is WH or WV
  function automatic void solve_wiener(input longint sums[STATS], input int base, input int chroma,
                                       output int ok, output int taps[3], output longint gain);
    longint values[9];
    longint m[3][3];
    longint v[3];
    longint n[3];
    longint d;
    longint fv;
    longint ffm;
    int shift;

    taps = '{0, 0, 0};
    gain = 0;

    // normalized system
    if (chroma != 0) begin
      values = '{sums[base + 3], sums[base + 4], sums[base + 5], sums[base + 7], sums[base + 8], 0, 0, 0, 0};
      shift = norm_shift(values, 5);
      for (int i = 0; i < 5; i++)
        values[i] = values[i] >>> shift;
      d = values[0] * values[2] - values[1] * values[1];
      n[0] = 0;
      n[1] = values[3] * values[2] - values[1] * values[4];
      n[2] = values[0] * values[4] - values[1] * values[3];
    end else begin
      for (int i = 0; i < 9; i++)
        values[i] = sums[base + i];
      shift = norm_shift(values, 9);
      for (int i = 0; i < 9; i++)
        values[i] = values[i] >>> shift;
      m = '{'{values[0], values[1], values[2]}, '{values[1], values[3], values[4]}, '{values[2], values[4], values[5]}};
      v = '{values[6], values[7], values[8]};
      d = det3(m[0][0], m[0][1], m[0][2], m[1][0], m[1][1], m[1][2], m[2][0], m[2][1], m[2][2]);
      n[0] = det3(v[0], m[0][1], m[0][2], v[1], m[1][1], m[1][2], v[2], m[2][1], m[2][2]);
      n[1] = det3(m[0][0], v[0], m[0][2], m[1][0], v[1], m[1][2], m[2][0], v[2], m[2][2]);
      n[2] = det3(m[0][0], m[0][1], v[0], m[1][0], m[1][1], v[1], m[2][0], m[2][1], v[2]);
    end
    ok = d > 0 ? 1 : 0;
    if (ok == 0)
      return;

    // taps
    for (int i = 0; i < 3; i++)
      taps[i] = clamp(qdiv(64 * n[i], d), WIENER_TAP_MIN[i], WIENER_TAP_MAX[i]);
    if (chroma != 0)
      taps[0] = 0;

    // gain from the unnormalized sums
    m = '{'{sums[base + 0], sums[base + 1], sums[base + 2]},
          '{sums[base + 1], sums[base + 3], sums[base + 4]},
          '{sums[base + 2], sums[base + 4], sums[base + 5]}};
    fv = 0;
    ffm = 0;
    for (int i = 0; i < 3; i++) begin
      fv += taps[i] * sums[base + 6 + i];
      for (int j = 0; j < 3; j++)
        ffm += taps[i] * taps[j] * m[i][j];
    end
    gain = (256 * fv - 2 * ffm) / 16384;
  endfunction

  // candidate whose five sums start at base
  function automatic void solve_sgr(input longint sums[STATS], input int base, input int set,
                                    output int ok, output int w0, output int w1, output longint err);
    longint values[9];
    longint d;
    int a0;
    int a1;
    longint k0;
    longint k1;
    longint x;
    int shift;

    ok = 0;
    w0 = 0;
    w1 = 0;
    err = sums[ERR0];

    // h00 h01 h11 c0 c1
    values = '{sums[base + H00], sums[base + H01], sums[base + H11], sums[base + C0], sums[base + C1], 0, 0, 0, 0};
    shift = norm_shift(values, 5);
    for (int i = 0; i < 5; i++)
      values[i] = values[i] >>> shift;

    if (SGR_R0[set] > 0 && SGR_R1[set] > 0) begin
      d = values[0] * values[2] - values[1] * values[1];
      if (d <= 0)
        return;
      a0 = qdiv(128 * (values[2] * values[3] - values[1] * values[4]), d);
      a1 = qdiv(128 * (values[0] * values[4] - values[1] * values[3]), d);
      w0 = clamp(a0, XQD_MIN[0], XQD_MAX[0]);
      w1 = clamp(128 - w0 - a1, XQD_MIN[1], XQD_MAX[1]);
    end else if (SGR_R0[set] == 0) begin
      if (values[2] <= 0)
        return;
      a1 = qdiv(128 * values[4], values[2]);
      w0 = 0;
      w1 = clamp(128 - a1, XQD_MIN[1], XQD_MAX[1]);
    end else begin
      if (values[0] <= 0)
        return;
      a0 = qdiv(128 * values[3], values[0]);
      w0 = clamp(a0, XQD_MIN[0], XQD_MAX[0]);
      w1 = clamp(128 - w0, XQD_MIN[1], XQD_MAX[1]);
    end
    ok = 1;

    // predicted error with the coded pair
    k0 = longint'(w0);
    k1 = 128 - k0 - longint'(w1);
    x = 256 * (k0 * sums[base + C0] + k1 * sums[base + C1])
        - (k0 * k0 * sums[base + H00] + 2 * k0 * k1 * sums[base + H01] + k1 * k1 * sums[base + H11]);
    err = clamp64(sums[ERR0] - x / 32768, 0, SUM_MAX);
  endfunction

  // RECORD

  function automatic logic [255:0] unit_record(input column_cfg_t cfg, input int unit_row, input int unit_col, input longint sums[STATS],
                                               input int candidates = 1);
    logic [255:0] record = '0;
    int wh_ok;
    int wv_ok;
    int s0_ok;
    int s1_ok;
    int wh_taps[3];
    int wv_taps[3];
    int w0;
    int w1;
    int s1_w0;
    int s1_w1;
    longint gain_h;
    longint gain_v;
    longint err_w;
    longint err_s;
    longint err_s1;

    solve_wiener(sums, WH, cfg.chroma, wh_ok, wh_taps, gain_h);
    solve_wiener(sums, WV, cfg.chroma, wv_ok, wv_taps, gain_v);
    solve_sgr(sums, SGR, cfg.set0, s0_ok, w0, w1, err_s);
    err_w = clamp64(sums[ERR0] - gain_h - gain_v, 0, SUM_MAX);

    // with one candidate, candidate 1 reports no filter
    s1_ok = 0;
    s1_w0 = 0;
    s1_w1 = 0;
    err_s1 = sums[ERR0];
    if (candidates > 1)
      solve_sgr(sums, SGR + SGR_STATS, cfg.set1, s1_ok, s1_w0, s1_w1, err_s1);

    record[7:0] = 8'(cfg.first_unit_col + unit_col);
    record[15:8] = 8'(unit_row);
    record[16] = cfg.chroma != 0;
    record[17] = wh_ok != 0;
    record[18] = wv_ok != 0;
    record[19] = s0_ok != 0;
    record[20] = s1_ok != 0;
    record[27:24] = 4'(cfg.set0);
    record[31:28] = candidates > 1 ? 4'(cfg.set1) : 4'd0;
    record[39:32] = 8'(wh_taps[0]);
    record[47:40] = 8'(wh_taps[1]);
    record[55:48] = 8'(wh_taps[2]);
    record[63:56] = 8'(wv_taps[0]);
    record[71:64] = 8'(wv_taps[1]);
    record[79:72] = 8'(wv_taps[2]);
    record[87:80] = 8'(w0);
    record[95:88] = 8'(w1);
    record[103:96] = 8'(s1_w0);
    record[111:104] = 8'(s1_w1);
    record[147:112] = 36'(sums[ERR0]);
    record[183:148] = 36'(err_w);
    record[219:184] = 36'(err_s);
    record[255:220] = 36'(err_s1);
    return record;
  endfunction

  // COLUMN

  function automatic void run_column(input column_cfg_t cfg, input int rec[], input int bnd[], input int src[],
                                     ref logic [255:0] records[$], input int candidates = 1);
    longint sums[];
    longint unit[STATS];
    gather(cfg, rec, bnd, src, sums, candidates);
    for (int row = 0; row < unit_rows(cfg); row++)
      for (int col = 0; col < unit_cols(cfg); col++) begin
        for (int i = 0; i < STATS; i++)
          unit[i] = sums[(row * unit_cols(cfg) + col) * STATS + i];
        records.push_back(unit_record(cfg, row, col, unit, candidates));
      end
  endfunction

  function automatic void unit_sums(input column_cfg_t cfg, input int rec[], input int bnd[], input int src[],
                                    ref longint sums[$], input int candidates = 1);
    longint flat[];
    gather(cfg, rec, bnd, src, flat, candidates);
    foreach (flat[i])
      sums.push_back(flat[i]);
  endfunction

endpackage
