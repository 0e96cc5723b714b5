`timescale 1ns/1ps

module sru_tb;

  import sru_model::column_cfg_t;
  import sru_tb_pkg::*;

  // Handshake outputs are low from the values after the second edge that sees a reset input low,
  // which the bench samples at the third
  localparam int CORE_QUIET_EDGES = 3;
  localparam int AXI_QUIET_EDGES  = 3;

  // CLOCKS

  real     period_ns = 0.943;
  realtime high_time;
  realtime low_time;
  logic    clk = 1'b0;
  logic    axi_clk = 1'b0;
  longint  edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time = real'(int'(period_ns * 1000.0)) / 1000.0 - high_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  // DEVICE UNDER TEST

  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  wire         rec_valid;
  wire         rec_ready;
  wire  [31:0] rec_data;
  wire         bnd_valid;
  wire         bnd_ready;
  wire  [31:0] bnd_data;
  wire         src_valid;
  wire         src_ready;
  wire  [31:0] src_data;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire  [63:0] res_data;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  sru dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .bnd_valid     (bnd_valid),
    .bnd_ready     (bnd_ready),
    .bnd_data      (bnd_data),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sru_tb_source #(.NAME("rec"), .STREAM(1)) u_rec (.clk(clk), .valid(rec_valid), .data(rec_data), .ready(rec_ready));
  sru_tb_source #(.NAME("bnd"), .STREAM(2)) u_bnd (.clk(clk), .valid(bnd_valid), .data(bnd_data), .ready(bnd_ready));
  sru_tb_source #(.NAME("src"), .STREAM(3)) u_src (.clk(clk), .valid(src_valid), .data(src_data), .ready(src_ready));

  // RANDOM NUMBERS OF THE EDGE PROCESSES

  localparam int RANDOM_RESULT = 0;
  localparam int RANDOM_AXI    = 1;
  localparam int RANDOM_PAUSE  = 2;

  longint unsigned edge_random[3];

  function automatic int unsigned edge_draw(int which);
    edge_random[which] = rng_step(edge_random[which]);
    return rng_value(edge_random[which]);
  endfunction

  function automatic bit edge_chance(int which, int percent);
    return rng_scale(edge_draw(which), 0, 99) < percent;
  endfunction

  // VERDICT

  string  test_name = "workload";
  int     errors = 0;
  bit     finished = 1'b0;
  longint watchdog_edges = 400000;
  longint records_checked = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    solver_summary();
    $display("%s: %0d errors, %0d records checked, %0d cycles", test_name, errors, records_checked, edges);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("ERROR cycle %0d: %s", edges, text);
    if (errors >= 8) finish_run();
  endfunction

  function automatic void note(string text);
    if (!finished) $display("cycle %0d: %s", edges, text);
  endfunction

  always @(negedge clk) begin
    if (u_rec.errors + u_bnd.errors + u_src.errors != 0) begin
      fail($sformatf("stream words accepted beyond the started columns (rec %0d, bnd %0d, src %0d)",
                     u_rec.errors, u_bnd.errors, u_src.errors));
      u_rec.errors = 0;
      u_bnd.errors = 0;
      u_src.errors = 0;
    end
    if (edges > watchdog_edges) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_edges));
      finish_run();
    end
  end

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Returns at a falling clk edge that is followed by a rising axi_clk edge
  task automatic axi_align();
    @(negedge clk);
    if (axi_clk === 1'b1) @(negedge clk);
  endtask

  // RESULT STREAM

  logic [255:0] expected_records[$];
  logic [255:0] alternate_records[$];
  bit           has_alternate[$];
  int           expected_tags[$];
  int           expected_units[$];
  int           column_choice[int];   // 1 expected, 2 alternate
  logic [255:0] record_beats = '0;
  int           beat = 0;
  longint       records_since_reset = 0;
  longint       beats_seen = 0;
  int           res_ready_percent = 100;
  bit           res_hold = 1'b0;
  int           res_budget = -1;      // beats still allowed, -1 for no limit
  bit           result_flush = 1'b0;
  bit           result_capture = 1'b1;
  bit           core_checks = 1'b0;
  logic [7:0]   core_history = '0;    // rst_n at the last eight edges, bit 0 newest
  int           core_low_edges = 0;
  logic         res_valid_last = 1'b0;
  logic         res_ready_last = 1'b0;
  logic [63:0]  res_data_last = '0;

  // SOLVER CYCLES
  // With res_ready high the solver's record shows its first beat in the cycle after the write, and
  // a unit that was already waiting starts right after that write. A unit counts as waiting once a
  // word of a later column was accepted before the previous record's first beat, because the core
  // takes a column only after every unit of the columns before it is stored. Its interval between
  // first beats is then its solve time. Every other unit gets an upper bound, from the later of
  // the previous first beat and the acceptance of the source word with its last pixel.

  typedef struct {
    int     tag;
    longint rec_base;
    longint bnd_base;
    longint src_base;
  } take_watch_t;

  typedef struct {
    longint word;
    longint key;
  } unit_watch_t;

  take_watch_t take_watch[$];
  unit_watch_t unit_watch[$];
  longint      unit_ready[longint];     // edge at which a unit's last source word was accepted
  bit          unit_chroma[longint];
  longint      column_take[int];        // edge of a column's first accepted word
  longint      rec_transfers = 0;
  longint      bnd_transfers = 0;
  longint      src_transfers = 0;
  int          taken_tag = -1;          // latest column with a word accepted
  int          solver_budget = SOLVER_BUDGET;
  bit          solver_flush = 1'b0;
  bit          solver_open = 1'b0;      // first beat of the record under way seen
  longint      solver_first;
  int          solver_first_taken;
  int          solver_beats;
  int          solver_previous = 0;     // 0 none since reset, 1 sent back to back, 2 held by res_ready
  longint      solver_previous_first;
  int          solver_previous_taken;
  int          solver_units = 0;
  int          solver_exact = 0;
  int          solver_held = 0;
  int          solver_max_luma = 0;
  int          solver_max_chroma = 0;
  longint      solver_max_bound = 0;
  int          solver_exact_cycles[longint];
  longint      solver_first_beat[longint];
  bit          source_marked[longint];  // source words whose acceptance is noted
  longint      source_edge[longint];

  function automatic longint unit_key(int tag, int unit);
    return longint'(tag) * 1024 + unit;
  endfunction

  function automatic void solver_record(int tag, int unit);
    longint key;
    longint start;
    longint bound;
    int interval;
    bit chroma;
    string kind;
    key = unit_key(tag, unit);
    chroma = unit_chroma.exists(key) ? unit_chroma[key] : 1'b0;
    kind = plane_kind(chroma);
    solver_units++;
    solver_first_beat[key] = solver_first;
    if (solver_previous == 1 && tag < solver_previous_taken) begin
      interval = int'(solver_first - solver_previous_first);
      solver_exact++;
      solver_exact_cycles[key] = interval;
      if (chroma) solver_max_chroma = max2(solver_max_chroma, interval);
      else solver_max_luma = max2(solver_max_luma, interval);
      note($sformatf("solver: column %0d unit %0d %s, exact %0d cycles", tag, unit, kind, interval));
      if (interval > solver_budget)
        fail($sformatf("solver: column %0d unit %0d (%s) took %0d cycles, budget %0d", tag, unit, kind, interval,
                       solver_budget));
    end else if (solver_previous == 2) begin
      solver_held++;
      note($sformatf("solver: column %0d unit %0d %s, previous record held by res_ready", tag, unit, kind));
    end else begin
      start = unit_ready.exists(key) ? unit_ready[key] : 0;
      if (solver_previous != 0 && solver_previous_first > start) start = solver_previous_first;
      bound = solver_first - start;
      if (bound > solver_max_bound) solver_max_bound = bound;
      note($sformatf("solver: column %0d unit %0d %s, at most %0d cycles", tag, unit, kind, bound));
    end
  endfunction

  // Called once an edge from the result process, before its capture
  function automatic void solver_watch();
    bit rec_take;
    bit bnd_take;
    bit src_take;
    if (solver_flush) begin
      take_watch.delete();
      unit_watch.delete();
      solver_flush = 1'b0;
      solver_open = 1'b0;
      solver_previous = 0;
    end
    if (rst_n !== 1'b1 || !core_checks || !result_capture) begin
      solver_open = 1'b0;
      solver_previous = 0;
    end

    if (res_valid === 1'b1 && !solver_open && core_checks && result_capture && core_history == 8'hFF &&
        expected_tags.size() > 0) begin
      solver_open = 1'b1;
      solver_first = edges;
      solver_first_taken = taken_tag;
      solver_beats = 0;
      solver_record(expected_tags[0], expected_units[0]);
    end
    if (solver_open && res_valid === 1'b1 && res_ready === 1'b1) begin
      solver_beats++;
      if (solver_beats == 4) begin
        solver_previous = edges == solver_first + 3 ? 1 : 2;
        solver_previous_first = solver_first;
        solver_previous_taken = solver_first_taken;
        solver_open = 1'b0;
      end
    end

    // Stream words, counted as the sources count them
    rec_take = rec_valid === 1'b1 && rec_ready === 1'b1;
    bnd_take = bnd_valid === 1'b1 && bnd_ready === 1'b1;
    src_take = src_valid === 1'b1 && src_ready === 1'b1;
    while (take_watch.size() > 0 && ((rec_take && rec_transfers >= take_watch[0].rec_base) ||
                                     (bnd_take && bnd_transfers >= take_watch[0].bnd_base) ||
                                     (src_take && src_transfers >= take_watch[0].src_base))) begin
      taken_tag = take_watch[0].tag;
      column_take[taken_tag] = edges;
      void'(take_watch.pop_front());
    end
    while (src_take && unit_watch.size() > 0 && unit_watch[0].word <= src_transfers) begin
      unit_ready[unit_watch[0].key] = edges;
      void'(unit_watch.pop_front());
    end
    if (src_take && source_marked.exists(src_transfers)) source_edge[src_transfers] = edges;
    if (rec_take) rec_transfers++;
    if (bnd_take) bnd_transfers++;
    if (src_take) src_transfers++;
  endfunction

  function automatic void solver_summary();
    $display("solver: units %0d, exact %0d, max exact %0d/%0d cycles (luma/chroma), max bound %0d", solver_units,
             solver_exact, solver_max_luma, solver_max_chroma, solver_max_bound);
  endfunction

  // Range-end cases by column, reported once their last record has been compared
  string        case_names[int];
  int           case_misses[int];

  function automatic void check_record(logic [255:0] got);
    logic [255:0] want;
    logic [255:0] other;
    bit alternate;
    int tag;
    int unit;
    records_since_reset++;
    if (expected_records.size() == 0) begin
      fail($sformatf("record not expected: UCOL %0d UROW %0d", got[7:0], got[15:8]));
      return;
    end
    want = expected_records.pop_front();
    other = alternate_records.pop_front();
    alternate = has_alternate.pop_front();
    tag = expected_tags.pop_front();
    unit = expected_units.pop_front();
    if (alternate && !column_choice.exists(tag)) column_choice[tag] = (got === other && got !== want) ? 2 : 1;
    if (alternate && column_choice[tag] == 2) want = other;
    if (got !== want) begin
      fail($sformatf("column %0d record %0d (UCOL %0d UROW %0d) differs:%s", tag, unit, want[7:0], want[15:8],
                     record_diff(got, want)));
      if (case_names.exists(tag)) case_misses[tag]++;
    end else records_checked++;
    if (case_names.exists(tag) && (expected_tags.size() == 0 || expected_tags[0] != tag))
      note($sformatf("CASE %s: column %0d, %0d records, %0d differ", case_names[tag], tag, unit + 1,
                     case_misses[tag]));
  endfunction

  always @(posedge clk) begin
    core_history = {core_history[6:0], rst_n === 1'b1};
    core_low_edges = rst_n === 1'b1 ? 0 : core_low_edges + 1;
    if (core_low_edges >= CORE_QUIET_EDGES) records_since_reset = 0;

    if (result_flush) begin
      expected_records.delete();
      alternate_records.delete();
      has_alternate.delete();
      expected_tags.delete();
      expected_units.delete();
      beat = 0;
      result_flush = 1'b0;
    end

    if (core_checks && !finished) begin
      if (core_low_edges >= CORE_QUIET_EDGES && {rec_ready, bnd_ready, src_ready, res_valid} !== 4'b0000)
        fail($sformatf("core reset: ready %b%b%b, res_valid %b at edge %0d of the reset",
                       rec_ready, bnd_ready, src_ready, res_valid, core_low_edges));
      if (core_history == 8'hFF) begin
        if ($isunknown({rec_ready, bnd_ready, src_ready, res_valid}))
          fail("unknown value on a stream handshake output");
        else if (res_valid && $isunknown(res_data))
          fail("unknown value on res_data while res_valid");
        if (res_valid_last && !res_ready_last && (res_valid !== 1'b1 || res_data !== res_data_last))
          fail("res_valid withdrawn or res_data changed before the transfer");
      end
    end

    solver_watch();

    if (result_capture && core_checks && res_valid === 1'b1 && res_ready === 1'b1) begin
      beats_seen++;
      record_beats[beat * 64 +: 64] = res_data;
      if (res_budget > 0) res_budget--;
      beat++;
      if (beat == 4) begin
        beat = 0;
        check_record(record_beats);
      end
    end

    res_valid_last = res_valid === 1'b1;
    res_ready_last = res_ready === 1'b1;
    res_data_last = res_data;
    res_ready <= !res_hold && res_budget != 0 &&
                 (res_ready_percent >= 100 || edge_chance(RANDOM_RESULT, res_ready_percent));
  end

  // RECONSTRUCTION INTAKE IN A STALL
  // With rec_valid held high, rec_ready is high exactly in the cycle after the upscaler takes a
  // word, and the buffer holds two words while it is high and three while it is low. The source
  // words fix the window's column, and the upscaler runs five columns ahead of it. The stall cycles
  // between two source words lie before the column that waited: a unit's first column, else the
  // one that takes the second word. Only columns without a stripe edge are followed, because the
  // boundary lanes could also hold the pipeline unseen.

  bit          intake_on = 1'b0;
  bit          intake_paced;         // source words one at a time, else source always valid
  column_cfg_t intake_cfg;
  longint      intake_rec_skip;      // words of earlier columns still to pass
  longint      intake_src_skip;
  longint      intake_cycle;
  longint      intake_rec_seen;
  longint      intake_src_seen;
  bit          intake_ready[$];      // rec_ready in each cycle
  longint      intake_accepted[$];   // words of the column accepted before each cycle
  longint      intake_src_edge[$];   // cycle in which each source word was accepted
  int          intake_next;          // next source word whose stall is checked
  bit          intake_done;
  int          intake_n;             // N
  int          intake_row_words;
  int          intake_src_row_words;
  int          intake_preload;       // words of a row that its first column needs
  longint      intake_total;
  int          intake_stalls = 0;
  int          intake_stall_cycles = 0;
  int          intake_unit_stalls = 0;
  int          intake_row_start_stalls = 0;
  int          intake_lack_cycles = 0;

  function automatic int floor_div3(int value);
    return value >= 0 ? value / 3 : -((2 - value) / 3);
  endfunction

  // Word at which the upscaler's window starts each row
  function automatic int first_window_word(column_cfg_t cfg);
    return max2(-4, floor_div3((cfg.position >>> 14) - 6));
  endfunction

  // Whether the upscaler moves its window on before column 1, which comes right after a row start
  function automatic bit shifts_at_column_one(column_cfg_t cfg);
    int p0;
    int p1;
    p0 = cfg.position >>> 14;
    p1 = (cfg.position + cfg.step) >>> 14;
    return p0 - 3 - 3 * first_window_word(cfg) + (p1 - p0) >= 6;
  endfunction

  function automatic void intake_start(column_cfg_t cfg, bit paced, longint rec_skip, longint src_skip);
    intake_cfg = cfg;
    intake_paced = paced;
    intake_rec_skip = rec_skip;
    intake_src_skip = src_skip;
    intake_cycle = 0;
    intake_rec_seen = 0;
    intake_src_seen = 0;
    intake_ready.delete();
    intake_accepted.delete();
    intake_src_edge.delete();
    intake_next = 1;
    intake_done = 1'b0;
    intake_n = row_columns(cfg);
    intake_row_words = words_for(cfg.in_cols);
    intake_src_row_words = words_for(cfg.strip_cols);
    intake_preload = min2(first_window_word(cfg) + 6, intake_row_words);
    intake_total = rec_words(cfg);
    if (edge_count(cfg) != 0) fail("intake check: the column has a stripe edge");
    intake_on = 1'b1;
  endfunction

  // Window column, counted from the column's first row, that takes source word k
  function automatic longint source_column(int k);
    return longint'(k / intake_src_row_words + 3) * intake_n + apron_left(intake_cfg) +
           3 * (k % intake_src_row_words);
  endfunction

  function automatic bit unit_start_column(longint column);
    int c;
    int x;
    c = int'(column / intake_n) - 3;
    x = int'(column % intake_n) - apron_left(intake_cfg);
    if (c < 0 || x < 0 || x >= intake_cfg.strip_cols || x % 64 != 0 || x / 64 > unit_cols(intake_cfg) - 1)
      return 1'b0;
    return c == 0 || ((c + intake_cfg.stripe_offset) % 64 == 0 &&
                      (c + intake_cfg.stripe_offset) / 64 <= unit_rows(intake_cfg) - 1);
  endfunction

  function automatic bit intake_known(longint t);
    return t >= 0 && t + 1 < intake_cycle && intake_accepted[t] >= 3 && intake_accepted[t + 1] < intake_total;
  endfunction

  function automatic longint intake_taken(longint t);
    return intake_accepted[t] - (intake_ready[t] ? 2 : 3);
  endfunction

  // The upscaled column due next lacks a word: a row start whose words are not all taken
  function automatic bit intake_lacks(longint held, longint t);
    int row;
    if (held % intake_n != 0) return 1'b0;
    row = int'(held / intake_n);
    if (row >= 1 && row < intake_cfg.rows)
      return intake_taken(t) < longint'(row) * intake_row_words + intake_preload;
    if (row == intake_cfg.rows) return intake_taken(t) < intake_total;
    return 1'b0;
  endfunction

  function automatic string intake_state(longint held, longint t);
    return $sformatf("upscaled row %0d column %0d next, %0d words taken, %0d accepted", held / intake_n,
                     held % intake_n, intake_taken(t), intake_accepted[t]);
  endfunction

  function automatic longint source_used(int k);
    return intake_paced ? intake_src_edge[k] + 2 : intake_src_edge[k + 3] - 1;
  endfunction

  // Checks the stall cycles between the use of source words k-1 and k
  function automatic void intake_between(int k);
    longint first;
    longint last;
    longint wait_column;
    longint now;
    longint spare;
    longint held;
    int stall;
    bit pop;
    bit lack;

    first = source_column(k - 1);
    last = source_column(k);
    now = source_used(k - 1);
    spare = source_used(k) - now - (last - first);
    wait_column = last;
    for (longint column = first + 1; column < last; column++)
      if (unit_start_column(column)) wait_column = column;

    // With source words one at a time, a unit's first column between two of them leaves it open
    // where the pipeline waited
    if (intake_paced && wait_column != last) return;
    if (spare < 0) begin
      fail($sformatf("intake check: source word %0d taken %0d cycles after word %0d, %0d columns on", k,
                     source_used(k) - now, k - 1, last - first));
      intake_done = 1'b1;
      return;
    end

    for (longint column = first + 1; column <= last; column++) begin
      held = column + 5;
      stall = 0;
      if (column == wait_column) begin
        stall = int'(spare);
        if (stall > 0) begin
          intake_stalls++;
          if (unit_start_column(column)) intake_unit_stalls++;
          if (held % intake_n == 1) intake_row_start_stalls++;
        end
      end else begin
        while (intake_known(now + stall + 1) && intake_lacks(held, now + stall + 1)) stall++;
        spare -= stall;
        if (spare < 0) begin
          fail($sformatf("intake check: row start before source word %0d waited beyond the cycles seen", k));
          intake_done = 1'b1;
          return;
        end
      end
      for (longint t = now + 1; t <= now + stall; t++) begin
        if (!intake_known(t)) begin
          intake_done = 1'b1;
          return;
        end
        pop = intake_ready[t + 1];
        lack = intake_lacks(held, t);
        intake_stall_cycles++;
        if (lack) intake_lack_cycles++;
        if (pop && !lack)
          fail($sformatf("intake check: word taken in stalled cycle %0d before source word %0d, %s", t, k,
                         intake_state(held, t)));
        if (lack && !pop)
          fail($sformatf("intake check: lacking word not taken in stalled cycle %0d before source word %0d, %s",
                         t, k, intake_state(held, t)));
      end
      now += stall + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (intake_on && !finished) begin
      intake_ready.push_back(rec_ready === 1'b1);
      intake_accepted.push_back(max2(0, int'(intake_rec_seen - intake_rec_skip)));
      if (rec_valid === 1'b1 && rec_ready === 1'b1) intake_rec_seen++;
      if (src_valid === 1'b1 && src_ready === 1'b1) begin
        if (intake_src_seen >= intake_src_skip) intake_src_edge.push_back(intake_cycle);
        intake_src_seen++;
      end
      intake_cycle++;
      while (!intake_done && intake_next + (intake_paced ? 0 : 3) < intake_src_edge.size() &&
             source_used(intake_next) < intake_cycle - 1) begin
        intake_between(intake_next);
        intake_next++;
      end
    end
  end

  // AXI MASTER AND REGISTER MODEL

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          delay;        // axi_clk cycles before valid rises
    longint      not_before;   // clk edge before which valid stays low
  } axi_item_t;

  axi_item_t   aw_queue[$];
  axi_item_t   w_queue[$];
  axi_item_t   ar_queue[$];
  bit          aw_started = 1'b0;
  bit          w_started = 1'b0;
  bit          ar_started = 1'b0;
  int          aw_wait = 0;
  int          w_wait = 0;
  int          ar_wait = 0;
  int          b_ready_percent = 100;
  int          r_ready_percent = 100;
  bit          b_hold = 1'b0;
  bit          r_hold = 1'b0;
  longint      writes_issued = 0;
  longint      writes_answered = 0;
  longint      reads_issued = 0;
  longint      reads_answered = 0;
  logic [31:0] read_results[longint];
  int          axi_epoch = 0;
  bit          axi_checks = 1'b0;

  logic [31:0] shadow[REGISTERS];
  logic [11:0] aw_arrived[$];
  logic [31:0] w_arrived_data[$];
  logic [3:0]  w_arrived_strb[$];
  logic [11:0] pending_addr[$];
  logic [31:0] pending_data[$];
  logic [3:0]  pending_strb[$];
  int          responses_owed = 0;
  logic [11:0] read_addresses[$];
  logic [31:0] read_values[$];
  longint      last_write_edge = 0;
  longint      last_read_edge = 0;
  longint      last_start_edge = 0;
  longint      starts_written = 0;
  int          axi_low_edges = 0;
  logic        bvalid_last = 1'b0;
  logic        bready_last = 1'b0;
  logic [1:0]  bresp_last = '0;
  logic        rvalid_last = 1'b0;
  logic        rready_last = 1'b0;
  logic [31:0] rdata_last = '0;
  logic [1:0]  rresp_last = '0;

  function automatic void shadow_reset();
    for (int index = 0; index < REGISTERS; index++) shadow[index] = '0;
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr[1:0] == 2'b00 && addr <= ADDR_SPAN && reg_is_config(int'(addr >> 2))) return shadow[addr >> 2];
    return '0;
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int index;
    logic [31:0] bytes;
    if (addr[1:0] != 2'b00 || addr > ADDR_SPAN) return;
    index = int'(addr >> 2);
    if (addr == ADDR_CTRL && strb[0] && data[0]) begin
      starts_written++;
      last_start_edge = edges + 1;
    end
    if (!reg_is_config(index)) return;
    for (int b = 0; b < 4; b++) bytes[b * 8 +: 8] = {8{strb[b]}};
    shadow[index] = ((shadow[index] & ~bytes) | (data & bytes)) & reg_mask(index);
  endfunction

  always @(posedge axi_clk) begin
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    logic [11:0] addr;
    logic [31:0] value;
    aw_done = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_done = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_done = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_done = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_done = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (axi_rst_n !== 1'b1 || !axi_checks) begin
      // Everything outstanding is lost; the register model returns to the reset values
      if (axi_rst_n !== 1'b1) begin
        axi_low_edges++;
        if (axi_low_edges == 1) axi_epoch++;
        if (axi_checks && axi_low_edges >= AXI_QUIET_EDGES &&
            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000)
          fail($sformatf("AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b", s_axi_awready,
                         s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        shadow_reset();
      end
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      aw_started = 1'b0;
      w_started = 1'b0;
      ar_started = 1'b0;
      writes_answered = writes_issued;
      reads_answered = reads_issued;
      aw_arrived.delete();
      w_arrived_data.delete();
      w_arrived_strb.delete();
      pending_addr.delete();
      pending_data.delete();
      pending_strb.delete();
      read_addresses.delete();
      read_values.delete();
      responses_owed = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      bvalid_last = 1'b0;
      rvalid_last = 1'b0;
    end else begin
      axi_low_edges = 0;

      // Protocol
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown value on an AXI handshake output");
      if ({s_axi_bresp, s_axi_rresp} !== 4'b0000)
        fail($sformatf("response codes %b and %b, always OKAY", s_axi_bresp, s_axi_rresp));
      if (bvalid_last && !bready_last && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_last))
        fail("bvalid withdrawn or bresp changed before bready");
      if (rvalid_last && !rready_last && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== rdata_last ||
                                          s_axi_rresp !== rresp_last))
        fail("rvalid withdrawn or read data changed before rready");
      if (s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1 && (aw_done || w_done))
        fail("write address or data accepted while a write response waits on bready");
      if (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1 && ar_done)
        fail("read address accepted while read data waits on rready");

      // A read sees the registers before any write of the same edge
      if (ar_done) begin
        read_addresses.push_back(s_axi_araddr);
        read_values.push_back(shadow_read(s_axi_araddr));
        last_read_edge = edges + 1;
      end
      if (aw_done) aw_arrived.push_back(s_axi_awaddr);
      if (w_done) begin
        w_arrived_data.push_back(s_axi_wdata);
        w_arrived_strb.push_back(s_axi_wstrb);
      end
      // A write takes effect on the edge after both halves have arrived, so the reads of that
      // edge still see the old value
      while (pending_addr.size() > 0) begin
        shadow_write(pending_addr.pop_front(), pending_data.pop_front(), pending_strb.pop_front());
        last_write_edge = edges + 1;
      end
      while (aw_arrived.size() > 0 && w_arrived_data.size() > 0) begin
        pending_addr.push_back(aw_arrived.pop_front());
        pending_data.push_back(w_arrived_data.pop_front());
        pending_strb.push_back(w_arrived_strb.pop_front());
        responses_owed++;
      end

      if (b_done) begin
        if (responses_owed == 0) fail("write response without a complete write");
        else responses_owed--;
        if (s_axi_bresp !== 2'b00) fail($sformatf("write response %b, not OKAY", s_axi_bresp));
        writes_answered++;
      end
      if (r_done) begin
        if (read_addresses.size() == 0) begin
          fail("read data without a read address");
        end else begin
          addr = read_addresses.pop_front();
          value = read_values.pop_front();
          if (s_axi_rresp !== 2'b00) fail($sformatf("read response %b, not OKAY", s_axi_rresp));
          if (reg_is_predictable(addr) && s_axi_rdata !== value)
            fail($sformatf("read of %s gave 0x%08h, expected 0x%08h", reg_name(addr), s_axi_rdata, value));
          if (addr == ADDR_STATUS && s_axi_rdata[31:5] !== '0)
            fail($sformatf("STATUS unused bits set: 0x%08h", s_axi_rdata));
          if (addr == ADDR_RECORDS && s_axi_rdata[31:16] !== '0)
            fail($sformatf("RECORDS unused bits set: 0x%08h", s_axi_rdata));
        end
        reads_answered++;
        read_results[reads_answered] = s_axi_rdata;
      end

      // Write address channel
      if (aw_done) begin
        void'(aw_queue.pop_front());
        aw_started = 1'b0;
      end
      if (!(s_axi_awvalid === 1'b1 && !aw_done)) begin
        if (aw_queue.size() > 0 && !aw_started && edges + 1 >= aw_queue[0].not_before) begin
          aw_started = 1'b1;
          aw_wait = aw_queue[0].delay;
        end
        if (aw_started && aw_wait == 0) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= aw_queue[0].addr;
        end else begin
          if (aw_started) aw_wait--;
          s_axi_awvalid <= 1'b0;
          s_axi_awaddr <= 12'(edge_draw(RANDOM_AXI));
        end
      end

      // Write data channel
      if (w_done) begin
        void'(w_queue.pop_front());
        w_started = 1'b0;
      end
      if (!(s_axi_wvalid === 1'b1 && !w_done)) begin
        if (w_queue.size() > 0 && !w_started && edges + 1 >= w_queue[0].not_before) begin
          w_started = 1'b1;
          w_wait = w_queue[0].delay;
        end
        if (w_started && w_wait == 0) begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= w_queue[0].data;
          s_axi_wstrb <= w_queue[0].strb;
        end else begin
          if (w_started) w_wait--;
          s_axi_wvalid <= 1'b0;
          s_axi_wdata <= edge_draw(RANDOM_AXI);
          s_axi_wstrb <= 4'(edge_draw(RANDOM_AXI));
        end
      end

      // Read address channel
      if (ar_done) begin
        void'(ar_queue.pop_front());
        ar_started = 1'b0;
      end
      if (!(s_axi_arvalid === 1'b1 && !ar_done)) begin
        if (ar_queue.size() > 0 && !ar_started && edges + 1 >= ar_queue[0].not_before) begin
          ar_started = 1'b1;
          ar_wait = ar_queue[0].delay;
        end
        if (ar_started && ar_wait == 0) begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= ar_queue[0].addr;
        end else begin
          if (ar_started) ar_wait--;
          s_axi_arvalid <= 1'b0;
          s_axi_araddr <= 12'(edge_draw(RANDOM_AXI));
        end
      end

      bvalid_last = s_axi_bvalid === 1'b1;
      bready_last = s_axi_bready === 1'b1;
      bresp_last = s_axi_bresp;
      rvalid_last = s_axi_rvalid === 1'b1;
      rready_last = s_axi_rready === 1'b1;
      rdata_last = s_axi_rdata;
      rresp_last = s_axi_rresp;
      s_axi_bready <= !b_hold && (b_ready_percent >= 100 || edge_chance(RANDOM_AXI, b_ready_percent));
      s_axi_rready <= !r_hold && (r_ready_percent >= 100 || edge_chance(RANDOM_AXI, r_ready_percent));
    end
  end

  // REGISTER ACCESS

  task automatic issue_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                             input int aw_delay = 0, input int w_delay = 0, input longint not_before = 0);
    aw_queue.push_back('{addr: addr, data: '0, strb: '0, delay: aw_delay, not_before: not_before});
    w_queue.push_back('{addr: '0, data: data, strb: strb, delay: w_delay, not_before: not_before});
    writes_issued++;
  endtask

  task automatic issue_read(input logic [11:0] addr, input int delay, output longint index);
    ar_queue.push_back('{addr: addr, data: '0, strb: '0, delay: delay, not_before: 0});
    reads_issued++;
    index = reads_issued;
  endtask

  task automatic wait_writes();
    longint start;
    start = edges;
    while (writes_answered < writes_issued) begin
      tick();
      if (edges - start > 4000) begin
        fail($sformatf("no write response after %0d cycles", edges - start));
        finish_run();
      end
    end
  endtask

  task automatic wait_read(input longint index, output logic [31:0] data);
    longint start;
    start = edges;
    while (reads_answered < index) begin
      tick();
      if (edges - start > 4000) begin
        fail($sformatf("no read data after %0d cycles", edges - start));
        finish_run();
      end
    end
    data = read_results.exists(index) ? read_results[index] : 'x;
    if (read_results.exists(index)) read_results.delete(index);
  endtask

  // COLUMNS

  typedef struct {
    column_cfg_t cfg;
    int          rec_words;
    int          bnd_words;
    int          src_words;
    int          records;
    string       what;
  } column_t;

  column_t columns[$];
  string   next_case = "";            // range-end case of the next column prepared
  int      unsolved_wiener = 0;       // expected records with a Wiener direction not solved
  int      unusable_candidates = 0;   // expected records whose candidate is unusable

  function automatic void allow_words(int tag);
    longint key;
    take_watch.push_back('{tag: tag, rec_base: u_rec.allowed, bnd_base: u_bnd.allowed, src_base: u_src.allowed});
    for (int unit = 0; unit < columns[tag].records; unit++) begin
      key = unit_key(tag, unit);
      unit_watch.push_back('{word: u_src.allowed + unit_last_source_word(columns[tag].cfg, unit), key: key});
      unit_chroma[key] = columns[tag].cfg.chroma != 0;
    end
    u_rec.allowed += columns[tag].rec_words;
    u_bnd.allowed += columns[tag].bnd_words;
    u_src.allowed += columns[tag].src_words;
  endfunction

  task automatic flush_streams();
    u_rec.flush = 1'b1;
    u_bnd.flush = 1'b1;
    u_src.flush = 1'b1;
    result_flush = 1'b1;
    solver_flush = 1'b1;
    tick();
  endtask

  task automatic set_gaps(input int percent, input int longest);
    u_rec.gap_percent = percent;
    u_bnd.gap_percent = percent;
    u_src.gap_percent = percent;
    u_rec.gap_longest = longest;
    u_bnd.gap_longest = longest;
    u_src.gap_longest = longest;
  endtask

  function automatic longint progress();
    return u_rec.accepted + u_bnd.accepted + u_src.accepted + beats_seen;
  endfunction

  // OPERATIONS

  // Every longer operation runs in this one process and the runs only hand it their arguments, so
  // that the simulator builds the code of each operation once
  typedef enum int {
    OP_PREPARE,
    OP_START,
    OP_WRITE,
    OP_READ,
    OP_WAIT_STATUS,
    OP_EXPECT_STATUS,
    OP_WAIT_IDLE,
    OP_READ_ALL,
    OP_CHECK_RECORDS,
    OP_WRITE_CONFIG,
    OP_READ_SPAN,
    OP_WATCH_TAKE,
    OP_DROP,
    OP_FIGURES
  } operation_t;

  operation_t  op_kind;
  column_cfg_t op_cfg;
  column_cfg_t op_other;
  content_t    op_content;
  bit          op_flag;
  string       op_text;
  int          op_tag;
  logic [11:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [3:0]  op_strb;
  int          op_first_delay;
  int          op_second_delay;
  event        op_request;
  event        op_done;

  task automatic call(input operation_t kind);
    op_kind = kind;
    ->op_request;
    @(op_done);
  endtask

  task automatic do_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int aw_delay, input int w_delay);
    issue_write(addr, data, strb, aw_delay, w_delay);
    wait_writes();
  endtask

  task automatic do_read(input logic [11:0] addr, output logic [31:0] data);
    longint index;
    issue_read(addr, 0, index);
    wait_read(index, data);
  endtask

  task automatic do_wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    longint start;
    start = edges;
    forever begin
      do_read(ADDR_STATUS, status);
      if ((status & mask) === value) return;
      if (edges - start > 200000) begin
        fail($sformatf("%s: STATUS 0x%08h after %0d cycles", what, status, edges - start));
        finish_run();
      end
      tick(4);
    end
  endtask

  task automatic do_check_records();
    logic [31:0] value;
    do_read(ADDR_RECORDS, value);
    if (value !== 32'(records_since_reset[15:0]))
      fail($sformatf("RECORDS reads %0d, %0d records arrived since the core reset", value, records_since_reset));
  endtask

  task automatic do_write_config(input column_cfg_t cfg);
    for (int index = 4; index <= 11; index++) do_write(12'(index * 4), cfg_register(cfg, index), 4'hF, 0, 0);
  endtask

  task automatic do_prepare(input column_cfg_t cfg, input content_t content, input string what,
                            input bit alternate, input column_cfg_t other, output int tag);
    column_t column;
    string why;

    if (!cfg_in_range(cfg, why)) fail($sformatf("%s: %s out of range in %s", what, why, cfg_text(cfg)));
    build_column(cfg, content, alternate, other);
    if (model_records.size() != unit_rows(cfg) * unit_cols(cfg))
      fail($sformatf("%s: model gave %0d records for %0d units", what, model_records.size(),
                     unit_rows(cfg) * unit_cols(cfg)));
    if (sru_model::num_edges(cfg) != edge_count(cfg))
      fail($sformatf("%s: model counts %0d stripe edges, the bench %0d", what, sru_model::num_edges(cfg),
                     edge_count(cfg)));

    tag = columns.size();
    foreach (model_records[i]) begin
      if (model_records[i][17] == 1'b0 || model_records[i][18] == 1'b0) unsolved_wiener++;
      if (model_records[i][19] == 1'b0) unusable_candidates++;
      expected_records.push_back(model_records[i]);
      alternate_records.push_back(model_alternates[i]);
      has_alternate.push_back(alternate);
      expected_tags.push_back(tag);
      expected_units.push_back(i);
    end
    foreach (rec_stream[i]) u_rec.words.push_back(rec_stream[i]);
    foreach (bnd_stream[i]) u_bnd.words.push_back(bnd_stream[i]);
    foreach (src_stream[i]) u_src.words.push_back(src_stream[i]);

    column.cfg = cfg;
    column.records = model_records.size();
    column.what = what;
    column.rec_words = rec_stream.size();
    column.bnd_words = bnd_stream.size();
    column.src_words = src_stream.size();
    columns.push_back(column);
    note($sformatf("column %0d %s (%s): %s, %0d records", tag, what, content_name(content), cfg_text(cfg),
                   model_records.size()));
    if (next_case != "") begin
      case_names[tag] = next_case;
      case_misses[tag] = 0;
      next_case = "";
    end
  endtask

  task automatic do_start(input int tag, input bit configure);
    do_wait_status(1 << STATUS_PENDING, 0, "waiting for the core to take the previous START");
    if (configure) do_write_config(columns[tag].cfg);
    allow_words(tag);
    do_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0);
  endtask

  task automatic do_wait_idle(input string what);
    longint last_progress;
    longint last_edge;
    last_progress = -1;
    last_edge = edges;
    while (expected_records.size() > 0 || u_rec.words.size() > 0 || u_bnd.words.size() > 0 ||
           u_src.words.size() > 0) begin
      tick();
      if (progress() != last_progress) begin
        last_progress = progress();
        last_edge = edges;
      end else if (edges - last_edge > 40000) begin
        fail($sformatf("%s: no transfer for 40000 cycles, %0d records and %0d/%0d/%0d rec/bnd/src words left",
                       what, expected_records.size(), u_rec.words.size(), u_bnd.words.size(), u_src.words.size()));
        finish_run();
      end
    end
    do_wait_status(32'h7, 0, what);
    do_check_records();
  endtask

  // Rate of a finished column from SPAN_CYCLES, which holds only the last column taken
  task automatic do_read_span(input int tag, output logic [31:0] rate);
    logic [31:0] span;
    longint samples;
    do_wait_status(32'h3, 0, "waiting for RUNNING to fall");
    do_read(ADDR_SPAN, span);
    samples = longint'(columns[tag].cfg.rows) * row_columns(columns[tag].cfg);
    rate = span == 0 ? 0 : 32'((1000 * samples) / longint'(span));
    note($sformatf("column %0d: SPAN_CYCLES %0d for %0d upscaled samples", tag, span, samples));
    if (span < samples) fail($sformatf("SPAN_CYCLES %0d is below H*N = %0d", span, samples));
  endtask

  // START with STATUS read back to back across the take. The first read that finds RUNNING set
  // comes within two AXI cycles of the take, too early for the new column to have held.
  task automatic do_watch_take(input int tag, input bit stalled_before);
    logic [31:0] status;
    longint first;
    longint index;
    bit taken;

    do_wait_status(32'h7, 0, "idle before a watched START");
    do_write_config(columns[tag].cfg);
    allow_words(tag);
    axi_align();
    issue_write(ADDR_CTRL, 32'h1);
    first = reads_issued + 1;
    repeat (6) issue_read(ADDR_STATUS, 0, index);
    wait_writes();

    taken = 1'b0;
    for (longint read = first; read <= index; read++) begin
      wait_read(read, status);
      if (taken) continue;
      taken = status[STATUS_RUNNING] === 1'b1;
      if (taken && status[STATUS_STALLED] !== 1'b0)
        fail($sformatf("STATUS 0x%08h just after the take of column %0d", status, tag));
      if (!taken && status[STATUS_STALLED] !== stalled_before)
        fail($sformatf("STATUS 0x%08h before the take of column %0d", status, tag));
    end
    if (!taken) fail($sformatf("column %0d not seen running in %0d STATUS reads", tag, index - first + 1));
  endtask

  // SPAN_CYCLES and STATUS of a column once RUNNING has fallen, before the next START
  logic [31:0] figure_span;
  bit          figure_stalled;

  task automatic do_figures(input int tag);
    logic [31:0] status;
    longint samples;
    do_wait_status(32'h3, 0, "waiting for the column to end");
    do_read(ADDR_SPAN, figure_span);
    do_read(ADDR_STATUS, status);
    figure_stalled = status[STATUS_STALLED] === 1'b1;
    samples = longint'(columns[tag].cfg.rows) * row_cycles(columns[tag].cfg);
    if (figure_stalled != (longint'(figure_span) > samples))
      fail($sformatf("column %0d: STALLED %0d with SPAN_CYCLES %0d and H*N %0d", tag, figure_stalled, figure_span,
                     samples));
    if (longint'(figure_span) < samples) fail($sformatf("SPAN_CYCLES %0d is below H*N = %0d", figure_span, samples));
  endtask

  // Takes a column that was never started out of the queues (its words are the last ones queued)
  task automatic do_drop(input int tag);
    repeat (columns[tag].rec_words) void'(u_rec.words.pop_back());
    repeat (columns[tag].bnd_words) void'(u_bnd.words.pop_back());
    repeat (columns[tag].src_words) void'(u_src.words.pop_back());
    while (expected_tags.size() > 0 && expected_tags[$] == tag) begin
      void'(expected_records.pop_back());
      void'(alternate_records.pop_back());
      void'(has_alternate.pop_back());
      void'(expected_tags.pop_back());
      void'(expected_units.pop_back());
    end
  endtask

  initial forever begin
    logic [31:0] value;
    @(op_request);
    case (op_kind)
      OP_PREPARE:       do_prepare(op_cfg, op_content, op_text, op_flag, op_other, op_tag);
      OP_START:         do_start(op_tag, op_flag);
      OP_WRITE:         do_write(op_addr, op_data, op_strb, op_first_delay, op_second_delay);
      OP_READ:          do_read(op_addr, op_data);
      OP_WAIT_STATUS:   do_wait_status(op_mask, op_data, op_text);
      OP_EXPECT_STATUS: begin
        do_read(ADDR_STATUS, value);
        if ((value & op_mask) !== op_data) fail($sformatf("%s: STATUS 0x%08h", op_text, value));
      end
      OP_WAIT_IDLE:     do_wait_idle(op_text);
      OP_READ_ALL:      for (int index = 0; index < REGISTERS; index++) do_read(12'(index * 4), value);
      OP_CHECK_RECORDS: do_check_records();
      OP_WRITE_CONFIG:  do_write_config(op_cfg);
      OP_READ_SPAN:     do_read_span(op_tag, op_data);
      OP_WATCH_TAKE:    do_watch_take(op_tag, op_flag);
      OP_FIGURES:       do_figures(op_tag);
      default:          do_drop(op_tag);
    endcase
    ->op_done;
  end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0);
    op_addr = addr;
    op_data = data;
    op_strb = strb;
    op_first_delay = aw_delay;
    op_second_delay = w_delay;
    call(OP_WRITE);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    op_addr = addr;
    call(OP_READ);
    data = op_data;
  endtask

  task automatic read_all_registers();
    call(OP_READ_ALL);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    op_mask = mask;
    op_data = value;
    op_text = what;
    call(OP_WAIT_STATUS);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    op_mask = mask;
    op_data = value;
    op_text = what;
    call(OP_EXPECT_STATUS);
  endtask

  task automatic check_records_register();
    call(OP_CHECK_RECORDS);
  endtask

  task automatic write_config(input column_cfg_t cfg);
    op_cfg = cfg;
    call(OP_WRITE_CONFIG);
  endtask

  // Queues the words of a column and its expected records. With alternate set, the records may
  // instead follow the other configuration, which must have the same stream lengths.
  task automatic prepare_either(input column_cfg_t cfg, input content_t content, input string what,
                                output int tag, input bit alternate, input column_cfg_t other);
    op_cfg = cfg;
    op_content = content;
    op_text = what;
    op_flag = alternate;
    op_other = other;
    call(OP_PREPARE);
    tag = op_tag;
  endtask

  task automatic prepare_column(input column_cfg_t cfg, input content_t content, input string what,
                                output int tag);
    prepare_either(cfg, content, what, tag, 1'b0, cfg);
  endtask

  task automatic start_column(input int tag, input bit configure = 1'b1);
    op_tag = tag;
    op_flag = configure;
    call(OP_START);
  endtask

  task automatic start_watched(input int tag, input bit stalled_before);
    op_tag = tag;
    op_flag = stalled_before;
    call(OP_WATCH_TAKE);
  endtask

  task automatic issue_column(input column_cfg_t cfg, input content_t content, input string what, output int tag);
    prepare_column(cfg, content, what, tag);
    start_column(tag);
  endtask

  task automatic wait_idle(input string what);
    op_text = what;
    call(OP_WAIT_IDLE);
  endtask

  task automatic read_span(input int tag, output int rate);
    op_tag = tag;
    call(OP_READ_SPAN);
    rate = int'(op_data);
  endtask

  task automatic drop_column(input int tag);
    op_tag = tag;
    call(OP_DROP);
  endtask

  task automatic column_figures(input int tag);
    op_tag = tag;
    call(OP_FIGURES);
  endtask

  task automatic issue_case(input column_cfg_t cfg, input content_t content, input string name, output int tag);
    next_case = name;
    issue_column(cfg, content, name, tag);
  endtask

  // RUNS

  task automatic test_workload();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int rate;
    int set0;
    int set1;

    // One stripe edge and two unit rows
    plane = make_plane(320, 100, 1'b0, 12);
    set0 = rng_range(0, 15);
    set1 = rng_range(0, 15);
    cfg = strip_units(plane, 1, 2, set0, set1);
    issue_column(cfg, CONTENT_NATURAL, "workload strip", tag);
    read_span(tag, rate);
    $display("FIGURE upscaled_per_kcycle %0d", rate);
    if (rate < 1000) fail($sformatf("rate %0d upscaled samples per 1000 cycles with no stream stalling", rate));
    if (rate > 1000) fail($sformatf("rate %0d is above one upscaled sample a cycle", rate));
    expect_status(1 << STATUS_STALLED, 0, "STALLED after a column with no stream stalling");
    wait_idle("workload strip");

    // Rows of an odd number of columns, with an apron of three on the left and none on the right
    plane = make_plane(420, 60, 1'b0, 10);
    set0 = rng_range(0, 15);
    set1 = rng_range(0, 15);
    cfg = strip_units(plane, 4, 3, set0, set1);
    issue_column(cfg, CONTENT_NATURAL, "odd row length", tag);
    read_span(tag, rate);
    if (rate != 1000) fail($sformatf("odd row length: rate %0d with no stream stalling", rate));
    wait_idle("odd row length");
  endtask

  task automatic test_gaps();
    plane_t plane;
    int tag;
    int rate;

    set_gaps(35, 6);
    res_ready_percent = 55;
    plane = make_plane(256, 72, 1'b0, 13, 0, 150, -2500);
    issue_column(strip_units(plane, 1, 2, 6, 1), CONTENT_NATURAL, "gaps, interior with restart", tag);
    plane = make_plane(128, 40, 1'b1, 9);
    issue_column(strip_units(plane, 0, 1, 13, 2), CONTENT_NOISE, "gaps, chroma left edge", tag);
    wait_idle("moderate gaps");
    read_span(tag, rate);
    if (rate >= 1000) fail("moderate gaps never held the chroma column");
    expect_status(1 << STATUS_STALLED, 1 << STATUS_STALLED, "STALLED after a column with gaps");

    set_gaps(70, 12);
    res_ready_percent = 30;
    b_ready_percent = 50;
    r_ready_percent = 50;
    plane = make_plane(90, 60, 1'b0, 15);
    issue_column(strip_units(plane, 0, 2, 0, 0), CONTENT_EXTREME, "heavy gaps, both edges", tag);
    plane = make_plane(228, 64, 1'b0, 11);
    issue_column(strip_units(plane, 2, 2, 9, 4), CONTENT_NATURAL, "heavy gaps, right edge", tag);
    wait_idle("heavy gaps");
  endtask

  task automatic test_edges();
    plane_t plane;
    column_cfg_t cfg;
    int tag;

    set_gaps(10, 3);
    res_ready_percent = 80;

    plane = make_plane(100, 60, 1'b0, 16);
    issue_column(strip_units(plane, 0, 2, 1, 0), CONTENT_NATURAL, "both plane edges", tag);
    plane = make_plane(300, 57, 1'b0, 9);
    issue_column(strip_units(plane, 0, 2, 7, 0), CONTENT_NATURAL, "left edge, last stripe one row", tag);
    plane = make_plane(300, 58, 1'b0, 9);
    issue_column(strip_units(plane, 2, 3, 3, 0), CONTENT_NOISE, "right edge, last stripe two rows", tag);
    plane = make_plane(256, 130, 1'b0, 11);
    issue_column(strip_units(plane, 1, 1, 12, 0), CONTENT_NATURAL, "two stripe edges", tag);

    // Rows of two words are shorter than the upscaler's preload, so the boundary lanes step past
    // the row's end when they load the rows of an edge
    plane = make_plane(8, 60, 1'b0, 16);
    issue_column(strip_units(plane, 0, 1, 6, 0), CONTENT_NOISE, "two-word rows across an edge", tag);
    wait_idle("edge strips");

    // Largest strip, 479 columns at step 1.0, with unused samples in front so that U is 493
    set_gaps(0, 1);
    res_ready_percent = 100;
    plane = make_plane(543, 60, 1'b0, 8);
    cfg = strip_units(plane, 1, 7, 4, 0);
    cfg = strip_units(plane, 1, 7, 4, 0, 493 - cfg.in_cols);
    if (cfg.strip_cols != 479 || cfg.in_cols != 493 || cfg.step != 16384)
      fail($sformatf("largest strip came out as %s", cfg_text(cfg)));
    issue_column(cfg, CONTENT_NATURAL, "largest strip", tag);
    wait_idle("largest strip");

    edge_ends();
  endtask

  task automatic test_columns();
    plane_t plane;
    int tag;
    int first;

    // One plane in two processing columns, the second tile column starting inside the second strip
    plane = make_plane(228, 70, 1'b0, 14, 0, 160, 3100);
    issue_column(strip_units(plane, 0, 2, 5, 0), CONTENT_NATURAL, "plane strip 0", tag);
    issue_column(strip_units(plane, 2, 2, 5, 0), CONTENT_NATURAL, "plane strip 1, restart", tag);
    wait_idle("two strips of one plane");

    // Wide, narrow, wide on 64 rows while records are held back, so the solver falls behind and
    // the second wide strip waits for its slots
    plane = make_plane(384, 64, 1'b0, 12);
    issue_column(strip_units(plane, 0, 5, 8, 0), CONTENT_NATURAL, "wide", first);
    while (u_rec.words.size() > 0) tick(16);
    res_hold = 1'b1;
    issue_column(strip_units(plane, 5, 1, 11, 0), CONTENT_NOISE, "narrow", tag);
    plane = make_plane(384, 64, 1'b0, 10);
    issue_column(strip_units(plane, 0, 5, 14, 0), CONTENT_NATURAL, "wide again", tag);
    tick(9000);
    note($sformatf("records released with %0d reconstruction words of the last strip waiting", u_rec.words.size()));
    if (u_rec.words.size() == 0) fail("the second wide strip never waited for its unit slots");
    res_hold = 1'b0;
    wait_idle("wide, narrow, wide");
    expect_status(1 << STATUS_STALLED, 1 << STATUS_STALLED, "STALLED after a column held by its unit slots");

    // STALLED cleared by the next take
    plane = make_plane(64, 16, 1'b0, 12);
    prepare_column(strip_units(plane, 0, 1, 3, 0), CONTENT_NATURAL, "taken after a held column", tag);
    start_watched(tag, 1'b1);
    wait_idle("taken after a held column");
  endtask

  // Columns that keep the left apron of the column before while the width and unit count change.
  // Flags derived from AL alone can go stale only where a START leaves AL as it was.
  task automatic test_widths();
    plane_t luma;
    plane_t luma_tall;
    plane_t luma_small;
    plane_t chroma;
    int tag;

    luma = make_plane(448, 24, 1'b0, 12);
    luma_tall = make_plane(448, 58, 1'b0, 10);
    luma_small = make_plane(40, 20, 1'b0, 14);
    chroma = make_plane(256, 30, 1'b1, 13);

    // Left edge
    issue_column(strip_units(luma, 0, 3, 3, 0), CONTENT_NATURAL, "AL 0, 3 units", tag);
    issue_column(strip_units(luma, 0, 1, 8, 0), CONTENT_NOISE, "AL 0, 1 unit", tag);
    issue_column(strip_units(luma_tall, 0, 2, 12, 0), CONTENT_NATURAL, "AL 0, 2 units", tag);
    issue_column(strip_units(luma_small, 0, 1, 5, 0), CONTENT_EXTREME, "AL 0, both edges, 40 columns", tag);
    wait_idle("luma, left edge");

    // Inside the plane, then at its right edge
    set_gaps(10, 3);
    issue_column(strip_units(luma, 1, 4, 6, 0), CONTENT_NATURAL, "AL 3, 4 units", tag);
    issue_column(strip_units(luma, 2, 1, 14, 0), CONTENT_NOISE, "AL 3, 1 unit", tag);
    issue_column(strip_units(luma_tall, 4, 3, 9, 0), CONTENT_NATURAL, "AL 3, right edge, 3 units", tag);
    issue_column(strip_units(luma, 6, 1, 2, 0), CONTENT_NATURAL, "AL 3, right edge, 1 unit", tag);
    wait_idle("luma, inside the plane");

    // Chroma, and luma after chroma with the same apron
    set_gaps(0, 1);
    issue_column(strip_units(chroma, 0, 1, 10, 0), CONTENT_NATURAL, "chroma, AL 0, 1 unit", tag);
    issue_column(strip_units(chroma, 0, 2, 4, 0), CONTENT_NOISE, "chroma, AL 0, 2 units", tag);
    issue_column(strip_units(chroma, 0, 1, 13, 0), CONTENT_NATURAL, "chroma, AL 0, 1 unit", tag);
    issue_column(strip_units(chroma, 1, 3, 7, 0), CONTENT_NATURAL, "chroma, AL 3, right edge, 3 units", tag);
    issue_column(strip_units(chroma, 2, 1, 0, 0), CONTENT_EXTREME, "chroma, AL 3, 1 unit", tag);
    issue_column(strip_units(chroma, 1, 2, 12, 0), CONTENT_NATURAL, "chroma, AL 3, 2 units", tag);
    issue_column(strip_units(luma, 2, 1, 11, 0), CONTENT_NATURAL, "luma after chroma, AL 3, 1 unit", tag);
    wait_idle("chroma and luma");

    // First column after a reset of the core, or of both domains. The reset sets AL and W to 0, so
    // a column at the left edge then keeps AL with a new width.
    for (int round = 0; round < 3; round++) begin
      case (round)
        0:       issue_column(strip_units(luma, 1, 3, 5, 0), CONTENT_NATURAL, "AL 3 before a core reset", tag);
        1:       issue_column(strip_units(chroma, 0, 2, 3, 0), CONTENT_NATURAL, "AL 0 before a core reset", tag);
        default: issue_column(strip_units(chroma, 2, 1, 9, 0), CONTENT_NOISE, "AL 3 before both resets", tag);
      endcase
      wait_idle("column before the reset");
      axi_align();
      rst_n = 1'b0;
      if (round == 2) axi_rst_n = 1'b0;
      tick(5);
      flush_streams();
      tick(2);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      tick(8);
      expect_status(32'h1F, 0, "after the reset");
      case (round)
        0:       issue_column(strip_units(luma, 0, 1, 12, 0), CONTENT_NATURAL, "AL 0 after a core reset", tag);
        1:       issue_column(strip_units(chroma, 0, 1, 6, 0), CONTENT_NATURAL, "AL 0 after a core reset", tag);
        default: issue_column(strip_units(luma, 0, 3, 15, 0), CONTENT_NATURAL, "AL 0 after both resets", tag);
      endcase
      wait_idle("column after the reset");
    end
  endtask

  task automatic test_chroma();
    plane_t plane;
    int tag;

    set_gaps(5, 2);
    plane = make_plane(160, 70, 1'b1, 12);
    issue_column(strip_units(plane, 1, 1, 3, 0), CONTENT_NATURAL, "chroma, two stripe edges", tag);
    plane = make_plane(90, 36, 1'b1, 10);
    issue_column(strip_units(plane, 0, 2, 10, 0), CONTENT_NOISE, "chroma, both edges", tag);
    wait_idle("chroma strips");

    // Luma followed at once by chroma with other sets
    plane = make_plane(256, 64, 1'b0, 9);
    issue_column(strip_units(plane, 1, 1, 2, 0), CONTENT_NATURAL, "luma before chroma", tag);
    plane = make_plane(128, 40, 1'b1, 13);
    issue_column(strip_units(plane, 0, 2, 14, 0), CONTENT_NATURAL, "chroma after luma", tag);
    plane = make_plane(100, 60, 1'b1, 8, 64);
    issue_column(strip_units(plane, 0, 2, 7, 0), CONTENT_EXTREME, "chroma 4:4:4 stripes", tag);
    wait_idle("luma then chroma");
  endtask

  task automatic test_sets();
    plane_t plane;
    content_t content;
    int tag;
    int width;
    int rows;
    int denominator;
    int set1;

    set_gaps(5, 2);
    for (int set = 0; set < 16; set++) begin
      case (set % 4)
        0:       content = CONTENT_FLAT;
        1:       content = CONTENT_NATURAL;
        2:       content = CONTENT_NOISE;
        default: content = CONTENT_NATURAL;
      endcase
      width = rng_range(36, 72);
      rows = rng_range(16, 60);
      denominator = rng_range(8, 16);
      plane = make_plane(width, rows, set % 3 == 1, denominator);
      set1 = rng_range(0, 15);
      issue_column(strip_units(plane, 0, 2, set, set1), content, $sformatf("set %0d", set), tag);
    end
    wait_idle("parameter sets");
    note($sformatf("%0d records with an unsolved Wiener direction, %0d with an unusable candidate",
                   unsolved_wiener, unusable_candidates));
    if (unsolved_wiener == 0 || unusable_candidates == 0) fail("no singular system among the parameter sets");

    set_ends();
  endtask

  // Offers each source word only once the pipeline waits for it, which shows as reconstruction
  // words no longer accepted
  task automatic pace_source(input int words);
    longint last;
    int quiet;
    for (int k = 0; k < words; k++) begin
      quiet = 0;
      last = u_rec.accepted;
      while (quiet < 16) begin
        tick();
        quiet = u_rec.accepted == last ? quiet + 1 : 0;
        last = u_rec.accepted;
      end
      u_src.budget = 1;
      while (u_src.budget != 0) tick();
    end
    u_src.budget = -1;
  endtask

  task automatic test_backpressure();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int row_words;
    longint rec_base;
    longint bnd_base;
    longint src_base;

    plane = make_plane(320, 130, 1'b0, 12);
    cfg = strip_units(plane, 1, 1, 6, 0);
    row_words = words_for(cfg.in_cols);

    // Boundary rows held back until long after the window reached the first edge
    u_bnd.hold = 1'b1;
    rec_base = u_rec.accepted;
    bnd_base = u_bnd.accepted;
    issue_column(cfg, CONTENT_NATURAL, "late boundary rows", tag);
    while (u_rec.accepted < rec_base + 50 * row_words) tick(8);
    tick(3000);
    expect_status(1 << STATUS_RUNNING, 1 << STATUS_RUNNING, "stalled on the boundary rows");
    u_bnd.hold = 1'b0;

    // Long hold of the boundary stream alone after its first words for the second edge, long
    // enough for the window to reach that edge
    while (u_bnd.accepted < bnd_base + columns[tag].bnd_words / 2 + 3) tick(4);
    u_bnd.hold = 1'b1;
    tick(5000);
    res_hold = 1'b1;
    u_bnd.hold = 1'b0;

    // Reconstruction and source held in mid-row while the last record is held back
    while (u_rec.accepted < rec_base + 124 * row_words + row_words / 2 && u_rec.words.size() > 0) tick(4);
    u_rec.hold = 1'b1;
    tick(900);
    u_rec.hold = 1'b0;
    u_src.hold = 1'b1;
    tick(700);
    u_src.hold = 1'b0;
    while (u_rec.words.size() > 0 || u_src.words.size() > 0) tick(16);
    tick(1500);
    wait_status(32'h6, 1 << STATUS_SOLVING, "records waiting on res_ready");
    res_hold = 1'b0;
    wait_idle("back-pressure");

    // Reconstruction intake in stalls that other streams cause. With the records of two strips
    // held back, the third waits for the slot of its second unit.
    plane = make_plane(320, 16, 1'b0, 12);
    res_hold = 1'b1;
    issue_column(strip_units(plane, 1, 2, 3, 0), CONTENT_NOISE, "records held back", tag);
    issue_column(strip_units(plane, 1, 2, 8, 0), CONTENT_NATURAL, "records held back", tag);
    plane = make_plane(320, 40, 1'b0, 12);
    cfg = strip_units(plane, 1, 2, 11, 0);
    prepare_column(cfg, CONTENT_NATURAL, "waiting for a unit slot", tag);
    src_base = u_src.accepted + u_src.words.size() - columns[tag].src_words;
    intake_start(cfg, 1'b0, u_rec.words.size() - columns[tag].rec_words,
                 u_src.words.size() - columns[tag].src_words);
    start_column(tag);
    while (u_src.accepted < src_base + 25) tick(8);
    tick(1500);
    res_hold = 1'b0;
    wait_idle("unit slot wait");

    // Source words one at a time. The window waits for the last word of each row while the
    // upscaler holds column 1 of a later row, whose window moves on right after the row start.
    plane = make_plane(320, 24, 1'b0, 12);
    cfg = strip_units(plane, 1, 1, 5, 0, 29);
    if (!shifts_at_column_one(cfg)) fail("paced strip: the window does not move at column 1");
    u_src.budget = 0;
    prepare_column(cfg, CONTENT_NATURAL, "source words one at a time", tag);
    intake_start(cfg, 1'b1, 0, 0);
    start_column(tag);
    pace_source(columns[tag].src_words);
    wait_idle("source words one at a time");
    intake_on = 1'b0;
    note({$sformatf("intake check: %0d stalls of %0d cycles, %0d cycles lacking a word, ", intake_stalls,
                    intake_stall_cycles, intake_lack_cycles),
          $sformatf("%0d at a unit slot, %0d after a row start", intake_unit_stalls, intake_row_start_stalls)});
    if (intake_unit_stalls == 0) fail("intake check: no stall at a unit slot");
    if (intake_row_start_stalls == 0) fail("intake check: no stall right after a row start");
    if (intake_lack_cycles == 0) fail("intake check: no row start lacked words in a stall");

    // Records taken in long bursts with long pauses. The pauses start once both columns are
    // queued, so that no process of the same edge decides when.
    plane = make_plane(228, 64, 1'b0, 12);
    issue_column(strip_units(plane, 0, 2, 13, 0), CONTENT_NOISE, "long result pauses", tag);
    issue_column(strip_units(plane, 2, 2, 1, 0), CONTENT_NATURAL, "long result pauses", tag);
    fork
      while (!finished && expected_records.size() > 0) begin
        res_hold = 1'b1;
        tick(rng_scale(edge_draw(RANDOM_PAUSE), 600, 1400));
        res_hold = 1'b0;
        tick(rng_scale(edge_draw(RANDOM_PAUSE), 3, 40));
      end
    join_none
    wait_idle("long result pauses");
  endtask

  task automatic test_core_reset();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int row_words;
    longint accepted;

    plane = make_plane(256, 72, 1'b0, 11);
    cfg = strip_units(plane, 1, 1, 5, 9);
    row_words = words_for(cfg.in_cols);

    // Minimum reset in mid-traffic. START (without new configuration) and stream words arrive in
    // the first cycle after it.
    issue_column(cfg, CONTENT_NATURAL, "cut by a core reset", tag);
    tick(2500);
    axi_align();
    rst_n = 1'b0;
    tick(5);
    flush_streams();
    prepare_column(cfg, CONTENT_NOISE, "right after a core reset", tag);
    tick(2);
    rst_n = 1'b1;
    allow_words(tag);
    issue_write(ADDR_CTRL, 32'h1);
    wait_writes();
    wait_idle("column after a core reset");
    read_all_registers();

    // Long reset, seen in STATUS
    axi_align();
    rst_n = 1'b0;
    tick(5);
    flush_streams();
    expect_status((1 << STATUS_CORE_RESET) | (1 << STATUS_STALLED), 1 << STATUS_CORE_RESET, "during a core reset");
    tick(30);
    rst_n = 1'b1;
    tick(12);
    expect_status(32'h1F, 0, "after a core reset");
    check_records_register();

    // Reset while the pipeline is stalled in mid-row and a record of the column before is half sent
    res_hold = 1'b1;
    issue_column(cfg, CONTENT_NATURAL, "records held back", tag);
    accepted = u_rec.accepted + columns[tag].rec_words;
    issue_column(cfg, CONTENT_NATURAL, "stalled when reset", tag);
    while (u_rec.accepted < accepted + 20 * row_words + row_words / 2) tick(4);
    u_rec.hold = 1'b1;
    tick(400);
    expect_status((1 << STATUS_RUNNING) | (1 << STATUS_STALLED), (1 << STATUS_RUNNING) | (1 << STATUS_STALLED),
                  "stalled before the reset");
    res_budget = 2;
    res_hold = 1'b0;
    tick(200);
    if (res_budget != 0) fail("no record was waiting when the core reset came");
    accepted = u_rec.accepted;
    rst_n = 1'b0;
    tick(5);
    flush_streams();
    tick(3);
    rst_n = 1'b1;
    u_rec.hold = 1'b0;
    res_budget = -1;
    tick(10);
    if (u_rec.accepted != accepted) fail("reconstruction words accepted through the core reset");
    expect_status(32'h1F, 0, "after the reset in a stall");
    issue_column(cfg, CONTENT_EXTREME, "after the reset in a stall", tag);
    wait_idle("after the reset in a stall");
  endtask

  task automatic sweep_start_resets();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int taken;
    longint accepted;

    plane = make_plane(24, 10, 1'b0, 12);
    cfg = strip_units(plane, 0, 1, 9, 0);
    taken = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        prepare_column(cfg, CONTENT_NOISE, $sformatf("reset %0d at START + %0d", kind, offset), tag);
        wait_status(32'h7, 0, "idle before the START");
        write_config(cfg);
        accepted = u_rec.accepted;
        axi_align();
        allow_words(tag);
        issue_write(ADDR_CTRL, 32'h1);
        tick(offset);
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) axi_rst_n = 1'b0;
        tick(5);
        if (kind != 1) flush_streams();
        tick(5);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        if (kind == 0) wait_writes();
        if (kind != 1) accepted = u_rec.accepted;
        tick(60);
        if (kind == 1 && u_rec.accepted != accepted) begin
          taken++;
          wait_idle("column taken before the AXI reset");
        end else begin
          expect_status(32'h7, 0, "START cut by a reset");
          if (u_rec.accepted != accepted) fail("words accepted after a START cut by a reset");
          flush_streams();
        end
      end
    end
    note($sformatf("%0d of 12 STARTs survived the AXI reset", taken));
  endtask

  task automatic test_axi_reset();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int dropped;
    logic [31:0] value;
    int gap_percent;
    int gap_longest;
    int width;
    int rows;
    int chroma;
    int denominator;
    int set0;

    // AXI reset alone. The running column finishes, and the pending START and a half write are lost.
    plane = make_plane(256, 72, 1'b0, 11);
    cfg = strip_units(plane, 1, 1, 4, 0);
    issue_column(cfg, CONTENT_NATURAL, "running through an AXI reset", tag);
    tick(1500);
    issue_column(strip_units(plane, 2, 1, 8, 0), CONTENT_NOISE, "pending at the AXI reset", dropped);
    expect_status(3, 3, "START while running");
    issue_write(ADDR_UNIT, 32'h55, 4'hF, 0, 60);
    tick(20);
    axi_align();
    axi_rst_n = 1'b0;
    tick(8);
    axi_rst_n = 1'b1;
    issue_write(ADDR_PLANE, 32'hA51);
    wait_writes();
    read_all_registers();
    while (expected_records.size() > 0 && expected_tags[$] == dropped) begin
      void'(expected_records.pop_back());
      void'(alternate_records.pop_back());
      void'(has_alternate.pop_back());
      void'(expected_tags.pop_back());
      void'(expected_units.pop_back());
    end
    u_rec.allowed -= columns[dropped].rec_words;
    u_bnd.allowed -= columns[dropped].bnd_words;
    u_src.allowed -= columns[dropped].src_words;
    while (expected_records.size() > 0) tick(16);
    wait_status(32'h7, 0, "running column after the AXI reset");
    tick(400);
    if (u_rec.words.size() != columns[dropped].rec_words)
      fail("words of the dropped START were accepted");
    flush_streams();

    // Both resets from random states, in several orders
    for (int round = 0; round < 3; round++) begin
      gap_percent = rng_range(0, 40);
      gap_longest = rng_range(1, 8);
      set_gaps(gap_percent, gap_longest);
      res_ready_percent = rng_range(20, 100);
      width = rng_range(64, 200);
      rows = rng_range(40, 90);
      chroma = rng_range(0, 1);
      denominator = rng_range(8, 16);
      plane = make_plane(width, rows, chroma[0], denominator);
      set0 = rng_range(0, 15);
      issue_column(strip_units(plane, 0, 1, set0, 0), CONTENT_NOISE, "cut by both resets", tag);
      issue_write(ADDR_PLANE, rng32());
      tick(rng_range(300, 2500));
      axi_align();
      case (round)
        0: begin
          rst_n = 1'b0;
          axi_rst_n = 1'b0;
          tick(5);
          flush_streams();
          tick(2);
          rst_n = 1'b1;
          axi_rst_n = 1'b1;
        end
        1: begin
          rst_n = 1'b0;
          tick(3);
          axi_rst_n = 1'b0;
          tick(2);
          flush_streams();
          tick(9);
          axi_rst_n = 1'b1;
          tick(3);
          rst_n = 1'b1;
        end
        default: begin
          axi_rst_n = 1'b0;
          tick(5);
          rst_n = 1'b0;
          tick(5);
          flush_streams();
          tick(2);
          rst_n = 1'b1;
          tick(4);
          axi_rst_n = 1'b1;
        end
      endcase
      set_gaps(0, 1);
      res_ready_percent = 100;
      tick(8);
      read_all_registers();
      expect_status(32'h1F, 0, "after both resets");
      check_records_register();
      read_reg(ADDR_SPAN, value);
      if (value !== 0) fail($sformatf("SPAN_CYCLES %0d after both resets", value));
      issue_column(cfg, CONTENT_NATURAL, "after both resets", tag);
      wait_idle("after both resets");
    end

    sweep_start_resets();
    issue_column(cfg, CONTENT_NATURAL, "after the sweep", tag);
    wait_idle("after the sweep");
  endtask

  task automatic test_scan();
    plane_t plane;
    column_cfg_t cfg;
    int tag;

    plane = make_plane(256, 60, 1'b0, 11);
    cfg = strip_units(plane, 1, 1, 2, 0);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        issue_column(cfg, CONTENT_NATURAL, "cut by scan shift", tag);
        tick(1500);
      end
      res_hold = 1'b1;
      flush_streams();
      tick(4);
      core_checks = 1'b0;
      axi_checks = 1'b0;
      result_capture = 1'b0;
      scan_en = 1'b1;
      repeat (round == 0 ? 400 : 150) begin
        scan_in = 8'(rng32());
        tick();
      end
      scan_en = 1'b0;
      scan_in = '0;
      axi_align();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      tick(5);
      flush_streams();
      tick(3 + 2 * round);
      if (round == 1) rst_n = 1'b1;
      tick(2);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      tick(8);
      core_checks = 1'b1;
      axi_checks = 1'b1;
      result_capture = 1'b1;
      res_hold = 1'b0;
      read_all_registers();
      expect_status(32'h1F, 0, "after scan shift and both resets");
      check_records_register();
      issue_column(cfg, CONTENT_NATURAL, "after scan shift", tag);
      wait_idle("after scan shift");
    end
  endtask

  // Register checks that need no column
  task automatic test_registers();
    logic [31:0] value;
    longint index;
    int address;
    logic [31:0] data;
    logic [3:0] strobes;
    int first_delay;
    int second_delay;
    logic [11:0] unmapped[$];

    // Reset values and access types
    read_all_registers();
    expect_status(32'hFFFF_FFFF, 0, "after reset");
    check_records_register();
    read_reg(ADDR_SPAN, value);
    if (value !== 0) fail($sformatf("SPAN_CYCLES %0d after reset", value));
    for (int reg_index = 0; reg_index < REGISTERS; reg_index++) begin
      if (reg_index == 1) continue;
      write_reg(12'(reg_index * 4), 32'hFFFF_FFFF);
      read_reg(12'(reg_index * 4), value);
      data = rng32();
      strobes = 4'(rng_range(1, 15));
      write_reg(12'(reg_index * 4), data, strobes);
      read_reg(12'(reg_index * 4), value);
      for (int b = 0; b < 4; b++) begin
        write_reg(12'(reg_index * 4), rng32(), 4'(1 << b));
        read_reg(12'(reg_index * 4), value);
      end
    end
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    write_reg(ADDR_CTRL, 32'h0000_0001, 4'b1110);
    read_reg(ADDR_CTRL, value);
    expect_status(32'hF, 0, "CTRL written without START");
    if (starts_written != 0) fail("bench miscounted STARTs");
    check_records_register();

    // Unmapped addresses, including aliases of mapped ones in the upper address bits
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h410, 12'h814, 12'hC18, 12'hFFC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], rng32());
      read_reg(unmapped[i], value);
    end
    read_all_registers();

    // Address and data on different cycles, in either order, with reads between
    issue_write(ADDR_WIDTH, rng32(), 4'hF, 0, 12);
    issue_read(ADDR_WIDTH, 3, index);
    wait_writes();
    wait_read(index, value);
    issue_write(ADDR_ROWS, rng32(), 4'hF, 12, 0);
    issue_read(ADDR_ROWS, 3, index);
    wait_writes();
    wait_read(index, value);
    for (int delay = 1; delay < 5; delay++) begin
      write_reg(ADDR_POSITION, rng32(), 4'hF, delay, 0);
      read_reg(ADDR_POSITION, value);
      write_reg(ADDR_STEP, rng32(), 4'hF, 0, delay);
      read_reg(ADDR_STEP, value);
    end

    // Write and read of one register in one cycle
    for (int reg_index = 4; reg_index <= 11; reg_index++) begin
      axi_align();
      issue_write(12'(reg_index * 4), rng32());
      issue_read(12'(reg_index * 4), 0, index);
      wait_writes();
      wait_read(index, value);
      if (last_read_edge != last_write_edge)
        note($sformatf("%s: read taken at edge %0d, write at %0d", reg_name(12'(reg_index * 4)), last_read_edge,
                       last_write_edge));
    end

    // Read in the AXI cycle after the write has arrived
    for (int reg_index = 4; reg_index <= 11; reg_index++) begin
      axi_align();
      issue_write(12'(reg_index * 4), rng32());
      issue_read(12'(reg_index * 4), 1, index);
      wait_writes();
      wait_read(index, value);
      if (last_read_edge != last_write_edge + 2)
        note($sformatf("%s: read taken at edge %0d, write at %0d", reg_name(12'(reg_index * 4)), last_read_edge,
                       last_write_edge));
    end

    // Responses held back; new requests must wait for them
    b_hold = 1'b1;
    issue_write(ADDR_UNIT, 32'h12);
    tick(24);
    issue_write(ADDR_UNIT, 32'h34);
    issue_write(ADDR_RESTART, 32'h8000_0007);
    tick(40);
    b_hold = 1'b0;
    wait_writes();
    r_hold = 1'b1;
    issue_read(ADDR_UNIT, 0, index);
    tick(24);
    issue_read(ADDR_RESTART, 0, index);
    tick(40);
    r_hold = 1'b0;
    wait_read(index, value);
    read_reg(ADDR_UNIT, value);

    // Random ready patterns and channel orders
    b_ready_percent = 40;
    r_ready_percent = 40;
    for (int i = 0; i < 40; i++) begin
      do address = rng_range(0, 15); while (address == 1);
      data = rng32();
      strobes = 4'(rng32());
      first_delay = rng_range(0, 3);
      second_delay = rng_range(0, 3);
      issue_write(12'(address * 4), data, strobes, first_delay, second_delay);
      address = rng_range(0, 15);
      first_delay = rng_range(0, 3);
      issue_read(12'(address * 4), first_delay, index);
      if (i % 5 == 4) begin
        wait_writes();
        wait_read(index, value);
      end
    end
    wait_writes();
    wait_read(index, value);
    b_ready_percent = 100;
    r_ready_percent = 100;
    if (starts_written != 0) fail("bench miscounted STARTs");
  endtask

  // Configuration written around the take of a pending START. Before the take the new value is
  // used, from the take on the old one.
  task automatic sweep_take();
    plane_t plane;
    column_cfg_t cfg_a;
    column_cfg_t cfg_b;
    column_cfg_t cfg_new;
    int tag_a;
    int tag_b;
    longint release_edge;
    longint take_edge;
    longint write_edge[$];
    int outcome[$];
    int changes;
    int target;

    plane = make_plane(20, 12, 1'b0, 10);
    cfg_a = strip_units(plane, 0, 1, 3, 0);
    cfg_b = cfg_a;
    cfg_b.set0 = 7;
    cfg_new = cfg_b;
    cfg_new.set0 = 12;
    cfg_new.chroma = 1;
    take_edge = 0;
    for (int iteration = -1; iteration < 18; iteration++) begin
      axi_align();
      rst_n = 1'b0;
      tick(5);
      flush_streams();
      tick(3);
      rst_n = 1'b1;
      tick(8);
      release_edge = edges;
      prepare_column(cfg_a, CONTENT_NATURAL, "running before the take", tag_a);
      start_column(tag_a);
      prepare_either(cfg_b, CONTENT_NATURAL, "taken around a PLANE write", tag_b, 1'b1, cfg_new);
      start_column(tag_b);
      if (iteration < 0) begin
        while (u_rec.accepted <= u_rec.allowed - columns[tag_b].rec_words) tick();
        take_edge = edges - release_edge;
      end else begin
        issue_write(ADDR_PLANE, cfg_register(cfg_new, 4), 4'hF, 0, 0, release_edge + take_edge - 30 + 2 * iteration);
        wait_writes();
        write_edge.push_back(last_write_edge - release_edge);
      end
      wait_idle("take sweep");
      if (iteration >= 0) outcome.push_back(column_choice.exists(tag_b) ? column_choice[tag_b] : 0);
    end
    changes = 0;
    foreach (outcome[i]) begin
      if (outcome[i] == 0) fail("take sweep: no record of the column");
      if (i > 0 && outcome[i] != outcome[i - 1]) changes++;
      if (i > 0 && outcome[i] == 2 && outcome[i - 1] == 1)
        fail($sformatf("take sweep: a PLANE write at cycle %0d reached the snapshot, one at %0d did not",
                       write_edge[i], write_edge[i - 1]));
    end
    target = 0;
    foreach (outcome[i]) if (outcome[i] == 2) target = i;
    note($sformatf("take sweep: first word of the column at cycle %0d, last write used at cycle %0d", take_edge,
                   write_edge[target]));
    if (changes != 1 || outcome[0] != 2) fail("take sweep did not cross the take");
  endtask

  task automatic test_axi();
    plane_t plane;
    column_cfg_t cfg;
    int tag_a;
    int tag_b;
    int tag_c;
    logic [31:0] value;

    test_registers();

    // START while RUNNING, START while PENDING, configuration written while running
    plane = make_plane(128, 40, 1'b0, 10);
    cfg = strip_units(plane, 0, 1, 6, 0);
    issue_column(cfg, CONTENT_NATURAL, "running", tag_a);
    prepare_column(strip_units(plane, 1, 1, 15, 0), CONTENT_NOISE, "pending", tag_b);
    tick(200);
    start_column(tag_b);
    expect_status(3, 3, "START while running");
    write_reg(ADDR_CTRL, 32'h1);
    expect_status(3, 3, "second START while pending");
    wait_status(1 << STATUS_PENDING, 0, "take of the pending column");
    write_config(strip_units(plane, 1, 1, 2, 0));
    wait_status(32'h3, 0, "both columns");
    prepare_column(cfg, CONTENT_NOISE, "never started", tag_c);
    tick(500);
    if (u_rec.words.size() != columns[tag_c].rec_words) fail("a START while PENDING ran a column");
    drop_column(tag_c);
    wait_idle("START while running and pending");

    sweep_take();
  endtask

  // RANGE ENDS

  function automatic string plane_kind(int chroma);
    if (chroma != 0) return "chroma";
    return "luma";
  endfunction

  function automatic string strip_kind_name(column_cfg_t cfg);
    if (cfg.left_edge != 0 && cfg.right_edge != 0) return "both edges";
    if (cfg.left_edge != 0) return "left edge";
    if (cfg.right_edge != 0) return "right edge";
    return "inside";
  endfunction

  // A strip of a plane of the given height: kind 0 touches both plane edges, 1 the left one only,
  // 2 the right one only
  function automatic column_cfg_t end_strip(int rows, bit chroma, int kind, int denominator, int set0, int set1);
    plane_t plane;
    column_cfg_t cfg;
    case (kind)
      0: begin
        plane = make_plane(40 + 6 * rows % 50, rows, chroma, denominator);
        cfg = strip_units(plane, 0, plane_unit_cols(plane), set0, set1);
      end
      1: begin
        plane = make_plane(320, rows, chroma, denominator);
        cfg = strip_units(plane, 0, 2, set0, set1);
      end
      default: begin
        plane = make_plane(300, rows, chroma, denominator);
        cfg = strip_units(plane, 3, 2, set0, set1);
      end
    endcase
    if ((cfg.left_edge != 0) != (kind != 2) || (cfg.right_edge != 0) != (kind != 1))
      fail($sformatf("end strip of kind %0d came out as %s", kind, cfg_text(cfg)));
    return cfg;
  endfunction

  function automatic content_t end_content(int index);
    case (index % 4)
      0:       return CONTENT_NATURAL;
      1:       return CONTENT_NOISE;
      2:       return CONTENT_EXTREME;
      default: return CONTENT_FLAT;
    endcase
  endfunction

  task automatic edge_ends();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int rows;
    int kind;
    int index;
    int heights[7];
    string name;

    set_gaps(0, 1);
    res_ready_percent = 100;
    heights = '{1, 2, 3, 4, 5, 8, 9};
    index = 0;

    // Tiny planes, beyond the first stripe edge
    for (int chroma = 0; chroma < 2; chroma++) begin
      for (int i = 0; i < 7; i++) begin
        kind = (i + chroma) % 3;
        cfg = end_strip(heights[i], chroma[0], kind, 8 + (3 * i + chroma) % 9, rng_range(0, 15), rng_range(0, 15));
        name = $sformatf("ROWS %0d %s, %s", heights[i], plane_kind(chroma), strip_kind_name(cfg));
        issue_case(cfg, end_content(index++), name, tag);
      end
      wait_idle("tiny planes");
    end

    // First stripe edge in the last row, then one to three rows above it
    for (int chroma = 0; chroma < 2; chroma++) begin
      for (int i = 0; i < 4; i++) begin
        rows = (chroma != 0 ? 29 : 57) + i;
        kind = (i + 2 * chroma) % 3;
        cfg = end_strip(rows, chroma[0], kind, 9 + 2 * i + chroma, rng_range(0, 15), rng_range(0, 15));
        if (edge_count(cfg) != 1) fail($sformatf("%0d rows give %0d stripe edges", rows, edge_count(cfg)));
        name = $sformatf("ROWS %0d %s, %s, edge at row %0d, %0d above the last", rows, plane_kind(chroma),
                         strip_kind_name(cfg), rows - 1 - i, i);
        issue_case(cfg, end_content(index++), name, tag);
      end
      wait_idle("stripe edge near the bottom");
    end

    // 4:4:4 chroma on luma stripes
    plane = make_plane(70, 1, 1'b1, 12, 64);
    issue_case(strip_units(plane, 0, 1, 6, 9), CONTENT_NATURAL, "ROWS 1 chroma 4:4:4, both edges", tag);
    plane = make_plane(300, 57, 1'b1, 11, 64);
    cfg = strip_units(plane, 0, 2, 14, 1);
    if (cfg.stripe_height != 64 || cfg.stripe_offset != 8 || edge_count(cfg) != 1)
      fail($sformatf("4:4:4 strip came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NOISE, "ROWS 57 chroma 4:4:4, left edge, edge at row 56, 0 above the last", tag);
    wait_idle("4:4:4 chroma");

    // Rows shorter than 24 columns, one column and one sample wide at the ends
    plane = make_plane(1, 9, 1'b0, 8);
    cfg = strip_units(plane, 0, 1, 5, 10);
    if (cfg.strip_cols != 1 || cfg.in_cols != 1 || row_columns(cfg) != 3)
      fail($sformatf("one-column strip came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, "STRIP_COLS 1 and IN_COLS 1, luma 9 rows, both edges", tag);
    plane = make_plane(1, 1, 1'b1, 16);
    cfg = strip_units(plane, 0, 1, 9, 3);
    issue_case(cfg, CONTENT_NOISE, "STRIP_COLS 1 and IN_COLS 1, chroma 1 row, both edges", tag);
    plane = make_plane(21, 12, 1'b0, 12);
    issue_case(strip_units(plane, 0, 1, 2, 7), CONTENT_NATURAL, "STRIP_COLS 21, row of 23 columns", tag);
    plane = make_plane(22, 12, 1'b1, 14);
    issue_case(strip_units(plane, 0, 1, 11, 4), CONTENT_NOISE, "STRIP_COLS 22, row of 24 columns", tag);
    wait_idle("narrow rows");

    // Widest strip at 2x, and the longest rows of unscaled samples
    plane = make_plane(543, 5, 1'b0, 16);
    cfg = strip_units(plane, 1, 7, 6, 1);
    if (cfg.strip_cols != 479 || cfg.right_edge == 0) fail($sformatf("2x strip came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, "STRIP_COLS 479 at 2x, right edge", tag);
    plane = make_plane(600, 9, 1'b0, 8);
    cfg = strip_units(plane, 1, 7, 13, 2);
    cfg = strip_units(plane, 1, 7, 13, 2, 512 - cfg.in_cols);
    if (cfg.in_cols != 512 || cfg.left_edge != 0 || cfg.right_edge != 0)
      fail($sformatf("longest input rows came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NOISE, "IN_COLS 512, 7 units inside the plane", tag);
    wait_idle("wide strips");

    // Step ends
    plane = make_plane(128, 5, 1'b0, 16);
    cfg = strip_units(plane, 0, 1, 4, 8);
    if (cfg.step != 8192) fail($sformatf("2x plane came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, "STEP 8192, left edge", tag);
    plane = make_plane(200, 4, 1'b1, 8);
    cfg = strip_units(plane, 2, 1, 15, 0);
    if (cfg.step != 16384) fail($sformatf("unscaled plane came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_EXTREME, "STEP 16384, chroma right edge", tag);

    // Tile column restarts at the first and last column of the row
    plane = make_plane(256, 9, 1'b0, 12, 0, 62, 1500);
    cfg = strip_units(plane, 1, 1, 7, 12);
    if (cfg.restart_en == 0 || cfg.restart_col != 1) fail($sformatf("restart came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, "RESTART_COL 1", tag);
    plane = make_plane(256, 4, 1'b1, 12, 0, 130, -1500);
    cfg = strip_units(plane, 1, 1, 1, 14);
    if (cfg.restart_en == 0 || cfg.restart_col != row_columns(cfg) - 1)
      fail($sformatf("restart came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, $sformatf("RESTART_COL %0d, AL+W+AR-1", cfg.restart_col), tag);

    // Unit column numbers at both ends
    plane = make_plane(320, 3, 1'b0, 11);
    cfg = strip_units(plane, 0, 2, 3, 6);
    if (cfg.first_unit_col != 0) fail("first strip does not start at unit column 0");
    issue_case(cfg, CONTENT_NOISE, "FIRST_UNIT_COL 0, 2 units", tag);
    plane = make_plane(300, 2, 1'b0, 10);
    cfg = strip_units(plane, 4, 1, 10, 5);
    cfg.first_unit_col = 256 - unit_cols(cfg);
    issue_case(cfg, CONTENT_NATURAL, $sformatf("FIRST_UNIT_COL %0d, 1 unit", cfg.first_unit_col), tag);
    plane = make_plane(320, 3, 1'b1, 9);
    cfg = strip_units(plane, 2, 3, 8, 9);
    cfg.first_unit_col = 256 - unit_cols(cfg);
    issue_case(cfg, CONTENT_NATURAL, $sformatf("FIRST_UNIT_COL %0d, %0d units", cfg.first_unit_col, unit_cols(cfg)),
               tag);
    wait_idle("step, restart and unit column ends");

    // Tallest plane on the narrowest strip
    plane = make_plane(1, 8191, 1'b0, 8);
    cfg = strip_units(plane, 0, 1, 12, 3);
    issue_case(cfg, CONTENT_NATURAL, "ROWS 8191, STRIP_COLS 1", tag);
    wait_idle("tallest plane");

    restart_ends();

    // Tallest 4:2:0 chroma plane, 256 stripe edges. A second plane of 8191 rows takes the run
    // past the usual watchdog, so the limit is raised for it.
    watchdog_edges = 650000;
    plane = make_plane(1, 8191, 1'b1, 8);
    cfg = strip_units(plane, 0, 1, 9, 4);
    if (cfg.stripe_height != 32 || cfg.stripe_offset != 4 || edge_count(cfg) != 256)
      fail($sformatf("tallest chroma plane came out as %s", cfg_text(cfg)));
    issue_case(cfg, CONTENT_NATURAL, "ROWS 8191 chroma, STRIP_COLS 1", tag);
    wait_idle("tallest chroma plane");
  endtask

  // A restart 3 whole samples from column RESTART_COL-1, the upscaler's margin. The taps of the
  // restart column then reach the first or last sample of the row, or run past a plane edge.
  function automatic column_cfg_t restart_case(column_cfg_t cfg, int restart_col, int jump, int fraction,
                                               string reach);
    int low;
    int high;
    cfg = restart_at(cfg, restart_col, jump, fraction);
    low = tap_reach(cfg, restart_col, 1'b0);
    high = tap_reach(cfg, restart_col, 1'b1);
    if (restart_jump(cfg) != jump || (cfg.restart_position & 16383) != fraction)
      fail($sformatf("restart %0d samples away came out as %s", jump, cfg_text(cfg)));
    case (reach)
      "first": if (low != 0) fail($sformatf("restart taps start at %0d in %s", low, cfg_text(cfg)));
      "last":  if (high != cfg.in_cols - 1) fail($sformatf("restart taps end at %0d in %s", high, cfg_text(cfg)));
      "left":  if (low >= 0 || cfg.left_edge == 0)
                 fail($sformatf("restart taps start at %0d in %s", low, cfg_text(cfg)));
      default: if (high < cfg.in_cols || cfg.right_edge == 0)
                 fail($sformatf("restart taps end at %0d in %s", high, cfg_text(cfg)));
    endcase
    return cfg;
  endfunction

  task automatic restart_ends();
    plane_t plane;
    column_cfg_t cfg;
    int tag;

    plane = make_plane(320, 6, 1'b0, 11);
    cfg = strip_units(plane, 2, 1, 3, 10);
    cfg = restart_case(cfg, row_columns(cfg) - 1, 3, 16383, "last");
    issue_case(cfg, CONTENT_NOISE,
               $sformatf("RESTART_POSITION +3 samples, fraction 16383, RESTART_COL %0d, taps to sample U-1",
                         cfg.restart_col), tag);
    plane = make_plane(320, 5, 1'b0, 13);
    cfg = strip_units(plane, 1, 1, 8, 2);
    cfg = restart_case(cfg, 1, -3, 0, "first");
    issue_case(cfg, CONTENT_NOISE, "RESTART_POSITION -3 samples, fraction 0, RESTART_COL 1, taps from sample 0", tag);
    plane = make_plane(200, 7, 1'b0, 9);
    cfg = strip_units(plane, 0, 1, 12, 5);
    cfg = restart_case(cfg, 3, -3, 0, "left");
    issue_case(cfg, CONTENT_NATURAL, "RESTART_POSITION -3 samples, fraction 0, left edge, taps before sample 0", tag);
    plane = make_plane(300, 9, 1'b0, 12);
    cfg = strip_units(plane, 4, 1, 1, 13);
    cfg = restart_case(cfg, row_columns(cfg) - 3, 3, 16383, "right");
    issue_case(cfg, CONTENT_NATURAL, "RESTART_POSITION +3 samples, fraction 16383, right edge, taps past sample U-1",
               tag);
    wait_idle("restart margin");
  endtask

  // Parameter set ends on tiny planes
  task automatic set_ends();
    column_cfg_t cfg;
    int tag;
    int set0;
    int set1;
    for (int i = 0; i < 4; i++) begin
      set0 = i % 2 != 0 ? 15 : 0;
      set1 = i / 2 != 0 ? 15 : 0;
      cfg = end_strip(1 + i % 2, i >= 2, i % 3, 10 + i, set0, set1);
      issue_case(cfg, end_content(i + 1), $sformatf("SET0 %0d SET1 %0d, ROWS %0d %s", set0, set1, cfg.rows,
                                                    plane_kind(cfg.chroma)), tag);
    end
    wait_idle("parameter set ends");
  endtask

  // SOLVER SLOT WAITS

  // Runs prepared columns one after the other, each started once the one before has ended and its
  // SPAN_CYCLES and STATUS have been read. The next configuration is written while a column runs.
  task automatic run_in_turn(input int first, input int count, input string what);
    longint samples;
    longint interval;
    longint reference;
    int tag;
    int in_span;
    int outside;
    logic [31:0] spans[$];
    bit stalls[$];

    for (int i = 0; i < count; i++) begin
      tag = first + i;
      if (i == 0) begin
        write_config(columns[tag].cfg);
        allow_words(tag);
        write_reg(ADDR_CTRL, 32'h1);
      end
      wait_status(1 << STATUS_PENDING, 0, "take");
      if (i + 1 < count) write_config(columns[tag + 1].cfg);
      column_figures(tag);
      spans.push_back(figure_span);
      stalls.push_back(figure_stalled);
      if (i + 1 < count) begin
        allow_words(tag + 1);
        write_reg(ADDR_CTRL, 32'h1);
      end
    end
    wait_idle(what);

    // Waits in the drain rows show only as a longer column, against the first column of the same
    // shape, which ran with the solver idle
    in_span = 0;
    outside = 0;
    for (int i = 0; i < count; i++) begin
      tag = first + i;
      samples = longint'(columns[tag].cfg.rows) * row_cycles(columns[tag].cfg);
      interval = i + 1 < count ? column_take[tag + 1] - column_take[tag] : 0;
      reference = 0;
      for (int j = 0; j < i; j++)
        if (reference == 0 && columns[first + j].cfg.rows == columns[tag].cfg.rows &&
            row_cycles(columns[first + j].cfg) == row_cycles(columns[tag].cfg))
          reference = column_take[first + j + 1] - column_take[first + j];
      if (spans[i] > samples) in_span++;
      if (reference != 0 && interval > reference) outside++;
      note($sformatf("%s %0d: H %0d W %0d, STALLED %0d, SPAN_CYCLES %0d, H*N %0d, lost in the span %0d, %s", what, i,
                     columns[tag].cfg.rows, columns[tag].cfg.strip_cols, stalls[i], spans[i], samples,
                     longint'(spans[i]) - samples,
                     interval == 0 ? "last column" :
                     reference == 0 ? $sformatf("take to take %0d", interval) :
                     $sformatf("take to take %0d, %0d over the first such column", interval, interval - reference)));
      if (columns[tag].cfg.rows < 4 && (stalls[i] || spans[i] != samples))
        fail($sformatf("%s %0d: a plane of %0d rows held inside its span", what, i, columns[tag].cfg.rows));
    end
    note($sformatf("%s: %0d columns held inside the span, %0d longer than the first of their shape", what, in_span,
                   outside));
    if (in_span == 0) fail($sformatf("%s: no slot wait inside the span", what));
    if (outside == 0) fail($sformatf("%s: no slot wait in the drain rows", what));
  endtask

  task automatic solver_slot_waits();
    plane_t plane;
    int first;
    int tag;
    int rows;
    int width;

    set_gaps(0, 1);
    res_ready_percent = 100;

    // Seven units a column: 1-row planes build the backlog, taller ones then wait in the span
    first = columns.size();
    for (int i = 0; i < 39; i++) begin
      rows = i == 16 ? 4 : i == 25 ? 5 : i == 38 ? 8 : 1;
      plane = make_plane(416, rows, 1'b0, 12);
      prepare_column(strip_units(plane, 0, 7, i % 16, 0), rows > 1 ? CONTENT_NATURAL : end_content(i),
                     rows > 1 ? "taller plane after the backlog" : "1-row plane, 7 units", tag);
    end
    run_in_turn(first, columns.size() - first, "slot wait");

    // One unit a column on rows of 24 cycles, then a taller plane whose rows update the unit sums
    // every 24 cycles while the solver works off the backlog
    first = columns.size();
    for (int i = 0; i < 14; i++) begin
      width = 1 + (i * 7) % 22;
      rows = 1 + i % 2;
      plane = make_plane(width, rows, i % 3 == 2, 8 + i % 9);
      prepare_column(strip_units(plane, 0, 1, (i * 5) % 16, 0), end_content(i), "narrow plane", tag);
    end
    plane = make_plane(22, 60, 1'b0, 12);
    prepare_column(strip_units(plane, 0, 1, 9, 0), CONTENT_NATURAL, "narrow taller plane", tag);
    plane = make_plane(20, 40, 1'b1, 10);
    prepare_column(strip_units(plane, 0, 1, 2, 0), CONTENT_NOISE, "narrow taller plane", tag);
    run_in_turn(first, columns.size() - first, "narrow slot wait");
  endtask

  // SOLVES UNDER SEGMENT UPDATES

  // A 1-row plane of a few units is followed at once by a narrow luma plane, whose segments update
  // the unit sums every N cycles from before the solver takes the last unit until after its record.
  // That unit waits for the solver, so its solve time is exact.
  task automatic solve_under_updates(input bit chroma, input int width, input int units);
    plane_t wide;
    plane_t narrow;
    column_cfg_t cfg;
    int first;
    int tag;
    longint key;
    longint third_row;
    longint last_word;
    longint take;
    logic [31:0] span;
    string what;

    narrow = make_plane(width, 64, 1'b0, 8);
    cfg = strip_units(narrow, 0, 1, width % 16, 0);
    what = $sformatf("%s unit under updates every %0d cycles", plane_kind(chroma), row_cycles(cfg));
    wide = make_plane(64 * units, 1, chroma, 12);
    prepare_column(strip_units(wide, 0, units, (width + 7) % 16, 0), CONTENT_NATURAL, {"1-row plane, ", what}, first);
    prepare_column(cfg, width % 2 == 0 ? CONTENT_NATURAL : CONTENT_NOISE, {"narrow plane, ", what}, tag);
    start_column(first);
    third_row = u_src.allowed + 2 * words_for(width);
    last_word = u_src.allowed + columns[tag].src_words - 1;
    source_marked[third_row] = 1'b1;
    source_marked[last_word] = 1'b1;
    start_column(tag);

    wait_status(32'h3, 0, what);
    read_reg(ADDR_SPAN, span);
    if (span != cfg.rows * row_cycles(cfg))
      fail($sformatf("%s: SPAN_CYCLES %0d, H*N %0d", what, span, cfg.rows * row_cycles(cfg)));
    wait_idle(what);

    // The narrow plane's third row is in before the take and its last row comes after the record
    key = unit_key(first, units - 1);
    take = solver_first_beat[unit_key(first, units - 2)];
    if (!source_edge.exists(third_row) || !source_edge.exists(last_word) || source_edge[third_row] >= take ||
        source_edge[last_word] <= solver_first_beat[key])
      fail($sformatf("%s: the narrow plane's rows did not span the solve", what));
    if (solver_exact_cycles.exists(key))
      $display("solver: %s, W=%0d, column %0d unit %0d: exact %0d cycles, rows from %0d cycles %s %0d after the record",
               what, width, first, units - 1, solver_exact_cycles[key], take - source_edge[third_row],
               "before the take to", source_edge[last_word] - solver_first_beat[key]);
    else
      fail($sformatf("%s: column %0d unit %0d not measured exactly", what, first, units - 1));
  endtask

  task automatic test_solve_updates();
    int widths[4];

    set_gaps(0, 1);
    res_ready_percent = 100;
    wait_idle("before the solves under updates");

    // Rows of 24 (padded), 25, 26 and 27 cycles
    widths = '{20, 23, 24, 25};
    foreach (widths[i]) solve_under_updates(1'b0, widths[i], 2);

    // Chroma units solve faster, so the third is the first whose take the narrow rows precede
    solve_under_updates(1'b1, 23, 3);
  endtask

  task automatic test_random();
    plane_t plane;
    column_cfg_t cfg;
    int tag;
    int gap_percent;
    int gap_longest;
    int ready_percent;
    int width;
    int rows;
    int chroma;
    int denominator;
    int tile;
    int tile_col;
    int tile_shift;
    int first;
    int units;
    int set0;
    int set1;
    int content;

    // One draw a statement, so that every simulator draws the same columns
    for (int i = 0; i < 6; i++) begin
      gap_percent = rng_range(0, 50);
      gap_longest = rng_range(1, 10);
      ready_percent = rng_range(30, 100);
      width = rng_range(40, 420);
      rows = rng_range(20, 90);
      chroma = rng_range(0, 1);
      denominator = rng_range(8, 16);
      tile = rng_percent(30);
      tile_col = tile != 0 ? rng_range(10, width - 10) : 0;
      tile_shift = rng_range(-4000, 4000);
      plane = make_plane(width, rows, chroma[0], denominator, 0, tile_col, tile_shift);
      first = rng_range(0, plane_unit_cols(plane) - 1);
      units = rng_range(1, min2(3, plane_unit_cols(plane) - first));
      set0 = rng_range(0, 15);
      set1 = rng_range(0, 15);
      cfg = strip_units(plane, first, units, set0, set1);
      content = rng_range(0, 3);
      $display("RANDOM column %0d: gaps %0d%% up to %0d, res_ready %0d%%, width %0d rows %0d chroma %0d %s", i,
               gap_percent, gap_longest, ready_percent, width, rows, chroma,
               $sformatf("denominator %0d, tile column %0d shift %0d, units %0d+%0d, sets %0d %0d, %s",
                         denominator, tile_col, tile_shift, first, units, set0, set1,
                         $sformatf("restart noise %0d %0d, %s", cfg.restart_col, cfg.restart_position,
                                   content_name(content_t'(content)))));
      set_gaps(gap_percent, gap_longest);
      res_ready_percent = ready_percent;
      issue_column(cfg, content_t'(content), "random", tag);
    end
    wait_idle("random columns");
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng_seed(seed);
    for (int which = 0; which < 3; which++) edge_random[which] = rng_start(seed, 4 + which);
    shadow_reset();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick(12);
    axi_align();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tick(8);
    core_checks = 1'b1;
    axi_checks = 1'b1;

    case (test_name)
      "workload":     test_workload();
      "gaps":         test_gaps();
      "edges":        test_edges();
      "columns": begin
        test_columns();
        test_widths();
        solver_slot_waits();
        test_solve_updates();
      end
      "chroma":       test_chroma();
      "sets":         test_sets();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "scan":         test_scan();
      "axi":          test_axi();
      "random":       test_random();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    wait_idle("end of run");
    read_all_registers();
    finish_run();
  end

endmodule
