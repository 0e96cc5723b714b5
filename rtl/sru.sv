// Super-resolution upscaler and loop-restoration statistics block.
module sru
  import sru_pkg::*;
#(
  parameter int CANDIDATES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic        bnd_valid,
  output logic        bnd_ready,
  input  logic [31:0] bnd_data,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [31:0] src_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst;
  logic axi_rst;

  sru_reset_sync u_core_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  sru_reset_sync u_axi_rst (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .rst   (axi_rst)
  );

  // REGISTERS
  cfg_t        cfg;
  logic        column_start;
  logic        core_idle;
  logic        solving;
  logic        record_sent;
  logic [31:0] span_cycles;
  logic        span_on;
  logic        status_stall;   // stall copy that STATUS samples

  sru_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_regs (
    .clk           (clk),
    .core_rst      (core_rst),
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .test_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_idle     (core_idle),
    .span_on       (span_on),
    .stall         (status_stall),
    .column_start  (column_start),
    .cfg           (cfg),
    .solving       (solving),
    .record_sent   (record_sent),
    .span_cycles   (span_cycles)
  );

  // INPUT BUFFERS
  logic [1:0]  rec_count;
  logic [29:0] rec_head;
  logic        rec_pop;
  logic [1:0]  bnd_count;
  logic [29:0] bnd_head;
  logic        bnd_pop;
  logic        bnd_start;
  logic [1:0]  src_count;
  logic [29:0] src_head;
  logic        src_pop;

  sru_in_buf u_rec_buf (
    .clk       (clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .start     (column_start),
    .rows      (cfg.rows),
    .row_words (cfg.in_words),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (rec_data[29:0]),
    .count     (rec_count),
    .head      (rec_head),
    .pop       (rec_pop)
  );

  sru_in_buf u_bnd_buf (
    .clk       (clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .start     (bnd_start),
    .rows      (13'd4),
    .row_words (cfg.in_words),
    .in_valid  (bnd_valid),
    .in_ready  (bnd_ready),
    .in_data   (bnd_data[29:0]),
    .count     (bnd_count),
    .head      (bnd_head),
    .pop       (bnd_pop)
  );

  sru_in_buf u_src_buf (
    .clk       (clk),
    .rst       (core_rst),
    .test_en   (scan_en),
    .start     (column_start),
    .rows      (cfg.rows),
    .row_words (cfg.src_words),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .in_data   (src_data[29:0]),
    .count     (src_count),
    .head      (src_head),
    .pop       (src_pop)
  );

  // STALL
  logic                  lane_wait;
  logic                  src_need;
  logic                  slot_wait;
  logic                  stall_ahead;
  logic                  stall_upscale;
  logic                  stall_lane;
  logic                  stall_window;
  logic                  stall_box;
  logic                  stall_wiener;
  logic                  stall_unit;
  logic [CANDIDATES-1:0] stall_sgr;

  sru_stall #(
    .CANDIDATES (CANDIDATES)
  ) u_stall (
    .clk           (clk),
    .rst           (core_rst),
    .lane_wait     (lane_wait),
    .src_need      (src_need),
    .src_count     (src_count),
    .src_pop       (src_pop),
    .slot_wait     (slot_wait),
    .stall_ahead   (stall_ahead),
    .stall_upscale (stall_upscale),
    .stall_lane    (stall_lane),
    .stall_window  (stall_window),
    .stall_box     (stall_box),
    .stall_wiener  (stall_wiener),
    .stall_unit    (stall_unit),
    .stall_sgr     (stall_sgr)
  );

  // STALLED samples the first candidate's copy, which the layout places beside the registers.
  assign status_stall = stall_sgr[0];

  // UPSCALER
  logic [1:0]  lane_count;
  logic [59:0] lane_head;
  logic        lane_pop;
  logic        edge_left;
  logic        up_valid;
  logic        up_pre_valid;
  logic [9:0]  up0;
  logic [9:0]  up1;
  logic [9:0]  up2;
  logic        window_busy;
  logic        pipe_busy;

  sru_upscale u_upscale (
    .clk          (clk),
    .rst          (core_rst),
    .stall        (stall_upscale),
    .stall_lane   (stall_lane),
    .test_en      (scan_en),
    .cfg          (cfg),
    .column_start (column_start),
    .rec_count    (rec_count),
    .rec_head     (rec_head),
    .rec_pop      (rec_pop),
    .bnd_count    (lane_count),
    .bnd_head     (lane_head),
    .bnd_pop      (lane_pop),
    .bnd_release  (edge_left),
    .lane_wait    (lane_wait),
    .out_valid    (up_valid),
    .pre_valid    (up_pre_valid),
    .out_up0      (up0),
    .out_up1      (up1),
    .out_up2      (up2),
    .window_busy  (window_busy),
    .pipe_busy    (pipe_busy),
    .core_idle    (core_idle),
    .span_on      (span_on),
    .span_cycles  (span_cycles)
  );

  // BOUNDARY ROWS
  logic         bnd_mem_ce;
  logic         bnd_mem_we;
  logic [7:0]   bnd_mem_addr;
  logic [127:0] bnd_mem_wdata;
  logic [127:0] bnd_mem_rdata;

  sru_bnd_rows u_bnd (
    .clk          (clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .cfg          (cfg),
    .column_start (column_start),
    .buf_start    (bnd_start),
    .buf_count    (bnd_count),
    .buf_head     (bnd_head),
    .buf_pop      (bnd_pop),
    .mem_ce       (bnd_mem_ce),
    .mem_we       (bnd_mem_we),
    .mem_addr     (bnd_mem_addr),
    .mem_wdata    (bnd_mem_wdata),
    .mem_rdata    (bnd_mem_rdata),
    .lane_count   (lane_count),
    .lane_head    (lane_head),
    .lane_pop     (lane_pop),
    .edge_left    (edge_left)
  );

  sru_sram_256x128 u_bnd_rows (
    .clk         (clk),
    .test_en     (scan_en),
    .stall       (1'b0),
    .stall_ahead (1'b0),
    .ce          (bnd_mem_ce),
    .we          (bnd_mem_we),
    .addr        (bnd_mem_addr),
    .wdata       (bnd_mem_wdata),
    .rdata       (bnd_mem_rdata)
  );

  // WINDOW
  logic         win_mem_ce;
  logic         win_mem_we;
  logic [7:0]   win_mem_addr;
  logic [127:0] win_mem_wdata;
  logic [127:0] win_mem_rdata;
  logic [15:0]  slot_busy;
  win_col_t     wnr_col;
  win_col_t     box_col;
  win_col_t     sgr_col [CANDIDATES];

  sru_window #(
    .CANDIDATES (CANDIDATES)
  ) u_window (
    .clk          (clk),
    .rst          (core_rst),
    .stall        (stall_window),
    .test_en      (scan_en),
    .cfg          (cfg),
    .column_start (column_start),
    .in_valid     (up_valid),
    .pre_valid    (up_pre_valid),
    .in_up0       (up0),
    .in_up1       (up1),
    .in_up2       (up2),
    .src_head     (src_head),
    .src_pop      (src_pop),
    .src_need     (src_need),
    .mem_ce       (win_mem_ce),
    .mem_we       (win_mem_we),
    .mem_addr     (win_mem_addr),
    .mem_wdata    (win_mem_wdata),
    .mem_rdata    (win_mem_rdata),
    .slot_busy    (slot_busy),
    .slot_wait    (slot_wait),
    .wnr_col      (wnr_col),
    .box_col      (box_col),
    .sgr_col      (sgr_col),
    .window_busy  (window_busy)
  );

  sru_sram_256x128 u_win_rows (
    .clk         (clk),
    .test_en     (scan_en),
    .stall       (stall_window),
    .stall_ahead (stall_ahead),
    .ce          (win_mem_ce),
    .we          (win_mem_we),
    .addr        (win_mem_addr),
    .wdata       (win_mem_wdata),
    .rdata       (win_mem_rdata)
  );

  // BOX SUMS
  box_sums_t box_sums;

  sru_box u_box (
    .clk     (clk),
    .rst     (core_rst),
    .stall   (stall_box),
    .test_en (scan_en),
    .cfg     (cfg),
    .col     (box_col),
    .sums    (box_sums)
  );

  // WIENER STATISTICS
  logic         wnr_seg_valid;
  seg_tag_t     wnr_seg_tag;
  wiener_sums_t wnr_seg_sums;

  sru_wiener u_wiener (
    .clk       (clk),
    .rst       (core_rst),
    .stall     (stall_wiener),
    .test_en   (scan_en),
    .cfg       (cfg),
    .col       (wnr_col),
    .seg_valid (wnr_seg_valid),
    .seg_tag   (wnr_seg_tag),
    .seg_sums  (wnr_seg_sums)
  );

  // SELF-GUIDED CANDIDATES
  logic         sgr_seg_valid;
  seg_tag_t     sgr_seg_tag;
  sgr_sums_t [CANDIDATES-1:0] sgr_seg_sums;
  logic         sgr_a_ce;
  logic         sgr_a_we;
  logic [7:0]   sgr_a_addr;
  logic [127:0] sgr_a_wdata;
  logic [127:0] sgr_a_rdata;
  logic         sgr_b_ce;
  logic         sgr_b_we;
  logic [7:0]   sgr_b_addr;
  logic [127:0] sgr_b_wdata;
  logic [127:0] sgr_b_rdata;

  sru_sgr u_sgr0 (
    .clk       (clk),
    .rst       (core_rst),
    .stall     (stall_sgr[0]),
    .test_en   (scan_en),
    .cfg       (cfg),
    .set       (cfg.set0),
    .col       (sgr_col[0]),
    .box       (box_sums),
    .a_ce      (sgr_a_ce),
    .a_we      (sgr_a_we),
    .a_addr    (sgr_a_addr),
    .a_wdata   (sgr_a_wdata),
    .a_rdata   (sgr_a_rdata),
    .b_ce      (sgr_b_ce),
    .b_we      (sgr_b_we),
    .b_addr    (sgr_b_addr),
    .b_wdata   (sgr_b_wdata),
    .b_rdata   (sgr_b_rdata),
    .seg_valid (sgr_seg_valid),
    .seg_tag   (sgr_seg_tag),
    .seg_sums  (sgr_seg_sums[0])
  );

  sru_sram_256x128 u_sgr0_a (
    .clk         (clk),
    .test_en     (scan_en),
    .stall       (stall_sgr[0]),
    .stall_ahead (stall_ahead),
    .ce          (sgr_a_ce),
    .we          (sgr_a_we),
    .addr        (sgr_a_addr),
    .wdata       (sgr_a_wdata),
    .rdata       (sgr_a_rdata)
  );

  sru_sram_256x128 u_sgr0_b (
    .clk         (clk),
    .test_en     (scan_en),
    .stall       (stall_sgr[0]),
    .stall_ahead (stall_ahead),
    .ce          (sgr_b_ce),
    .we          (sgr_b_we),
    .addr        (sgr_b_addr),
    .wdata       (sgr_b_wdata),
    .rdata       (sgr_b_rdata)
  );

  // Candidate 1 sees the same columns on its own broadcast copy and stall copy, so its segments
  // end in the same cycles as candidate 0's, with the same tag, and only its sums are taken.
  if (CANDIDATES > 1) begin : g_candidate1
    logic         seg_valid;
    seg_tag_t     seg_tag;
    logic         a_ce;
    logic         a_we;
    logic [7:0]   a_addr;
    logic [127:0] a_wdata;
    logic [127:0] a_rdata;
    logic         b_ce;
    logic         b_we;
    logic [7:0]   b_addr;
    logic [127:0] b_wdata;
    logic [127:0] b_rdata;

    sru_sgr u_sgr1 (
      .clk       (clk),
      .rst       (core_rst),
      .stall     (stall_sgr[1]),
      .test_en   (scan_en),
      .cfg       (cfg),
      .set       (cfg.set1),
      .col       (sgr_col[1]),
      .box       (box_sums),
      .a_ce      (a_ce),
      .a_we      (a_we),
      .a_addr    (a_addr),
      .a_wdata   (a_wdata),
      .a_rdata   (a_rdata),
      .b_ce      (b_ce),
      .b_we      (b_we),
      .b_addr    (b_addr),
      .b_wdata   (b_wdata),
      .b_rdata   (b_rdata),
      .seg_valid (seg_valid),
      .seg_tag   (seg_tag),
      .seg_sums  (sgr_seg_sums[1])
    );

    sru_sram_256x128 u_sgr1_a (
      .clk         (clk),
      .test_en     (scan_en),
      .stall       (stall_sgr[1]),
      .stall_ahead (stall_ahead),
      .ce          (a_ce),
      .we          (a_we),
      .addr        (a_addr),
      .wdata       (a_wdata),
      .rdata       (a_rdata)
    );

    sru_sram_256x128 u_sgr1_b (
      .clk         (clk),
      .test_en     (scan_en),
      .stall       (stall_sgr[1]),
      .stall_ahead (stall_ahead),
      .ce          (b_ce),
      .we          (b_we),
      .addr        (b_addr),
      .wdata       (b_wdata),
      .rdata       (b_rdata)
    );

    always_ff @(posedge clk) begin
      if (!scan_en) begin
        assert ((seg_valid === sgr_seg_valid) && (!seg_valid || (seg_tag === sgr_seg_tag)));
      end
    end
  end

  // UNIT SUMS
  logic         sums_ce;
  logic         sums_we;
  logic [5:0]   sums_addr;
  logic [255:0] sums_wdata;
  logic [255:0] sums_rdata;
  logic         solve_ready;
  logic         solve_take;
  logic         solve_done;
  logic         solve_chroma;
  logic [CANDIDATES-1:0][3:0] solve_set;
  logic [7:0]   solve_unit_col;
  logic [7:0]   solve_unit_row;
  logic         word_want;
  logic [1:0]   word_index;
  logic         word_held;
  logic [solver_word_bits(CANDIDATES)-1:0] word_data;
  logic         record_room;

  sru_unit #(
    .CANDIDATES (CANDIDATES)
  ) u_unit (
    .clk            (clk),
    .rst            (core_rst),
    .stall          (stall_unit),
    .test_en        (scan_en),
    .cfg            (cfg),
    .wnr_seg_valid  (wnr_seg_valid),
    .wnr_seg_tag    (wnr_seg_tag),
    .wnr_seg_sums   (wnr_seg_sums),
    .sgr_seg_valid  (sgr_seg_valid),
    .sgr_seg_tag    (sgr_seg_tag),
    .sgr_seg_sums   (sgr_seg_sums),
    .slot_busy      (slot_busy),
    .sums_ce        (sums_ce),
    .sums_we        (sums_we),
    .sums_addr      (sums_addr),
    .sums_wdata     (sums_wdata),
    .sums_rdata     (sums_rdata),
    .solve_ready    (solve_ready),
    .solve_take     (solve_take),
    .solve_done     (solve_done),
    .solve_chroma   (solve_chroma),
    .solve_set      (solve_set),
    .solve_unit_col (solve_unit_col),
    .solve_unit_row (solve_unit_row),
    .word_want      (word_want),
    .word_index     (word_index),
    .word_held      (word_held),
    .word_data      (word_data),
    .record_pending (~record_room),
    .solving        (solving),
    .pipe_busy      (pipe_busy)
  );

  sru_sram_64x256 u_unit_sums (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (sums_ce),
    .we      (sums_we),
    .addr    (sums_addr),
    .wdata   (sums_wdata),
    .rdata   (sums_rdata)
  );

  // SOLVER AND RESULT STREAM
  logic         record_load;
  logic [255:0] record;

  sru_solver #(
    .CANDIDATES (CANDIDATES)
  ) u_solver (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .solve_ready    (solve_ready),
    .solve_take     (solve_take),
    .solve_done     (solve_done),
    .solve_chroma   (solve_chroma),
    .solve_set      (solve_set),
    .solve_unit_col (solve_unit_col),
    .solve_unit_row (solve_unit_row),
    .word_want      (word_want),
    .word_index     (word_index),
    .word_held      (word_held),
    .word_data      (word_data),
    .record_room    (record_room),
    .record_load    (record_load),
    .record         (record)
  );

  sru_result u_result (
    .clk         (clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .record_load (record_load),
    .record      (record),
    .record_room (record_room),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .record_sent (record_sent)
  );

endmodule
