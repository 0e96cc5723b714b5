// Window rows of every column, stripe and plane-edge substitution, tags and the broadcast copies.
module sru_window
  import sru_pkg::*;
#(
  parameter int CANDIDATES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         test_en,
  input  cfg_t         cfg,
  input  logic         column_start,

  input  logic         in_valid,
  input  logic         pre_valid,
  input  logic [9:0]   in_up0,
  input  logic [9:0]   in_up1,
  input  logic [9:0]   in_up2,

  input  logic [29:0]  src_head,
  output logic         src_pop,
  output logic         src_need,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata,

  input  logic [15:0]  slot_busy,
  output logic         slot_wait,

  output win_col_t     wnr_col,
  output win_col_t     box_col,
  output win_col_t     sgr_col [CANDIDATES],
  output logic         window_busy
);

  // The memory keeps rows t-6 .. t-1 of every column, slot j holding row t-6+j, two columns a word:
  // column 2w in bits 59:0 and column 2w+1 in bits 119:60, ten bits a slot. Each even column reads
  // the pair two columns ahead and each odd column writes its pair back, shifted by one row. A row of
  // odd length keeps its last column in a register.

  logic [12:0] rows;
  logic [8:0]  out_cols;
  logic [8:0]  strip_cols;
  logic [1:0]  apron_left;
  logic [2:0]  unit_cols;
  logic [7:0]  unit_rows;

  assign rows = cfg.rows;
  assign out_cols = cfg.out_cols;
  assign strip_cols = cfg.strip_cols;
  assign apron_left = cfg.apron_left;
  assign unit_cols = cfg.unit_cols;
  assign unit_rows = cfg.unit_rows;

  // COLUMN COUNTERS
  // They describe the column at the input, the next one to broadcast.
  logic               running_q;
  logic [13:0]        row_q;           // t, the centre row being c = t - 3
  logic [8:0]         col_q;           // q
  logic signed [9:0]  x_q;             // strip column q - AL
  logic [1:0]         phase3_q;        // q mod 3, which is x mod 3 as AL is 0 or 3
  logic [6:0]         drain_q;
  logic               parity_q;

  typedef struct packed {
    logic       strip;          // inside the strip
    logic       unit_start;     // first strip column of a unit
    logic [2:0] unit;
  } look_t;

  // Flags of a column that the stall decode and the tags need.
  function automatic look_t look_at(input logic signed [9:0] x, input logic [8:0] cols, input logic [2:0] units);
    look_at.strip = ~x[9] & (x[8:0] < cols);
    look_at.unit_start = look_at.strip & (x[5:0] == 6'd0) & (x[8:6] <= units - 3'd1);
    look_at.unit = x[8:6];
  endfunction

  look_t here_q;
  look_t ahead_q;
  look_t row_start;
  logic  row_end_q;
  logic  row_first_q;
  logic  after_centre_q;         // the following row is broadcast
  logic  after_unit_first_q;     // the following row starts a unit row
  logic  look_clk;

  // ROW STATE
  logic [2:0]         top_q;           // window rows below this take the plane's first row
  logic [2:0]         floor_q;         // window rows above this take the plane's last row
  logic [1:0]         mode_q;          // 1: rows at and below the edge from lanes 1 and 2, 2: rows above it
  logic [1:0]         depth_q;         // distance of the centre from the edge
  logic signed [7:0]  to_edge_q;       // next edge minus the centre row
  logic [13:0]        edge_q;
  logic               edge_ok_q;
  logic               edge_bottom_q;   // the edge is the plane's last row
  logic [13:0]        unit_pos_q;      // c + SO
  logic               stripe_start_q;
  logic [7:0]         unit_row_q;
  logic               unit_first_q;
  logic               unit_last_q;

  logic consume;
  logic col_end;
  logic row_end;
  logic last_col;

  assign consume = in_valid & ~stall;
  assign row_end = row_end_q;
  assign last_col = row_end & (row_q == 14'(rows) + 14'd2);
  assign col_end = consume & row_end;

  // NEXT ROW
  // Computed from the row state, loaded when the row's last column is broadcast.
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_BELOW = 2'd1;
  localparam logic [1:0] MODE_ABOVE = 2'd2;

  logic [13:0]       n_row;
  logic [2:0]        n_top;
  logic [2:0]        n_floor;
  logic signed [7:0] n_to_edge_step;
  logic signed [7:0] n_to_edge;
  logic [13:0]       n_edge;
  logic              n_edge_ok;
  logic              n_edge_bottom;
  logic [1:0]        n_mode;
  logic [1:0]        n_depth;
  logic [13:0]       n_unit_pos;
  logic [7:0]        n_unit_index;
  logic              n_centre_first;
  logic              n_stripe_start;
  logic [7:0]        n_unit_row;
  logic              n_unit_first;
  logic              n_unit_last;

  always_comb begin
    n_row = row_q + 14'd1;
    n_top = (top_q != 3'd0) ? top_q - 3'd1 : 3'd0;
    n_floor = (n_row >= 14'(rows)) ? floor_q - 3'd1 : 3'd6;
    n_to_edge_step = to_edge_q - 8'sd1;
    n_edge = edge_q;
    n_edge_ok = edge_ok_q;
    n_to_edge = n_to_edge_step;
    if (n_to_edge_step == -8'sd3) begin
      n_to_edge = n_to_edge_step + 8'(cfg.stripe_height);
      n_edge = edge_q + 14'(cfg.stripe_height);
      n_edge_ok = (edge_q + 14'(cfg.stripe_height) < 14'(rows));
    end
    n_edge_bottom = (n_edge == 14'(rows) - 14'd1);
    n_mode = MODE_NONE;
    n_depth = 2'd0;
    if (n_edge_ok && (n_to_edge >= 8'sd1) && (n_to_edge <= 8'sd3)) begin
      n_mode = MODE_BELOW;
      n_depth = n_to_edge[1:0];
    end else if (n_edge_ok && (n_to_edge <= 8'sd0)) begin
      n_mode = MODE_ABOVE;
      n_depth = 2'(-n_to_edge);
    end
    n_unit_pos = unit_pos_q + 14'd1;
    n_unit_index = n_unit_pos[13:6];
    n_centre_first = (n_row == 14'd3);
    n_stripe_start = n_centre_first | (n_edge_ok & (n_to_edge == 8'sd0));
    n_unit_row = (n_unit_index > unit_rows - 8'd1) ? unit_rows - 8'd1 : n_unit_index;
    n_unit_first = n_centre_first | ((n_unit_pos[5:0] == 6'd0) & (n_unit_index <= unit_rows - 8'd1));
    n_unit_last = (n_row == 14'(rows) + 14'd2)
                | ((n_unit_pos[5:0] == 6'd63) & (n_unit_index + 8'd1 <= unit_rows - 8'd1));
  end

  // CONTROL REGISTERS
  logic count_clk;
  logic row_clk;

  sru_clock_gate u_count_gate (
    .clk     (clk),
    .en      (~stall | column_start | rst),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  sru_clock_gate u_row_gate (
    .clk     (clk),
    .en      (col_end | column_start | rst),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  logic flip;

  assign flip = consume & row_first_q & (row_q >= 14'd3) & unit_first_q;

  always_ff @(posedge count_clk) begin
    if (rst) begin
      running_q <= 1'b0;
      drain_q <= 7'd0;
      parity_q <= 1'b0;
    end else begin
      if (column_start) begin
        running_q <= 1'b1;
      end else if (consume && last_col) begin
        running_q <= 1'b0;
      end
      if (consume && last_col) begin
        drain_q <= 7'(PIPE_DRAIN);
      end else if (!stall && (drain_q != 7'd0)) begin
        drain_q <= drain_q - 7'd1;
      end
      if (flip) begin
        parity_q <= ~parity_q;
      end
    end
  end

  always_ff @(posedge count_clk) begin
    if (column_start) begin
      row_q <= 14'd0;
      col_q <= 9'd0;
      x_q <= -10'(apron_left);
      phase3_q <= 2'd0;
    end else if (consume) begin
      if (row_end) begin
        row_q <= n_row;
        col_q <= 9'd0;
        x_q <= -10'(apron_left);
        phase3_q <= 2'd0;
      end else begin
        col_q <= col_q + 9'd1;
        x_q <= x_q + 10'sd1;
        phase3_q <= (phase3_q == 2'd2) ? 2'd0 : phase3_q + 2'd1;
      end
    end
  end

  // Below an edge the centre is one to three rows from it, and the depth is taken from the same
  // count, so the window never enters that mode at depth 0.
  always_ff @(posedge clk) begin
    if (!test_en && !rst && col_end && !column_start) begin
      assert (!((n_mode == MODE_BELOW) && (n_depth == 2'd0)));
    end
  end

  always_ff @(posedge row_clk) begin
    if (column_start) begin
      top_q <= 3'd6;
      floor_q <= 3'd6;
      mode_q <= MODE_NONE;
      depth_q <= 2'd0;
      edge_q <= 14'(cfg.stripe_height) - 14'(cfg.stripe_offset);
      edge_ok_q <= ((14'(cfg.stripe_height) - 14'(cfg.stripe_offset)) < 14'(rows));
      edge_bottom_q <= 1'b0;
      to_edge_q <= 8'(cfg.stripe_height) - 8'(cfg.stripe_offset) + 8'sd3;
      unit_pos_q <= 14'(cfg.stripe_offset) - 14'd3;
      stripe_start_q <= 1'b0;
      unit_row_q <= 8'd0;
      unit_first_q <= 1'b0;
      unit_last_q <= 1'b0;
    end else begin
      top_q <= n_top;
      floor_q <= n_floor;
      mode_q <= n_mode;
      depth_q <= n_depth;
      edge_q <= n_edge;
      edge_ok_q <= n_edge_ok;
      edge_bottom_q <= n_edge_bottom;
      to_edge_q <= n_to_edge;
      unit_pos_q <= n_unit_pos;
      stripe_start_q <= n_stripe_start;
      unit_row_q <= n_unit_row;
      unit_first_q <= n_unit_first;
      unit_last_q <= n_unit_last;
    end
  end

  assign window_busy = running_q | (drain_q != 7'd0);

  // COLUMN VALUES
  logic              centre;           // the row is broadcast
  logic              in_strip;
  logic [2:0]        unit_index;
  logic [2:0]        unit_col;
  logic              seg_last;
  logic              odd_length;
  logic [8:0]        last_pair_col;    // odd column of the row's last pair
  logic              paired;

  assign centre = (row_q >= 14'd3);
  assign in_strip = here_q.strip;
  assign unit_index = x_q[8:6];
  assign unit_col = (unit_index > unit_cols - 3'd1) ? unit_cols - 3'd1 : unit_index;
  assign seg_last = in_strip & ((x_q[8:0] == strip_cols - 9'd1)
                              | ((x_q[5:0] == 6'd63) & (unit_index < unit_cols - 3'd1)));
  assign odd_length = out_cols[0];
  assign last_pair_col = out_cols - 9'd1 - {8'd0, odd_length};
  assign paired = (col_q <= last_pair_col);

  // ROW MEMORY
  logic [59:0] stored;
  logic [59:0] shifted;
  logic [59:0] hold_q;
  logic [59:0] pending_q;
  logic [59:0] last_q;
  logic        pair_first;
  logic        pair_second;
  logic        single;

  assign pair_first = paired & ~col_q[0];
  assign pair_second = paired & col_q[0];
  assign single = ~paired;
  assign stored = pair_second ? hold_q : single ? last_q : mem_rdata[59:0];
  assign shifted = {in_up0, stored[59:10]};

  // The last pair reads word 0 for the following row, which only finds it written back because the
  // row holds at least four columns. A stall after a read shows the read's address again, for the
  // memory wrapper to repeat it in the stall's last cycle.
  logic [7:0] read_word;

  assign read_word = ({col_q[8:1], 1'b1} == last_pair_col) ? 8'd0 : 8'((col_q >> 1) + 9'd1);
  assign mem_ce = consume & paired;
  assign mem_we = pair_second;
  assign mem_addr = (pair_second & ~stall) ? 8'(col_q >> 1) : read_word;
  assign mem_wdata = {8'd0, shifted, pending_q};

  logic hold_clk;
  logic pending_clk;
  logic last_clk;

  sru_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (consume & pair_first),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  sru_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (consume & pair_first),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  sru_clock_gate u_last_gate (
    .clk     (clk),
    .en      (consume & single),
    .test_en (test_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= mem_rdata[119:60];
  end

  always_ff @(posedge pending_clk) begin
    pending_q <= shifted;
  end

  always_ff @(posedge last_clk) begin
    last_q <= shifted;
  end

  // WINDOW ROWS
  // Row k of the window is V_c(c-3+k): a lane when the stripe replaces it, else the clamped stored row.
  // Below an edge on the plane's last row every replaced row is that edge row, so lane 1 serves them.
  logic [9:0] window [WIN_ROWS];

  for (genvar k = 0; k < WIN_ROWS; k++) begin : g_row
    logic [2:0] base;
    logic [3:0] source;

    assign base = (3'(k) < top_q) ? top_q : (3'(k) > floor_q) ? floor_q : 3'(k);

    always_comb begin
      source = {1'b0, base};
      if ((mode_q == MODE_BELOW) && (k >= 3 + depth_q)) begin
        source = ((k == 3 + depth_q) || edge_bottom_q) ? 4'd7 : 4'd8;
      end else if ((mode_q == MODE_ABOVE) && (k < 3 - depth_q)) begin
        source = (k == 2 - depth_q) ? 4'd8 : 4'd7;
      end
    end

    always_comb begin
      case (source)
        4'd0: window[k] = stored[9:0];
        4'd1: window[k] = stored[19:10];
        4'd2: window[k] = stored[29:20];
        4'd3: window[k] = stored[39:30];
        4'd4: window[k] = stored[49:40];
        4'd5: window[k] = stored[59:50];
        4'd7: window[k] = in_up1;
        4'd8: window[k] = in_up2;
        default: window[k] = in_up0;
      endcase
    end
  end

  // SOURCE
  logic [19:0] src_word_q;           // samples 1 and 2 of the popped word
  logic        src_clk;
  logic [9:0]  src_sample;
  logic        src_take;

  assign src_take = centre & in_strip & (phase3_q == 2'd0);
  assign src_pop = consume & src_take;
  assign src_sample = (phase3_q == 2'd0) ? src_head[9:0]
                    : (phase3_q == 2'd1) ? src_word_q[9:0]
                    : src_word_q[19:10];

  sru_clock_gate u_src_gate (
    .clk     (clk),
    .en      (src_pop),
    .test_en (test_en),
    .gclk    (src_clk)
  );

  always_ff @(posedge src_clk) begin
    src_word_q <= src_head[29:10];
  end

  // NEXT COLUMN
  // The stall decode needs the column at the input next cycle. Its flags come from registers kept
  // for the current column, the one after it and the first column of the following row, so the
  // decode is a short select.

  assign row_start = look_at(-10'(apron_left), strip_cols, unit_cols);

  sru_clock_gate u_look_gate (
    .clk     (clk),
    .en      (~stall | column_start | rst),
    .test_en (test_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    after_centre_q <= (n_row >= 14'd3);
    after_unit_first_q <= n_unit_first;
    if (column_start || (consume && row_end)) begin
      here_q <= row_start;
      ahead_q <= look_at(-10'(apron_left) + 10'sd1, strip_cols, unit_cols);
      row_end_q <= 1'b0;
      row_first_q <= 1'b1;
    end else if (consume) begin
      here_q <= ahead_q;
      ahead_q <= look_at(x_q + 10'sd2, strip_cols, unit_cols);
      row_end_q <= (col_q + 9'd2 == out_cols);
      row_first_q <= 1'b0;
    end
  end

  logic  next_valid;
  logic  next_new_row;
  look_t next_look;
  logic  next_centre;
  logic  next_unit_first;
  logic  next_phase0;
  logic  next_flip;

  assign next_valid = stall ? in_valid : pre_valid;
  assign next_new_row = consume & row_end_q;
  assign next_look = next_new_row ? row_start : consume ? ahead_q : here_q;
  assign next_centre = next_new_row ? after_centre_q : centre;
  assign next_unit_first = next_new_row ? after_unit_first_q : unit_first_q;
  assign next_phase0 = next_new_row | (consume ? (phase3_q == 2'd2) : (phase3_q == 2'd0));
  assign next_flip = next_unit_first & (next_new_row | (~consume & row_first_q));

  assign src_need = next_valid & next_centre & next_look.strip & next_phase0;

  // SLOT WAIT
  // The first strip column of a unit in the unit's first row waits while the unit's slot is solved.
  logic [3:0] slot;

  assign slot = {parity_q ^ next_flip, next_look.unit};
  assign slot_wait = next_valid & next_centre & next_unit_first & next_look.unit_start & slot_busy[slot];

  // BROADCAST
  win_col_t column;

  always_comb begin
    column.tag.valid = in_valid & centre;
    column.tag.q = col_q;
    column.tag.row_first = row_first_q;
    column.tag.row_last = row_end;
    column.tag.c = 13'(row_q - 14'd3);
    column.tag.stripe_start = stripe_start_q;
    column.tag.in_strip = in_strip;
    column.tag.unit_col = unit_col;
    column.tag.seg_last = seg_last;
    column.tag.unit_row = unit_row_q;
    column.tag.unit_row_first = unit_first_q;
    column.tag.unit_row_last = unit_last_q;
    column.tag.parity = parity_q ^ (row_first_q & unit_first_q);
    for (int k = 0; k < WIN_ROWS; k++) begin
      column.rows[k] = window[k];
    end
    column.src = src_sample;
  end

  localparam int COPIES = 2 + CANDIDATES;

  win_col_t copy [COPIES];

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic       tag_clk;
    logic       rows_clk;
    col_tag_t   tag_q;
    logic [9:0] rows_q [WIN_ROWS-1];
    logic [9:0] bottom_q;
    logic [9:0] src_q;

    sru_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (~stall | rst),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    sru_clock_gate u_rows_gate (
      .clk     (clk),
      .en      (~stall & in_valid & centre),
      .test_en (test_en),
      .gclk    (rows_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        tag_q.valid <= 1'b0;
      end else begin
        tag_q.valid <= column.tag.valid;
      end
      tag_q.q <= column.tag.q;
      tag_q.row_first <= column.tag.row_first;
      tag_q.row_last <= column.tag.row_last;
      tag_q.c <= column.tag.c;
      tag_q.stripe_start <= column.tag.stripe_start;
      tag_q.in_strip <= column.tag.in_strip;
      tag_q.unit_col <= column.tag.unit_col;
      tag_q.seg_last <= column.tag.seg_last;
      tag_q.unit_row <= column.tag.unit_row;
      tag_q.unit_row_first <= column.tag.unit_row_first;
      tag_q.unit_row_last <= column.tag.unit_row_last;
      tag_q.parity <= column.tag.parity;
      bottom_q <= column.rows[WIN_ROWS-1];
      src_q <= column.src;
    end

    always_ff @(posedge rows_clk) begin
      for (int k = 0; k < WIN_ROWS - 1; k++) begin
        rows_q[k] <= column.rows[k];
      end
    end

    always_comb begin
      copy[i].tag = tag_q;
      for (int k = 0; k < WIN_ROWS - 1; k++) begin
        copy[i].rows[k] = rows_q[k];
      end
      copy[i].rows[WIN_ROWS-1] = bottom_q;
      copy[i].src = src_q;
    end
  end

  assign wnr_col = copy[0];
  assign box_col = copy[1];

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_sgr
    assign sgr_col[i] = copy[2+i];
  end

endmodule
