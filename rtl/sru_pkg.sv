// Shared types and constants of the sru block.
package sru_pkg;

  // SIZES
  localparam int SAMPLE_BITS = 10;
  localparam int STAT_BITS = 36;
  localparam int WIN_ROWS = 7;
  localparam int MAX_UNIT_COLS = 7;
  localparam int SLOTS = 16;
  localparam int WIENER_STATS = 19;
  localparam int SGR_STATS = 5;

  // Cycles the pipeline keeps advancing after a column's last window column
  // before the next START may be taken; covers the longest consumer latency.
  localparam int PIPE_DRAIN = 64;

  // CONFIGURATION SNAPSHOT
  typedef struct packed {
    logic        chroma;
    logic        left_edge;
    logic        right_edge;
    logic [3:0]  set1;
    logic [3:0]  set0;
    logic [8:0]  strip_cols;       // W
    logic [9:0]  in_cols;          // U
    logic [12:0] rows;             // H
    logic [6:0]  stripe_height;    // SH
    logic [3:0]  stripe_offset;    // SO
    logic [7:0]  first_unit_col;
    logic [23:0] position;         // signed, 1/16384 sample
    logic [14:0] step;
    logic        restart_en;
    logic [8:0]  restart_col;
    logic [23:0] restart_position; // signed, 1/16384 sample
    // derived at the snapshot
    logic [1:0]  apron_left;       // AL
    logic [4:0]  apron_right;      // AR, padded so that N >= 24
    logic [8:0]  out_cols;         // N = AL + W + AR
    logic [2:0]  unit_cols;        // NU
    logic [7:0]  unit_rows;        // UR
    logic [7:0]  in_words;         // ceil(U/3)
    logic [7:0]  src_words;        // ceil(W/3)
  } cfg_t;

  // WINDOW COLUMN BROADCAST
  typedef struct packed {
    logic        valid;            // a window column of centre rows 0..H-1
    logic [8:0]  q;                // upscaled column 0..N-1
    logic        row_first;        // q == 0
    logic        row_last;         // q == N-1
    logic [12:0] c;                // centre row
    logic        stripe_start;     // c == 0 or c is a stripe edge
    logic        in_strip;         // AL <= q < AL + W
    logic [2:0]  unit_col;         // local unit column of the strip column (in_strip only)
    logic        seg_last;         // last strip column of its unit (in_strip only)
    logic [7:0]  unit_row;         // unit row of c
    logic        unit_row_first;   // c is the first row of its unit row
    logic        unit_row_last;    // c is the last row of its unit row
    logic        parity;           // running unit-row parity, selects the slot half
  } col_tag_t;

  typedef struct packed {
    col_tag_t tag;
    logic [WIN_ROWS-1:0][SAMPLE_BITS-1:0] rows;  // rows[k] = V_c(c-3+k, column q)
    logic [SAMPLE_BITS-1:0] src;                 // src(c, q-AL), in_strip only
  } win_col_t;

  // ROW SEGMENT HAND-OFF
  typedef struct packed {
    logic [2:0] unit_col;
    logic [7:0] unit_row;
    logic       unit_row_first;
    logic       unit_row_last;
    logic       parity;
  } seg_tag_t;

  // Wiener segment order: horizontal MAA MAB MAC MBB MBC MCC VA VB VC,
  // vertical the same, then ERR0.
  typedef logic [WIENER_STATS-1:0][STAT_BITS-1:0] wiener_sums_t;

  // Candidate segment order: H00 H01 H11 C0 C1.
  typedef logic [SGR_STATS-1:0][STAT_BITS-1:0] sgr_sums_t;

  // Width of the word that the solver reads. With two candidates ERR0 has no room in a slot, so the
  // unit puts the slot's ERR0 in place of the four spare bits as an eighth statistic.
  function automatic int solver_word_bits(input int candidates);
    return (candidates > 1) ? 8 * STAT_BITS : 256;
  endfunction

  // BOX SUMS
  // Sums over rows and columns of V for the self-guided passes of one window centre. Each lane
  // holds the sum of V plus 2, so that d = sum >> 2, and a = Round2(sum of V^2, 4).
  typedef struct packed {
    logic [13:0] next3_sum;        // 3x3 at row c+1 (pass 1)
    logic [19:0] next3_a;
    logic [14:0] next5_sum;        // 5x5 at row c+1 (pass 0)
    logic [20:0] next5_a;
    logic [13:0] centre3_sum;      // 3x3 at row c (stripe start)
    logic [19:0] centre3_a;
    logic [13:0] prev3_sum;        // 3x3 at row c-1 (stripe start)
    logic [19:0] prev3_a;
    logic [14:0] prev5_sum;        // 5x5 at row c-1 (stripe start)
    logic [20:0] prev5_a;
  } box_sums_t;

endpackage
