// Scan shift through all eight chains of the stitched netlist.

`ifndef SRU_TOP
`define SRU_TOP sru  // the level under test, with the ports of sru
`endif

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;
  localparam int FLUSH_BITS = 16;    // 0011 bits beyond the chain length
  localparam int TAIL_BITS = 8;      // zeros after the walking one

  // CLOCKS
  // Both clocks run in phase at the shift period.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2);
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // DESIGN
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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

  `SRU_TOP u_sru (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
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
    .res_ready     (1'b0),
    .res_data      (res_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // 0011 repeated until the chain is full and then some, then a single one in zeros.
  function automatic logic pattern_bit(int chain, int index);
    int walking_one;
    walking_one = CHAIN_LENGTH[chain] + FLUSH_BITS;
    if (index < walking_one) begin
      return index % 4 >= 2;
    end
    return index == walking_one;
  endfunction

  function automatic int stream_bits(int chain);
    return 2 * CHAIN_LENGTH[chain] + FLUSH_BITS + 1 + TAIL_BITS;
  endfunction

  // SHIFT AND COMPARE
  // After shift edge n the chain's output holds the bit driven before edge n - length + 1.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int failed;
  int flops;
  logic expected;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (stream_bits(chain) > cycles) begin
        cycles = stream_bits(chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain] && edge_count <= stream_bits(chain)) begin
          expected = pattern_bit(chain, edge_count - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count;
              $display("scan_shift: chain %0d: after edge %0d scan_out is %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %s, %0d bits checked, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true",
               checked[chain], mismatches[chain]);
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("FAIL scan_shift: %0d of %0d chains do not shift", failed, CHAINS);
    end else if (USED_SPARES == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, every bit out as expected, %0d spare flops off the chains",
               CHAINS, flops, SPARE_FLOPS);
    end else begin
      $display("PASS scan_shift: %0d chains, %0d flops, every bit out as expected, %0d spare flops off the chains, used spares off the chains as functional flops: %s",
               CHAINS, flops, SPARE_FLOPS, USED_SPARE_NAMES);
    end
    $finish;
  end

endmodule
