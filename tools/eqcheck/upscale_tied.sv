// The upscaler with both stall inputs on one wire, as the top drives them from copies of one register.
module sru_upscale_tied
  import sru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        test_en,
  input  cfg_t        cfg,
  input  logic        column_start,

  input  logic [1:0]  rec_count,
  input  logic [29:0] rec_head,
  output logic        rec_pop,

  input  logic [1:0]  bnd_count,
  input  logic [59:0] bnd_head,
  output logic        bnd_pop,
  output logic        bnd_release,

  output logic        lane_wait,

  output logic        out_valid,
  output logic        pre_valid,
  output logic [9:0]  out_up0,
  output logic [9:0]  out_up1,
  output logic [9:0]  out_up2,

  input  logic        window_busy,
  input  logic        pipe_busy,
  output logic        core_idle,
  output logic        span_on,
  output logic [31:0] span_cycles
);

  sru_upscale u_upscale (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .stall_lane   (stall),
    .test_en      (test_en),
    .cfg          (cfg),
    .column_start (column_start),
    .rec_count    (rec_count),
    .rec_head     (rec_head),
    .rec_pop      (rec_pop),
    .bnd_count    (bnd_count),
    .bnd_head     (bnd_head),
    .bnd_pop      (bnd_pop),
    .bnd_release  (bnd_release),
    .lane_wait    (lane_wait),
    .out_valid    (out_valid),
    .pre_valid    (pre_valid),
    .out_up0      (out_up0),
    .out_up1      (out_up1),
    .out_up2      (out_up2),
    .window_busy  (window_busy),
    .pipe_busy    (pipe_busy),
    .core_idle    (core_idle),
    .span_on      (span_on),
    .span_cycles  (span_cycles)
  );

endmodule
