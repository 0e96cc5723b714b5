diff --git a/rtl/sru.sv b/rtl/sru.sv
index 8b17de1..a5e52fd 100644
--- a/rtl/sru.sv
+++ b/rtl/sru.sv
@@ -72,6 +72,8 @@ module sru
   logic        solving;
   logic        record_sent;
   logic [31:0] span_cycles;
+  logic        span_on;
+  logic        status_stall;   // stall copy that STATUS samples
 
   sru_regs u_regs (
     .clk           (clk),
@@ -97,6 +99,8 @@ module sru
     .s_axi_rdata   (s_axi_rdata),
     .s_axi_rresp   (s_axi_rresp),
     .core_idle     (core_idle),
+    .span_on       (span_on),
+    .stall         (status_stall),
     .column_start  (column_start),
     .cfg           (cfg),
     .solving       (solving),
@@ -194,6 +198,9 @@ module sru
     .stall_sgr     (stall_sgr)
   );
 
+  // STALLED samples the first candidate's copy, which the layout places beside the registers.
+  assign status_stall = stall_sgr[0];
+
   // UPSCALER
   logic [1:0]  lane_count;
   logic [59:0] lane_head;
@@ -231,6 +238,7 @@ module sru
     .window_busy  (window_busy),
     .pipe_busy    (pipe_busy),
     .core_idle    (core_idle),
+    .span_on      (span_on),
     .span_cycles  (span_cycles)
   );
 
diff --git a/rtl/sru_regs.sv b/rtl/sru_regs.sv
index 3ce28c6..eea8225 100644
--- a/rtl/sru_regs.sv
+++ b/rtl/sru_regs.sv
@@ -27,6 +27,8 @@ module sru_regs
   output logic [1:0]  s_axi_rresp,
 
   input  logic        core_idle,
+  input  logic        span_on,        // the column's upscaled samples under way
+  input  logic        stall,          // a region's registered stall copy
   output logic        column_start,
   output cfg_t        cfg,
   input  logic        solving,
@@ -50,7 +52,7 @@ module sru_regs
   localparam logic [3:0] INDEX_SPAN_CYCLES = 4'd12;
   localparam logic [3:0] INDEX_UNMAPPED = 4'd15;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0002;
 
   function automatic logic [3:0] word_index(input logic [11:0] address);
     if (address[11:6] == 6'd0) begin
@@ -391,6 +393,7 @@ module sru_regs
   logic        read_data_gclk;
   logic        running_q;
   logic        solving_q;
+  logic        stalled_q;
   logic [15:0] records_q;
 
   assign read_take = s_axi_arvalid & arready_q;
@@ -411,7 +414,7 @@ module sru_regs
     read_word = 32'd0;
     case (word_index(s_axi_araddr))
       INDEX_ID: read_word = BLOCK_ID;
-      INDEX_STATUS: read_word = {28'd0, core_reset_q, solving_q, running_q, pending_q};
+      INDEX_STATUS: read_word = {27'd0, stalled_q, core_reset_q, solving_q, running_q, pending_q};
       INDEX_RECORDS: read_word = {16'd0, records_q};
       INDEX_PLANE: read_word = plane_word;
       INDEX_WIDTH: read_word = width_word;
@@ -488,6 +491,19 @@ module sru_regs
 
   assign column_start = column_start_q;
 
+  // STALL RECORD
+  // Only holds between the column's first and last upscaled sample count, the cycles that
+  // SPAN_CYCLES measures. Every column waits for its first words after the take.
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      stalled_q <= 1'b0;
+    end else if (take) begin
+      stalled_q <= 1'b0;
+    end else if (span_on & stall) begin
+      stalled_q <= 1'b1;
+    end
+  end
+
   // SNAPSHOT
   logic        shadow_chroma_q;
   logic        shadow_left_edge_q;
diff --git a/rtl/sru_upscale.sv b/rtl/sru_upscale.sv
index 94a3dfe..8568106 100644
--- a/rtl/sru_upscale.sv
+++ b/rtl/sru_upscale.sv
@@ -30,6 +30,7 @@ module sru_upscale
   input  logic        window_busy,
   input  logic        pipe_busy,
   output logic        core_idle,
+  output logic        span_on,       // between the column's first and last upscaled sample
   output logic [31:0] span_cycles
 );
 
@@ -1026,6 +1027,7 @@ module sru_upscale
     end
   end
 
+  assign span_on = span_on_q;
   assign span_cycles = span_q;
 
   // IDLE
diff --git a/tb/sru_tb.sv b/tb/sru_tb.sv
index ef8170d..ac5c736 100644
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -666,7 +666,7 @@ module sru_tb;
           if (s_axi_rresp !== 2'b00) fail($sformatf("read response %b, not OKAY", s_axi_rresp));
           if (reg_is_predictable(addr) && s_axi_rdata !== value)
             fail($sformatf("read of %s gave 0x%08h, expected 0x%08h", reg_name(addr), s_axi_rdata, value));
-          if (addr == ADDR_STATUS && s_axi_rdata[31:4] !== '0)
+          if (addr == ADDR_STATUS && s_axi_rdata[31:5] !== '0)
             fail($sformatf("STATUS unused bits set: 0x%08h", s_axi_rdata));
           if (addr == ADDR_RECORDS && s_axi_rdata[31:16] !== '0)
             fail($sformatf("RECORDS unused bits set: 0x%08h", s_axi_rdata));
@@ -848,6 +848,7 @@ module sru_tb;
     OP_CHECK_RECORDS,
     OP_WRITE_CONFIG,
     OP_READ_SPAN,
+    OP_WATCH_TAKE,
     OP_DROP
   } operation_t;
 
@@ -990,6 +991,36 @@ module sru_tb;
     if (span < samples) fail($sformatf("SPAN_CYCLES %0d is below H*N = %0d", span, samples));
   endtask
 
+  // START with STATUS read back to back across the take. The first read that finds RUNNING set
+  // comes within two AXI cycles of the take, too early for the new column to have held.
+  task automatic do_watch_take(input int tag, input bit stalled_before);
+    logic [31:0] status;
+    longint first;
+    longint index;
+    bit taken;
+
+    do_wait_status(32'h7, 0, "idle before a watched START");
+    do_write_config(columns[tag].cfg);
+    allow_words(tag);
+    axi_align();
+    issue_write(ADDR_CTRL, 32'h1);
+    first = reads_issued + 1;
+    repeat (6) issue_read(ADDR_STATUS, 0, index);
+    wait_writes();
+
+    taken = 1'b0;
+    for (longint read = first; read <= index; read++) begin
+      wait_read(read, status);
+      if (taken) continue;
+      taken = status[STATUS_RUNNING] === 1'b1;
+      if (taken && status[STATUS_STALLED] !== 1'b0)
+        fail($sformatf("STATUS 0x%08h just after the take of column %0d", status, tag));
+      if (!taken && status[STATUS_STALLED] !== stalled_before)
+        fail($sformatf("STATUS 0x%08h before the take of column %0d", status, tag));
+    end
+    if (!taken) fail($sformatf("column %0d not seen running in %0d STATUS reads", tag, index - first + 1));
+  endtask
+
   // Takes a column that was never started out of the queues (its words are the last ones queued)
   task automatic do_drop(input int tag);
     repeat (columns[tag].rec_words) void'(u_rec.words.pop_back());
@@ -1022,6 +1053,7 @@ module sru_tb;
       OP_CHECK_RECORDS: do_check_records();
       OP_WRITE_CONFIG:  do_write_config(op_cfg);
       OP_READ_SPAN:     do_read_span(op_tag, op_data);
+      OP_WATCH_TAKE:    do_watch_take(op_tag, op_flag);
       default:          do_drop(op_tag);
     endcase
     ->op_done;
@@ -1094,6 +1126,12 @@ module sru_tb;
     call(OP_START);
   endtask
 
+  task automatic start_watched(input int tag, input bit stalled_before);
+    op_tag = tag;
+    op_flag = stalled_before;
+    call(OP_WATCH_TAKE);
+  endtask
+
   task automatic issue_column(input column_cfg_t cfg, input content_t content, input string what, output int tag);
     prepare_column(cfg, content, what, tag);
     start_column(tag);
@@ -1135,6 +1173,7 @@ module sru_tb;
     $display("FIGURE upscaled_per_kcycle %0d", rate);
     if (rate < 1000) fail($sformatf("rate %0d upscaled samples per 1000 cycles with no stream stalling", rate));
     if (rate > 1000) fail($sformatf("rate %0d is above one upscaled sample a cycle", rate));
+    expect_status(1 << STATUS_STALLED, 0, "STALLED after a column with no stream stalling");
     wait_idle("workload strip");
 
     // Rows of an odd number of columns, with an apron of three on the left and none on the right
@@ -1151,6 +1190,7 @@ module sru_tb;
   task automatic test_gaps();
     plane_t plane;
     int tag;
+    int rate;
 
     set_gaps(35, 6);
     res_ready_percent = 55;
@@ -1159,6 +1199,9 @@ module sru_tb;
     plane = make_plane(128, 40, 1'b1, 9);
     issue_column(strip_units(plane, 0, 1, 13, 2), CONTENT_NOISE, "gaps, chroma left edge", tag);
     wait_idle("moderate gaps");
+    read_span(tag, rate);
+    if (rate >= 1000) fail("moderate gaps never held the chroma column");
+    expect_status(1 << STATUS_STALLED, 1 << STATUS_STALLED, "STALLED after a column with gaps");
 
     set_gaps(70, 12);
     res_ready_percent = 30;
@@ -1231,6 +1274,13 @@ module sru_tb;
     if (u_rec.words.size() == 0) fail("the second wide strip never waited for its unit slots");
     res_hold = 1'b0;
     wait_idle("wide, narrow, wide");
+    expect_status(1 << STATUS_STALLED, 1 << STATUS_STALLED, "STALLED after a column held by its unit slots");
+
+    // STALLED cleared by the next take
+    plane = make_plane(64, 16, 1'b0, 12);
+    prepare_column(strip_units(plane, 0, 1, 3, 0), CONTENT_NATURAL, "taken after a held column", tag);
+    start_watched(tag, 1'b1);
+    wait_idle("taken after a held column");
   endtask
 
   // Columns that keep the left apron of the column before while the width and unit count change.
@@ -1291,7 +1341,7 @@ module sru_tb;
       rst_n = 1'b1;
       axi_rst_n = 1'b1;
       tick(8);
-      expect_status(32'hF, 0, "after the reset");
+      expect_status(32'h1F, 0, "after the reset");
       case (round)
         0:       issue_column(strip_units(luma, 0, 1, 12, 0), CONTENT_NATURAL, "AL 0 after a core reset", tag);
         1:       issue_column(strip_units(chroma, 0, 1, 6, 0), CONTENT_NATURAL, "AL 0 after a core reset", tag);
@@ -1502,11 +1552,11 @@ module sru_tb;
     rst_n = 1'b0;
     tick(5);
     flush_streams();
-    expect_status(1 << STATUS_CORE_RESET, 1 << STATUS_CORE_RESET, "during a core reset");
+    expect_status((1 << STATUS_CORE_RESET) | (1 << STATUS_STALLED), 1 << STATUS_CORE_RESET, "during a core reset");
     tick(30);
     rst_n = 1'b1;
     tick(12);
-    expect_status(32'hF, 0, "after a core reset");
+    expect_status(32'h1F, 0, "after a core reset");
     check_records_register();
 
     // Reset while the pipeline is stalled in mid-row and a record of the column before is half sent
@@ -1517,6 +1567,8 @@ module sru_tb;
     while (u_rec.accepted < accepted + 20 * row_words + row_words / 2) tick(4);
     u_rec.hold = 1'b1;
     tick(400);
+    expect_status((1 << STATUS_RUNNING) | (1 << STATUS_STALLED), (1 << STATUS_RUNNING) | (1 << STATUS_STALLED),
+                  "stalled before the reset");
     res_budget = 2;
     res_hold = 1'b0;
     tick(200);
@@ -1531,7 +1583,7 @@ module sru_tb;
     res_budget = -1;
     tick(10);
     if (u_rec.accepted != accepted) fail("reconstruction words accepted through the core reset");
-    expect_status(32'hF, 0, "after the reset in a stall");
+    expect_status(32'h1F, 0, "after the reset in a stall");
     issue_column(cfg, CONTENT_EXTREME, "after the reset in a stall", tag);
     wait_idle("after the reset in a stall");
   endtask
@@ -1679,7 +1731,7 @@ module sru_tb;
       res_ready_percent = 100;
       tick(8);
       read_all_registers();
-      expect_status(32'hF, 0, "after both resets");
+      expect_status(32'h1F, 0, "after both resets");
       check_records_register();
       read_reg(ADDR_SPAN, value);
       if (value !== 0) fail($sformatf("SPAN_CYCLES %0d after both resets", value));
@@ -1733,7 +1785,7 @@ module sru_tb;
       result_capture = 1'b1;
       res_hold = 1'b0;
       read_all_registers();
-      expect_status(32'hF, 0, "after scan shift and both resets");
+      expect_status(32'h1F, 0, "after scan shift and both resets");
       check_records_register();
       issue_column(cfg, CONTENT_NATURAL, "after scan shift", tag);
       wait_idle("after scan shift");
diff --git a/tb/sru_tb_pkg.sv b/tb/sru_tb_pkg.sv
index 0375cc0..bccdd25 100644
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -21,12 +21,13 @@ package sru_tb_pkg;
   localparam logic [11:0] ADDR_SPAN             = 12'h030;
 
   localparam int REGISTERS = 13;
-  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
 
   localparam int STATUS_PENDING    = 0;
   localparam int STATUS_RUNNING    = 1;
   localparam int STATUS_SOLVING    = 2;
   localparam int STATUS_CORE_RESET = 3;
+  localparam int STATUS_STALLED    = 4;
 
   function automatic bit reg_is_config(int index);
     return index >= 4 && index <= 11;
