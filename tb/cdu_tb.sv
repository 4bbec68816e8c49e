// ============================================================================
// cdu_tb.sv  Self-checking top-level testbench of the collision unit
// ============================================================================

module cdu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cdu_tb_pkg::*;

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_SPHERES = 4096;
  localparam int IDS         = 65536;

  localparam logic [31:0] INJECT_HARMLESS = 32'h0000_0A05;

  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         sph_valid;
  logic         sph_ready;
  logic [127:0] sph_word;
  logic [127:0] sph_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         load_valid;
  logic         load_ready;
  logic [127:0] load_word;
  logic [63:0]  load_data;
  logic         s_axi_aclk;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [255:0] pt_w_data;
  logic [31:0]  pt_w_side;
  logic         pt_w_valid;
  logic [3:0]   pt_w_credit;
  logic [255:0] pt_e_data;
  logic [31:0]  pt_e_side;
  logic         pt_e_valid;
  logic [3:0]   pt_e_credit;

  assign sph_data  = sph_word;
  assign load_data = load_word[63:0];

  cdu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sph_valid     (sph_valid),
    .sph_ready     (sph_ready),
    .sph_data      (sph_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .s_axi_aclk    (s_axi_aclk),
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
    .pt_w_data     (pt_w_data),
    .pt_w_side     (pt_w_side),
    .pt_w_valid    (pt_w_valid),
    .pt_w_credit   (pt_w_credit),
    .pt_e_data     (pt_e_data),
    .pt_e_side     (pt_e_side),
    .pt_e_valid    (pt_e_valid),
    .pt_e_credit   (pt_e_credit)
  );

  // ==========================================================================
  // Interface models
  // ==========================================================================

  cdu_tb_stream_driver u_sphere_driver (
    .clk   (clk),
    .valid (sph_valid),
    .ready (sph_ready),
    .data  (sph_word)
  );

  cdu_tb_stream_driver u_load_driver (
    .clk   (clk),
    .valid (load_valid),
    .ready (load_ready),
    .data  (load_word)
  );

  cdu_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .sph_valid  (sph_valid),
    .sph_ready  (sph_ready),
    .sph_data   (sph_data),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  cdu_tb_axi_master u_axi (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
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
    .s_axi_rresp   (s_axi_rresp)
  );

  cdu_tb_pt_west u_west (
    .clk         (clk),
    .pt_w_data   (pt_w_data),
    .pt_w_side   (pt_w_side),
    .pt_w_valid  (pt_w_valid),
    .pt_w_credit (pt_w_credit),
    .pt_e_credit (pt_e_credit)
  );

  cdu_tb_pt_east u_east (
    .clk         (clk),
    .pt_w_data   (pt_w_data),
    .pt_w_side   (pt_w_side),
    .pt_w_valid  (pt_w_valid),
    .pt_e_data   (pt_e_data),
    .pt_e_side   (pt_e_side),
    .pt_e_valid  (pt_e_valid),
    .pt_e_credit (pt_e_credit)
  );

  cdu_tb_port_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .sph_valid     (sph_valid),
    .sph_ready     (sph_ready),
    .sph_data      (sph_data),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pt_e_valid    (pt_e_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================

  real period_ns = 0.909;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // cycle changes on the falling edge, so every rising-edge process reads
  // the same value
  always @(negedge clk) begin
    cycle++;
  end

  int watchdog_limit = 80000;

  initial begin
    @(negedge clk);
    while (cycle < watchdog_limit) begin
      @(negedge clk);
    end
    $display("BENCH FAIL watchdog: %0d cycles without finishing", watchdog_limit);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0]  tree_beats     [MAX_BEATS];
  logic [127:0] sphere_words   [MAX_SPHERES];
  logic [63:0]  expected_words [MAX_SPHERES];
  logic [31:0]  counter_words  [5];
  int           beat_count     = 0;
  int           sphere_count   = 0;
  string        case_name      = "";
  logic [31:0]  inject_setting = '0;
  int           discarded      = 0;

  task automatic read_case(input string name);
    bit seen [IDS];
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      tree_beats[i] = '1;
    end
    for (int i = 0; i < MAX_SPHERES; i++) begin
      sphere_words[i]   = '1;
      expected_words[i] = '1;
    end
    for (int i = 0; i < 5; i++) begin
      counter_words[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".tree.hex"}, tree_beats);
    $readmemh({"tests/cases/", name, ".sph.hex"}, sphere_words);
    $readmemh({"tests/cases/", name, ".exp.hex"}, expected_words);
    $readmemh({"tests/cases/", name, ".cnt.hex"}, counter_words);
    beat_count = 0;
    while (beat_count < MAX_BEATS && tree_beats[beat_count] !== '1) begin
      beat_count++;
    end
    sphere_count = 0;
    while (sphere_count < MAX_SPHERES && sphere_words[sphere_count] !== '1) begin
      sphere_count++;
    end
    for (int i = 0; i < IDS; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < sphere_count; i++) begin
      if (seen[sphere_words[i][79:64]]) begin
        report_error($sformatf("case %s: sphere ID %0d appears twice", name, sphere_words[i][79:64]));
      end
      seen[sphere_words[i][79:64]] = 1'b1;
      if (expected_words[i] === '1 || expected_words[i][15:0] !== sphere_words[i][79:64]) begin
        report_error($sformatf("case %s: expected result %0d does not belong to its sphere", name, i));
      end
      u_scoreboard.set_expected(sphere_words[i][79:64], expected_words[i][31:0]);
    end
    if (beat_count == 0 || sphere_count == 0 || counter_words[4] === '1 || tree_beats[beat_count - 1][47] !== 1'b1) begin
      report_error($sformatf("case %s: files missing or incomplete (%0d beats, %0d spheres)", name, beat_count, sphere_count));
    end
    $display("case %s: %0d load beats, %0d spheres", name, beat_count, sphere_count);
  endtask

  function automatic int visit_total();
    int total;
    total = 0;
    for (int i = 0; i < sphere_count; i++) begin
      total += expected_words[i][47:32];
    end
    return total;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axi_level(input logic level);
    @(negedge clk);
    while (s_axi_aclk !== level) begin
      @(negedge clk);
    end
  endtask

  task automatic configure_models(input int seed);
    u_sphere_driver.configure(seed, 1);
    u_load_driver.configure(seed, 2);
    u_scoreboard.configure(seed, 3);
    u_west.configure(seed, 4);
    u_east.configure(seed, 5);
  endtask

  task automatic set_pressure(input int sphere_gap, input int load_gap, input int ready_percent);
    u_sphere_driver.set_gap(sphere_gap);
    u_load_driver.set_gap(load_gap);
    u_scoreboard.set_ready_percent(ready_percent);
  endtask

  // The ready outputs may stay low until a valid asks for them, so the bench
  // only waits out the reset synchronizers and the pipeline to the clusters
  task automatic wait_reset_settled();
    wait_cycles(2 * RESET_CYCLES);
  endtask

  // Both resets from the start, longer than the minimum so that the divider
  // runs for the whole register block reset
  task automatic reset_start();
    if (rst_n !== 1'b0 || s_axi_aresetn !== 1'b0) begin
      @(negedge clk);
      rst_n         = 1'b0;
      s_axi_aresetn = 1'b0;
    end
    wait_cycles(RESET_CYCLES);
    u_scoreboard.start();
    wait_cycles(RESET_CYCLES);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    inject_setting = '0;
    u_scoreboard.restart_counts();
    wait_reset_settled();
  endtask

  // Core reset of the minimum length, with the scoreboard updated in the last
  // reset cycle; offer puts a load beat and the next sphere on the ports from
  // the first cycle after the reset, and the sphere is expected to see the
  // tree as that beat leaves it
  task automatic core_reset(input logic [127:0] offer_beat, input bit offer);
    int count;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES - 1);
    u_scoreboard.purge(count);
    u_scoreboard.restart_counts();
    u_scoreboard.mark();
    discarded += count;
    if (offer) begin
      u_load_driver.set_gap(0);
      u_sphere_driver.set_gap(0);
      u_load_driver.push(offer_beat);
      u_sphere_driver.set_hold(1'b0);
      u_scoreboard.set_empty_tree(offer_beat[31:0] == 32'd0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: core reset released, s_axi_aclk %b, %0d spheres discarded", cycle, s_axi_aclk, count);
  endtask

  task automatic drain(input string what);
    int waited;
    int limit;
    waited = 0;
    limit  = 20000;
    @(negedge clk);
    while (!(u_sphere_driver.settled() && u_load_driver.idle() && u_scoreboard.outstanding == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("%s: %0d spheres without result and %0d waiting after %0d cycles",
                             what, u_scoreboard.outstanding, u_sphere_driver.queued(), limit));
    end
  endtask

  // Sends again every sphere of the case without its result from the case's tree
  task automatic sweep(input string what);
    int missing;
    for (int pass = 0; pass < 4; pass++) begin
      drain(what);
      missing = 0;
      for (int i = 0; i < sphere_count; i++) begin
        if (!u_scoreboard.is_done(sphere_words[i][79:64])) begin
          u_sphere_driver.push(sphere_words[i]);
          missing++;
        end
      end
      if (missing == 0) begin
        return;
      end
      $display("cycle %0d: %s: sending %0d spheres again", cycle, what, missing);
    end
    report_error($sformatf("%s: spheres still without a result after four passes", what));
  endtask

  task automatic send_all_spheres();
    for (int i = 0; i < sphere_count; i++) begin
      u_sphere_driver.push(sphere_words[i]);
    end
  endtask

  // ==========================================================================
  // Tree load
  // ==========================================================================

  function automatic logic [31:0] inject_word(input logic [15:0] directive);
    return {15'd0, directive[7], 1'b0, directive[14:8], 1'b0, directive[6:0]};
  endfunction

  function automatic logic [127:0] load_beat(input logic [63:0] beat);
    return {64'd0, 16'd0, beat[47:0]};
  endfunction

  task automatic wait_load_sent();
    @(negedge clk);
    while (!u_load_driver.idle()) begin
      @(negedge clk);
    end
  endtask

  // The specification gives no bound on the write of the last beat, so the
  // bench allows a fixed settling time before ERR_INJECT changes
  localparam int LOAD_SETTLE = 16;

  task automatic wait_load_written();
    wait_load_sent();
    wait_cycles(LOAD_SETTLE);
  endtask

  task automatic load_tree();
    logic [31:0] setting;
    int          start;
    start = cycle;
    for (int i = 0; i < beat_count; i++) begin
      setting = inject_word(tree_beats[i][63:48]);
      if (setting != inject_setting) begin
        wait_load_written();
        u_axi.write(REG_ERR_INJECT, setting);
        inject_setting = setting;
      end
      u_load_driver.push(load_beat(tree_beats[i]));
    end
    wait_load_written();
    u_axi.write(REG_ERR_INJECT, 32'd0);
    inject_setting = '0;
    $display("cycle %0d: tree of %s loaded in %0d cycles", cycle, case_name, cycle - start);
  endtask

  function automatic logic [63:0] root_beat();
    for (int i = 0; i < beat_count; i++) begin
      if (tree_beats[i][46:32] == 15'd0) begin
        return {16'd0, 1'b1, tree_beats[i][46:0]};
      end
    end
    return 64'h0000_8000_0000_0000;
  endfunction

  // root with no occupied child: every sphere ends after one visit, no hit
  localparam logic [63:0] EMPTY_ROOT_BEAT = 64'h0000_8000_0000_0000;

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    u_axi.check_read(address, expected, name);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    u_axi.read(address, value);
  endtask

  // Results, spheres and overflows since the last core reset
  task automatic check_event_counts();
    logic [31:0] misses;
    check_register(REG_CNT_RESULTS, u_scoreboard.results_counted, "CNT_RESULTS");
    check_register(REG_CNT_SPHERES, u_scoreboard.accepted_counted, "CNT_SPHERES");
    check_register(REG_CNT_OVERFLOW, u_scoreboard.overflow_counted, "CNT_OVERFLOW");
    read_register(REG_CNT_MISSES, misses);
    $display("CNT_RESULTS %0d, CNT_SPHERES %0d, CNT_OVERFLOW %0d, CNT_MISSES %0d",
             u_scoreboard.results_counted, u_scoreboard.accepted_counted, u_scoreboard.overflow_counted, misses);
  endtask

  // Every sphere once after the full load: the case's counter file holds
  task automatic check_case_counters();
    logic [31:0] visits;
    check_register(REG_CNT_CORR, counter_words[0], "CNT_CORR");
    check_register(REG_CNT_UNCORR, counter_words[1], "CNT_UNCORR");
    check_register(REG_CNT_PARITY, counter_words[2], "CNT_PARITY");
    check_register(REG_CNT_OVERFLOW, counter_words[3], "CNT_OVERFLOW");
    u_axi.write(REG_PERF_CTRL, 32'd1);
    read_register(REG_PERF_VISITS, visits);
    if (visits !== counter_words[4]) begin
      report_error($sformatf("PERF_VISITS %0d, expected %0d", visits, counter_words[4]));
    end

    // every other node visit, parity refetches included, is one miss request
    check_register(REG_CNT_MISSES, visit_total() - counter_words[4], "CNT_MISSES");
    $display("expected CNT_CORR %0d, CNT_UNCORR %0d, CNT_PARITY %0d, CNT_OVERFLOW %0d, PERF_VISITS %0d; PERF_VISITS read %0d",
             counter_words[0], counter_words[1], counter_words[2], counter_words[3], counter_words[4], visits);
    check_event_counts();
  endtask

  // RC counters and the live performance counters cleared at idle, with the
  // scoreboard's totals
  task automatic clear_counters();
    for (logic [11:0] address = REG_CNT_CORR; address <= REG_CNT_MISSES; address += 12'd4) begin
      u_axi.write(address, 32'd0);
    end
    u_axi.write(REG_PERF_CTRL, 32'd2);
    u_scoreboard.restart_counts();
  endtask

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  task automatic passthrough_balance();
    u_west.stop();
    wait_cycles(24);
    if (u_west.credits != 4 || u_east.credits_owed() != 0 || u_west.sent != u_east.received) begin
      report_error($sformatf("pass-through: %0d beats sent, %0d received, west holds %0d credits, east owes %0d",
                             u_west.sent, u_east.received, u_west.credits, u_east.credits_owed()));
    end else begin
      $display("pass-through: %0d beats, each two cycles, credits balanced", u_east.received);
    end
  endtask

  // ==========================================================================
  // Cases run once after a full load
  // ==========================================================================

  task automatic test_case(input string name, input int sphere_gap, input int load_gap, input int ready_percent);
    read_case(name);
    u_west.start(50);
    u_east.set_delay(4);
    reset_start();
    set_pressure(sphere_gap, load_gap, ready_percent);
    load_tree();
    u_scoreboard.mark();
    send_all_spheres();
    drain(name);
    sweep(name);
    $display("results by cluster: %0d %0d %0d %0d", u_scoreboard.cluster_results[0], u_scoreboard.cluster_results[1],
             u_scoreboard.cluster_results[2], u_scoreboard.cluster_results[3]);
    check_case_counters();
  endtask

  // Another case on the running unit: the new tree is loaded over the old one,
  // and every node that the new spheres visit is written by it
  task automatic run_next_case(input string name, input int sphere_gap, input int load_gap, input int ready_percent);
    read_case(name);
    clear_counters();
    set_pressure(sphere_gap, load_gap, ready_percent);
    load_tree();
    u_scoreboard.mark();
    send_all_spheres();
    drain(name);
    sweep(name);
    check_case_counters();
  endtask

  // Every stack entry of every context pushed and popped, and every bit of
  // every hot-store bank read back, in each cluster
  task automatic test_directed();
    test_case("directed", 20, 10, 80);
    run_next_case("hot_words", 0, 0, 100);
    if (u_scoreboard.clusters_used() != 4) begin
      report_error($sformatf("hot_words: only %0d clusters traversed spheres", u_scoreboard.clusters_used()));
    end
  endtask

  // Four clusters with results waiting share the result port in turn
  localparam int ROTATION_RESULTS = 16;

  // Short spheres only, so that the drain does not wait for a long one
  localparam int ROTATION_SPHERES   = 160;
  localparam int ROTATION_VISIT_MAX = 40;

  task automatic check_merge_rotation();
    int counts [4];
    int blocked;
    int sent;
    u_scoreboard.mark();
    set_pressure(0, 0, 0);
    sent = 0;
    for (int i = 0; i < sphere_count && sent < ROTATION_SPHERES; i++) begin
      if (expected_words[i][47:32] <= ROTATION_VISIT_MAX) begin
        u_sphere_driver.push(sphere_words[i]);
        sent++;
      end
    end
    blocked = 0;
    while (blocked < 400) begin
      @(negedge clk);
      blocked = (u_sphere_driver.idle() || (sph_valid === 1'b1 && sph_ready !== 1'b1)) ? blocked + 1 : 0;
    end
    u_scoreboard.start_cluster_log();
    u_scoreboard.set_ready_percent(100);
    while (u_scoreboard.cluster_log.size() < ROTATION_RESULTS) begin
      @(negedge clk);
    end
    counts = '{0, 0, 0, 0};
    for (int i = 0; i < ROTATION_RESULTS; i++) begin
      counts[u_scoreboard.cluster_log[i]]++;
    end
    $display("first %0d results after a result stall, by cluster: %0d %0d %0d %0d",
             ROTATION_RESULTS, counts[0], counts[1], counts[2], counts[3]);
    for (int k = 0; k < 4; k++) begin
      if (counts[k] < ROTATION_RESULTS / 4 - 1) begin
        report_error($sformatf("cluster %0d delivered %0d of the first %0d results while all four held results",
                               k, counts[k], ROTATION_RESULTS));
      end
    end
    set_pressure(0, 0, 60);
    drain("result rotation");
  endtask

  task automatic test_random();
    test_case("random_hot", 30, 30, 60);
    check_merge_rotation();
    check_event_counts();
  endtask

  // Node address that a sphere of miss_single misses on: the tree holds one
  // node per octant at each level, on the path of the sphere's centre
  function automatic int single_miss_address(input logic [127:0] sphere);
    int          address;
    logic [31:0] word;
    logic [2:0]  child;
    logic [7:0]  nodemask;
    address = 0;
    for (int level = 0; level < 2; level++) begin
      word = '0;
      for (int i = 0; i < beat_count; i++) begin
        if (tree_beats[i][46:32] == 15'(address)) begin
          word = tree_beats[i][31:0];
        end
      end
      child    = {sphere[47 - level], sphere[31 - level], sphere[15 - level]};
      nodemask = word[7:0] & word[15:8];
      address  = int'(word[30:16]);
      for (int k = 0; k < 8; k++) begin
        if (k < child && nodemask[k]) begin
          address++;
        end
      end
    end
    return address;
  endfunction

  // One sphere at a time on an idle unit, until each cluster has missed on
  // each full-store bank; the probe at the cluster ports times these misses
  task automatic test_single_misses();
    bit covered [4][16];
    int missing;
    int index;
    int bank;
    read_case("miss_single");
    clear_counters();
    set_pressure(0, 0, 100);
    load_tree();
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        covered[k][b] = 1'b0;
      end
    end
    missing = 64;
    single_miss_phase = 1'b1;
    for (int round = 0; round < 12 && missing > 0; round++) begin
      for (int j = 0; j < sphere_count; j++) begin
        index = (j + round) % sphere_count;
        bank  = single_miss_address(sphere_words[index]) % 16;
        u_sphere_driver.push(sphere_words[index]);
        drain("single misses");
        if (!covered[u_scoreboard.last_cluster][bank]) begin
          covered[u_scoreboard.last_cluster][bank] = 1'b1;
          missing--;
        end
      end
    end
    single_miss_phase = 1'b0;
    if (missing > 0) begin
      report_error($sformatf("single misses: %0d pairs of cluster and bank never met", missing));
    end
    check_register(REG_CNT_MISSES, u_scoreboard.results_counted, "CNT_MISSES, one a sphere");
    check_register(REG_CNT_CORR, 32'd0, "CNT_CORR after single misses");
    check_event_counts();
  endtask

  // All four clusters miss on one bank
  task automatic test_miss_bank();
    logic [31:0] misses;
    logic [31:0] waits;
    test_case("miss_bank", 0, 0, 100);
    read_register(REG_CNT_MISSES, misses);
    read_register(REG_PERF_WAITS, waits);
    if (u_scoreboard.clusters_used() != 4) begin
      report_error($sformatf("miss_bank: only %0d clusters traversed spheres", u_scoreboard.clusters_used()));
    end
    if (misses == 0) begin
      report_error("miss_bank: CNT_MISSES is 0");
    end
    $display("miss_bank: %0d misses, %0d lane slots waiting, every result present once", misses, waits);
    run_next_case("miss_spread", 0, 0, 100);
    test_single_misses();
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic test_reset_core();
    int          offsets [4];
    offsets = '{23, 58, 97, 131};
    read_case("small");
    u_west.start(60);
    u_east.set_delay(3);
    reset_start();
    set_pressure(20, 10, 70);
    load_tree();
    u_axi.write(REG_CTRL, 32'd1);
    u_axi.write(REG_ERR_INJECT, INJECT_HARMLESS);
    send_all_spheres();

    for (int event_index = 0; event_index < 4; event_index++) begin
      wait_cycles(offsets[event_index]);
      if (u_sphere_driver.queued() < 40) begin
        send_all_spheres();
      end
      u_sphere_driver.set_hold(1'b1);
      fork
        core_reset({64'd0, EMPTY_ROOT_BEAT}, 1'b1);
        begin
          wait_cycles(5);
          check_register(REG_CNT_RESULTS, 32'd0, "CNT_RESULTS during a core reset");
          check_register(REG_CNT_MISSES, 32'd0, "CNT_MISSES after a core reset");
        end
      join
      // spheres offered with the load beat see the empty root
      for (int waited = 0; waited < 500 && u_scoreboard.accepted_counted < 12; waited++) begin
        @(negedge clk);
      end
      if (u_scoreboard.accepted_counted < 12) begin
        report_error("spheres were not accepted within 500 cycles of a core reset");
      end
      u_sphere_driver.set_hold(1'b1);
      drain("empty root after a core reset");
      if (u_scoreboard.first_sphere_cycle < u_scoreboard.first_load_cycle) begin
        report_error("after a core reset a sphere was accepted before the waiting load beat");
      end
      if (u_scoreboard.clusters_used() != 4) begin
        $display("note: %0d of 4 clusters traversed the spheres after reset %0d", u_scoreboard.clusters_used(), event_index);
      end
      u_scoreboard.set_empty_tree(1'b0);
      u_load_driver.push({64'd0, root_beat()});
      wait_load_written();
      check_register(REG_CTRL, 32'd1, "CTRL after a core reset");
      check_register(REG_ERR_INJECT, INJECT_HARMLESS, "ERR_INJECT after a core reset");
      set_pressure(20, 10, 70);
      u_sphere_driver.set_hold(1'b0);
    end

    sweep("reset_core");
    check_event_counts();
    $display("reset_core: %0d spheres discarded by 4 core resets and sent again", discarded);
  endtask

  // ==========================================================================
  // Register block reset alone
  // ==========================================================================

  task automatic axi_reset(input logic level);
    wait_axi_level(level);
    s_axi_aresetn = 1'b0;
    wait_cycles(RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    $display("cycle %0d: register block reset released, s_axi_aclk %b", cycle, s_axi_aclk);
  endtask

  task automatic test_reset_axi();
    bit          aborted;
    int          accepted;
    logic [31:0] value;
    read_case("small");
    u_west.start(60);
    u_east.set_delay(3);
    reset_start();
    set_pressure(20, 10, 70);
    load_tree();
    send_all_spheres();

    for (int event_index = 0; event_index < 4; event_index++) begin
      if (u_sphere_driver.queued() < 40) begin
        send_all_spheres();
      end
      u_axi.write(REG_CTRL, 32'd1);
      u_axi.write(REG_ERR_INJECT, INJECT_HARMLESS);
      wait_cycles(30 + 7 * event_index);
      fork
        begin
          if (event_index % 2 == 0) begin
            u_axi.write_full(REG_CTRL, 32'd0, ADDRESS_FIRST, 8, 0, aborted, accepted);
          end else begin
            u_axi.read_full(REG_ID, 12, value, aborted);
          end
          if (!aborted) begin
            report_error("the AXI access meant to be cut by the register block reset completed");
          end
        end
        begin
          wait_cycles(6);
          axi_reset(event_index < 2 ? 1'b1 : 1'b0);
        end
        begin
          // queued during the reset, so it starts in the first cycle after it
          wait_cycles(6 + RESET_CYCLES);
          check_register(REG_CTRL, 32'd0, "CTRL after the register block reset");
          check_register(REG_ERR_INJECT, 32'd0, "ERR_INJECT after the register block reset");
        end
      join
      check_register(REG_ID, ID_VALUE, "ID after the register block reset");
    end

    // counters keep counting through a register block reset
    u_sphere_driver.set_hold(1'b1);
    drain("reset_axi");
    check_event_counts();
    u_sphere_driver.set_hold(1'b0);

    // register block released while the core is still in reset
    send_all_spheres();
    wait_cycles(40);
    fork
      begin
        @(negedge clk);
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;
        wait_cycles(RESET_CYCLES);
        s_axi_aresetn = 1'b1;
        $display("cycle %0d: register block released during a core reset, s_axi_aclk %b", cycle, s_axi_aclk);
      end
      begin
        wait_cycles(RESET_CYCLES);
        check_register(REG_ID, ID_VALUE, "ID read during a core reset");
        u_axi.write(REG_CTRL, 32'd1);
        check_register(REG_CTRL, 32'd1, "CTRL written during a core reset");
        check_register(REG_CNT_RESULTS, 32'd0, "CNT_RESULTS during a core reset");
        if (rst_n !== 1'b0) begin
          report_error("the AXI accesses after the register block reset outlasted the core reset");
        end
      end
    join
    begin
      int count;
      u_scoreboard.purge(count);
      discarded += count;
      u_scoreboard.restart_counts();
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
    sweep("reset_axi");
    check_event_counts();
    check_register(REG_CTRL, 32'd1, "CTRL at the end");
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  // core reset starts at cycle 0 of the window and the register block reset
  // at offset; each lasts the minimum length
  task automatic both_resets(input int offset);
    int core_start;
    int axi_start;
    int last;
    int count;
    core_start = (offset < 0) ? -offset : 0;
    axi_start  = (offset < 0) ? 0 : offset;
    last       = ((core_start > axi_start) ? core_start : axi_start) + RESET_CYCLES;
    for (int k = 0; k <= last; k++) begin
      @(negedge clk);
      if (k == core_start) begin
        rst_n = 1'b0;
      end
      if (k == axi_start) begin
        s_axi_aresetn = 1'b0;
      end
      if (k == core_start + RESET_CYCLES - 1) begin
        u_scoreboard.purge(count);
        u_scoreboard.restart_counts();
        discarded += count;
      end
      if (k == core_start + RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("cycle %0d: core reset released, s_axi_aclk %b", cycle, s_axi_aclk);
      end
      if (k == axi_start + RESET_CYCLES) begin
        s_axi_aresetn = 1'b1;
        $display("cycle %0d: register block reset released, s_axi_aclk %b", cycle, s_axi_aclk);
      end
    end
  endtask

  task automatic test_reset_both();
    int offsets [6];
    offsets = '{0, 1, -1, 4, -4, 5};
    read_case("directed");
    u_west.start(60);
    u_east.set_delay(3);
    reset_start();
    set_pressure(10, 10, 80);
    load_tree();
    for (int event_index = 0; event_index < 6; event_index++) begin
      send_all_spheres();
      wait_cycles(20 + 3 * event_index);
      u_axi.write(REG_CTRL, 32'd1);
      both_resets(offsets[event_index]);
      wait_reset_settled();
      check_register(REG_CTRL, 32'd0, "CTRL after both resets");
      check_register(REG_ERR_INJECT, 32'd0, "ERR_INJECT after both resets");
    end

    // clean run of the whole case after one more joint reset
    u_sphere_driver.set_hold(1'b1);
    u_sphere_driver.drop_pending();
    drain("reset_both");
    both_resets(0);
    wait_reset_settled();
    u_sphere_driver.set_hold(1'b0);
    for (int i = 0; i < sphere_count; i++) begin
      u_scoreboard.set_expected(sphere_words[i][79:64], expected_words[i][31:0]);
    end
    send_all_spheres();
    drain("reset_both clean run");
    sweep("reset_both clean run");
    check_case_counters();
  endtask

  // ==========================================================================
  // Pass-through with core resets
  // ==========================================================================

  task automatic test_passthrough();
    int mark_sent;
    int waited;
    reset_start();
    u_east.set_delay(1);
    u_west.start(100);
    wait_cycles(40);
    for (int offset = 0; offset < 12; offset++) begin
      // reset at each cycle offset from a beat
      mark_sent = u_west.sent;
      waited    = 0;
      @(negedge clk);
      while ((u_west.sent == mark_sent || u_west.sent % 8 != 0) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 200) begin
        report_error("the west neighbour stopped sending: its credits did not come back");
        break;
      end
      wait_cycles(offset);
      core_reset('0, 1'b0);
      wait_cycles(20);
    end
    wait_cycles(40);
    passthrough_balance();
    if (u_east.received < 200) begin
      report_error($sformatf("pass-through carried only %0d beats", u_east.received));
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // divider phase: level of s_axi_aclk on the falling clk edge of even cycles
  function automatic logic divider_phase();
    return s_axi_aclk ^ cycle[0];
  endfunction

  task automatic flip_divider_phase();
    logic phase_before;
    @(negedge clk);
    phase_before = divider_phase();
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_cycles(attempt + 3);
      core_reset('0, 1'b0);
      wait_reset_settled();
      @(negedge clk);
      if (divider_phase() != phase_before) begin
        $display("cycle %0d: divider phase now %b", cycle, divider_phase());
        return;
      end
    end
    report_error("four core resets did not change the divider phase");
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [12];
    unmapped = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h058,
                 12'h05C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_STATUS, 32'd0, "STATUS at idle");
    for (int i = 0; i < 12; i++) begin
      check_register(unmapped[i], 32'd0, "unmapped address");
    end

    // read-only registers ignore writes
    u_axi.write(REG_ID, 32'h0);
    u_axi.write(REG_STATUS, 32'hFFFF_FFFF);
    u_axi.write(REG_PERF_CYCLES, 32'h1234_5678);
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_STATUS, 32'd0, "STATUS after a write");
    check_register(12'h030, 32'd0, "unmapped address after a write");
    u_axi.write(12'h030, 32'hFFFF_FFFF);
    check_register(12'h030, 32'd0, "unmapped address after a write to it");

    // CTRL and ERR_INJECT, writes in each channel order
    u_axi.write(REG_CTRL, 32'hFFFF_FFFF);
    check_register(REG_CTRL, 32'd1, "CTRL after writing all ones");
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 3; gap++) begin
        bit aborted;
        int accepted;
        u_axi.write_full(REG_CTRL, {31'd0, gap[0] ^ order[0]}, order, gap, gap, aborted, accepted);
        check_register(REG_CTRL, {31'd0, gap[0] ^ order[0]}, "CTRL after a write");
        u_axi.write_full(REG_ERR_INJECT, 32'h0000_1234 + order * 16 + gap, order, 2 - gap, 0, aborted, accepted);
        check_register(REG_ERR_INJECT, (32'h0000_1234 + order * 16 + gap) & ERR_INJECT_MASK, "ERR_INJECT after a write");
      end
    end
    u_axi.write(REG_ERR_INJECT, 32'hFFFF_FFFF);
    check_register(REG_ERR_INJECT, ERR_INJECT_MASK, "ERR_INJECT after writing all ones");
    u_axi.write(REG_ERR_INJECT, 32'd0);
    u_axi.write(REG_CTRL, 32'd0);

    // a read and a write in progress at once
    fork
      u_axi.write(REG_CTRL, 32'd1);
      check_register(REG_ID, ID_VALUE, "ID read beside a write");
    join
    check_register(REG_CTRL, 32'd1, "CTRL after a write beside a read");
    begin
      logic [31:0] value;
      bit          aborted;
      u_axi.read_full(REG_CTRL, 6, value, aborted);
      if (value !== 32'd1) begin
        report_error($sformatf("CTRL read with a late rready gives %h", value));
      end
    end

    // next address offered while the response is held back
    begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      u_axi.read_pair(REG_ID, REG_CTRL, 8, first_value, second_value);
      if (first_value !== ID_VALUE || second_value !== 32'd1) begin
        report_error($sformatf("ID and CTRL read back to back give %h and %h", first_value, second_value));
      end
    end
    u_axi.write_pair(REG_CTRL, 32'd0, REG_ERR_INJECT, 32'h0000_0305, 8);
    check_register(REG_CTRL, 32'd0, "CTRL after two writes back to back");
    check_register(REG_ERR_INJECT, 32'h0000_0305 & ERR_INJECT_MASK, "ERR_INJECT after two writes back to back");
    u_axi.write(REG_ERR_INJECT, 32'd0);
    u_axi.write(REG_CTRL, 32'd0);
  endtask

  // PERF_CTRL strobes: the snapshot holds the clk cycles between strobes
  task automatic check_performance_counters();
    bit          aborted;
    int          clear_cycle;
    int          snap_cycle;
    int          second_cycle;
    int          clear_only_cycle;
    int          lane_slots;
    logic [31:0] value;

    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, clear_cycle);
    wait_cycles(150);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, snap_cycle);
    check_register(REG_PERF_CYCLES, snap_cycle - clear_cycle, "PERF_CYCLES between clear and snapshot");
    check_register(REG_PERF_VISITS, 32'd0, "PERF_VISITS at idle");
    check_register(REG_PERF_CONFLICTS, 32'd0, "PERF_CONFLICTS at idle");
    check_register(REG_PERF_WAITS, 32'd0, "PERF_WAITS at idle");
    read_register(REG_PERF_EMPTIES, value);
    lane_slots = (snap_cycle - clear_cycle == 0) ? 0 : value / (snap_cycle - clear_cycle);
    if (value != lane_slots * (snap_cycle - clear_cycle) || lane_slots < 8 || lane_slots > 20 || lane_slots % 4 != 0) begin
      report_error($sformatf("PERF_EMPTIES %0d at idle over %0d cycles is not a whole number of lanes per cycle",
                             value, snap_cycle - clear_cycle));
    end else begin
      $display("PERF_EMPTIES at idle: %0d lane slots a cycle, %0d lanes a cluster", lane_slots, lane_slots / 4);
    end

    // snapshot without clear leaves the live count running
    wait_cycles(40);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, DATA_FIRST, 1, 0, aborted, second_cycle);
    check_register(REG_PERF_CYCLES, second_cycle - clear_cycle, "PERF_CYCLES after a second snapshot");

    // clear without snapshot keeps the snapshot
    u_axi.write_full(REG_PERF_CTRL, 32'd2, ADDRESS_FIRST, 1, 0, aborted, clear_only_cycle);
    check_register(REG_PERF_CYCLES, second_cycle - clear_cycle, "PERF_CYCLES after a clear alone");
    wait_cycles(30);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, snap_cycle);
    check_register(REG_PERF_CYCLES, snap_cycle - clear_only_cycle, "PERF_CYCLES after clear, then snapshot");

    // snapshot and clear in one write: the snapshot takes the live value
    // before the clear, and the next snapshot counts from the clear
    wait_cycles(20);
    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, clear_cycle);
    check_register(REG_PERF_CYCLES, clear_cycle - clear_only_cycle, "PERF_CYCLES after snapshot and clear");
    wait_cycles(10);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, snap_cycle);
    check_register(REG_PERF_CYCLES, snap_cycle - clear_cycle, "PERF_CYCLES after snapshot and clear, then snapshot");
  endtask

  // RC counter cleared while spheres are accepted: events before one cycle are
  // gone, every event from that cycle on is kept
  task automatic check_counter_clear();
    bit          aborted;
    int          write_cycle;
    int          first;
    int          transition;
    logic [31:0] value;
    logic [31:0] counts [12];

    // one sphere at each cycle offset from the start of the clearing write;
    // transition is the first acceptance cycle, counted from that start,
    // whose sphere survives the clear
    transition = -1;
    for (int offset = 0; offset < 12; offset++) begin
      u_sphere_driver.set_gap(0);
      u_sphere_driver.set_hold(1'b1);
      u_sphere_driver.push(sphere_words[0]);
      wait_axi_level(1'b1);
      first = cycle;
      u_scoreboard.mark();
      fork
        u_axi.write_full(REG_CNT_SPHERES, 32'd0, TOGETHER, 0, 0, aborted, write_cycle);
        begin
          wait_cycles(offset);
          u_sphere_driver.set_hold(1'b0);
        end
      join
      drain("counter clear");
      read_register(REG_CNT_SPHERES, counts[offset]);
      if (counts[offset] > 1) begin
        report_error($sformatf("CNT_SPHERES %0d after a clear and one sphere", counts[offset]));
      end
      if (offset > 0 && counts[offset] < counts[offset - 1]) begin
        report_error("a sphere accepted later than one that counted was cleared");
      end
      if (transition < 0 && counts[offset] == 1) begin
        transition = u_scoreboard.first_sphere_cycle - first;
      end
    end
    if (transition < 0) begin
      report_error("CNT_SPHERES clear erased a sphere accepted 11 cycles after the write started");
      transition = 0;
    end
    $display("CNT_SPHERES clear: spheres accepted from cycle %0d after the write starts are kept", transition);

    // back to back spheres across the clear
    u_sphere_driver.set_hold(1'b1);
    for (int i = 0; i < 48; i++) begin
      u_sphere_driver.push(sphere_words[i % sphere_count]);
    end
    u_sphere_driver.set_hold(1'b0);
    wait_cycles(12);
    wait_axi_level(1'b1);
    first = cycle;
    u_axi.write_full(REG_CNT_SPHERES, 32'd0, TOGETHER, 0, 0, aborted, write_cycle);
    drain("counter clear");
    read_register(REG_CNT_SPHERES, value);
    if (value !== u_scoreboard.accepted_since(first + transition)) begin
      report_error($sformatf("CNT_SPHERES %0d after a clear in back-to-back traffic, expected %0d",
                             value, u_scoreboard.accepted_since(first + transition)));
    end
    check_register(REG_CNT_RESULTS, u_scoreboard.results_counted, "CNT_RESULTS beside the clears");
  endtask

  task automatic test_regs();
    read_case("directed");
    u_west.start(50);
    u_east.set_delay(2);
    reset_start();
    check_register(REG_CTRL, 32'd0, "CTRL reset value");
    check_register(REG_ERR_INJECT, 32'd0, "ERR_INJECT reset value");
    for (int phase = 0; phase < 2; phase++) begin
      $display("register checks, divider phase %b", divider_phase());
      check_register_map();
      check_performance_counters();
      if (phase == 0) begin
        set_pressure(0, 0, 100);
        load_tree();
      end
      check_counter_clear();
      if (phase == 0) begin
        flip_divider_phase();
      end
    end
    sweep("regs");
  endtask

  // ==========================================================================
  // Load and sphere arbitration
  // ==========================================================================

  task automatic test_load_arb();
    int gaps;
    read_case("small");
    u_west.start(50);
    u_east.set_delay(2);
    reset_start();
    set_pressure(0, 0, 90);
    load_tree();

    // a load offered beside a sphere stream waits for the spheres in flight;
    // it writes the same tree again
    for (int pass = 0; pass < 3; pass++) begin
      send_all_spheres();
    end
    wait_cycles(40);
    u_scoreboard.mark();
    for (int i = 0; i < beat_count; i++) begin
      u_load_driver.push(load_beat(tree_beats[i]));
    end
    wait_load_written();
    if (u_scoreboard.first_load_cycle < 0) begin
      report_error("the load offered beside a sphere stream was never accepted");
    end
    $display("cycle %0d: load beside a sphere stream done, first beat at cycle %0d", cycle, u_scoreboard.first_load_cycle);
    drain("small after the load");
    sweep("small");

    // a new tree with long gaps between beats while spheres wait
    read_case("directed");
    u_scoreboard.mark();
    u_load_driver.push(load_beat(tree_beats[0]));
    wait_load_sent();
    send_all_spheres();
    check_register(REG_STATUS, 32'd1, "STATUS while a load is open");
    for (int i = 1; i < beat_count; i++) begin
      gaps = (i % 5 == 0) ? 40 : (i % 3);
      wait_cycles(gaps);
      u_load_driver.push(load_beat(tree_beats[i]));
      wait_load_sent();
    end
    drain("directed after a slow load");
    if (u_scoreboard.first_sphere_cycle <= u_scoreboard.last_load_cycle) begin
      report_error($sformatf("sphere accepted at cycle %0d, before the last load beat at cycle %0d",
                             u_scoreboard.first_sphere_cycle, u_scoreboard.last_load_cycle));
    end
    sweep("directed");

    // sphere and load beat together at an idle unit: the load goes first
    for (int round = 0; round < 4; round++) begin
      wait_cycles(round % 2 + 3);
      u_scoreboard.mark();
      u_scoreboard.set_empty_tree(round % 2 == 0);
      u_load_driver.push({64'd0, (round % 2 == 0) ? EMPTY_ROOT_BEAT : root_beat()});
      u_sphere_driver.push(sphere_words[round]);
      drain("sphere and load together");
      if (u_scoreboard.first_sphere_cycle < u_scoreboard.first_load_cycle) begin
        report_error("a sphere offered with a load beat at an idle unit was accepted first");
      end
      u_scoreboard.set_empty_tree(1'b0);
    end

    // every cluster's hot store agrees with the full store
    u_scoreboard.mark();
    set_pressure(10, 0, 80);
    for (int pass = 0; pass < 4; pass++) begin
      send_all_spheres();
    end
    drain("directed on every cluster");
    sweep("directed on every cluster");
    if (u_scoreboard.clusters_used() != 4) begin
      report_error($sformatf("only %0d clusters traversed spheres", u_scoreboard.clusters_used()));
    end
    $display("results by cluster: %0d %0d %0d %0d", u_scoreboard.cluster_results[0], u_scoreboard.cluster_results[1],
             u_scoreboard.cluster_results[2], u_scoreboard.cluster_results[3]);
  endtask

  `include "tb/cdu_tb_dispatch_tests.svh"

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  localparam int WINDOW      = 2000;
  localparam int FULL_STEADY = 64;

  task automatic test_workload();
    int          held;
    int          steady;
    int          start_cycle;
    int          end_cycle;
    bit          aborted;
    logic [31:0] cycles;
    logic [31:0] visits;
    logic [31:0] conflicts;
    logic [31:0] waits;
    logic [31:0] empties;
    int          lane_count;
    int          slots;
    real         rate;

    read_case("workload");
    u_west.start(50);
    u_east.set_delay(2);
    reset_start();
    set_pressure(0, 0, 100);
    load_tree();

    // lanes of the unit: every slot of an idle unit is empty
    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, start_cycle);
    wait_cycles(40);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, end_cycle);
    read_register(REG_PERF_EMPTIES, empties);
    lane_count = empties / (end_cycle - start_cycle);
    send_all_spheres();

    // queues full: the unit holds all the spheres it can, so the count in
    // flight stops rising. The port itself stalls only briefly, since every
    // entry that a lane frees takes the next sphere.
    held   = 0;
    steady = 0;
    while (steady < FULL_STEADY) begin
      @(negedge clk);
      if (u_scoreboard.outstanding > held) begin
        held   = u_scoreboard.outstanding;
        steady = 0;
      end else if (held > 0) begin
        steady++;
      end
    end
    $display("cycle %0d: queues full after %0d spheres, %0d in flight", cycle, u_scoreboard.accepted_total, held);

    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, start_cycle);
    check_register(REG_STATUS, 32'd2, "STATUS with spheres in flight");
    wait_cycles(WINDOW);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, end_cycle);
    if (u_sphere_driver.idle()) begin
      report_error("the sphere input ran dry inside the window");
    end
    read_register(REG_PERF_CYCLES, cycles);
    read_register(REG_PERF_VISITS, visits);
    read_register(REG_PERF_CONFLICTS, conflicts);
    read_register(REG_PERF_WAITS, waits);
    read_register(REG_PERF_EMPTIES, empties);
    if (cycles != end_cycle - start_cycle) begin
      report_error($sformatf("PERF_CYCLES %0d, the window was %0d cycles", cycles, end_cycle - start_cycle));
    end
    rate = (cycles == 0) ? 0.0 : real'(visits) / real'(cycles);
    $display("FIGURE hot_visits_per_cycle %0.3f", rate);
    $display("visits per sphere (model): %0.2f", real'(visit_total()) / real'(sphere_count));
    $display("window: %0d cycles, %0d visits, lane slots lost: %0d to conflicts, %0d to waits, %0d to empty queues",
             cycles, visits, conflicts, waits, empties);
    if (cycles != 0) begin
      $display("per cycle: %0.3f conflicts, %0.3f waits, %0.3f empties",
               real'(conflicts) / real'(cycles), real'(waits) / real'(cycles), real'(empties) / real'(cycles));
    end

    // With full queues, no miss and no parity error, every lane slot is a
    // visit, a conflict, a wait or an empty slot. Slot events reach the
    // counters a few cycles after their slot, so the window's edges may move
    // a few slots per lane between windows.
    slots = visits + conflicts + waits + empties;
    $display("lane slots counted %0d of %0d (%0d lanes)", slots, lane_count * cycles, lane_count);
    if (slots > lane_count * cycles + 4 * lane_count || slots + 4 * lane_count < lane_count * cycles) begin
      report_error($sformatf("lane slots counted %0d, the window holds %0d", slots, lane_count * cycles));
    end

    // With full queues the prefetch hides every exit, so a lane that takes no
    // spheres shows here as one lost slot a cycle
    if (waits + empties > cycles / 4) begin
      report_error($sformatf("%0d lane slots lost to waits and empty queues in %0d cycles with full queues",
                             waits + empties, cycles));
    end

    // spheres not yet accepted are dropped; every accepted one is checked
    u_sphere_driver.drop_pending();
    drain("workload");
    check_event_counts();
    for (int i = 0; i < 3; i++) begin
      if (counter_words[i] != 0) begin
        report_error("the workload case expects error counts, which a partial run cannot check");
      end
    end
    check_register(REG_CNT_CORR, 32'd0, "CNT_CORR");
    check_register(REG_CNT_UNCORR, 32'd0, "CNT_UNCORR");
    check_register(REG_CNT_PARITY, 32'd0, "CNT_PARITY");
    check_burst_slots(lane_count);
    check_lanes_after_resets();
  endtask

  // Core resets while every lane fetches spheres as fast as the queues allow,
  // then every lane must take spheres again: a window with full queues loses
  // almost no slot to waits. The reset offsets step by one cycle, so that some
  // resets fall between a lane's queue grant and its read data.
  localparam int FLOOD_RESETS = 24;

  task automatic check_lanes_after_resets();
    bit          aborted;
    int          start_cycle;
    int          end_cycle;
    logic [31:0] cycles;
    logic [31:0] waits;
    logic [31:0] empties;

    u_sphere_driver.set_gap(0);
    for (int i = 0; i < 1200; i++) begin
      u_sphere_driver.push(sphere_words[i]);
    end
    for (int event_index = 0; event_index < FLOOD_RESETS; event_index++) begin
      core_reset({64'd0, EMPTY_ROOT_BEAT}, 1'b1);
      wait_reset_settled();
      wait_cycles(4 + event_index);
    end
    u_sphere_driver.set_hold(1'b1);
    u_sphere_driver.drop_pending();
    drain("flood of core resets");
    u_scoreboard.set_empty_tree(1'b0);
    u_load_driver.push({64'd0, root_beat()});
    wait_load_written();

    // spheres arrive at one a cycle, twice as fast as the lanes finish them,
    // so the queues fill up during the first cycles and stay full
    u_scoreboard.mark();
    u_sphere_driver.set_hold(1'b0);
    for (int i = 0; i < 700; i++) begin
      u_sphere_driver.push(sphere_words[i]);
    end
    wait_cycles(200);
    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, start_cycle);
    wait_cycles(300);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, end_cycle);
    read_register(REG_PERF_CYCLES, cycles);
    read_register(REG_PERF_WAITS, waits);
    read_register(REG_PERF_EMPTIES, empties);
    $display("after %0d core resets: %0d cycles with full queues, %0d waits, %0d empty slots",
             FLOOD_RESETS, cycles, waits, empties);
    if (waits + empties > cycles / 4) begin
      report_error($sformatf("after core resets %0d lane slots lost to waits and empty queues in %0d cycles",
                             waits + empties, cycles));
    end
    u_sphere_driver.drop_pending();
    drain("full queues after core resets");
  endtask

  // From idle to idle, every lane slot of a burst is a visit, a conflict, a
  // wait or an empty slot, and the visits are the model's
  localparam int BURST_SPHERES = 200;

  task automatic check_burst_slots(input int lane_count);
    bit          aborted;
    int          start_cycle;
    int          end_cycle;
    int          expected_visits;
    logic [31:0] cycles;
    logic [31:0] visits;
    logic [31:0] conflicts;
    logic [31:0] waits;
    logic [31:0] empties;

    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, start_cycle);
    expected_visits = 0;
    for (int i = 0; i < BURST_SPHERES; i++) begin
      u_sphere_driver.push(sphere_words[sphere_count - 1 - i]);
      expected_visits += expected_words[sphere_count - 1 - i][47:32];
    end
    drain("workload burst");
    wait_cycles(20);
    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, end_cycle);
    read_register(REG_PERF_CYCLES, cycles);
    read_register(REG_PERF_VISITS, visits);
    read_register(REG_PERF_CONFLICTS, conflicts);
    read_register(REG_PERF_WAITS, waits);
    read_register(REG_PERF_EMPTIES, empties);
    $display("burst of %0d spheres: %0d cycles, %0d visits, %0d conflicts, %0d waits, %0d empty slots",
             BURST_SPHERES, cycles, visits, conflicts, waits, empties);
    if (cycles != end_cycle - start_cycle) begin
      report_error($sformatf("PERF_CYCLES %0d over a burst of %0d cycles", cycles, end_cycle - start_cycle));
    end
    if (visits != expected_visits) begin
      report_error($sformatf("PERF_VISITS %0d over the burst, expected %0d", visits, expected_visits));
    end
    if (visits + conflicts + waits + empties != lane_count * cycles) begin
      report_error($sformatf("lane slots counted %0d over the burst, %0d lanes for %0d cycles hold %0d",
                             visits + conflicts + waits + empties, lane_count, cycles, lane_count * cycles));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name = "directed";
  int    seed      = 1;

  // The probe stands only in the bench's own runs, since it reads ports of the
  // clusters inside the unit
  task automatic report_miss_latency();
    int unmeasured;
    if (miss_latency_max < 0) begin
      return;
    end
    unmeasured = 0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 16; b++) begin
        if (miss_latency_count[k][b] == 0) begin
          unmeasured++;
        end
      end
    end
    if (unmeasured > 0) begin
      report_error($sformatf("miss latency not measured for %0d pairs of cluster and bank", unmeasured));
    end
    $display("FIGURE miss_latency_cycles %0d", miss_latency_max);
  endtask

  task automatic finish_bench();
    drain("final drain");
    if (u_scoreboard.outstanding != 0) begin
      report_error($sformatf("%0d spheres without a result at the end", u_scoreboard.outstanding));
    end
    passthrough_balance();
    $display("spheres accepted %0d, results %0d, load beats %0d, pass-through beats %0d",
             u_scoreboard.accepted_total, u_scoreboard.results_total, u_scoreboard.beats_total, u_east.received);
    $display("reset reach: core outputs low by edge %0d, register block outputs by s_axi_aclk edge %0d",
             u_checks.core_reach_worst, u_checks.axi_reach_worst);
    report_miss_latency();
    if (error_count == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // The pins fall 1 ps after time 0, before the first clock edge, so that
    // the asynchronous clear sees an edge from any start state
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    #0.001;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // the models clear their tables at time 0
    wait_cycles(1);
    configure_models(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "directed":    test_directed();
      "random":      test_random();
      "random_miss": test_case("random_miss", 30, 5, 60);
      "dispatch":    test_dispatch(seed);
      "miss_bank":   test_miss_bank();
      "ecc":         test_case("ecc", 15, 5, 80);
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_both":  test_reset_both();
      "passthrough": test_passthrough();
      "regs":        test_regs();
      "load_arb":    test_load_arb();
      "workload":    test_workload();
      default:       report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
