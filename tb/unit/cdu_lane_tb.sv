// ============================================================================
// cdu_lane_tb.sv  Unit testbench of the traversal lane
// ============================================================================

`timescale 1ns / 1ps

module cdu_lane_tb;

  localparam int NODES       = 32768;
  localparam int HOT_NODES   = 1024;
  localparam int MAX_SPHERES = 8192;
  localparam int CONTEXTS    = 6;

  // ---------------------------------------------------------------------------
  // Settings (plusargs)
  // ---------------------------------------------------------------------------

  string       case_prefix;
  int          seed;
  int          hot_deny;
  int          miss_deny;
  int          queue_deny;
  int          result_stall;
  int          stall_burst;
  int          latency_min;
  int          latency_max;
  int          cycle_limit;
  int          reset_at;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [63:0]  tree_mem     [NODES];
  logic [127:0] sphere_mem   [MAX_SPHERES];
  logic [63:0]  expected_mem [MAX_SPHERES];
  logic [31:0]  count_mem    [5];

  logic [31:0]  full_word    [NODES];
  logic         full_bad     [NODES];
  logic         full_loaded  [NODES];
  logic [33:0]  hot_entry    [HOT_NODES];
  int           ident_index  [65536];
  logic         seen         [MAX_SPHERES];
  int           ident_visits [65536];
  int           sphere_count;
  int           beat_count;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         sq_req;
  logic         sq_gnt;
  logic         sq_rvalid;
  logic [86:0]  sq_rdata;
  logic         hs_req;
  logic [9:0]   hs_addr;
  logic         hs_gnt;
  logic [135:0] hs_bank_rdata;
  logic         ms_req;
  logic [14:0]  ms_addr;
  logic [2:0]   ms_ctx;
  logic         ms_gnt;
  logic         fl_valid;
  logic [2:0]   fl_ctx;
  logic [31:0]  fl_data;
  logic         fl_err;
  logic         rs_valid;
  logic [31:0]  rs_data;
  logic         rs_ready;
  logic         ev_visit;
  logic         ev_conflict;
  logic         ev_wait;
  logic         ev_empty;
  logic         ev_parity;
  logic         ev_overflow;

  cdu_lane #(
    .LANE (0)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .sq_req        (sq_req),
    .sq_gnt        (sq_gnt),
    .sq_rvalid     (sq_rvalid),
    .sq_rdata      (sq_rdata),
    .hs_req        (hs_req),
    .hs_addr       (hs_addr),
    .hs_gnt        (hs_gnt),
    .hs_bank_rdata (hs_bank_rdata),
    .ms_req        (ms_req),
    .ms_addr       (ms_addr),
    .ms_ctx        (ms_ctx),
    .ms_gnt        (ms_gnt),
    .fl_valid      (fl_valid),
    .fl_ctx        (fl_ctx),
    .fl_data       (fl_data),
    .fl_err        (fl_err),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_ready      (rs_ready),
    .ev_visit      (ev_visit),
    .ev_conflict   (ev_conflict),
    .ev_wait       (ev_wait),
    .ev_empty      (ev_empty),
    .ev_parity     (ev_parity),
    .ev_overflow   (ev_overflow)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Case load
  // ---------------------------------------------------------------------------

  function automatic logic even_parity(input logic [15:0] value);
    return ^value;
  endfunction

  task automatic load_case();
    logic [63:0] beat;
    logic [38:0] flips;
    int          address;

    for (int index = 0; index < NODES; index++) begin
      tree_mem[index]    = '1;
      full_loaded[index] = 1'b0;
      full_bad[index]    = 1'b0;
      full_word[index]   = '0;
    end
    for (int index = 0; index < MAX_SPHERES; index++) begin
      expected_mem[index] = '1;
      seen[index]         = 1'b0;
    end
    for (int index = 0; index < 65536; index++) begin
      ident_index[index] = -1;
    end
    for (int index = 0; index < HOT_NODES; index++) begin
      hot_entry[index] = '0;
    end

    $readmemh({case_prefix, ".tree.hex"}, tree_mem);
    $readmemh({case_prefix, ".sph.hex"}, sphere_mem);
    $readmemh({case_prefix, ".exp.hex"}, expected_mem);
    $readmemh({case_prefix, ".cnt.hex"}, count_mem);

    beat_count = 0;
    for (int index = 0; index < NODES; index++) begin
      beat = tree_mem[index];
      beat_count++;
      address = int'(beat[46:32]);
      flips = '0;
      if (beat[54]) flips[beat[53:48]] = ~flips[beat[53:48]];
      if (beat[62]) flips[beat[61:56]] = ~flips[beat[61:56]];
      full_word[address]   = beat[31:0];
      full_loaded[address] = 1'b1;
      full_bad[address]    = $countones(flips) >= 2;
      if (address < HOT_NODES) begin
        hot_entry[address] = {even_parity(beat[31:16]),
                              even_parity(beat[15:0]) ^ beat[55],
                              beat[31:0]};
      end
      if (beat[47]) break;
    end

    sphere_count = 0;
    while (sphere_count < MAX_SPHERES && expected_mem[sphere_count] != '1) begin
      if (ident_index[sphere_mem[sphere_count][79:64]] != -1) begin
        $error("sphere ID %0d twice in the case", sphere_mem[sphere_count][79:64]);
      end
      ident_index[sphere_mem[sphere_count][79:64]] = sphere_count;
      sphere_count++;
    end
    $display("case %s: %0d beats, %0d spheres", case_prefix, beat_count, sphere_count);
  endtask

  // ---------------------------------------------------------------------------
  // Random choices, one set per cycle
  // ---------------------------------------------------------------------------

  logic hot_roll;
  logic miss_roll;
  logic queue_roll;
  logic result_roll;
  int   stall_left;

  always @(posedge clk) begin
    hot_roll   <= ($urandom % 100) >= hot_deny;
    miss_roll  <= ($urandom % 100) >= miss_deny;
    queue_roll <= ($urandom % 100) >= queue_deny;
    if (stall_left > 0) begin
      stall_left  <= stall_left - 1;
      result_roll <= 1'b0;
    end else if (stall_burst > 0 && ($urandom % 1000) == 0) begin
      stall_left  <= stall_burst;
      result_roll <= 1'b0;
    end else begin
      result_roll <= ($urandom % 100) >= result_stall;
    end
  end

  // ---------------------------------------------------------------------------
  // Sphere source
  // ---------------------------------------------------------------------------

  int next_sphere;

  assign sq_gnt = sq_req && queue_roll && rst_n && next_sphere < sphere_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      sq_rvalid <= 1'b0;
    end else begin
      sq_rvalid <= sq_gnt;
      if (sq_gnt) begin
        sq_rdata    <= sphere_mem[next_sphere][86:0];
        next_sphere <= next_sphere + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hot store: four banks, the other banks show other lanes' reads
  // ---------------------------------------------------------------------------

  logic [3:0][33:0] bank_read;

  assign hs_gnt        = hs_req && hot_roll;
  assign hs_bank_rdata = bank_read;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (hs_gnt && hs_addr[1:0] == 2'(bank)) begin
        bank_read[bank] <= hot_entry[hs_addr];
      end else if ($urandom % 2 == 0) begin
        bank_read[bank] <= {$urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Miss responder, one fill a cycle, variable latency
  // ---------------------------------------------------------------------------

  logic        miss_pending [CONTEXTS];
  logic [14:0] miss_address [CONTEXTS];
  longint      miss_due     [CONTEXTS];
  longint      cycle;
  int          fill_start;
  int          miss_count;

  assign ms_gnt = ms_req && miss_roll;

  always @(posedge clk) begin
    automatic int chosen = -1;
    if (!rst_n) begin
      fl_valid <= 1'b0;
      for (int index = 0; index < CONTEXTS; index++) begin
        miss_pending[index] = 1'b0;
      end
    end else begin
      for (int offset = 0; offset < CONTEXTS; offset++) begin
        automatic int index = (fill_start + offset) % CONTEXTS;
        if (chosen < 0 && miss_pending[index] && miss_due[index] <= cycle) begin
          chosen = index;
        end
      end
      fill_start <= (fill_start + 1) % CONTEXTS;
      if (chosen >= 0) begin
        fl_valid             <= 1'b1;
        fl_ctx               <= 3'(chosen);
        fl_data              <= full_word[miss_address[chosen]];
        fl_err               <= full_bad[miss_address[chosen]];
        miss_pending[chosen] = 1'b0;
      end else begin
        fl_valid <= 1'b0;
        fl_ctx   <= 3'($urandom % CONTEXTS);
        fl_data  <= $urandom;
        fl_err   <= 1'($urandom);
      end
      if (ms_gnt) begin
        if (ms_ctx >= 3'(CONTEXTS) || miss_pending[ms_ctx]) begin
          $error("miss request from context %0d with one outstanding", ms_ctx);
        end
        if (!full_loaded[ms_addr]) begin
          $error("miss request for unloaded address %0d", ms_addr);
        end
        miss_pending[ms_ctx] = 1'b1;
        miss_address[ms_ctx] = ms_addr;
        miss_due[ms_ctx]     = cycle + longint'(latency_min)
                             + longint'($urandom % (latency_max - latency_min + 1));
        miss_count++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result check and event totals
  // ---------------------------------------------------------------------------

  int results;
  int failures;
  int visits;
  int parity_errors;
  int overflows;
  int conflicts;
  int waits;
  int empties;
  int holds;
  int fill_visits;
  int error_results;
  int limit_results;

  assign rs_ready = result_roll;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (rs_valid && rs_ready) begin
        automatic int index = ident_index[rs_data[15:0]];
        if (index < 0 || index >= sphere_count) begin
          $error("result %08h with an unknown sphere ID", rs_data);
          failures++;
        end else if (seen[index]) begin
          $error("second result %08h for sphere %0d", rs_data, rs_data[15:0]);
          failures++;
        end else begin
          seen[index] = 1'b1;
          if (rs_data !== expected_mem[index][31:0]) begin
            $error("sphere %0d: result %08h, expected %08h",
                   rs_data[15:0], rs_data, expected_mem[index][31:0]);
            failures++;
          end
          if (ident_visits[rs_data[15:0]] != int'(expected_mem[index][47:32])) begin
            $error("sphere %0d: %0d visits, expected %0d",
                   rs_data[15:0], ident_visits[rs_data[15:0]], expected_mem[index][47:32]);
            failures++;
          end
        end
        results++;
      end
      if (hs_req && ms_req) begin
        $error("hot read and miss request in one slot");
        failures++;
      end
      if (hs_req && !full_loaded[{5'd0, hs_addr}]) begin
        $error("hot read of unloaded address %0d", hs_addr);
        failures++;
      end
      if ($isunknown({sq_req, hs_req, ms_req, rs_valid, ev_visit, ev_conflict,
                      ev_wait, ev_empty, ev_parity, ev_overflow})) begin
        $error("unknown control output");
        failures++;
      end
      if ((hs_req && $isunknown(hs_addr)) || (ms_req && $isunknown({ms_addr, ms_ctx}))
          || (rs_valid && $isunknown(rs_data))) begin
        $error("unknown address or result with its request");
        failures++;
      end
      if (32'(ev_conflict) + 32'(ev_wait) + 32'(ev_empty) > 1) begin
        $error("more than one slot event in a cycle");
        failures++;
      end
      visits        += 32'(ev_visit);
      parity_errors += 32'(ev_parity);
      overflows     += 32'(ev_overflow);
      conflicts     += 32'(ev_conflict);
      waits         += 32'(ev_wait);
      empties       += 32'(ev_empty);
      holds         += 32'(u_lane.n_hold);
      if ((u_lane.n_visit_hot || u_lane.n_visit_fill) && !u_lane.n_hold) begin
        ident_visits[u_lane.n_ctx.ident] += 1;
      end
      fill_visits   += 32'(u_lane.n_visit_fill && !u_lane.n_hold);
      error_results += 32'(rs_valid && rs_ready && rs_data[24]);
      limit_results += 32'(rs_valid && rs_ready && rs_data[22]);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic clear_totals();
    results       = 0;
    visits        = 0;
    parity_errors = 0;
    overflows     = 0;
    conflicts     = 0;
    waits         = 0;
    empties       = 0;
    holds         = 0;
    fill_visits   = 0;
    error_results = 0;
    limit_results = 0;
    miss_count    = 0;
    next_sphere   = 0;
    for (int index = 0; index < MAX_SPHERES; index++) begin
      seen[index] = 1'b0;
    end
    for (int index = 0; index < 65536; index++) begin
      ident_visits[index] = 0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_prefix))       case_prefix  = "tests/cases/directed";
    if (!$value$plusargs("seed=%d", seed))               seed         = 1;
    if (!$value$plusargs("hot_deny=%d", hot_deny))       hot_deny     = 0;
    if (!$value$plusargs("miss_deny=%d", miss_deny))     miss_deny    = 0;
    if (!$value$plusargs("queue_deny=%d", queue_deny))   queue_deny   = 0;
    if (!$value$plusargs("result_stall=%d", result_stall)) result_stall = 0;
    if (!$value$plusargs("stall_burst=%d", stall_burst)) stall_burst  = 0;
    if (!$value$plusargs("latency_min=%d", latency_min)) latency_min  = 7;
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max  = 7;
    if (!$value$plusargs("cycles=%d", cycle_limit))      cycle_limit  = 2000000;
    if (!$value$plusargs("reset_at=%d", reset_at))       reset_at     = 0;
    void'($urandom(seed));

    load_case();
    failures   = 0;
    fill_start = 0;
    stall_left = 0;
    rst_n      = 1'b0;
    clear_totals();
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // reset in mid-traffic: everything in flight is dropped and the case reruns
    if (reset_at > 0) begin
      while (cycle < longint'(reset_at)) begin
        @(posedge clk);
      end
      $display("reset at cycle %0d with %0d results", cycle, results);
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      clear_totals();
      rst_n <= 1'b1;
    end

    while (results < sphere_count && cycle < longint'(cycle_limit)) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    if (results != sphere_count) begin
      $error("%0d results of %0d spheres after %0d cycles", results, sphere_count, cycle);
      failures++;
    end
    if (visits != int'(count_mem[4])) begin
      $error("hot visits %0d, expected %0d", visits, count_mem[4]);
      failures++;
    end
    if (parity_errors != int'(count_mem[2])) begin
      $error("parity errors %0d, expected %0d", parity_errors, count_mem[2]);
      failures++;
    end
    if (overflows != int'(count_mem[3])) begin
      $error("overflow results %0d, expected %0d", overflows, count_mem[3]);
      failures++;
    end
    $display("cycles %0d results %0d visits %0d parity %0d overflow %0d misses %0d conflicts %0d waits %0d empties %0d",
             cycle, results, visits, parity_errors, overflows, miss_count, conflicts, waits, empties);
    $display("hot visits per cycle %0.3f", real'(visits) / real'(cycle));
    $display("coverage holds %0d fill visits %0d error results %0d limit results %0d",
             holds, fill_visits, error_results, limit_results);
    if (failures == 0) begin
      $display("PASS %s", case_prefix);
    end else begin
      $error("FAIL %s: %0d failures", case_prefix, failures);
    end
    $finish;
  end

endmodule
