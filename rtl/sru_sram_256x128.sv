// Single-port 256x128 memory whose read data is captured and held until the next read.
module sru_sram_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         stall,        // owner's stall copy, tied low for an owner outside the stall
  input  logic         stall_ahead,  // the next cycle is stalled
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  localparam int BITS = 128;
  localparam int LANE_BITS = 64;
  localparam int LANES = BITS / LANE_BITS;

  logic [BITS-1:0] macro_rdata;
  logic read_q;
  logic repeat_read;
  logic macro_ce;
  logic macro_clk;

  // REPEATED READ
  // A read whose next cycle is stalled is captured only after the stall. The flag holds through the
  // stall, and the last stalled cycle reads the word again, at the address that the owner shows
  // while stalled.
  assign repeat_read = read_q & stall & ~stall_ahead;
  assign macro_ce = ce | repeat_read;

  // MACRO CLOCK
  // The macro draws its clock energy on every edge, accessed or not, so its clock runs only in
  // the cycles of an access.
  sru_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we & ~repeat_read),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // READ FLAG
  // No reset port: the flag follows ce, which the owner holds low in reset, and the stall, which
  // is low in reset.
  always_ff @(posedge clk) begin
    read_q <= (ce & ~we) | (read_q & stall);
  end

  // CAPTURE
  // The macro output is valid for one cycle only, so each lane loads in the unstalled cycle after a read.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic gclk;
    logic [LANE_BITS-1:0] capture_q;

    sru_clock_gate u_gate (
      .clk     (clk),
      .en      (read_q & ~stall),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      capture_q <= macro_rdata[lane*LANE_BITS +: LANE_BITS];
    end

    // The capture loads only at the end of an unstalled cycle.
    always_ff @(posedge gclk) begin
      if (!test_en) begin
        assert (stall !== 1'b1);
      end
    end

    assign rdata[lane*LANE_BITS +: LANE_BITS] = capture_q;
  end

endmodule
