// The window against its mutant, both from the same state and on the same inputs.
module window_miter
  import sru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  cfg_t         cfg,
  input  logic         column_start,
  input  logic         in_valid,
  input  logic         pre_valid,
  input  logic [9:0]   in_up0,
  input  logic [9:0]   in_up1,
  input  logic [9:0]   in_up2,
  input  logic [29:0]  src_head,
  input  logic [127:0] mem_rdata,
  input  logic [15:0]  slot_busy
);

  localparam int CANDIDATES = 2;   // sru_dual

  typedef struct packed {
    logic         src_pop;
    logic         src_need;
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;
    logic         slot_wait;
    win_col_t     wnr_col;
    win_col_t     box_col;
    logic         window_busy;
  } ports_t;

  ports_t   orig;
  ports_t   mutant;
  win_col_t orig_sgr [CANDIDATES];
  win_col_t mutant_sgr [CANDIDATES];

  sru_window #(
    .CANDIDATES (CANDIDATES)
  ) u_orig (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .test_en      (1'b0),
    .cfg          (cfg),
    .column_start (column_start),
    .in_valid     (in_valid),
    .pre_valid    (pre_valid),
    .in_up0       (in_up0),
    .in_up1       (in_up1),
    .in_up2       (in_up2),
    .src_head     (src_head),
    .src_pop      (orig.src_pop),
    .src_need     (orig.src_need),
    .mem_ce       (orig.mem_ce),
    .mem_we       (orig.mem_we),
    .mem_addr     (orig.mem_addr),
    .mem_wdata    (orig.mem_wdata),
    .mem_rdata    (mem_rdata),
    .slot_busy    (slot_busy),
    .slot_wait    (orig.slot_wait),
    .wnr_col      (orig.wnr_col),
    .box_col      (orig.box_col),
    .sgr_col      (orig_sgr),
    .window_busy  (orig.window_busy)
  );

  sru_window_mutant #(
    .CANDIDATES (CANDIDATES)
  ) u_mut (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .test_en      (1'b0),
    .cfg          (cfg),
    .column_start (column_start),
    .in_valid     (in_valid),
    .pre_valid    (pre_valid),
    .in_up0       (in_up0),
    .in_up1       (in_up1),
    .in_up2       (in_up2),
    .src_head     (src_head),
    .src_pop      (mutant.src_pop),
    .src_need     (mutant.src_need),
    .mem_ce       (mutant.mem_ce),
    .mem_we       (mutant.mem_we),
    .mem_addr     (mutant.mem_addr),
    .mem_wdata    (mutant.mem_wdata),
    .mem_rdata    (mem_rdata),
    .slot_busy    (slot_busy),
    .slot_wait    (mutant.slot_wait),
    .wnr_col      (mutant.wnr_col),
    .box_col      (mutant.box_col),
    .sgr_col      (mutant_sgr),
    .window_busy  (mutant.window_busy)
  );

  // START
  // Both copies power up alike, and the run starts in a reset.
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (rst);
    end
  end

  // COLUMNS FROM THE UPSCALER
  // The upscaler sends H+3 rows of N columns after each column start and moves on when the window
  // takes one. A core reset clears its valid flags, so nothing comes until the next column start.
  logic        sending_q = 1'b0;
  logic [13:0] sent_row_q;
  logic [8:0]  sent_col_q;
  logic        consume;
  logic        sent_row_end;

  assign consume = in_valid & ~stall;
  assign sent_row_end = (sent_col_q == cfg.out_cols - 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sending_q <= 1'b0;
    end else if (column_start) begin
      sending_q <= 1'b1;
    end else if (consume && sent_row_end && (sent_row_q == 14'(cfg.rows) + 14'd2)) begin
      sending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      sent_row_q <= 14'd0;
      sent_col_q <= 9'd0;
    end else if (consume) begin
      if (sent_row_end) begin
        sent_row_q <= sent_row_q + 14'd1;
        sent_col_q <= 9'd0;
      end else begin
        sent_col_q <= sent_col_q + 9'd1;
      end
    end
  end

  always_comb begin
    assume (!in_valid || sending_q);
  end

  // The window finds a row's end one column ahead, so a row must hold two columns or more. The
  // derived apron makes N at least 24.
  always_comb begin
    if (sending_q) begin
      assume (cfg.out_cols >= 9'd2);
    end
  end

  // CONFIGURATION
  // The core takes a START only once the window is idle, and a core reset reloads the snapshot, so
  // the configuration holds while the window is busy.
  cfg_t cfg_q;
  logic busy_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
    busy_q <= orig.window_busy;
    rst_q <= rst;
  end

  always_comb begin
    if (!first_q && busy_q && !rst_q) begin
      assume (cfg == cfg_q);
    end
  end

  // PORTS
  always_comb begin
    assert (orig == mutant);
    for (int i = 0; i < CANDIDATES; i++) begin
      assert (orig_sgr[i] == mutant_sgr[i]);
    end
  end

  // REGISTERS
  // Every register and memory word stays equal in both copies.
  `include "register_pairs.svh"

  // INVARIANTS
  // While a column is sent, the window stands at the upscaler's row and column, and its first and
  // last stored rows follow from the row. The centre rows then never give row 2 source 0 or 6.
  logic [13:0] rows_from;
  logic [2:0]  top;
  logic [2:0]  floor;

  assign rows_from = (cfg.rows == 13'd0) ? 14'd1 : 14'(cfg.rows);
  assign top = (sent_row_q >= 14'd6) ? 3'd0 : 3'd6 - 3'(sent_row_q);
  assign floor = (sent_row_q >= rows_from) ? 3'd5 - 3'(sent_row_q - rows_from) : 3'd6;

  always_comb begin
    if (!first_q && sending_q) begin
      assert (u_orig.running_q);
      assert (u_orig.row_q == sent_row_q);
      assert (u_orig.col_q == sent_col_q);
      assert (u_orig.row_end_q == sent_row_end);
      assert (sent_row_q <= 14'(cfg.rows) + 14'd2);
      assert (u_orig.top_q == top);
      assert (u_orig.floor_q == floor);
    end
  end

endmodule
