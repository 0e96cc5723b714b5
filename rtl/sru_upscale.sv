// Row and column sequencing and the three 8-tap AV1 upscaling lanes.
module sru_upscale
  import sru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        stall_lane,    // the same stall, a copy that drives only the lane wait decode
  input  logic        test_en,
  input  cfg_t        cfg,
  input  logic        column_start,

  input  logic [1:0]  rec_count,
  input  logic [29:0] rec_head,
  output logic        rec_pop,

  input  logic [1:0]  bnd_count,
  input  logic [59:0] bnd_head,      // lane 2 word in 59:30, lane 1 word in 29:0
  output logic        bnd_pop,
  output logic        bnd_release,   // lanes 1 and 2 have left a stripe edge

  output logic        lane_wait,

  output logic        out_valid,
  output logic        pre_valid,     // the stage before the output holds a column
  output logic [9:0]  out_up0,
  output logic [9:0]  out_up1,
  output logic [9:0]  out_up2,

  input  logic        window_busy,
  input  logic        pipe_busy,
  output logic        core_idle,
  output logic        span_on,       // between the column's first and last upscaled sample
  output logic [31:0] span_cycles
);

  localparam int LANES = 3;
  localparam int WINDOW_WORDS = 5;                 // window of every lane in three-sample words
  localparam int PRELOAD_WORDS = WINDOW_WORDS + 1;     // preload of the next row, one lookahead word included
  localparam int AHEAD_WORDS = 2;                // lookahead words of the current row
  localparam int SHIFT_LEVEL = 6;               // offset at which the window drops its oldest word

  // SHARED CONFIGURATION
  logic [12:0] rows;
  logic [8:0]  out_cols;
  logic [7:0]  in_words;
  logic [9:0]  p0;

  assign rows = cfg.rows;
  assign out_cols = cfg.out_cols;
  assign in_words = cfg.in_words;
  assign p0 = cfg.position[23:14];

  // CLOCK GATES OF THE CONTROL PATH
  logic setup_clk;
  logic position_clk;
  logic decide_clk;
  logic flag_clk;

  sru_clock_gate u_setup_gate (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (test_en),
    .gclk    (setup_clk)
  );

  sru_clock_gate u_position_gate (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (test_en),
    .gclk    (position_clk)
  );

  sru_clock_gate u_decide_gate (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (test_en),
    .gclk    (decide_clk)
  );

  sru_clock_gate u_flag_gate (
    .clk     (clk),
    .en      (~stall | rst),
    .test_en (test_en),
    .gclk    (flag_clk)
  );

  // SETUP
  // The first row's window base is floor((p0 - 6) / 3), limited to -4, and 683/2048 stands in for 1/3.
  logic [1:0]        setup_q;
  logic [9:0]        base_seed_q;
  logic signed [8:0] base_word_q;      // wb0
  logic signed [11:0] base_offset_q;   // p0 - 3 - 3*wb0
  logic [1:0]        last_fill_q;      // samples of the last word that belong to the row
  logic              start_shift_real_q;
  logic              start_next_real_q;
  logic              start_next_last_q;
  logic              one_word_q;

  logic signed [10:0] seed_sum;
  logic [19:0]        seed_product;
  logic signed [8:0]  base_word;
  logic [9:0]         words_times_three;
  logic [8:0]         first_shift_word;
  logic [8:0]         first_next_word;
  logic               setup_done;

  assign seed_sum = $signed({p0[9], p0}) + 11'sd6;
  assign seed_product = base_seed_q * 10'd683;
  assign base_word = $signed({1'b0, seed_product[18:11]}) - 9'sd4;
  assign words_times_three = {in_words, 1'b0} + {2'b00, in_words} - 10'd3;
  assign first_shift_word = 9'(base_word_q + 9'sd5);
  assign first_next_word = 9'(base_word_q + 9'sd6);
  assign setup_done = (setup_q == 2'd1);

  always_ff @(posedge setup_clk) begin
    if (rst) begin
      setup_q <= 2'd0;
    end else if (column_start) begin
      setup_q <= 2'd3;
    end else if (setup_q != 2'd0) begin
      setup_q <= setup_q - 2'd1;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (column_start) begin
      base_seed_q <= seed_sum[10] ? 10'd0 : seed_sum[9:0];
      last_fill_q <= 2'(cfg.in_cols - words_times_three);
      one_word_q <= (in_words == 8'd1);
    end
    if (setup_q == 2'd3) begin
      base_word_q <= base_word;
    end
    if (setup_q == 2'd2) begin
      base_offset_q <= $signed({{2{p0[9]}}, p0}) - 12'sd3 - 12'(base_word_q) * 12'sd3;
      start_shift_real_q <= (first_shift_word < {1'b0, in_words});
      start_next_real_q <= (first_next_word < {1'b0, in_words});
      start_next_last_q <= (first_next_word == {1'b0, in_words} - 9'd1);
    end
  end

  // POSITION STAGE
  // The accumulator is the only single-cycle loop: add STEP, reload at a row start or RESTART_COL, or hold.
  logic               p_valid_q;
  logic [13:0]        p_row_q;
  logic [8:0]         p_col_q;
  logic signed [24:0] p_pos_q;
  logic [13:0]        p_edge_q;          // edge whose six lane rows are current or next
  logic               p_edge_ok_q;

  logic        p_advance;
  logic        p_row_end;
  logic        p_col_end;
  logic        p_turn;
  logic [13:0] p_row_next;
  logic        p_lane0_next;
  logic        p_edge_lanes_next;
  logic [13:0] p_edge_after;

  assign p_advance = ~stall & p_valid_q;
  assign p_row_end = (p_col_q == out_cols - 9'd1);
  assign p_col_end = p_row_end & (p_row_q == 14'(rows) + 14'd2);
  assign p_turn = (p_col_q == 9'd0);
  assign p_row_next = p_row_q + 14'd1;
  assign p_lane0_next = (p_row_next < 14'(rows));
  assign p_edge_lanes_next = p_edge_ok_q & (p_row_next >= p_edge_q) & (p_row_next <= p_edge_q + 14'd5);
  assign p_edge_after = p_edge_q + 14'(cfg.stripe_height);

  always_ff @(posedge position_clk) begin
    if (rst) begin
      p_valid_q <= 1'b0;
    end else if (setup_done) begin
      p_valid_q <= 1'b1;
    end else if (p_advance && p_col_end) begin
      p_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge position_clk) begin
    if (setup_done) begin
      p_row_q <= 14'd0;
      p_col_q <= 9'd0;
      p_pos_q <= 25'(signed'(cfg.position));
      p_edge_q <= 14'(cfg.stripe_height) - 14'(cfg.stripe_offset);
      p_edge_ok_q <= ((14'(cfg.stripe_height) - 14'(cfg.stripe_offset)) < 14'(rows));
    end else if (p_advance) begin
      if (p_row_end) begin
        p_row_q <= p_row_next;
        p_col_q <= 9'd0;
        p_pos_q <= 25'(signed'(cfg.position));
        if (p_row_next > p_edge_q + 14'd5) begin
          p_edge_q <= p_edge_after;
          p_edge_ok_q <= (p_edge_after < 14'(rows));
        end
      end else begin
        p_col_q <= p_col_q + 9'd1;
        if (cfg.restart_en && (p_col_q + 9'd1 == cfg.restart_col)) begin
          p_pos_q <= 25'(signed'(cfg.restart_position));
        end else begin
          p_pos_q <= p_pos_q + 25'(cfg.step);
        end
      end
    end
  end

  // DECISION STAGE
  // Each column gets its window offset and whether the window drops a word before it.
  logic               d_valid_q;
  logic signed [10:0] d_int_q;
  logic [5:0]         d_phase_q;
  logic signed [11:0] d_offset_q;
  logic               d_shift_q;
  logic               d_turn_q;
  logic [1:0]         d_active_next_q;
  logic               d_first_q;
  logic               d_last_q;
  logic               d_end_q;

  logic signed [10:0] p_int;
  logic signed [11:0] moved_offset;
  logic               p_shift;

  assign p_int = p_pos_q[24:14];
  assign moved_offset = d_offset_q + 12'(p_int - d_int_q);
  assign p_shift = ~p_turn & (moved_offset >= 12'(SHIFT_LEVEL));

  always_ff @(posedge decide_clk) begin
    if (rst) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= p_valid_q;
    end
  end

  always_ff @(posedge decide_clk) begin
    d_int_q <= p_int;
    d_phase_q <= p_pos_q[13:8];
    d_shift_q <= p_shift;
    d_turn_q <= p_turn;
    d_active_next_q <= {p_edge_lanes_next, p_lane0_next};
    d_first_q <= p_turn & (p_row_q == 14'd0);
    d_last_q <= p_row_end & (p_row_q == 14'(rows) - 14'd1);
    d_end_q <= p_col_end;
    if (p_turn) begin
      d_offset_q <= base_offset_q;
    end else if (p_shift) begin
      d_offset_q <= moved_offset - 12'sd3;
    end else begin
      d_offset_q <= moved_offset;
    end
  end

  // EXECUTE STAGE
  // The stage holds the column whose window update happens at the end of the cycle.
  logic       e_valid_q;
  logic [5:0] e_phase_q;
  logic [2:0] e_offset_q;
  logic       e_shift_q;
  logic       e_turn_q;
  logic [1:0] e_active_next_q;
  logic       e_first_q;
  logic       e_last_q;
  logic       e_end_q;

  always_ff @(posedge decide_clk) begin
    if (rst) begin
      e_valid_q <= 1'b0;
    end else begin
      e_valid_q <= d_valid_q;
    end
  end

  // A negative offset only occurs left of the row, where every sample the taps reach is sample 0. Above 5
  // it only occurs after a restart that jumps further than the window allows.
  always_ff @(posedge decide_clk) begin
    e_phase_q <= d_phase_q;
    e_offset_q <= d_offset_q[11] ? 3'd0 : (d_offset_q > 12'sd5) ? 3'd5 : d_offset_q[2:0];
    e_shift_q <= d_shift_q;
    e_turn_q <= d_turn_q;
    e_active_next_q <= d_active_next_q;
    e_first_q <= d_first_q;
    e_last_q <= d_last_q;
    e_end_q <= d_end_q;
  end

  // The column that executes next cycle, as the stall decode sees it. The decode runs on its own
  // copy of the stall, away from the wide fan-out of the other.
  logic n_valid;
  logic n_shift;
  logic n_turn;
  logic lane_execute;

  assign n_valid = stall_lane ? e_valid_q : d_valid_q;
  assign n_shift = stall_lane ? e_shift_q : d_shift_q;
  assign n_turn = stall_lane ? e_turn_q : d_turn_q;
  assign lane_execute = ~stall_lane & e_valid_q;

  logic execute;
  logic finished_q;

  assign execute = ~stall & e_valid_q;

  always_ff @(posedge flag_clk) begin
    if (rst || column_start) begin
      finished_q <= 1'b0;
    end else if (execute && e_end_q) begin
      finished_q <= 1'b1;
    end
  end

  // INTAKE
  // Group 0 is lane 0 on the reconstruction buffer, group 1 lanes 1 and 2 on the boundary reader.
  // Each group keeps up to two lookahead words of the current row and preloads the next row once the
  // current row's words are all taken. In a stalled cycle a group takes words only while it lacks one
  // that the next executing column needs, so that a wait for words ends and every other stall holds
  // the intake.
  logic [1:0] group_has_word;
  logic [1:0] group_pop;
  logic [1:0] group_lack;
  logic [1:0] group_row_active;
  logic [1:0] group_next_active;
  logic [1:0] group_fill_ahead;
  logic [1:0] group_shift_take;
  logic [1:0] group_shift;
  logic [1:0] group_preload_first;
  logic [1:0] group_preload_real;
  logic [1:0] group_preload_last;
  logic [1:0] group_preload_offer;     // a preload step, before the stall holds the intake
  logic [1:0] group_open;
  logic [1:0] group_need;
  logic [1:0] group_row_last;
  logic [2:0] group_preload_slot [2];
  logic [1:0] group_preload_skip;
  logic [1:0] group_ahead_count [2];

  logic do_turn;
  logic drain;

  assign do_turn = execute & e_turn_q;
  assign drain = (e_valid_q & e_turn_q) | finished_q;
  assign group_has_word = {(bnd_count != 2'd0), (rec_count != 2'd0)};

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic        row_active_q;
    logic        next_active_q;
    logic [8:0]        row_word_q;        // next word of the current row to take from the source
    logic              row_real_q;        // that word exists in the row
    logic              row_last_q;        // that word is the row's last
    logic [8:0]        shift_word_q;      // next word to enter the window
    logic              shift_real_q;
    logic              shift_more_q;      // the word after it exists too
    logic [1:0]        ahead_count_q;
    logic [8:0]        preload_word_q;    // next word of the following row
    logic              preload_real_q;
    logic              preload_last_q;
    logic signed [8:0] preload_slot_q;    // its preload slot, negative while leading words are skipped
    logic              preload_done_q;

    logic        row_more;
    logic        fill_ahead;
    logic        fill_drop;
    logic        preload_busy;
    logic        preload_pop;
    logic        preload_offer;
    logic        preload_step;
    logic        shift_take;
    logic        do_shift;
    logic        need;
    logic        intake_open;
    logic        active;
    logic        intake_clk;

    logic        row_active_d;
    logic        next_active_d;
    logic        row_real_d;
    logic        shift_real_d;
    logic [1:0]  ahead_count_d;
    logic        preload_done_d;

    // The lack decoded below, for a stalled cycle without intake, from registers alone.
    assign need = e_valid_q
                & ((e_shift_q & row_active_q & shift_real_q & (ahead_count_q == 2'd0))
                 | (e_turn_q & ((row_active_q & row_real_q) | (next_active_q & ~preload_done_q))));
    assign intake_open = ~stall_lane | need;

    assign row_more = row_active_q & row_real_q;
    assign fill_ahead = row_more & group_has_word[g] & (ahead_count_q != 2'd2) & intake_open;
    assign fill_drop = row_more & group_has_word[g] & (ahead_count_q == 2'd2) & drain & intake_open;
    assign preload_busy = ~row_more & next_active_q & ~preload_done_q;
    assign preload_pop = preload_busy & preload_real_q & group_has_word[g] & intake_open;
    assign preload_offer = preload_busy & (~preload_real_q | group_has_word[g]);
    assign preload_step = preload_offer & intake_open;
    assign do_shift = execute & e_shift_q & row_active_q;
    assign shift_take = do_shift & shift_real_q;
    assign active = ~stall | fill_ahead | fill_drop | preload_step | rst;

    // next state
    always_comb begin
      row_active_d = row_active_q;
      next_active_d = next_active_q;
      row_real_d = row_real_q;
      shift_real_d = shift_real_q;
      ahead_count_d = ahead_count_q - {1'b0, shift_take} + {1'b0, fill_ahead};
      preload_done_d = preload_done_q | (preload_step & (preload_slot_q == 9'sd5));
      if (fill_ahead || fill_drop) begin
        row_real_d = ~row_last_q;
      end
      if (shift_take) begin
        shift_real_d = shift_more_q;
      end
      if (do_turn) begin
        row_active_d = next_active_q;
        next_active_d = e_active_next_q[g];
        row_real_d = start_next_real_q;
        shift_real_d = start_shift_real_q;
        ahead_count_d = {1'b0, next_active_q & start_shift_real_q};
        preload_done_d = 1'b0;
      end
      if (column_start) begin
        row_active_d = 1'b0;
        next_active_d = 1'b0;
        preload_done_d = 1'b0;
      end
      if (setup_done) begin
        next_active_d = (g == 0);
      end
    end

    sru_clock_gate u_gate (
      .clk     (clk),
      .en      (active | column_start | setup_done),
      .test_en (test_en),
      .gclk    (intake_clk)
    );

    always_ff @(posedge intake_clk) begin
      if (rst) begin
        row_active_q <= 1'b0;
        next_active_q <= 1'b0;
        row_real_q <= 1'b0;
        shift_real_q <= 1'b0;
        ahead_count_q <= 2'd0;
        preload_done_q <= 1'b0;
      end else begin
        row_active_q <= row_active_d;
        next_active_q <= next_active_d;
        row_real_q <= row_real_d;
        shift_real_q <= shift_real_d;
        ahead_count_q <= ahead_count_d;
        preload_done_q <= preload_done_d;
      end
    end

    // word counters
    always_ff @(posedge intake_clk) begin
      if (do_turn) begin
        row_word_q <= first_next_word;
        row_last_q <= start_next_last_q;
        shift_word_q <= first_shift_word;
        shift_more_q <= start_next_real_q;
      end else begin
        if (fill_ahead || fill_drop) begin
          row_word_q <= row_word_q + 9'd1;
          row_last_q <= (row_word_q + 9'd2 == {1'b0, in_words});
        end
        if (shift_take) begin
          shift_word_q <= shift_word_q + 9'd1;
          shift_more_q <= (shift_word_q + 9'd2 < {1'b0, in_words});
        end
      end
      if (do_turn || setup_done) begin
        preload_word_q <= 9'd0;
        preload_real_q <= 1'b1;
        preload_last_q <= one_word_q;
        preload_slot_q <= -base_word_q;
      end else if (preload_step) begin
        preload_word_q <= preload_word_q + 9'd1;
        preload_real_q <= preload_real_q & ~preload_last_q;
        preload_last_q <= (preload_word_q + 9'd2 == {1'b0, in_words});
        preload_slot_q <= preload_slot_q + 9'sd1;
      end
    end

    // The intake state moves in a stalled cycle only while the group lacks a word.
    always_ff @(posedge intake_clk) begin
      if (!test_en && !rst && !column_start && !setup_done) begin
        assert ((stall_lane & ~need) !== 1'b1);
      end
    end

    // The group's state next cycle once more, from the decode's copy of the stall.
    logic       lane_turn;
    logic       lane_take;
    logic       lane_row_active;
    logic       lane_next_active;
    logic       lane_row_real;
    logic       lane_shift_real;
    logic [1:0] lane_ahead_count;
    logic       lane_preload_done;

    assign lane_turn = lane_execute & e_turn_q;
    assign lane_take = lane_execute & e_shift_q & row_active_q & shift_real_q;
    assign lane_row_active = lane_turn ? next_active_q : row_active_q;
    assign lane_next_active = lane_turn ? e_active_next_q[g] : next_active_q;
    assign lane_row_real = lane_turn ? start_next_real_q
                         : (fill_ahead | fill_drop) ? ~row_last_q
                         : row_real_q;
    assign lane_shift_real = lane_turn ? start_shift_real_q : lane_take ? shift_more_q : shift_real_q;
    assign lane_ahead_count = lane_turn ? {1'b0, next_active_q & start_shift_real_q}
                            : ahead_count_q - {1'b0, lane_take} + {1'b0, fill_ahead};
    assign lane_preload_done = ~lane_turn & (preload_done_q | (preload_step & (preload_slot_q == 9'sd5)));

    assign group_lack[g] = n_valid
                         & ((n_shift & lane_row_active & lane_shift_real & (lane_ahead_count == 2'd0))
                          | (n_turn & ((lane_row_active & lane_row_real) | (lane_next_active & ~lane_preload_done))));
    assign group_pop[g] = fill_ahead | fill_drop | preload_pop;
    assign group_row_active[g] = row_active_q;
    assign group_next_active[g] = next_active_q;
    assign group_fill_ahead[g] = fill_ahead;
    assign group_shift_take[g] = shift_take;
    assign group_shift[g] = do_shift;
    assign group_preload_first[g] = (preload_word_q == 9'd0);
    assign group_preload_real[g] = preload_real_q;
    assign group_preload_last[g] = preload_last_q;
    assign group_preload_offer[g] = preload_offer;
    assign group_open[g] = intake_open;
    assign group_need[g] = need;
    assign group_row_last[g] = row_last_q;
    assign group_preload_slot[g] = preload_slot_q[2:0];
    assign group_preload_skip[g] = preload_slot_q[8];
    assign group_ahead_count[g] = ahead_count_q;
  end

  assign rec_pop = group_pop[0];
  assign bnd_pop = group_pop[1];
  assign lane_wait = |group_lack;

  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_release <= 1'b0;
    end else begin
      bnd_release <= do_turn & group_row_active[1] & ~group_next_active[1];
    end
  end

  // COEFFICIENT TABLE
  // Upscale_Filter of the AV1 Bitstream and Decoding Process Specification, section 7.16. The signs of
  // each tap are the same in every phase, so the table keeps magnitudes: taps 0, 2, 5 and 7 subtract.
  typedef struct packed {
    logic [1:0] tap0;
    logic [2:0] tap1;
    logic [4:0] tap2;
    logic [7:0] tap3;
    logic [7:0] tap4;
    logic [4:0] tap5;
    logic [2:0] tap6;
    logic [1:0] tap7;
  } coef_t;

  function automatic coef_t coef_of(input int c0, input int c1, input int c2, input int c3,
                                    input int c4, input int c5, input int c6, input int c7);
    coef_of.tap0 = 2'(-c0);
    coef_of.tap1 = 3'(c1);
    coef_of.tap2 = 5'(-c2);
    coef_of.tap3 = 8'(c3);
    coef_of.tap4 = 8'(c4);
    coef_of.tap5 = 5'(-c5);
    coef_of.tap6 = 3'(c6);
    coef_of.tap7 = 2'(-c7);
  endfunction

  function automatic coef_t upscale_filter(input logic [5:0] phase);
    case (phase)
      6'd0:  upscale_filter = coef_of( 0, 0,   0, 128,   0,   0, 0,  0);
      6'd1:  upscale_filter = coef_of( 0, 0,  -1, 128,   2,  -1, 0,  0);
      6'd2:  upscale_filter = coef_of( 0, 1,  -3, 127,   4,  -2, 1,  0);
      6'd3:  upscale_filter = coef_of( 0, 1,  -4, 127,   6,  -3, 1,  0);
      6'd4:  upscale_filter = coef_of( 0, 2,  -6, 126,   8,  -3, 1,  0);
      6'd5:  upscale_filter = coef_of( 0, 2,  -7, 125,  11,  -4, 1,  0);
      6'd6:  upscale_filter = coef_of(-1, 2,  -8, 125,  13,  -5, 2,  0);
      6'd7:  upscale_filter = coef_of(-1, 3,  -9, 124,  15,  -6, 2,  0);
      6'd8:  upscale_filter = coef_of(-1, 3, -10, 123,  18,  -6, 2, -1);
      6'd9:  upscale_filter = coef_of(-1, 3, -11, 122,  20,  -7, 3, -1);
      6'd10: upscale_filter = coef_of(-1, 4, -12, 121,  22,  -8, 3, -1);
      6'd11: upscale_filter = coef_of(-1, 4, -13, 120,  25,  -9, 3, -1);
      6'd12: upscale_filter = coef_of(-1, 4, -14, 118,  28,  -9, 3, -1);
      6'd13: upscale_filter = coef_of(-1, 4, -15, 117,  30, -10, 4, -1);
      6'd14: upscale_filter = coef_of(-1, 5, -16, 116,  32, -11, 4, -1);
      6'd15: upscale_filter = coef_of(-1, 5, -16, 114,  35, -12, 4, -1);
      6'd16: upscale_filter = coef_of(-1, 5, -17, 112,  38, -12, 4, -1);
      6'd17: upscale_filter = coef_of(-1, 5, -18, 111,  40, -13, 5, -1);
      6'd18: upscale_filter = coef_of(-1, 5, -18, 109,  43, -14, 5, -1);
      6'd19: upscale_filter = coef_of(-1, 6, -19, 107,  45, -14, 5, -1);
      6'd20: upscale_filter = coef_of(-1, 6, -19, 105,  48, -15, 5, -1);
      6'd21: upscale_filter = coef_of(-1, 6, -19, 103,  51, -16, 5, -1);
      6'd22: upscale_filter = coef_of(-1, 6, -20, 101,  53, -16, 6, -1);
      6'd23: upscale_filter = coef_of(-1, 6, -20,  99,  56, -17, 6, -1);
      6'd24: upscale_filter = coef_of(-1, 6, -20,  97,  58, -17, 6, -1);
      6'd25: upscale_filter = coef_of(-1, 6, -20,  95,  61, -18, 6, -1);
      6'd26: upscale_filter = coef_of(-2, 7, -20,  93,  64, -18, 6, -2);
      6'd27: upscale_filter = coef_of(-2, 7, -20,  91,  66, -19, 6, -1);
      6'd28: upscale_filter = coef_of(-2, 7, -20,  88,  69, -19, 6, -1);
      6'd29: upscale_filter = coef_of(-2, 7, -20,  86,  71, -19, 6, -1);
      6'd30: upscale_filter = coef_of(-2, 7, -20,  84,  74, -20, 7, -2);
      6'd31: upscale_filter = coef_of(-2, 7, -20,  81,  76, -20, 7, -1);
      6'd32: upscale_filter = coef_of(-2, 7, -20,  79,  79, -20, 7, -2);
      6'd33: upscale_filter = coef_of(-1, 7, -20,  76,  81, -20, 7, -2);
      6'd34: upscale_filter = coef_of(-2, 7, -20,  74,  84, -20, 7, -2);
      6'd35: upscale_filter = coef_of(-1, 6, -19,  71,  86, -20, 7, -2);
      6'd36: upscale_filter = coef_of(-1, 6, -19,  69,  88, -20, 7, -2);
      6'd37: upscale_filter = coef_of(-1, 6, -19,  66,  91, -20, 7, -2);
      6'd38: upscale_filter = coef_of(-2, 6, -18,  64,  93, -20, 7, -2);
      6'd39: upscale_filter = coef_of(-1, 6, -18,  61,  95, -20, 6, -1);
      6'd40: upscale_filter = coef_of(-1, 6, -17,  58,  97, -20, 6, -1);
      6'd41: upscale_filter = coef_of(-1, 6, -17,  56,  99, -20, 6, -1);
      6'd42: upscale_filter = coef_of(-1, 6, -16,  53, 101, -20, 6, -1);
      6'd43: upscale_filter = coef_of(-1, 5, -16,  51, 103, -19, 6, -1);
      6'd44: upscale_filter = coef_of(-1, 5, -15,  48, 105, -19, 6, -1);
      6'd45: upscale_filter = coef_of(-1, 5, -14,  45, 107, -19, 6, -1);
      6'd46: upscale_filter = coef_of(-1, 5, -14,  43, 109, -18, 5, -1);
      6'd47: upscale_filter = coef_of(-1, 5, -13,  40, 111, -18, 5, -1);
      6'd48: upscale_filter = coef_of(-1, 4, -12,  38, 112, -17, 5, -1);
      6'd49: upscale_filter = coef_of(-1, 4, -12,  35, 114, -16, 5, -1);
      6'd50: upscale_filter = coef_of(-1, 4, -11,  32, 116, -16, 5, -1);
      6'd51: upscale_filter = coef_of(-1, 4, -10,  30, 117, -15, 4, -1);
      6'd52: upscale_filter = coef_of(-1, 3,  -9,  28, 118, -14, 4, -1);
      6'd53: upscale_filter = coef_of(-1, 3,  -9,  25, 120, -13, 4, -1);
      6'd54: upscale_filter = coef_of(-1, 3,  -8,  22, 121, -12, 4, -1);
      6'd55: upscale_filter = coef_of(-1, 3,  -7,  20, 122, -11, 3, -1);
      6'd56: upscale_filter = coef_of(-1, 2,  -6,  18, 123, -10, 3, -1);
      6'd57: upscale_filter = coef_of( 0, 2,  -6,  15, 124,  -9, 3, -1);
      6'd58: upscale_filter = coef_of( 0, 2,  -5,  13, 125,  -8, 2, -1);
      6'd59: upscale_filter = coef_of( 0, 1,  -4,  11, 125,  -7, 2,  0);
      6'd60: upscale_filter = coef_of( 0, 1,  -3,   8, 126,  -6, 2,  0);
      6'd61: upscale_filter = coef_of( 0, 1,  -3,   6, 127,  -4, 1,  0);
      6'd62: upscale_filter = coef_of( 0, 1,  -2,   4, 127,  -3, 1,  0);
      default: upscale_filter = coef_of( 0, 0,  -1,   2, 128,  -1, 0,  0);
    endcase
  endfunction

  // LANE STAGE FLAGS
  // Valid, span and end markers, and the activity of each lane group for its data clock gates.
  logic       x_valid_q;
  logic       x_first_q;
  logic       x_last_q;
  logic [1:0] x_active_q;
  logic [5:0] x_phase_q;
  logic [2:0] x_offset_q;
  logic       m1_valid_q;
  logic       m1_first_q;
  logic       m1_last_q;
  logic [1:0] m1_active_q;
  logic       m2_valid_q;
  logic       m2_first_q;
  logic       m2_last_q;
  logic [1:0] m2_active_q;
  logic       r_valid_q;
  logic       r_first_q;
  logic       r_last_q;
  logic [1:0] r_active_q;
  logic       o_valid_q;

  logic [1:0] e_active;

  assign e_active = do_turn ? group_next_active : group_row_active;

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      x_valid_q <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      o_valid_q <= 1'b0;
    end else begin
      x_valid_q <= e_valid_q;
      m1_valid_q <= x_valid_q;
      m2_valid_q <= m1_valid_q;
      r_valid_q <= m2_valid_q;
      o_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge flag_clk) begin
    x_first_q <= e_first_q;
    x_last_q <= e_last_q;
    x_active_q <= e_active & {2{e_valid_q}};
    x_phase_q <= e_phase_q;
    x_offset_q <= e_offset_q;
    m1_first_q <= x_first_q;
    m1_last_q <= x_last_q;
    m1_active_q <= x_active_q;
    m2_first_q <= m1_first_q;
    m2_last_q <= m1_last_q;
    m2_active_q <= m1_active_q;
    r_first_q <= m2_first_q;
    r_last_q <= m2_last_q;
    r_active_q <= m2_active_q;
  end

  // COEFFICIENTS OF THE NEXT STAGE
  logic  coef_clk;
  coef_t m1_coef_q;

  sru_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (~stall & x_valid_q),
    .test_en (test_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    m1_coef_q <= upscale_filter(x_phase_q);
  end

  // LANES
  logic [9:0] lane_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int G = (lane == 0) ? 0 : 1;

    logic [29:0] source_word;
    logic [29:0] filled_word;
    logic [29:0] ahead_q [AHEAD_WORDS];
    logic [29:0] preload_q [PRELOAD_WORDS];
    logic        window_clk [3];
    logic [9:0]  window_sample [3*WINDOW_WORDS];

    assign source_word = (lane == 0) ? rec_head : (lane == 1) ? bnd_head[29:0] : bnd_head[59:30];

    // Samples past the row's end take the row's last sample.
    always_comb begin
      filled_word = source_word;
      if (group_fill_ahead[G] ? group_row_last[G] : group_preload_last[G]) begin
        if (last_fill_q == 2'd1) begin
          filled_word = {3{source_word[9:0]}};
        end else if (last_fill_q == 2'd2) begin
          filled_word = {source_word[19:10], source_word[19:0]};
        end
      end
    end

    // LOOKAHEAD WORDS
    logic        ahead_load0;
    logic        ahead_load1;
    logic [29:0] ahead_data0;
    logic        ahead_clk;

    always_comb begin
      ahead_load0 = 1'b0;
      ahead_load1 = 1'b0;
      ahead_data0 = filled_word;
      if (do_turn) begin
        ahead_load0 = 1'b1;
        ahead_data0 = preload_q[PRELOAD_WORDS-1];
      end else if (group_shift_take[G]) begin
        ahead_load0 = 1'b1;
        if (group_ahead_count[G] == 2'd2) begin
          ahead_data0 = ahead_q[1];
        end
      end else if (group_fill_ahead[G]) begin
        ahead_load0 = (group_ahead_count[G] == 2'd0);
        ahead_load1 = (group_ahead_count[G] == 2'd1);
      end
    end

    // Each load already holds the stall. It is applied again at the gate, as at the preload, so
    // that synthesis keeps the stall copy next to the gate's enable.
    sru_clock_gate u_ahead_gate (
      .clk     (clk),
      .en      ((ahead_load0 | ahead_load1) & group_open[G]),
      .test_en (test_en),
      .gclk    (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      if (ahead_load0) begin
        ahead_q[0] <= ahead_data0;
      end
      if (ahead_load1) begin
        ahead_q[1] <= filled_word;
      end
    end

    // PRELOAD
    // Slots left of the row take sample 0 when word 0 arrives; slots past the row repeat the last
    // sample of the slot before.
    for (genvar slot = 0; slot < PRELOAD_WORDS; slot += 2) begin : g_preload
      logic preload_clk;
      logic [1:0] load;
      logic [29:0] data [2];

      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int S = slot + half;
        logic [9:0]  previous;

        if (S == 0) begin : g_first
          assign previous = preload_q[0][29:20];
        end else begin : g_later
          assign previous = preload_q[S-1][29:20];
        end

        always_comb begin
          load[half] = 1'b0;
          data[half] = filled_word;
          if (group_preload_offer[G]) begin
            if (group_preload_skip[G]) begin
              load[half] = (S == 0) & group_preload_real[G];
            end else if (group_preload_slot[G] == 3'(S)) begin
              load[half] = 1'b1;
              if (!group_preload_real[G]) begin
                data[half] = {3{previous}};
              end
            end else if ((group_preload_slot[G] > 3'(S)) && group_preload_first[G]
                         && group_preload_real[G]) begin
              load[half] = 1'b1;
              data[half] = {3{filled_word[9:0]}};
            end
          end
        end
      end

      // The loads are decoded from the offered step, and the gate alone applies the stall.
      sru_clock_gate u_preload_gate (
        .clk     (clk),
        .en      ((|load) & group_open[G]),
        .test_en (test_en),
        .gclk    (preload_clk)
      );

      logic [29:0] pair_q [2];

      always_ff @(posedge preload_clk) begin
        if (load[0]) begin
          pair_q[0] <= data[0];
        end
        if (load[1]) begin
          pair_q[1] <= data[1];
        end
      end

      assign preload_q[slot] = pair_q[0];
      assign preload_q[slot+1] = pair_q[1];

      // The preload loads in a stalled cycle only while the group lacks a word.
      always_ff @(posedge preload_clk) begin
        if (!test_en) begin
          assert ((stall_lane & ~group_need[G]) !== 1'b1);
        end
      end
    end

    // WINDOW
    // A shift drops the oldest word and appends a lookahead word, or the last sample past the row.
    logic [29:0] append_word;
    logic        window_load;

    assign append_word = group_shift_take[G] ? ahead_q[0] : {3{window_sample[3*WINDOW_WORDS-1]}};
    assign window_load = do_turn | group_shift[G];

    for (genvar pair = 0; pair < 3; pair++) begin : g_window_gate
      sru_clock_gate u_window_gate (
        .clk     (clk),
        .en      (window_load),
        .test_en (test_en),
        .gclk    (window_clk[pair])
      );
    end

    for (genvar word = 0; word < WINDOW_WORDS; word++) begin : g_window
      logic [29:0] word_q;
      logic [29:0] word_next;

      if (word == WINDOW_WORDS - 1) begin : g_tail
        assign word_next = do_turn ? preload_q[word] : append_word;
      end else begin : g_body
        assign word_next = do_turn ? preload_q[word]
                         : {window_sample[3*word+5], window_sample[3*word+4], window_sample[3*word+3]};
      end

      always_ff @(posedge window_clk[word/2]) begin
        word_q <= word_next;
      end

      assign window_sample[3*word] = word_q[9:0];
      assign window_sample[3*word+1] = word_q[19:10];
      assign window_sample[3*word+2] = word_q[29:20];
    end

    // TAPS
    logic [9:0] m1_tap [8];

    for (genvar half = 0; half < 2; half++) begin : g_tap
      logic       tap_clk;
      logic [9:0] tap_q [4];

      sru_clock_gate u_tap_gate (
        .clk     (clk),
        .en      (~stall & x_active_q[G]),
        .test_en (test_en),
        .gclk    (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        for (int k = 0; k < 4; k++) begin
          tap_q[k] <= window_sample[4'(x_offset_q) + 4'(4 * half + k)];
        end
      end

      for (genvar k = 0; k < 4; k++) begin : g_out
        assign m1_tap[4*half+k] = tap_q[k];
      end
    end

    // PRODUCTS
    // The two large taps are split at the coefficient's nibble, so each product is a short array and
    // the next stage adds every partial product at once.
    logic        product_clk [3];
    logic [11:0] m2_prod0_q;
    logic [12:0] m2_prod1_q;
    logic [14:0] m2_prod2_q;
    logic [13:0] m2_prod3_low_q;
    logic [13:0] m2_prod3_high_q;
    logic [13:0] m2_prod4_low_q;
    logic [13:0] m2_prod4_high_q;
    logic [14:0] m2_prod5_q;
    logic [12:0] m2_prod6_q;
    logic [11:0] m2_prod7_q;

    for (genvar part = 0; part < 3; part++) begin : g_product_gate
      sru_clock_gate u_product_gate (
        .clk     (clk),
        .en      (~stall & m1_active_q[G]),
        .test_en (test_en),
        .gclk    (product_clk[part])
      );
    end

    always_ff @(posedge product_clk[0]) begin
      m2_prod0_q <= m1_tap[0] * m1_coef_q.tap0;
      m2_prod1_q <= m1_tap[1] * m1_coef_q.tap1;
      m2_prod3_low_q <= m1_tap[3] * m1_coef_q.tap3[3:0];
      m2_prod3_high_q <= m1_tap[3] * m1_coef_q.tap3[7:4];
    end

    always_ff @(posedge product_clk[1]) begin
      m2_prod4_low_q <= m1_tap[4] * m1_coef_q.tap4[3:0];
      m2_prod4_high_q <= m1_tap[4] * m1_coef_q.tap4[7:4];
      m2_prod6_q <= m1_tap[6] * m1_coef_q.tap6;
      m2_prod7_q <= m1_tap[7] * m1_coef_q.tap7;
    end

    always_ff @(posedge product_clk[2]) begin
      m2_prod2_q <= m1_tap[2] * m1_coef_q.tap2;
      m2_prod5_q <= m1_tap[5] * m1_coef_q.tap5;
    end

    // SUM
    logic               sum_clk;
    logic signed [12:0] r_sum_q;        // Round2 of the filter sum
    logic signed [19:0] sum;
    logic [9:0]         o_up_q;
    logic [18:0]        positive;
    logic [16:0]        negative;

    assign positive = 19'(m2_prod1_q) + 19'(m2_prod3_low_q) + {1'b0, m2_prod3_high_q, 4'd0}
                    + 19'(m2_prod4_low_q) + {1'b0, m2_prod4_high_q, 4'd0} + 19'(m2_prod6_q);
    assign negative = 17'(m2_prod0_q) + 17'(m2_prod2_q) + 17'(m2_prod5_q) + 17'(m2_prod7_q);
    assign sum = 20'sd64 + $signed({1'b0, positive}) - $signed({3'b000, negative});

    sru_clock_gate u_sum_gate (
      .clk     (clk),
      .en      (~stall & (m2_active_q[G] | r_active_q[G])),
      .test_en (test_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (m2_active_q[G]) begin
        r_sum_q <= sum[19:7];
      end
      if (r_active_q[G]) begin
        if (r_sum_q[12]) begin
          o_up_q <= 10'd0;
        end else if (r_sum_q[11:10] != 2'd0) begin
          o_up_q <= 10'd1023;
        end else begin
          o_up_q <= r_sum_q[9:0];
        end
      end
    end

    assign lane_out[lane] = o_up_q;
  end

  assign out_valid = o_valid_q;
  assign pre_valid = r_valid_q;
  assign out_up0 = lane_out[0];
  assign out_up1 = lane_out[1];
  assign out_up2 = lane_out[2];

  // SPAN OF THE LANE-0 SAMPLES
  logic        span_on_q;
  logic [31:0] span_q;
  logic        span_clk;
  logic        span_begin;
  logic        span_end;

  assign span_begin = ~stall & r_valid_q & r_first_q;
  assign span_end = ~stall & r_valid_q & r_last_q;

  sru_clock_gate u_span_gate (
    .clk     (clk),
    .en      (span_on_q | span_begin | column_start | rst),
    .test_en (test_en),
    .gclk    (span_clk)
  );

  always_ff @(posedge span_clk) begin
    if (rst || column_start) begin
      span_on_q <= 1'b0;
      span_q <= 32'd0;
    end else if (span_begin) begin
      span_on_q <= ~span_end;
      span_q <= 32'd1;
    end else begin
      span_on_q <= ~span_end;
      span_q <= span_q + 32'd1;
    end
  end

  assign span_on = span_on_q;
  assign span_cycles = span_q;

  // IDLE
  logic busy;
  logic idle_q;

  assign busy = column_start | (setup_q != 2'd0) | p_valid_q | d_valid_q | e_valid_q | x_valid_q
              | m1_valid_q | m2_valid_q | r_valid_q | o_valid_q
              | (g_group[0].row_active_q & g_group[0].row_real_q)
              | (g_group[1].row_active_q & g_group[1].row_real_q)
              | window_busy | pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~busy;
    end
  end

  assign core_idle = idle_q;

endmodule
