// Four-state reset check of the level's top from unknown flops.

`ifndef SRU_TOP
`define SRU_TOP sru  // the level under test, with the ports of sru
`endif

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial forever #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        rec_ready;
  logic        bnd_ready;
  logic        src_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  `SRU_TOP u_sru (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rec_valid     (1'b0),
    .rec_ready     (rec_ready),
    .rec_data      (32'd0),
    .bnd_valid     (1'b0),
    .bnd_ready     (bnd_ready),
    .bnd_data      (32'd0),
    .src_valid     (1'b0),
    .src_ready     (src_ready),
    .src_data      (32'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CHECK
  int checks = 0;
  int unknowns = 0;

  task automatic check_known(input string name, input logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("reset_x: %s is %b at time %0t", name, value, $time);
    end
  endtask

  task automatic check_outputs();
    check_known("rec_ready", 8'(rec_ready));
    check_known("bnd_ready", 8'(bnd_ready));
    check_known("src_ready", 8'(src_ready));
    check_known("res_valid", 8'(res_valid));
    check_known("s_axi_awready", 8'(s_axi_awready));
    check_known("s_axi_wready", 8'(s_axi_wready));
    check_known("s_axi_bvalid", 8'(s_axi_bvalid));
    check_known("s_axi_bresp", 8'(s_axi_bresp));
    check_known("s_axi_arready", 8'(s_axi_arready));
    check_known("s_axi_rvalid", 8'(s_axi_rvalid));
    check_known("s_axi_rresp", 8'(s_axi_rresp));
    check_known("scan_out", scan_out);
  endtask

  // Both resets start with the clocks and last their minimum: 8 clk edges, which are 4 axi_clk edges.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  // Checks run in mid-cycle from the last reset cycle on.
  initial begin
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    repeat (CHECK_CYCLES + 1) begin
      @(negedge clk);
      check_outputs();
    end
    if (unknowns == 0) begin
      $display("reset_x: passed, %0d checks", checks);
    end else begin
      $error("reset_x: %0d of %0d checks saw an unknown control output", unknowns, checks);
    end
    $finish;
  end

endmodule
