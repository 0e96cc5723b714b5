// Single-port 64x256 memory whose read data is captured and held until the next read.
module sru_sram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  localparam int BITS = 256;
  localparam int LANE_BITS = 64;
  localparam int LANES = BITS / LANE_BITS;

  logic [BITS-1:0] macro_rdata;
  logic read_q;
  logic macro_clk;

  // MACRO CLOCK
  // The macro draws its clock energy on every edge, accessed or not, so its clock runs only in
  // the cycles of an access.
  sru_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // READ FLAG
  // No reset port: the flag follows ce, which the owner holds low in reset.
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  // CAPTURE
  // The macro output is valid for one cycle only, so each lane loads behind a gate opened by the read flag.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic gclk;
    logic [LANE_BITS-1:0] capture_q;

    sru_clock_gate u_gate (
      .clk     (clk),
      .en      (read_q),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      capture_q <= macro_rdata[lane*LANE_BITS +: LANE_BITS];
    end

    assign rdata[lane*LANE_BITS +: LANE_BITS] = capture_q;
  end

endmodule
