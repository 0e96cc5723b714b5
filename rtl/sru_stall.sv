// Stall decode for the next cycle, registered once for every region of the pipeline.
module sru_stall #(
  parameter int CANDIDATES = 1
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       lane_wait,    // a lane will lack a word or its preload
  input  logic       src_need,     // the next window column pops a source word
  input  logic [1:0] src_count,
  input  logic       src_pop,
  input  logic       slot_wait,    // the next window column starts a unit whose slot is busy

  output logic       stall_ahead,    // decode for the next cycle, for the memories' repeated reads
  output logic       stall_upscale,
  output logic       stall_lane,     // second upscaler copy, only for the lane wait decode
  output logic       stall_window,
  output logic       stall_box,
  output logic       stall_wiener,
  output logic       stall_unit,
  output logic [CANDIDATES-1:0] stall_sgr
);

  localparam int REGIONS = 6 + CANDIDATES;

  logic src_empty;
  logic stall_next;
  logic [REGIONS-1:0] stall_q;

  // DECODE
  // No arrival is assumed, so a buffer with two or more words never stalls.
  assign src_empty = (src_count == 2'd0) | ((src_count == 2'd1) & src_pop);
  assign stall_next = lane_wait | (src_need & src_empty) | slot_wait;

  // COPIES
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= '0;
    end else begin
      stall_q <= {REGIONS{stall_next}};
    end
  end

  assign stall_ahead = stall_next;
  assign stall_upscale = stall_q[0];
  assign stall_window = stall_q[1];
  assign stall_box = stall_q[2];
  assign stall_wiener = stall_q[3];
  assign stall_unit = stall_q[4];
  assign stall_lane = stall_q[5];
  assign stall_sgr = stall_q[REGIONS-1:6];

endmodule
