`timescale 1ns/1ps

module sru_tb_source #(
  parameter string NAME = "stream",
  parameter int    STREAM = 1        // own random numbers, from +seed
) (
  input  logic        clk,
  output logic        valid,
  output logic [31:0] data,
  input  logic        ready
);

  import sru_tb_pkg::*;

  // Words waiting, and controls set by the test between clock edges
  logic [31:0] words[$];
  int          gap_percent = 0;     // chance that a gap starts in a free cycle
  int          gap_longest = 1;     // longest gap in cycles
  bit          hold = 1'b0;         // presents nothing while set, outside a pending transfer
  bit          flush = 1'b0;        // drops every word at the next edge
  int          budget = -1;         // words that may still be presented, -1 for no limit
  bit          checking = 1'b1;
  longint      accepted = 0;        // words transferred since time 0
  longint      allowed = 0;         // words of the columns started so far
  int          errors = 0;
  longint unsigned random_state;

  int          gap_left = 0;

  function automatic int unsigned draw();
    random_state = rng_step(random_state);
    return rng_value(random_state);
  endfunction

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = rng_start(seed, STREAM);
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk) begin
    bit offer;
    bit gap;

    if (valid === 1'b1 && ready === 1'b1) begin
      if (checking && accepted >= allowed) begin
        $display("ERROR %0t %s: word %0d accepted before its column was started", $time, NAME, accepted);
        errors++;
      end
      void'(words.pop_front());
      accepted++;
      if (budget > 0) budget--;
    end

    offer = words.size() > 0 && !hold && budget != 0;
    gap = 1'b0;
    if (flush) begin
      words.delete();
      flush = 1'b0;
      gap_left = 0;
      allowed = accepted;
      valid <= 1'b0;
      data <= draw();
    end else if (!(valid === 1'b1 && ready !== 1'b1)) begin
      if (gap_left == 0 && offer && gap_percent > 0) gap = rng_scale(draw(), 0, 99) < gap_percent;
      if (gap_left > 0) begin
        gap_left--;
        valid <= 1'b0;
        data <= draw();
      end else if (gap) begin
        gap_left = rng_scale(draw(), 1, gap_longest) - 1;
        valid <= 1'b0;
        data <= draw();
      end else if (offer) begin
        valid <= 1'b1;
        data <= words[0];
      end else begin
        valid <= 1'b0;
        data <= draw();
      end
    end
  end

endmodule
