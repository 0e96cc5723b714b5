`timescale 1ns/1ps

package sru_tb_pkg;

  import sru_model::column_cfg_t;

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_STATUS           = 12'h008;
  localparam logic [11:0] ADDR_RECORDS          = 12'h00C;
  localparam logic [11:0] ADDR_PLANE            = 12'h010;
  localparam logic [11:0] ADDR_WIDTH            = 12'h014;
  localparam logic [11:0] ADDR_ROWS             = 12'h018;
  localparam logic [11:0] ADDR_UNIT             = 12'h01C;
  localparam logic [11:0] ADDR_POSITION         = 12'h020;
  localparam logic [11:0] ADDR_STEP             = 12'h024;
  localparam logic [11:0] ADDR_RESTART          = 12'h028;
  localparam logic [11:0] ADDR_RESTART_POSITION = 12'h02C;
  localparam logic [11:0] ADDR_SPAN             = 12'h030;

  localparam int REGISTERS = 13;
  localparam logic [31:0] ID_VALUE = 32'h5352_0002;

  localparam int STATUS_PENDING    = 0;
  localparam int STATUS_RUNNING    = 1;
  localparam int STATUS_SOLVING    = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_STALLED    = 4;

  function automatic bit reg_is_config(int index);
    return index >= 4 && index <= 11;
  endfunction

  function automatic logic [31:0] reg_mask(int index);
    case (index)
      4:       return 32'h0000_0FF7;
      5:       return 32'h03FF_01FF;
      6:       return 32'h0F7F_1FFF;
      7:       return 32'h0000_00FF;
      8:       return 32'h00FF_FFFF;
      9:       return 32'h0000_7FFF;
      10:      return 32'h8000_01FF;
      11:      return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // Registers whose read value the bench can predict from its own writes alone
  function automatic bit reg_is_predictable(logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (addr == ADDR_STATUS || addr == ADDR_RECORDS || addr == ADDR_SPAN) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string reg_name(logic [11:0] addr);
    /*verilator no_inline_task*/
    case (addr)
      ADDR_ID:               return "ID";
      ADDR_CTRL:             return "CTRL";
      ADDR_STATUS:           return "STATUS";
      ADDR_RECORDS:          return "RECORDS";
      ADDR_PLANE:            return "PLANE";
      ADDR_WIDTH:            return "WIDTH";
      ADDR_ROWS:             return "ROWS";
      ADDR_UNIT:             return "UNIT";
      ADDR_POSITION:         return "POSITION";
      ADDR_STEP:             return "STEP";
      ADDR_RESTART:          return "RESTART";
      ADDR_RESTART_POSITION: return "RESTART_POSITION";
      ADDR_SPAN:             return "SPAN_CYCLES";
      default:               return $sformatf("unmapped 0x%03h", addr);
    endcase
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that the stimulus depends on +seed alone and not on the simulator's $urandom.
  // Each process that draws on a clock edge keeps a state of its own, because the order in which a
  // simulator runs the processes of one edge is free.
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;     // the test's own

  // The state goes in by value and comes back as the result. With an inout state the stream
  // sources misbehaved in Verilator and runs hung.
  function automatic longint unsigned rng_step(longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    return state ^ (state >> 27);
  endfunction

  function automatic int unsigned rng_value(longint unsigned state);
    longint unsigned product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int rng_scale(int unsigned value, int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(value % span);
  endfunction

  // Stream 0 is the test's
  function automatic longint unsigned rng_start(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = {32'h9E37_79B9 ^ seed, ~seed} ^ 64'hD1B5_4A32_D192_ED03 ^ {8'(stream), 56'd0};
    if (state == 0) state = 64'h1;
    repeat (8) state = rng_step(state);
    return state;
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = rng_start(seed, 0);
  endfunction

  function automatic int unsigned rng32();
    rng_state = rng_step(rng_state);
    return rng_value(rng_state);
  endfunction

  function automatic int rng_range(int low, int high);
    if (high <= low) return low;
    return rng_scale(rng32(), low, high);
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_range(0, 99) < percent;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // PLANES AND STRIPS

  typedef struct {
    int width;          // upscaled columns
    int down_width;     // unscaled columns
    int rows;
    int chroma;
    int stripe_height;
    int stripe_offset;
    int step;
    int initial_position;
    int tile_col;       // first upscaled column of the second tile column, 0 for one
    int tile_shift;     // position change where the second tile column starts
  } plane_t;

  // Upscaling positions as the AV1 upscaling process derives them from the widths
  function automatic plane_t make_plane(int width, int rows, bit chroma, int denominator,
                                        int stripe_height = 0, int tile_col = 0, int tile_shift = 0);
    /*verilator no_inline_task*/
    plane_t plane;
    int err;
    plane.width = width;
    plane.down_width = (width * 8 + denominator / 2) / denominator;
    plane.rows = rows;
    plane.chroma = chroma;
    plane.stripe_height = stripe_height != 0 ? stripe_height : (chroma ? 32 : 64);
    plane.stripe_offset = plane.stripe_height == 32 ? 4 : 8;
    plane.step = ((plane.down_width << 14) + width / 2) / width;
    err = width * plane.step - (plane.down_width << 14);
    plane.initial_position = (-((width - plane.down_width) << 13) + width / 2) / width + 128 - err / 2;
    plane.initial_position = plane.initial_position & 16383;
    plane.tile_col = tile_col;
    plane.tile_shift = tile_shift;
    return plane;
  endfunction

  function automatic int plane_position(plane_t plane, int x);
    int position;
    position = plane.initial_position + x * plane.step;
    if (plane.tile_col > 0 && x >= plane.tile_col) position = position + plane.tile_shift;
    return position;
  endfunction

  function automatic int plane_unit_cols(plane_t plane);
    return max2(1, (plane.width + 32) >> 6);
  endfunction

  // Strip from plane column x0, width columns wide. The rows start extra_left unused samples before
  // the first one that the filter reaches.
  function automatic column_cfg_t strip_at(plane_t plane, int x0, int width, int first_unit_col,
                                           int set0, int set1, int extra_left, int unsigned noise);
    /*verilator no_inline_task*/
    column_cfg_t cfg;
    int left_apron, right_apron, columns, reach_low, reach_high, sample, base, top, first;
    cfg.chroma = plane.chroma;
    cfg.left_edge = x0 == 0;
    cfg.right_edge = x0 + width >= plane.width;
    cfg.set0 = set0;
    cfg.set1 = set1;
    left_apron = cfg.left_edge != 0 ? 0 : 3;
    right_apron = cfg.right_edge != 0 ? (cfg.left_edge != 0 ? 2 : 0) : 3;
    columns = left_apron + width + right_apron;
    first = x0 - left_apron;

    reach_low = 1 << 30;
    reach_high = -(1 << 30);
    for (int q = 0; q < columns; q++) begin
      sample = plane_position(plane, first + q) >>> 14;
      reach_low = min2(reach_low, sample - 3);
      reach_high = max2(reach_high, sample + 4);
    end
    base = cfg.left_edge != 0 ? 0 : max2(0, reach_low - extra_left);
    top = cfg.right_edge != 0 ? plane.down_width - 1 : min2(reach_high, plane.down_width - 1);

    cfg.strip_cols = width;
    cfg.in_cols = top - base + 1;
    cfg.rows = plane.rows;
    cfg.stripe_height = plane.stripe_height;
    cfg.stripe_offset = plane.stripe_offset;
    cfg.first_unit_col = first_unit_col;
    cfg.position = plane_position(plane, first) - (base << 14);
    cfg.step = plane.step;
    if (plane.tile_col > first && plane.tile_col < first + columns) begin
      cfg.restart_en = 1;
      cfg.restart_col = plane.tile_col - first;
      cfg.restart_position = plane_position(plane, plane.tile_col) - (base << 14);
    end else begin
      // Unused restart fields carry noise that must have no effect
      cfg.restart_en = 0;
      cfg.restart_col = 1 + int'(noise % (columns - 1));
      cfg.restart_position = int'(noise >> 14) - 8000;
    end
    return cfg;
  endfunction

  function automatic column_cfg_t strip_units(plane_t plane, int first_unit, int units, int set0, int set1,
                                              int extra_left = 0);
    int x0, width;
    x0 = first_unit * 64;
    width = first_unit + units >= plane_unit_cols(plane) ? plane.width - x0 : units * 64;
    return strip_at(plane, x0, width, first_unit, set0, set1, extra_left, rng32());
  endfunction

  function automatic int apron_left(column_cfg_t cfg);
    return cfg.left_edge != 0 ? 0 : 3;
  endfunction

  function automatic int apron_right(column_cfg_t cfg);
    return cfg.right_edge != 0 ? (cfg.left_edge != 0 ? 2 : 0) : 3;
  endfunction

  function automatic int row_columns(column_cfg_t cfg);
    return apron_left(cfg) + cfg.strip_cols + apron_right(cfg);
  endfunction

  // N, with the longer right apron of a row under 24 columns
  function automatic int row_cycles(column_cfg_t cfg);
    return max2(24, row_columns(cfg));
  endfunction

  // Whole samples between RESTART_POSITION and the position of column RESTART_COL-1 without the reload
  function automatic int restart_jump(column_cfg_t cfg);
    column_cfg_t plain;
    plain = cfg;
    plain.restart_en = 0;
    return (cfg.restart_position >>> 14) - (sru_model::position_of(plain, cfg.restart_col - 1) >>> 14);
  endfunction

  // Lowest or highest sample that the taps of column q reach, before the clamp to the row
  function automatic int tap_reach(column_cfg_t cfg, int q, bit high);
    return (sru_model::position_of(cfg, q) >>> 14) + (high ? 4 : -3);
  endfunction

  // Reload at restart_col, jump whole samples away from column restart_col-1, with the given fraction.
  // The row is then cut to the samples that the taps reach, so that the lowest tap falls on sample 0
  // and the highest on sample U-1, except at a plane edge, where the row keeps the plane's first or
  // last sample and the taps run past it.
  function automatic column_cfg_t restart_at(column_cfg_t cfg, int restart_col, int jump, int fraction);
    column_cfg_t plain;
    int low, high, base, top;
    plain = cfg;
    plain.restart_en = 0;
    cfg.restart_en = 1;
    cfg.restart_col = restart_col;
    cfg.restart_position = ((sru_model::position_of(plain, restart_col - 1) >>> 14) + jump) * 16384 + fraction;

    low = 1 << 30;
    high = -(1 << 30);
    for (int q = 0; q < row_columns(cfg); q++) begin
      low = min2(low, tap_reach(cfg, q, 1'b0));
      high = max2(high, tap_reach(cfg, q, 1'b1));
    end
    base = cfg.left_edge != 0 ? 0 : low;
    top = cfg.right_edge != 0 ? cfg.in_cols - 1 : high;
    cfg.position = cfg.position - base * 16384;
    cfg.restart_position = cfg.restart_position - base * 16384;
    cfg.in_cols = top - base + 1;
    return cfg;
  endfunction

  function automatic int edge_count(column_cfg_t cfg);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int k = 1; k * cfg.stripe_height - cfg.stripe_offset < cfg.rows; k++) count++;
    return count;
  endfunction

  function automatic int unit_rows(column_cfg_t cfg);
    return max2(1, (cfg.rows + 32) >> 6);
  endfunction

  function automatic int unit_cols(column_cfg_t cfg);
    return max2(1, (cfg.strip_cols + 32) >> 6);
  endfunction

  function automatic int words_for(int samples);
    return (samples + 2) / 3;
  endfunction

  // Last centre row and strip column of a unit. Unit rows are shifted up by the stripe offset, and
  // the last unit in each direction takes in the remainder.
  function automatic int unit_last_row(column_cfg_t cfg, int unit_row);
    if (unit_row >= unit_rows(cfg) - 1) return cfg.rows - 1;
    return 64 * (unit_row + 1) - cfg.stripe_offset - 1;
  endfunction

  function automatic int unit_last_col(column_cfg_t cfg, int unit_col);
    if (unit_col >= unit_cols(cfg) - 1) return cfg.strip_cols - 1;
    return 64 * (unit_col + 1) - 1;
  endfunction

  // Source word of the column, counted from its first, that holds a unit's last pixel
  function automatic int unit_last_source_word(column_cfg_t cfg, int unit);
    int unit_row;
    int unit_col;
    unit_row = unit / unit_cols(cfg);
    unit_col = unit % unit_cols(cfg);
    return unit_last_row(cfg, unit_row) * words_for(cfg.strip_cols) + unit_last_col(cfg, unit_col) / 3;
  endfunction

  // Cycles between two records' first beats that a waiting luma or chroma unit may take
  localparam int SOLVER_BUDGET = 480;

  function automatic int rec_words(column_cfg_t cfg);
    return cfg.rows * words_for(cfg.in_cols);
  endfunction

  function automatic int bnd_words(column_cfg_t cfg);
    return 4 * edge_count(cfg) * words_for(cfg.in_cols);
  endfunction

  function automatic int src_words(column_cfg_t cfg);
    return cfg.rows * words_for(cfg.strip_cols);
  endfunction

  function automatic bit cfg_in_range(column_cfg_t cfg, output string why);
    /*verilator no_inline_task*/
    why = "";
    if (cfg.strip_cols < 1 || cfg.strip_cols > 479) why = "STRIP_COLS";
    else if (cfg.in_cols < 1 || cfg.in_cols > 512) why = "IN_COLS";
    else if (cfg.rows < 1 || cfg.rows > 8191) why = "ROWS";
    else if (cfg.step < 8192 || cfg.step > 16384) why = "STEP";
    else if (unit_cols(cfg) > 7) why = "unit columns";
    else if (cfg.position < -(1 << 23) || cfg.position >= (1 << 23)) why = "POSITION";
    else if (cfg.restart_en != 0 && (cfg.restart_col < 1 || cfg.restart_col >= row_columns(cfg))) why = "RESTART_COL";
    return why == "";
  endfunction

  function automatic string cfg_text(column_cfg_t cfg);
    /*verilator no_inline_task*/
    string text;
    text = $sformatf("%s W=%0d U=%0d H=%0d SH=%0d edges=%0d", cfg.chroma != 0 ? "chroma" : "luma", cfg.strip_cols,
                     cfg.in_cols, cfg.rows, cfg.stripe_height, edge_count(cfg));
    if (cfg.left_edge != 0) text = {text, " left"};
    if (cfg.right_edge != 0) text = {text, " right"};
    text = {text, $sformatf(" unit=%0d set=%0d step=%0d pos=%0d", cfg.first_unit_col, cfg.set0, cfg.step,
                            cfg.position)};
    if (cfg.restart_en != 0) text = {text, $sformatf(" restart %0d at %0d", cfg.restart_position, cfg.restart_col)};
    return text;
  endfunction

  // Register values of a column configuration, PLANE to RESTART_POSITION
  function automatic logic [31:0] cfg_register(column_cfg_t cfg, int index);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = '0;
    case (index)
      4: begin
        value[0] = cfg.chroma[0];
        value[1] = cfg.left_edge[0];
        value[2] = cfg.right_edge[0];
        value[7:4] = cfg.set0[3:0];
        value[11:8] = cfg.set1[3:0];
      end
      5: begin
        value[8:0] = cfg.strip_cols[8:0];
        value[25:16] = cfg.in_cols[9:0];
      end
      6: begin
        value[12:0] = cfg.rows[12:0];
        value[22:16] = cfg.stripe_height[6:0];
        value[27:24] = cfg.stripe_offset[3:0];
      end
      7: value[7:0] = cfg.first_unit_col[7:0];
      8: value[23:0] = cfg.position[23:0];
      9: value[14:0] = cfg.step[14:0];
      10: begin
        value[8:0] = cfg.restart_col[8:0];
        value[31] = cfg.restart_en[0];
      end
      11: value[23:0] = cfg.restart_position[23:0];
      default: value = '0;
    endcase
    return value;
  endfunction

  // PICTURE CONTENT

  typedef enum int {
    CONTENT_NATURAL,   // smooth picture, deblocked rows and source close to it
    CONTENT_NOISE,     // independent uniform samples everywhere
    CONTENT_FLAT,      // one value everywhere, another in the source
    CONTENT_EXTREME    // samples at 0 and 1023 only
  } content_t;

  function automatic string content_name(content_t content);
    case (content)
      CONTENT_NATURAL: return "natural";
      CONTENT_NOISE:   return "noise";
      CONTENT_FLAT:    return "flat";
      default:         return "extreme";
    endcase
  endfunction

  function automatic int natural_sample(int row, int i, int gx, int gy, int level);
    int value;
    value = level + ((i * gx + row * gy) % 160) + rng_range(-6, 6);
    if (((i / 23) + (row / 17)) % 3 == 0) value = value + 90;
    return clamp(value, 0, 1023);
  endfunction

  // The samples, words and expected records of the column being built. They are kept here rather
  // than passed by reference, so that one copy of the model's code serves every caller.
  int           rec_samples[];
  int           bnd_samples[];
  int           src_samples[];
  logic [31:0]  rec_stream[$];
  logic [31:0]  bnd_stream[$];
  logic [31:0]  src_stream[$];
  logic [255:0] model_records[$];
  logic [255:0] model_alternates[$];

  function automatic void make_content(column_cfg_t cfg, content_t content);
    int u, w, h, edges, level, gx, gy, flat_value, flat_source, first_row, row;
    int line[];
    u = cfg.in_cols;
    w = cfg.strip_cols;
    h = cfg.rows;
    edges = edge_count(cfg);
    rec_samples = new[h * u];
    bnd_samples = new[edges * 4 * u];
    src_samples = new[h * w];
    level = rng_range(100, 700);
    gx = rng_range(1, 9);
    gy = rng_range(1, 9);
    flat_value = rng_range(0, 1023);
    flat_source = rng_range(0, 1023);

    for (int r = 0; r < h; r++)
      for (int i = 0; i < u; i++)
        case (content)
          CONTENT_NATURAL: rec_samples[r * u + i] = natural_sample(r, i, gx, gy, level);
          CONTENT_NOISE:   rec_samples[r * u + i] = rng_range(0, 1023);
          CONTENT_FLAT:    rec_samples[r * u + i] = flat_value;
          default:         rec_samples[r * u + i] = rng_percent(50) ? 1023 : 0;
        endcase

    // Deblocked rows differ from the CDEF rows of the same index
    for (int k = 0; k < edges; k++) begin
      first_row = (k + 1) * cfg.stripe_height - cfg.stripe_offset;
      for (int j = 0; j < 4; j++) begin
        row = j < 3 ? first_row - 2 + j : min2(first_row + 1, h - 1);
        for (int i = 0; i < u; i++)
          case (content)
            CONTENT_NATURAL:
              bnd_samples[(k * 4 + j) * u + i] = clamp(rec_samples[row * u + i] + rng_range(-25, 25), 0, 1023);
            CONTENT_NOISE: bnd_samples[(k * 4 + j) * u + i] = rng_range(0, 1023);
            CONTENT_FLAT:  bnd_samples[(k * 4 + j) * u + i] = flat_value;
            default:       bnd_samples[(k * 4 + j) * u + i] = rng_percent(50) ? 1023 : 0;
          endcase
      end
    end

    line = new[u];
    for (int r = 0; r < h; r++) begin
      if (content == CONTENT_NATURAL)
        for (int i = 0; i < u; i++) line[i] = rec_samples[r * u + i];
      for (int x = 0; x < w; x++)
        case (content)
          CONTENT_NATURAL:
            src_samples[r * w + x] = clamp(sru_model::upscale_sample(cfg, line, x + apron_left(cfg)) +
                                           rng_range(-12, 12), 0, 1023);
          CONTENT_NOISE: src_samples[r * w + x] = rng_range(0, 1023);
          CONTENT_FLAT:  src_samples[r * w + x] = flat_source;
          default:       src_samples[r * w + x] = rng_percent(50) ? 1023 : 0;
        endcase
    end
  endfunction

  // Rows packed three samples a word, with noise in the padding samples and in bits 31:30
  function automatic void pack_rows(int stream, int rows, int length);
    logic [31:0] word;
    int index;
    int sample;
    for (int r = 0; r < rows; r++)
      for (int w = 0; w < words_for(length); w++) begin
        word = rng32();
        for (int k = 0; k < 3; k++) begin
          index = w * 3 + k;
          if (index < length) begin
            case (stream)
              0:       sample = rec_samples[r * length + index];
              1:       sample = bnd_samples[r * length + index];
              default: sample = src_samples[r * length + index];
            endcase
            word[k * 10 +: 10] = sample[9:0];
          end
        end
        case (stream)
          0:       rec_stream.push_back(word);
          1:       bnd_stream.push_back(word);
          default: src_stream.push_back(word);
        endcase
      end
  endfunction

  // Content, expected records and stream words of one column. With alternate set, also the records
  // that the same samples give under the other configuration.
  function automatic void build_column(column_cfg_t cfg, content_t content, bit alternate, column_cfg_t other);
    logic [255:0] records[$];
    make_content(cfg, content);
    for (int pass = 0; pass < (alternate ? 2 : 1); pass++) begin
      records.delete();
      sru_model::run_column(pass == 0 ? cfg : other, rec_samples, bnd_samples, src_samples, records);
      if (pass == 0) model_records = records;
      model_alternates = records;
    end
    rec_stream.delete();
    bnd_stream.delete();
    src_stream.delete();
    pack_rows(0, cfg.rows, cfg.in_cols);
    pack_rows(1, 4 * edge_count(cfg), cfg.in_cols);
    pack_rows(2, cfg.rows, cfg.strip_cols);
  endfunction

  // RECORDS

  typedef struct {
    string name;
    int low;
    int width;
    bit is_signed;
  } field_t;

  function automatic field_t record_field(int index);
    case (index)
      0:  return '{"UCOL", 0, 8, 1'b0};
      1:  return '{"UROW", 8, 8, 1'b0};
      2:  return '{"CHROMA", 16, 1, 1'b0};
      3:  return '{"WH_OK", 17, 1, 1'b0};
      4:  return '{"WV_OK", 18, 1, 1'b0};
      5:  return '{"S0_OK", 19, 1, 1'b0};
      6:  return '{"S1_OK", 20, 1, 1'b0};
      7:  return '{"ZERO", 21, 3, 1'b0};
      8:  return '{"S0_SET", 24, 4, 1'b0};
      9:  return '{"S1_SET", 28, 4, 1'b0};
      10: return '{"WH0", 32, 8, 1'b1};
      11: return '{"WH1", 40, 8, 1'b1};
      12: return '{"WH2", 48, 8, 1'b1};
      13: return '{"WV0", 56, 8, 1'b1};
      14: return '{"WV1", 64, 8, 1'b1};
      15: return '{"WV2", 72, 8, 1'b1};
      16: return '{"S0_W0", 80, 8, 1'b1};
      17: return '{"S0_W1", 88, 8, 1'b1};
      18: return '{"S1_W0", 96, 8, 1'b1};
      19: return '{"S1_W1", 104, 8, 1'b1};
      20: return '{"ERR0", 112, 36, 1'b0};
      21: return '{"ERRW", 148, 36, 1'b0};
      22: return '{"ERRS0", 184, 36, 1'b0};
      default: return '{"ERRS1", 220, 36, 1'b0};
    endcase
  endfunction

  localparam int RECORD_FIELDS = 24;

  function automatic longint field_value(logic [255:0] record, field_t field);
    logic [63:0] raw;
    raw = '0;
    for (int b = 0; b < field.width; b++) raw[b] = record[field.low + b];
    if (field.is_signed && raw[field.width - 1] === 1'b1)
      for (int b = field.width; b < 64; b++) raw[b] = 1'b1;
    return longint'(raw);
  endfunction

  function automatic string record_diff(logic [255:0] got, logic [255:0] expected);
    /*verilator no_inline_task*/
    string text;
    field_t field;
    logic [35:0] got_bits, expected_bits;
    text = "";
    for (int f = 0; f < RECORD_FIELDS; f++) begin
      field = record_field(f);
      got_bits = '0;
      expected_bits = '0;
      for (int b = 0; b < field.width; b++) begin
        got_bits[b] = got[field.low + b];
        expected_bits[b] = expected[field.low + b];
      end
      if (got_bits !== expected_bits) begin
        if ($isunknown(got_bits))
          text = {text, $sformatf(" %s got %h expected %0d", field.name, got_bits, field_value(expected, field))};
        else
          text = {text, $sformatf(" %s got %0d expected %0d", field.name, field_value(got, field),
                                  field_value(expected, field))};
      end
    end
    return text;
  endfunction

endpackage
