// Self-guided candidate: A and B of both passes, both filters, projection terms and segment sums.
module sru_sgr
  import sru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         test_en,
  input  cfg_t         cfg,
  input  logic [3:0]   set,
  input  win_col_t     col,
  input  box_sums_t    box,
  output logic         a_ce,
  output logic         a_we,
  output logic [7:0]   a_addr,
  output logic [127:0] a_wdata,
  input  logic [127:0] a_rdata,
  output logic         b_ce,
  output logic         b_we,
  output logic [7:0]   b_addr,
  output logic [127:0] b_wdata,
  input  logic [127:0] b_rdata,
  output logic         seg_valid,
  output seg_tag_t     seg_tag,
  output sgr_sums_t    seg_sums
);

  // A is kept as M = 256 - A, so that a filter sum of weights 32 is 8192 - sum(w*M).
  localparam int M_BITS = 8;
  localparam int B_BITS = 18;
  localparam int EVALUATORS = 5;
  localparam int D_BITS = 15;
  localparam int ERROR_BITS = SAMPLE_BITS + 1;

  // Evaluators: pass 1 and pass 0 of row c+1, and for a stripe's first row pass 1 of rows c and
  // c-1 and pass 0 of row c-1.
  localparam int EVALUATOR_NEXT1 = 0;
  localparam int EVALUATOR_NEXT0 = 1;
  localparam int EVALUATOR_CENTRE1 = 2;
  localparam int EVALUATOR_PREV1 = 3;
  localparam int EVALUATOR_PREV0 = 4;

  // Pipeline stages, counted from the window column at which the box of a centre is complete.
  localparam int STAGE_READ_FIRST = 7;
  localparam int STAGE_READ = 8;
  localparam int STAGE_COLUMN = 10;
  localparam int PIXEL_STAGES = 18;
  localparam int VALUE_STAGES = 15;
  localparam int ERROR_STAGES = 17;
  localparam int EVALUATOR_STAGES = 7;

  // PARAMETER SETS
  localparam logic [7:0] SCALE0 [16] = '{
    8'd140, 8'd112, 8'd93, 8'd80, 8'd70, 8'd58, 8'd47, 8'd37,
    8'd30, 8'd25, 8'd0, 8'd0, 8'd0, 8'd0, 8'd56, 8'd22
  };
  localparam logic [11:0] SCALE1 [16] = '{
    12'd3236, 12'd2158, 12'd1618, 12'd1438, 12'd1295, 12'd1177, 12'd1079, 12'd996,
    12'd925, 12'd863, 12'd2589, 12'd1618, 12'd1177, 12'd925, 12'd0, 12'd0
  };

  // 256 - A for z = 0 to 255, from the definition of A, with z = 255 standing for z >= 255.
  function automatic logic [255:0][M_BITS-1:0] m_table();
    for (int z = 0; z < 256; z++) begin
      int a;
      if (z == 0) begin
        a = 1;
      end else if (z == 255) begin
        a = 256;
      end else begin
        a = ((z << 8) + z / 2) / (z + 1);
      end
      m_table[z] = M_BITS'(256 - a);
    end
  endfunction

  localparam logic [255:0][M_BITS-1:0] M_TABLE = m_table();

  // CLOCK GATES
  localparam int GATE_FRONT = 0;
  localparam int GATE_CENTRE = 1;
  localparam int GATE_PIXEL = 2;
  localparam int GATE_EVALUATOR = GATE_PIXEL + PIXEL_STAGES / 2;
  localparam int GATE_HOLD = GATE_EVALUATOR + EVALUATOR_STAGES * EVALUATORS;
  localparam int GATE_LAST = GATE_HOLD + 3;
  localparam int GATE_POSITION = GATE_LAST + 2;
  localparam int GATE_FILTER = GATE_POSITION + 6;
  localparam int GATE_SPLIT = GATE_FILTER + 2;
  localparam int GATE_DIFF = GATE_SPLIT + 2;
  localparam int GATE_PRODUCT = GATE_DIFF + 1;
  localparam int GATE_SUM = GATE_PRODUCT + SGR_STATS;
  localparam int GATES = GATE_SUM + SGR_STATS;

  logic [GATES-1:0] gclk;
  logic gate_en;

  assign gate_en = ~stall | rst;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    sru_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_en),
      .test_en (test_en),
      .gclk    (gclk[gate])
    );
  end

  // CONFIGURATION
  logic pass0_on;
  logic pass1_on;
  logic width_odd;
  logic length_odd;
  logic [7:0] scale0_q;
  logic [11:0] scale1_q;

  assign pass0_on = (set < 4'd10) || (set > 4'd13);
  assign pass1_on = set < 4'd14;
  assign width_odd = cfg.strip_cols[0];
  assign length_odd = cfg.out_cols[0];

  // CENTRES
  // Centre column k = 0 .. W+1 stands for strip column k-1. Its box is complete at window column
  // q = k + AL + 1, which near the row end lies in the first columns of the next row.
  typedef struct packed {
    logic valid;
    logic first;       // k == 0
    logic odd;         // k odd
    logic last;        // k == W+1
    logic odd_row;     // the centre row c is odd
    logic stripe;      // c is the first row of a stripe
  } centre_t;

  logic centre_start;
  logic centre_run_q;
  logic [8:0] centre_k;
  logic [8:0] centre_k_q;
  logic centre_odd_row_q;
  logic centre_stripe_q;
  centre_t centre;
  centre_t centre_stage [STAGE_COLUMN+1];

  always_comb begin
    centre_start = col.tag.valid & (col.tag.q == 9'(cfg.apron_left) + 9'd1);
    centre_k = centre_start ? 9'd0 : centre_k_q + 9'd1;
    centre.valid = centre_start | centre_run_q;
    centre.first = centre_start;
    centre.odd = centre_k[0];
    centre.last = centre.valid & (centre_k == cfg.strip_cols + 9'd1);
    centre.odd_row = centre_start ? col.tag.c[0] : centre_odd_row_q;
    centre.stripe = centre_start ? col.tag.stripe_start : centre_stripe_q;
  end

  // SEGMENT TAG
  // Taken at the broadcast of a segment's last column and handed over 19 columns later; rows of
  // at least 24 columns keep the next segment's end beyond that.
  seg_tag_t seg_tag_q;

  always_ff @(posedge gclk[GATE_FRONT]) begin
    if (rst) begin
      centre_run_q <= 1'b0;
      centre_k_q <= '0;
      centre_odd_row_q <= 1'b0;
      centre_stripe_q <= 1'b0;
      seg_tag_q <= '0;
    end else begin
      centre_run_q <= centre.valid & ~centre.last;
      centre_k_q <= centre_k;
      if (centre_start) begin
        centre_odd_row_q <= col.tag.c[0];
        centre_stripe_q <= col.tag.stripe_start;
      end
      if (col.tag.valid && col.tag.in_strip && col.tag.seg_last) begin
        seg_tag_q.unit_col <= col.tag.unit_col;
        seg_tag_q.unit_row <= col.tag.unit_row;
        seg_tag_q.unit_row_first <= col.tag.unit_row_first;
        seg_tag_q.unit_row_last <= col.tag.unit_row_last;
        seg_tag_q.parity <= col.tag.parity;
      end
    end
    scale0_q <= SCALE0[set];
    scale1_q <= SCALE1[set];
  end

  assign centre_stage[0] = centre;

  for (genvar stage = 1; stage <= STAGE_COLUMN; stage++) begin : g_centre
    centre_t centre_q;

    always_ff @(posedge gclk[GATE_CENTRE]) begin
      if (rst) begin
        centre_q <= '0;
      end else begin
        centre_q <= centre_stage[stage-1];
      end
    end

    assign centre_stage[stage] = centre_q;
  end

  // PIXELS
  // Pixel x has its window column at q = x + AL and its filter at centre k = x + 2, three
  // columns later.
  logic pixel_live [PIXEL_STAGES+1];
  logic pixel_last [PIXEL_STAGES+1];
  logic [SAMPLE_BITS-1:0] pixel_value [VALUE_STAGES+1];
  logic signed [ERROR_BITS-1:0] pixel_error [ERROR_STAGES+1];

  assign pixel_live[0] = col.tag.valid & col.tag.in_strip;
  assign pixel_last[0] = col.tag.seg_last;
  assign pixel_value[0] = col.rows[3];
  assign pixel_error[0] = $signed({1'b0, col.src}) - $signed({1'b0, col.rows[3]});

  for (genvar stage = 1; stage <= PIXEL_STAGES; stage++) begin : g_pixel
    logic live_q;
    logic last_q;

    always_ff @(posedge gclk[GATE_PIXEL + (stage - 1) / 2]) begin
      if (rst) begin
        live_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        live_q <= pixel_live[stage-1];
        last_q <= pixel_last[stage-1];
      end
    end

    assign pixel_live[stage] = live_q;
    assign pixel_last[stage] = last_q;

    if (stage <= VALUE_STAGES) begin : g_value
      logic [SAMPLE_BITS-1:0] value_q;

      always_ff @(posedge gclk[GATE_PIXEL + (stage - 1) / 2]) begin
        value_q <= pixel_value[stage-1];
      end

      assign pixel_value[stage] = value_q;
    end

    if (stage <= ERROR_STAGES) begin : g_error
      logic signed [ERROR_BITS-1:0] error_q;

      always_ff @(posedge gclk[GATE_PIXEL + (stage - 1) / 2]) begin
        error_q <= pixel_error[stage-1];
      end

      assign pixel_error[stage] = error_q;
    end
  end

  // EVALUATORS
  // a = Round2(sq, 4) and sum + 2 come from the box sums, which are registered as they arrive
  // because the box unit is placed apart. Each product is split in two at a bit of one operand;
  // where a rounding shift follows, the low part is shifted before it is registered, which is
  // exact because the high part has no bits there.
  logic [14:0] lane_sum [EVALUATORS];
  logic [20:0] lane_a [EVALUATORS];
  logic [M_BITS-1:0] result_m [EVALUATORS];
  logic [B_BITS-1:0] result_b [EVALUATORS];

  always_comb begin
    lane_sum[EVALUATOR_NEXT1] = 15'(box.next3_sum);
    lane_a[EVALUATOR_NEXT1] = 21'(box.next3_a);
    lane_sum[EVALUATOR_NEXT0] = box.next5_sum;
    lane_a[EVALUATOR_NEXT0] = box.next5_a;
    lane_sum[EVALUATOR_CENTRE1] = 15'(box.centre3_sum);
    lane_a[EVALUATOR_CENTRE1] = 21'(box.centre3_a);
    lane_sum[EVALUATOR_PREV1] = 15'(box.prev3_sum);
    lane_a[EVALUATOR_PREV1] = 21'(box.prev3_a);
    lane_sum[EVALUATOR_PREV0] = box.prev5_sum;
    lane_a[EVALUATOR_PREV0] = box.prev5_a;
  end

  for (genvar evaluator = 0; evaluator < EVALUATORS; evaluator++) begin : g_evaluator
    localparam bit RADIUS2 = (evaluator == EVALUATOR_NEXT0) || (evaluator == EVALUATOR_PREV0);
    localparam int COUNT = RADIUS2 ? 25 : 9;
    localparam int ONE_OVER_N = RADIUS2 ? 164 : 455;
    localparam int SUM_BITS = RADIUS2 ? 15 : 14;
    localparam int A_BITS = RADIUS2 ? 21 : 20;
    localparam int D_VALUE_BITS = SUM_BITS - 2;
    localparam int AN_BITS = RADIUS2 ? 26 : 23;
    localparam int X1_BITS = AN_BITS + 1;
    localparam int X2_BITS = RADIUS2 ? 21 : 18;
    localparam int P_BITS = RADIUS2 ? 24 : 19;
    localparam int SCALE_BITS = RADIUS2 ? 8 : 12;
    localparam int SPLIT = RADIUS2 ? 12 : 10;
    localparam int LOW_BITS = RADIUS2 ? 8 : 12;
    localparam int HIGH_BITS = RADIUS2 ? 20 : 21;
    localparam int Z_SHIFT = 20 - SPLIT;
    localparam int K_BITS = 22;
    localparam int K_SPLIT = 11;
    localparam int GATE = GATE_EVALUATOR + EVALUATOR_STAGES * evaluator;

    logic [SUM_BITS-1:0] box_sum_q;
    logic [A_BITS-1:0] box_a_q;
    logic [SCALE_BITS-1:0] scale;

    always_ff @(posedge gclk[GATE]) begin
      box_sum_q <= lane_sum[evaluator][SUM_BITS-1:0];
      box_a_q <= lane_a[evaluator][A_BITS-1:0];
    end

    if (RADIUS2) begin : g_scale0
      assign scale = scale0_q;
    end else begin : g_scale1
      assign scale = scale1_q;
    end

    // p = a*n - d*d, with d*d split at bit 5 of one factor
    logic [D_VALUE_BITS-1:0] d;
    logic signed [X1_BITS-1:0] part1;
    logic [X2_BITS-1:0] part2;
    logic signed [X1_BITS-1:0] part1_q;
    logic [X2_BITS-1:0] part2_q;
    logic [SUM_BITS-1:0] sum1_q;

    always_comb begin
      d = box_sum_q[SUM_BITS-1:2];
      part1 = $signed({1'b0, AN_BITS'(box_a_q) * AN_BITS'(COUNT)}) - $signed({1'b0, AN_BITS'(d) * AN_BITS'(d[4:0])});
      part2 = X2_BITS'(d) * X2_BITS'(d[D_VALUE_BITS-1:5]);
    end

    always_ff @(posedge gclk[GATE + 1]) begin
      part1_q <= part1;
      part2_q <= part2;
      sum1_q <= box_sum_q;
    end

    // p, limited to P_BITS where z saturates anyway
    logic signed [X1_BITS-1:0] variance;
    logic [P_BITS-1:0] p;
    logic [P_BITS-1:0] p_q;
    logic [SUM_BITS-1:0] sum2_q;

    always_comb begin
      variance = part1_q - $signed({1'b0, (X1_BITS-1)'(part2_q) << 5});
      if (variance < 0) begin
        p = '0;
      end else if (variance[X1_BITS-2:P_BITS] != '0) begin
        p = '1;
      end else begin
        p = P_BITS'(variance);
      end
    end

    always_ff @(posedge gclk[GATE + 2]) begin
      p_q <= p;
      sum2_q <= sum1_q;
    end

    // z = Round2(p*s, 20), with p split at bit SPLIT
    logic [SPLIT+SCALE_BITS-1:0] scaled_low;
    logic [HIGH_BITS-1:0] scaled_high;
    logic [LOW_BITS-1:0] scaled_low_q;
    logic [HIGH_BITS-1:0] scaled_high_q;
    logic [SUM_BITS-1:0] sum3_q;

    assign scaled_low = p_q[SPLIT-1:0] * scale;
    assign scaled_high = p_q[P_BITS-1:SPLIT] * scale;

    always_ff @(posedge gclk[GATE + 3]) begin
      scaled_low_q <= LOW_BITS'(scaled_low >> SPLIT);
      scaled_high_q <= scaled_high;
      sum3_q <= sum2_q;
    end

    // M = 256 - A from z, and K = sum * one_over_n
    localparam logic [HIGH_BITS:0] Z_ROUND = 1 << (Z_SHIFT - 1);

    logic [HIGH_BITS:0] z_sum;
    logic [HIGH_BITS-Z_SHIFT:0] z_full;
    logic [7:0] z;
    logic [M_BITS-1:0] m_q;
    logic [K_BITS-1:0] k_q;

    always_comb begin
      z_sum = (HIGH_BITS+1)'(scaled_low_q) + (HIGH_BITS+1)'(scaled_high_q) + Z_ROUND;
      z_full = z_sum[HIGH_BITS:Z_SHIFT];
      z = (z_full > 255) ? 8'd255 : z_full[7:0];
    end

    always_ff @(posedge gclk[GATE + 4]) begin
      m_q <= M_TABLE[z];
      k_q <= K_BITS'(sum3_q - SUM_BITS'(2)) * K_BITS'(ONE_OVER_N);
    end

    // B = Round2(M * K, 12), with K split at bit 11
    logic [K_SPLIT+M_BITS-1:0] b_low;
    logic [K_BITS-K_SPLIT+M_BITS-1:0] b_high;
    logic [M_BITS-1:0] b_low_q;
    logic [K_BITS-K_SPLIT+M_BITS-1:0] b_high_q;
    logic [M_BITS-1:0] m_out_q;

    assign b_low = k_q[K_SPLIT-1:0] * m_q;
    assign b_high = k_q[K_BITS-1:K_SPLIT] * m_q;

    always_ff @(posedge gclk[GATE + 5]) begin
      b_low_q <= M_BITS'(b_low >> K_SPLIT);
      b_high_q <= b_high;
      m_out_q <= m_q;
    end

    // Final add of B
    logic [M_BITS-1:0] m_result_q;
    logic [B_BITS-1:0] b_result_q;

    always_ff @(posedge gclk[GATE + 6]) begin
      m_result_q <= m_out_q;
      b_result_q <= B_BITS'((20'(b_low_q) + 20'(b_high_q) + 20'd1) >> 1);
    end

    assign result_m[evaluator] = m_result_q;
    assign result_b[evaluator] = b_result_q;
  end

  // STORED ROWS
  // Each memory word holds two centre columns, the even one in bits 63:0. A column holds, for
  // the next centre row, M or B of pass 1 at rows c-1 and c and of pass 0 at the latest odd row:
  // M in bits 7:0, 15:8, 23:16, B in bits 17:0, 35:18, 53:36. Word w is read two columns ahead
  // of column 2w, or three when N is odd so that a row turn never puts a read beside a write,
  // and written back with column 2w+1. The odd half of a read waits one column in a register.
  // When W+2 is odd the last centre column lives in registers.
  typedef struct packed {
    logic [M_BITS-1:0] latest0;
    logic [M_BITS-1:0] centre1;
    logic [M_BITS-1:0] prev1;
  } stored_m_t;

  typedef struct packed {
    logic [B_BITS-1:0] latest0;
    logic [B_BITS-1:0] centre1;
    logic [B_BITS-1:0] prev1;
  } stored_b_t;

  centre_t column;
  logic use_last;
  logic read_first;
  logic read_next;
  logic read;
  logic write;
  logic [7:0] read_addr;
  logic [7:0] read_word_q;
  logic [7:0] write_word_q;
  stored_m_t stored_m;
  stored_b_t stored_b;
  stored_m_t update_m;
  stored_b_t update_b;
  stored_m_t hold_read_m_q;
  stored_b_t hold_read_b_q;
  stored_m_t hold_write_m_q;
  stored_b_t hold_write_b_q;
  stored_m_t last_m_q;
  stored_b_t last_b_q;

  assign column = centre_stage[STAGE_COLUMN];

  centre_t early;
  centre_t ahead;

  assign early = centre_stage[STAGE_READ_FIRST];
  assign ahead = centre_stage[STAGE_READ];

  always_comb begin
    read_first = early.valid & early.first & length_odd;
    read_next = ahead.valid & ~ahead.odd & ~(ahead.first & length_odd) & ~(ahead.last & width_odd);
    read = read_first | read_next;
    read_addr = (read_first || ahead.first) ? 8'd0 : read_word_q;
    write = column.valid & column.odd;

    use_last = column.last & width_odd;
    if (use_last) begin
      stored_m = last_m_q;
      stored_b = last_b_q;
    end else if (column.odd) begin
      stored_m = hold_read_m_q;
      stored_b = hold_read_b_q;
    end else begin
      stored_m = a_rdata[$bits(stored_m_t)-1:0];
      stored_b = b_rdata[$bits(stored_b_t)-1:0];
    end
  end

  always_ff @(posedge gclk[GATE_CENTRE]) begin
    if (rst) begin
      read_word_q <= 8'd0;
      write_word_q <= 8'd0;
    end else begin
      if (read) begin
        read_word_q <= read_addr + 8'd1;
      end
      if (column.valid && column.first) begin
        write_word_q <= 8'd0;
      end else if (write) begin
        write_word_q <= write_word_q + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk[GATE_HOLD]) begin
    hold_read_m_q <= a_rdata[64 +: $bits(stored_m_t)];
    hold_write_m_q <= update_m;
  end

  always_ff @(posedge gclk[GATE_HOLD + 1]) begin
    hold_read_b_q <= b_rdata[64 +: $bits(stored_b_t)];
  end

  always_ff @(posedge gclk[GATE_HOLD + 2]) begin
    hold_write_b_q <= update_b;
  end

  always_ff @(posedge gclk[GATE_LAST]) begin
    if (column.valid && column.last) begin
      last_m_q <= update_m;
    end
  end

  always_ff @(posedge gclk[GATE_LAST + 1]) begin
    if (column.valid && column.last) begin
      last_b_q <= update_b;
    end
  end

  // Memory ports; the owner keeps enables low in reset. A stall shows the last read's address, for
  // the memory wrapper to repeat that read in the stall's last cycle.
  always_comb begin
    a_ce = (read | write) & ~stall & ~rst;
    a_we = write;
    a_addr = write ? write_word_q : read_addr;
    if (stall) begin
      a_addr = read_word_q - 8'd1;
    end
    a_wdata = '0;
    a_wdata[0 +: $bits(stored_m_t)] = hold_write_m_q;
    a_wdata[64 +: $bits(stored_m_t)] = update_m;

    b_ce = a_ce;
    b_we = a_we;
    b_addr = a_addr;
    b_wdata = '0;
    b_wdata[0 +: $bits(stored_b_t)] = hold_write_b_q;
    b_wdata[64 +: $bits(stored_b_t)] = update_b;
  end

  // Reads and write-backs alternate, also across row turns.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write));
    end
  end

  // COLUMN SUMS
  // At a stripe's first row the extra evaluators replace the stored rows. On an odd row pass 0
  // has row c alone, taken twice so that both row kinds have weights summing to 32.
  typedef struct packed {
    logic [M_BITS:0]   outer1_m;   // rows c-1 and c+1 of pass 1
    logic [M_BITS-1:0] centre1_m;  // row c of pass 1
    logic [B_BITS:0]   outer1_b;
    logic [B_BITS-1:0] centre1_b;
  } column1_t;

  typedef struct packed {
    logic [M_BITS:0]   rows0_m;
    logic [B_BITS:0]   rows0_b;
  } column0_t;

  logic [M_BITS-1:0] prev1_m;
  logic [M_BITS-1:0] centre1_m;
  logic [M_BITS-1:0] prev0_m;
  logic [B_BITS-1:0] prev1_b;
  logic [B_BITS-1:0] centre1_b;
  logic [B_BITS-1:0] prev0_b;
  column1_t column1;
  column0_t column0;

  always_comb begin
    prev1_m = column.stripe ? result_m[EVALUATOR_PREV1] : stored_m.prev1;
    centre1_m = column.stripe ? result_m[EVALUATOR_CENTRE1] : stored_m.centre1;
    prev0_m = column.stripe ? result_m[EVALUATOR_PREV0] : stored_m.latest0;
    prev1_b = column.stripe ? result_b[EVALUATOR_PREV1] : stored_b.prev1;
    centre1_b = column.stripe ? result_b[EVALUATOR_CENTRE1] : stored_b.centre1;
    prev0_b = column.stripe ? result_b[EVALUATOR_PREV0] : stored_b.latest0;

    column1.outer1_m = (M_BITS+1)'(prev1_m) + (M_BITS+1)'(result_m[EVALUATOR_NEXT1]);
    column1.centre1_m = centre1_m;
    column1.outer1_b = (B_BITS+1)'(prev1_b) + (B_BITS+1)'(result_b[EVALUATOR_NEXT1]);
    column1.centre1_b = centre1_b;

    if (column.odd_row) begin
      column0.rows0_m = {stored_m.latest0, 1'b0};
      column0.rows0_b = {stored_b.latest0, 1'b0};
    end else begin
      column0.rows0_m = (M_BITS+1)'(prev0_m) + (M_BITS+1)'(result_m[EVALUATOR_NEXT0]);
      column0.rows0_b = (B_BITS+1)'(prev0_b) + (B_BITS+1)'(result_b[EVALUATOR_NEXT0]);
    end

    update_m.prev1 = centre1_m;
    update_m.centre1 = result_m[EVALUATOR_NEXT1];
    update_m.latest0 = column.odd_row ? stored_m.latest0 : result_m[EVALUATOR_NEXT0];
    update_b.prev1 = centre1_b;
    update_b.centre1 = result_b[EVALUATOR_NEXT1];
    update_b.latest0 = column.odd_row ? stored_b.latest0 : result_b[EVALUATOR_NEXT0];
  end

  // FILTER WINDOW
  // Position 0 is the newest centre column, k, and position 1 is k-1. The pixel's filter needs
  // k-2 to k, so columns k-2 and k-1 are weighed a cycle ahead into the partial sums.
  column1_t window1 [2];
  column0_t window0 [2];

  for (genvar position = 0; position < 2; position++) begin : g_position
    column1_t column1_q;
    column0_t column0_q;

    if (position == 0) begin : g_first
      always_ff @(posedge gclk[GATE_POSITION]) begin
        column1_q <= column1;
      end

      always_ff @(posedge gclk[GATE_POSITION + 1]) begin
        column0_q <= column0;
      end
    end else begin : g_next
      always_ff @(posedge gclk[GATE_POSITION + 2]) begin
        column1_q <= window1[0];
      end

      always_ff @(posedge gclk[GATE_POSITION + 3]) begin
        column0_q <= window0[0];
      end
    end

    assign window1[position] = column1_q;
    assign window0[position] = column0_q;
  end

  // FILTER SUMS
  // S = sum(w*M) and b = sum(w*B); then d = F - 16*x0 = Round2(b - S*x0, 9). Pass 1 weighs 3
  // on the diagonals and 4 elsewhere; pass 0 weighs 5 beside the centre column and 6 in it.
  localparam int S_BITS = 13;
  localparam int BSUM_BITS = 23;

  logic [S_BITS-1:0] side1_m [2];
  logic [S_BITS-1:0] middle1_m;
  logic [BSUM_BITS-1:0] side1_b [2];
  logic [BSUM_BITS-1:0] middle1_b;
  logic [S_BITS-1:0] side0_m [2];
  logic [S_BITS-1:0] middle0_m;
  logic [BSUM_BITS-1:0] side0_b [2];
  logic [BSUM_BITS-1:0] middle0_b;
  logic [S_BITS-1:0] partial1_m_q;
  logic [BSUM_BITS-1:0] partial1_b_q;
  logic [S_BITS-1:0] partial0_m_q;
  logic [BSUM_BITS-1:0] partial0_b_q;
  logic [S_BITS-1:0] s1_q;
  logic [BSUM_BITS-1:0] b1_q;
  logic [S_BITS-1:0] s0_q;
  logic [BSUM_BITS-1:0] b0_q;

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      side1_m[position] = S_BITS'(window1[position].outer1_m) * S_BITS'(3)
                        + S_BITS'(window1[position].centre1_m) * S_BITS'(4);
      side1_b[position] = BSUM_BITS'(window1[position].outer1_b) * BSUM_BITS'(3)
                        + BSUM_BITS'(window1[position].centre1_b) * BSUM_BITS'(4);
      side0_m[position] = S_BITS'(window0[position].rows0_m) * S_BITS'(5);
      side0_b[position] = BSUM_BITS'(window0[position].rows0_b) * BSUM_BITS'(5);
    end

    middle1_m = (S_BITS'(window1[0].outer1_m) + S_BITS'(window1[0].centre1_m)) * S_BITS'(4);
    middle1_b = (BSUM_BITS'(window1[0].outer1_b) + BSUM_BITS'(window1[0].centre1_b))
              * BSUM_BITS'(4);
    middle0_m = S_BITS'(window0[0].rows0_m) * S_BITS'(6);
    middle0_b = BSUM_BITS'(window0[0].rows0_b) * BSUM_BITS'(6);
  end

  // Partial sums of columns k-1 and k, for the filter of column k+1
  always_ff @(posedge gclk[GATE_POSITION + 4]) begin
    partial1_m_q <= side1_m[1] + middle1_m;
    partial1_b_q <= side1_b[1] + middle1_b;
  end

  always_ff @(posedge gclk[GATE_POSITION + 5]) begin
    partial0_m_q <= side0_m[1] + middle0_m;
    partial0_b_q <= side0_b[1] + middle0_b;
  end

  always_ff @(posedge gclk[GATE_FILTER]) begin
    s1_q <= partial1_m_q + side1_m[0];
    b1_q <= partial1_b_q + side1_b[0];
  end

  always_ff @(posedge gclk[GATE_FILTER + 1]) begin
    s0_q <= partial0_m_q + side0_m[0];
    b0_q <= partial0_b_q + side0_b[0];
  end

  // FILTER PRODUCTS
  // x0 is split at bit 7: low = (b + 256 - S*x0[6:0]) >> 7 and high = S*x0[9:7], so that
  // d = (low - high) >> 2.
  localparam int LOW_BITS = 18;
  localparam int HIGH_BITS = 16;

  logic [SAMPLE_BITS-1:0] value;
  logic signed [LOW_BITS-1:0] low1_q;
  logic [HIGH_BITS-1:0] high1_q;
  logic signed [LOW_BITS-1:0] low0_q;
  logic [HIGH_BITS-1:0] high0_q;

  function automatic logic signed [LOW_BITS-1:0] filter_low(
    input logic [BSUM_BITS-1:0] b,
    input logic [S_BITS-1:0] s,
    input logic [6:0] x
  );
    logic [BSUM_BITS-1:0] product;
    logic signed [BSUM_BITS+1:0] total;
    product = BSUM_BITS'(s) * BSUM_BITS'(x);
    total = $signed({2'b00, b}) - $signed({2'b00, product}) + $signed((BSUM_BITS+2)'(256));
    filter_low = LOW_BITS'(total >>> 7);
  endfunction

  assign value = pixel_value[VALUE_STAGES];

  always_ff @(posedge gclk[GATE_SPLIT]) begin
    low1_q <= filter_low(b1_q, s1_q, value[6:0]);
    high1_q <= HIGH_BITS'(s1_q) * HIGH_BITS'(value[9:7]);
  end

  always_ff @(posedge gclk[GATE_SPLIT + 1]) begin
    low0_q <= filter_low(b0_q, s0_q, value[6:0]);
    high0_q <= HIGH_BITS'(s0_q) * HIGH_BITS'(value[9:7]);
  end

  // PROJECTION DIFFERENCES
  logic signed [D_BITS-1:0] d0_q;
  logic signed [D_BITS-1:0] d1_q;

  function automatic logic signed [D_BITS-1:0] difference(
    input logic signed [LOW_BITS-1:0] low,
    input logic [HIGH_BITS-1:0] high,
    input logic on
  );
    logic signed [LOW_BITS:0] total;
    total = {low[LOW_BITS-1], low} - {3'b000, high};
    difference = on ? D_BITS'(total >>> 2) : '0;
  endfunction

  always_ff @(posedge gclk[GATE_DIFF]) begin
    d0_q <= difference(low0_q, high0_q, pass0_on);
    d1_q <= difference(low1_q, high1_q, pass1_on);
  end

  // PROJECTION PRODUCTS
  // Each product is split at bit 7 of its second factor; the term is low + (high << HIGH_SHIFT).
  localparam int STAT_H00 = 0;
  localparam int STAT_H01 = 1;
  localparam int STAT_H11 = 2;
  localparam int STAT_C0 = 3;
  localparam int STAT_C1 = 4;

  logic signed [ERROR_BITS-1:0] error;
  logic signed [D_BITS-1:0] factor_first [SGR_STATS];
  logic signed [D_BITS-1:0] factor_second [SGR_STATS];

  assign error = pixel_error[ERROR_STAGES];

  always_comb begin
    factor_first[STAT_H00] = d0_q;
    factor_second[STAT_H00] = d0_q;
    factor_first[STAT_H01] = d0_q;
    factor_second[STAT_H01] = d1_q;
    factor_first[STAT_H11] = d1_q;
    factor_second[STAT_H11] = d1_q;
    factor_first[STAT_C0] = D_BITS'(error);
    factor_second[STAT_C0] = d0_q;
    factor_first[STAT_C1] = D_BITS'(error);
    factor_second[STAT_C1] = d1_q;
  end

  // SEGMENT SUMS
  // The sums restart at the first pixel after a segment's end and are handed over as they stand.
  logic pixel_in;
  logic pixel_end;
  logic fresh_q;
  logic done_q;
  logic [STAT_BITS-1:0] sum [SGR_STATS];

  assign pixel_in = pixel_live[PIXEL_STAGES];
  assign pixel_end = pixel_last[PIXEL_STAGES];

  for (genvar stat = 0; stat < SGR_STATS; stat++) begin : g_stat
    // H terms are (d*d) >> 7, C terms (16*t*d) >> 7 = (t*d) >> 3.
    localparam bit CROSS = (stat == STAT_C0) || (stat == STAT_C1);
    localparam int LOW_SHIFT = CROSS ? 3 : 7;
    localparam int HIGH_SHIFT = CROSS ? 4 : 0;
    localparam int FIRST_BITS = CROSS ? ERROR_BITS : D_BITS;
    localparam int PART_LOW_BITS = 15;
    localparam int PART_HIGH_BITS = CROSS ? 19 : 22;

    logic signed [FIRST_BITS-1:0] first;
    logic signed [D_BITS-1:0] second;
    logic signed [FIRST_BITS+7:0] low_product;
    logic signed [PART_LOW_BITS-1:0] low_q;
    logic signed [PART_HIGH_BITS-1:0] high_q;
    logic [STAT_BITS-1:0] sum_q;
    logic [STAT_BITS-1:0] base;
    logic signed [STAT_BITS-1:0] term;

    assign first = FIRST_BITS'(factor_first[stat]);
    assign second = factor_second[stat];
    assign low_product = first * $signed({1'b0, second[6:0]});

    always_ff @(posedge gclk[GATE_PRODUCT + stat]) begin
      low_q <= PART_LOW_BITS'(low_product >>> LOW_SHIFT);
      high_q <= PART_HIGH_BITS'(first) * PART_HIGH_BITS'($signed(second[D_BITS-1:7]));
    end

    always_comb begin
      base = fresh_q ? '0 : sum_q;
      term = STAT_BITS'(low_q) + (STAT_BITS'(high_q) <<< HIGH_SHIFT);
    end

    always_ff @(posedge gclk[GATE_SUM + stat]) begin
      if (pixel_in) begin
        sum_q <= base + term;
      end
    end

    assign sum[stat] = sum_q;
  end

  always_comb begin
    for (int stat = 0; stat < SGR_STATS; stat++) begin
      seg_sums[stat] = sum[stat];
    end
  end

  always_ff @(posedge gclk[GATE_SUM]) begin
    if (rst) begin
      fresh_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      if (pixel_in) begin
        fresh_q <= pixel_end;
      end
      done_q <= pixel_in & pixel_end;
    end
  end

  assign seg_valid = done_q & ~stall;
  assign seg_tag = seg_tag_q;

endmodule
