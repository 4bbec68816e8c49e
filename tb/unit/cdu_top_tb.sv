// ============================================================================
// cdu_top_tb.sv  Unit testbench of the top-level units
// ============================================================================

`timescale 1ns/1ps

module cdu_top_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int WATCHDOG   = 400000;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_SPHERE = 4096;

  // Full-store and boundary latency of an uncontended miss, in clk cycles from
  // the cluster's mreq register to its mrsp port
  localparam int MISS_LATENCY = 5;

  // Cycles from the last load beat's acceptance to the first sphere
  localparam int LOAD_TO_SPHERE = 4;

  string test_name;
  string case_dir;
  string case_name;
  int    seed;
  real   period_ns;
  int    errors;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         sph_valid;
  logic         sph_ready;
  logic [127:0] sph_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         load_valid;
  logic         load_ready;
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

  cdu dut (.*);

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through stimulus and check, in every test
  // ---------------------------------------------------------------------------

  logic [288:0] pass_history [0:2];
  logic [3:0]   credit_history [0:2];
  int           pass_filled;
  int           pass_checked;

  initial begin
    pass_filled  = 0;
    pass_checked = 0;
    pt_w_data    = '0;
    pt_w_side    = '0;
    pt_w_valid   = 1'b0;
    pt_e_credit  = '0;
    forever begin
      @(negedge clk);
      if (pass_filled >= 2) begin
        if ({pt_e_data, pt_e_side, pt_e_valid} !== pass_history[1]) begin
          fail("pass-through beat differs two cycles later");
        end
        if (pt_w_credit !== credit_history[1]) begin
          fail("credit return differs two cycles later");
        end
        pass_checked = pass_checked + 1;
      end
      pass_history[1]   = pass_history[0];
      credit_history[1] = credit_history[0];
      for (int i = 0; i < 8; i++) begin
        pt_w_data[32*i +: 32] = $urandom;
      end
      pt_w_side   = $urandom;
      pt_w_valid  = $urandom_range(0, 1);
      pt_e_credit = 4'($urandom);
      pass_history[0]   = {pt_w_data, pt_w_side, pt_w_valid};
      credit_history[0] = pt_e_credit;
      pass_filled = pass_filled + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Node store model
  // ---------------------------------------------------------------------------

  // Each loaded address: its word, how many codeword bits were flipped in
  // the full store, and whether its hot-store parity was flipped
  logic [31:0] node_word [int];
  int          node_flips [int];
  bit          node_parity_bad [int];
  logic [16:0] inject_setting;

  function automatic int flip_count(input logic [16:0] inject);
    int  count;
    bit  a_on;
    bit  b_on;
    a_on  = inject[6] && inject[5:0] < 39;
    b_on  = inject[14] && inject[13:8] < 39;
    count = int'(a_on) + int'(b_on);
    if (a_on && b_on && inject[5:0] == inject[13:8]) begin
      count = 0;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sphere and result traffic
  // ---------------------------------------------------------------------------

  logic [127:0] sphere_queue [$];
  int           sphere_gap_percent;
  int           result_stall_percent;
  bit           sphere_hold;
  bit           sphere_fire;
  bit           result_fire;
  bit           load_fire;

  logic [127:0] sphere_of [int];
  int           sphere_cluster [int];
  logic [31:0]  expected_of [int];
  logic [31:0]  expected_mask [int];
  int           accepted;
  int           delivered;
  int           overflow_results;
  longint       last_beat_cycle;
  longint       first_beat_cycle;
  bit           load_in_progress;
  bit           scoreboard_on;
  int           idle_pairs;
  bit           pair_pending;
  bit           sphere_offered;
  bit           load_offered;

  // performance counter mirror
  longint       live_expected [5];
  longint       snapshot_expected [5];
  longint       live_pipe [2][5];
  int           copies;
  int           live_clears;
  int           spheres_since_clear;
  bit           sphere_fire_delayed;

  initial begin
    sph_valid = 1'b0;
    sph_data  = '0;
    forever begin
      @(negedge clk);
      if (!sph_valid || sphere_fire) begin
        if (sphere_queue.size() != 0 && !sphere_hold && $urandom_range(0, 99) >= sphere_gap_percent) begin
          sph_valid = 1'b1;
          sph_data  = sphere_queue.pop_front();
        end else begin
          sph_valid = 1'b0;
          sph_data  = {4{$urandom}};
        end
      end
    end
  end

  initial begin
    res_ready = 1'b0;
    forever begin
      @(negedge clk);
      res_ready = ($urandom_range(0, 99) >= result_stall_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Load driver
  // ---------------------------------------------------------------------------

  logic [63:0] beat_queue [$];

  initial begin
    load_valid = 1'b0;
    load_data  = '0;
    forever begin
      @(negedge clk);
      if (!load_valid || load_fire) begin
        if (beat_queue.size() != 0) begin
          load_valid = 1'b1;
          load_data  = beat_queue.pop_front();
        end else begin
          load_valid = 1'b0;
        end
      end
    end
  end

  task automatic wait_load_idle();
    while (beat_queue.size() != 0 || load_valid) begin
      @(negedge clk);
    end
  endtask

  // One beat with the model's bookkeeping; ERR_INJECT must already hold
  // the setting that the beat is to be written with
  task automatic queue_beat(input logic [14:0] address, input logic [31:0] word, input bit last);
    node_word[int'(address)]       = word;
    node_flips[int'(address)]      = flip_count(inject_setting);
    node_parity_bad[int'(address)] = inject_setting[16] && address < 1024;
    beat_queue.push_back({16'd0, last, address, word});
  endtask

  // ---------------------------------------------------------------------------
  // Port monitor, at each rising edge before it takes effect
  // ---------------------------------------------------------------------------

  bit     prev_load_valid;
  longint miss_request_cycle [4][64];
  int     miss_request_address [4][64];
  bit     miss_outstanding [4][64];
  int     miss_requests;
  int     miss_responses;
  int     expected_corrected;
  int     expected_uncorrectable;
  int     latency_count [int];
  int     last_latency [4];

  always @(posedge clk) begin
    sphere_fire = sph_valid && sph_ready;
    result_fire = res_valid && res_ready;
    load_fire   = load_valid && load_ready;

    if (rst_n && dut.top_reset_n === 1'b1) begin
      // traffic arbiter
      if (sph_ready && load_ready) begin
        fail("sph_ready and load_ready both set");
      end
      if (prev_load_valid && sph_ready) begin
        fail("sph_ready set in the cycle after a waiting load beat");
      end
      if (load_fire && (accepted - delivered) != 0) begin
        fail($sformatf("load beat accepted with %0d spheres in flight", accepted - delivered));
      end
      if (load_in_progress && sph_ready) begin
        fail("sph_ready set while a load is open");
      end
      if (sphere_fire && last_beat_cycle >= 0 && cycle < last_beat_cycle + LOAD_TO_SPHERE) begin
        fail("sphere accepted before the last beat is written");
      end
      // a sphere and a load beat first offered in the same cycle to an idle unit
      if (sph_valid && load_valid && !sphere_offered && !load_offered && accepted == delivered
          && !load_in_progress && (last_beat_cycle < 0 || cycle >= last_beat_cycle + LOAD_TO_SPHERE)) begin
        idle_pairs = idle_pairs + 1;
        pair_pending = 1'b1;
      end
      if (pair_pending && sphere_fire && !load_fire) begin
        fail("sphere taken ahead of a load offered with it at an idle unit");
      end
      if (load_fire) begin
        pair_pending = 1'b0;
      end
    end
    prev_load_valid = load_valid;
    sphere_offered  = sph_valid && !(sph_valid && sph_ready);
    load_offered    = load_valid && !(load_valid && load_ready);

    if (load_fire) begin
      if (!load_in_progress) begin
        first_beat_cycle = cycle;
      end
      load_in_progress = !load_data[47];
      if (load_data[47]) begin
        last_beat_cycle = cycle;
      end
    end

    if (sphere_fire) begin
      accepted = accepted + 1;
      if (scoreboard_on) begin
        if (sphere_of.exists(int'(sph_data[79:64]))) begin
          fail($sformatf("sphere %0d accepted twice", sph_data[79:64]));
        end
        sphere_of[int'(sph_data[79:64])] = sph_data;
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (dut.cluster_sph_valid[c] && dut.cluster_sph_ready[c]) begin
        sphere_cluster[int'(dut.cluster_sph_data[79:64])] = c;
      end
    end

    if (result_fire) begin
      delivered = delivered + 1;
      if (res_data[23]) begin
        overflow_results = overflow_results + 1;
      end
      if (scoreboard_on) begin
        check_result(res_data);
      end
    end

    // miss requests and responses at the cluster boundary
    for (int c = 0; c < 4; c++) begin
      if (dut.mrsp_valid[c]) begin
        check_response(c, int'(dut.mrsp_tag[c]), dut.mrsp_data[c], dut.mrsp_err[c]);
      end
      if (dut.mreq_valid[c]) begin
        int tag;
        tag = int'(dut.mreq_tag[c]);
        if (miss_outstanding[c][tag]) begin
          fail($sformatf("cluster %0d reused tag %0d", c, tag));
        end
        miss_outstanding[c][tag]     = 1'b1;
        miss_request_cycle[c][tag]   = cycle;
        miss_request_address[c][tag] = int'(dut.mreq_addr[c]);
        miss_requests = miss_requests + 1;
      end
    end
  end

  task automatic check_response(input int c, input int tag, input logic [31:0] data, input logic error);
    int address;
    int latency;
    if (!miss_outstanding[c][tag]) begin
      fail($sformatf("cluster %0d response with tag %0d and no request", c, tag));
      return;
    end
    miss_outstanding[c][tag] = 1'b0;
    miss_responses = miss_responses + 1;
    address = miss_request_address[c][tag];
    latency = int'(cycle - miss_request_cycle[c][tag]);
    last_latency[c] = latency;
    if (latency_count.exists(latency)) begin
      latency_count[latency] = latency_count[latency] + 1;
    end else begin
      latency_count[latency] = 1;
    end
    if (latency < MISS_LATENCY) begin
      fail($sformatf("miss latency %0d below %0d", latency, MISS_LATENCY));
    end
    if (!node_word.exists(address)) begin
      return;
    end
    if (node_flips[address] == 2) begin
      expected_uncorrectable = expected_uncorrectable + 1;
      if (error !== 1'b1) begin
        fail($sformatf("address %0d: double error not flagged", address));
      end
    end else begin
      if (node_flips[address] == 1) begin
        expected_corrected = expected_corrected + 1;
      end
      if (error !== 1'b0 || data !== node_word[address]) begin
        fail($sformatf("address %0d: response %h err %b, expected %h", address, data, error, node_word[address]));
      end
    end
  endtask

  task automatic check_result(input logic [31:0] word);
    int id;
    id = int'(word[15:0]);
    if (!expected_of.exists(id)) begin
      fail($sformatf("result for unknown sphere %0d", id));
      return;
    end
    if ((word & expected_mask[id]) !== (expected_of[id] & expected_mask[id])) begin
      fail($sformatf("sphere %0d: result %h, expected %h", id, word, expected_of[id]));
    end
    if (sphere_cluster.exists(id) && int'(word[27:26]) != sphere_cluster[id]) begin
      fail($sformatf("sphere %0d: cluster field %0d, dealt to %0d", id, word[27:26], sphere_cluster[id]));
    end
    expected_of.delete(id);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on the forwarded clock
  // ---------------------------------------------------------------------------

  int axi_stall_percent;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    bit address_done;
    bit data_done;
    int delay;
    address_done = 1'b0;
    data_done    = 1'b0;
    delay        = $urandom_range(1, 3);
    @(negedge s_axi_aclk);
    // order 0: together, 1: address first, 2: data first
    s_axi_awvalid = (order != 2);
    s_axi_awaddr  = address;
    s_axi_wvalid  = (order != 1);
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    while (!address_done || !data_done) begin
      bit address_now;
      bit data_now;
      address_now = s_axi_awvalid && s_axi_awready;
      data_now    = s_axi_wvalid && s_axi_wready;
      @(negedge s_axi_aclk);
      if (address_now) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      delay = delay - 1;
      if (delay <= 0) begin
        if (!address_done && order == 2) begin
          s_axi_awvalid = 1'b1;
        end
        if (!data_done && order == 1) begin
          s_axi_wvalid = 1'b1;
        end
      end
    end
    s_axi_bready = ($urandom_range(0, 99) >= axi_stall_percent);
    while (!(s_axi_bvalid && s_axi_bready)) begin
      @(negedge s_axi_aclk);
      s_axi_bready = ($urandom_range(0, 99) >= axi_stall_percent);
    end
    if (s_axi_bresp !== 2'b00) begin
      fail("write response not OKAY");
    end
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (!s_axi_arready) begin
      @(negedge s_axi_aclk);
    end
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = ($urandom_range(0, 99) >= axi_stall_percent);
    while (!(s_axi_rvalid && s_axi_rready)) begin
      @(negedge s_axi_aclk);
      s_axi_rready = ($urandom_range(0, 99) >= axi_stall_percent);
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      fail("read response not OKAY");
    end
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

  task automatic set_inject(input logic [16:0] setting);
    if (setting != inject_setting) begin
      wait_load_idle();
      axi_write(12'h00C, {15'd0, setting}, 4'hF, $urandom_range(0, 2));
      inject_setting = setting;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready_after_reset();
    int count;
    count = 0;
    while (!(load_ready || sph_ready) && count < 100) begin
      @(negedge clk);
      count = count + 1;
    end
    if (count >= 100) begin
      fail("no ready after reset");
    end
  endtask

  task automatic clear_scoreboard();
    sphere_of.delete();
    expected_of.delete();
    expected_mask.delete();
    sphere_cluster.delete();
    accepted  = 0;
    delivered = 0;
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 64; t++) begin
        miss_outstanding[c][t] = 1'b0;
      end
    end
  endtask

  task automatic wait_results(input int limit);
    int count;
    count = 0;
    while ((sphere_queue.size() != 0 || sph_valid || accepted != delivered) && count < limit) begin
      @(negedge clk);
      count = count + 1;
    end
    if (count >= limit) begin
      fail($sformatf("%0d spheres still in flight", accepted - delivered));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stand-in cluster spheres
  // ---------------------------------------------------------------------------

  // With the behavioural cluster of the unit test a sphere names one node
  // (bits 110:96), may wait for an aligned cycle before its miss (bit 111)
  // and may ask for an OVERFLOW result (bit 112). The result's hit count is
  // the node word's bits 3:0.
  int next_id;

  task automatic queue_node_sphere(input int address, input bit align, input bit overflow);
    logic [127:0] sphere;
    logic [31:0]  expected;
    logic [31:0]  mask;
    int           id;
    bit           from_full_store;
    id       = next_id;
    next_id  = (next_id + 1) % 65536;
    sphere   = {$urandom, $urandom, $urandom, $urandom};
    sphere[79:64]  = 16'(id);
    sphere[110:96] = 15'(address);
    sphere[111]    = align;
    sphere[112]    = overflow;
    from_full_store = address >= 1024 || node_parity_bad[address];
    expected = {7'd0, 1'b0, overflow, 1'b0, node_word[address][3:0], sphere[81:80], 16'(id)};
    mask     = 32'hF3FF_FFFF;
    if (from_full_store && node_flips[address] == 2) begin
      expected[24] = 1'b1;
      mask[21:18]  = 4'h0;
    end
    expected_of[id]   = expected;
    expected_mask[id] = mask;
    sphere_queue.push_back(sphere);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  int parity_expected;
  int miss_expected;

  // A random image: nodes in every bank, hot and cold, some with errors
  task automatic load_random_image(input int count, input bit with_errors);
    int          address;
    logic [16:0] setting;
    int          used [int];
    for (int i = 0; i < count; i++) begin
      do begin
        address = (i % 3 == 0) ? $urandom_range(0, 1023) : $urandom_range(1024, 32767);
      end while (used.exists(address));
      used[address] = 1;
      setting = '0;
      if (with_errors && $urandom_range(0, 3) == 0) begin
        setting[5:0]  = 6'($urandom_range(0, 45));
        setting[6]    = 1'b1;
        setting[13:8] = 6'($urandom_range(0, 45));
        setting[14]   = ($urandom_range(0, 1) == 1);
        setting[16]   = ($urandom_range(0, 1) == 1);
      end
      set_inject(setting);
      queue_beat(15'(address), $urandom, i == count - 1);
    end
    set_inject('0);
    wait_load_idle();
  endtask

  function automatic int loaded_cold_address();
    int cold [$];
    foreach (node_word[address]) begin
      if (address >= 1024) begin
        cold.push_back(address);
      end
    end
    return cold[$urandom_range(0, cold.size() - 1)];
  endfunction

  task automatic run_all_nodes();
    foreach (node_word[address]) begin
      if (address < 1024 && node_parity_bad[address]) begin
        parity_expected = parity_expected + 1;
      end
      if (address >= 1024 || node_parity_bad[address]) begin
        miss_expected = miss_expected + 1;
      end
      queue_node_sphere(address, 1'b0, ($urandom_range(0, 9) == 0));
    end
  endtask

  task automatic check_counters(input int spheres);
    expect_register(12'h010, 32'(expected_corrected), "CNT_CORR");
    expect_register(12'h014, 32'(expected_uncorrectable), "CNT_UNCORR");
    expect_register(12'h018, 32'(parity_expected), "CNT_PARITY");
    expect_register(12'h01C, 32'(overflow_results), "CNT_OVERFLOW");
    expect_register(12'h020, 32'(spheres), "CNT_RESULTS");
    expect_register(12'h024, 32'(spheres), "CNT_SPHERES");
    expect_register(12'h028, 32'(miss_requests), "CNT_MISSES");
    if (miss_requests != miss_expected) begin
      fail($sformatf("%0d miss requests, expected %0d", miss_requests, miss_expected));
    end
  endtask

  task automatic test_axi();
    expect_register(12'h000, 32'h4344_5501, "ID");
    expect_register(12'h004, 32'h0, "CTRL");
    expect_register(12'h008, 32'h0, "STATUS");
    expect_register(12'h00C, 32'h0, "ERR_INJECT");
    for (int order = 0; order < 3; order++) begin
      axi_write(12'h004, 32'hFFFF_FFFF, 4'hF, order);
      expect_register(12'h004, 32'h1, "CTRL");
      axi_write(12'h004, 32'h0, 4'hE, order);
      expect_register(12'h004, 32'h1, "CTRL after a write without byte 0");
      axi_write(12'h004, 32'h0, 4'hF, order);
      expect_register(12'h004, 32'h0, "CTRL");
      axi_write(12'h00C, 32'hFFFF_FFFF, 4'hF, order);
      expect_register(12'h00C, 32'h0001_7F7F, "ERR_INJECT");
      axi_write(12'h00C, 32'h0, 4'h2, order);
      expect_register(12'h00C, 32'h0001_007F, "ERR_INJECT after byte 1");
      axi_write(12'h00C, 32'h0, 4'hF, order);
      expect_register(12'h00C, 32'h0, "ERR_INJECT");
    end
    axi_write(12'h000, 32'h0, 4'hF, 0);
    expect_register(12'h000, 32'h4344_5501, "ID after a write");
    expect_register(12'h02C, 32'h0, "unmapped 0x02C");
    expect_register(12'h040, 32'h0, "PERF_CTRL");
    expect_register(12'h058, 32'h0, "unmapped 0x058");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_register(12'h006, 32'h0, "STATUS at a byte offset");

    // event counters and their clears
    load_random_image(64, 1'b0);
    axi_write(12'h040, 32'h2, 4'h1, 0);
    run_all_nodes();
    wait_cycles(30);
    expect_register(12'h008, 32'h2, "STATUS with spheres in flight");
    wait_results(20000);
    wait_cycles(20);
    check_counters(64);
    axi_write(12'h024, 32'h0, 4'h0, 1);
    expect_register(12'h024, 32'h0, "CNT_SPHERES after its clear");
    expect_register(12'h020, 32'd64, "CNT_RESULTS after another clear");
    for (int k = 0; k < 7; k++) begin
      axi_write(12'h010 + 12'(4 * k), 32'h0, 4'hF, 2);
      expect_register(12'h010 + 12'(4 * k), 32'h0, "event counter after its clear");
    end

    // a clear during traffic keeps the events of its own cycle
    run_all_nodes();
    wait_cycles(40);
    axi_write(12'h024, 32'h0, 4'hF, 0);
    wait_results(20000);
    wait_cycles(10);
    expect_register(12'h024, 32'(spheres_since_clear), "CNT_SPHERES after a clear in traffic");

    // copies of the live performance counters
    axi_write(12'h040, 32'h1, 4'h1, 0);
    check_snapshot();
    axi_write(12'h040, 32'h3, 4'h1, 1);
    check_snapshot();
    run_all_nodes();
    wait_results(20000);
    axi_write(12'h040, 32'h1, 4'h1, 2);
    check_snapshot();
    if (copies != 3 || live_clears != 2) begin
      fail($sformatf("%0d copy and %0d clear strobes for 3 and 2 requests", copies, live_clears));
    end
  endtask

  task automatic check_snapshot();
    wait_cycles(8);
    expect_register(12'h044, 32'(snapshot_expected[0]), "PERF_CYCLES");
    expect_register(12'h048, 32'(snapshot_expected[1]), "PERF_VISITS");
    expect_register(12'h04C, 32'(snapshot_expected[2]), "PERF_CONFLICTS");
    expect_register(12'h050, 32'(snapshot_expected[3]), "PERF_WAITS");
    expect_register(12'h054, 32'(snapshot_expected[4]), "PERF_EMPTIES");
  endtask

  // Live performance counters and CNT_SPHERES as the specification defines
  // them, from the clusters' slot events; the counters take an event two
  // cycles after the cluster shows it

  always @(posedge clk) begin
    longint now [5];
    longint step [5];
    now[0] = 1;
    now[1] = 0;
    now[2] = 0;
    now[3] = 0;
    now[4] = 0;
    for (int c = 0; c < 4; c++) begin
      now[1] = now[1] + longint'(dut.sts_visits[c]);
      now[2] = now[2] + longint'(dut.sts_conflicts[c]);
      now[3] = now[3] + longint'(dut.sts_waits[c]);
      now[4] = now[4] + longint'(dut.sts_empties[c]);
    end
    for (int k = 0; k < 5; k++) begin
      step[k] = (k == 0) ? 1 : live_pipe[1][k];
    end
    if (dut.top_reset_n !== 1'b1) begin
      for (int k = 0; k < 5; k++) begin
        live_expected[k]     = 0;
        snapshot_expected[k] = 0;
        live_pipe[0][k]      = 0;
        live_pipe[1][k]      = 0;
      end
    end else begin
      if (dut.u_counters.copy_strobe === 1'b1) begin
        copies = copies + 1;
        for (int k = 0; k < 5; k++) begin
          snapshot_expected[k] = live_expected[k];
        end
      end
      if (dut.u_counters.live_clear_strobe === 1'b1) begin
        live_clears = live_clears + 1;
      end
      for (int k = 0; k < 5; k++) begin
        live_expected[k] = (dut.u_counters.live_clear_strobe === 1'b1) ? step[k] : live_expected[k] + step[k];
        live_pipe[1][k]  = live_pipe[0][k];
        live_pipe[0][k]  = now[k];
      end
    end
    // the spheres counter takes an acceptance one cycle later
    if (dut.u_counters.clear_strobe[5] === 1'b1) begin
      spheres_since_clear = int'(sphere_fire_delayed);
    end else begin
      spheres_since_clear = spheres_since_clear + int'(sphere_fire_delayed);
    end
    sphere_fire_delayed = sph_valid && sph_ready;
  end

  task automatic test_load();
    result_stall_percent = 30;
    sphere_gap_percent   = 20;
    load_random_image(600, 1'b1);
    run_all_nodes();
    wait_results(60000);
    wait_cycles(20);
    check_counters(600);
  endtask

  task automatic test_miss();
    int base;
    load_random_image(200, 1'b0);
    // four aligned misses to one bank from the four clusters, five rounds
    for (int round = 0; round < 5; round++) begin
      int seen [int];
      base = 1024 + 16 * $urandom_range(0, 1900) + 5;
      for (int c = 0; c < 4; c++) begin
        node_word[base + 16 * c]  = $urandom;
        node_flips[base + 16 * c] = 0;
      end
      set_inject('0);
      for (int c = 0; c < 4; c++) begin
        queue_beat(15'(base + 16 * c), node_word[base + 16 * c], c == 3);
      end
      wait_load_idle();
      for (int c = 0; c < 4; c++) begin
        queue_node_sphere(base + 16 * c, 1'b1, 1'b0);
        miss_expected = miss_expected + 1;
      end
      wait_results(2000);
      for (int c = 0; c < 4; c++) begin
        seen[last_latency[c]] = 1;
      end
      for (int k = 0; k < 4; k++) begin
        if (!seen.exists(MISS_LATENCY + k)) begin
          fail($sformatf("round %0d: no response with latency %0d", round, MISS_LATENCY + k));
        end
      end
    end
    // isolated misses
    for (int i = 0; i < 20; i++) begin
      latency_count.delete();
      queue_node_sphere(loaded_cold_address(), 1'b0, 1'b0);
      miss_expected = miss_expected + 1;
      wait_results(2000);
    end
    foreach (node_word[address]) begin
      if (address >= 1024) begin
        queue_node_sphere(address, 1'b0, 1'b0);
        queue_node_sphere(address, 1'b1, 1'b0);
        miss_expected = miss_expected + 2;
      end
    end
    result_stall_percent = 40;
    wait_results(40000);
    if (miss_requests != miss_responses) begin
      fail($sformatf("%0d requests, %0d responses", miss_requests, miss_responses));
    end
  endtask

  task automatic test_traffic();
    int id;
    // load and sphere offered together at an idle unit: the load goes first
    set_inject('0);
    sphere_gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(10 + round);
      @(posedge clk);
      node_word[7 + round]       = 32'(round);
      node_flips[7 + round]      = 0;
      node_parity_bad[7 + round] = 1'b0;
      queue_node_sphere(7 + round, 1'b0, 1'b0);
      beat_queue.push_back({16'd0, 1'b1, 15'(7 + round), 32'(round)});
      wait_results(200);
    end
    if (idle_pairs < 3) begin
      fail("a sphere and a load were not offered together at an idle unit");
    end
    sphere_gap_percent = 10;

    // an open load keeps spheres out while it pauses
    load_random_image(50, 1'b0);
    beat_queue.push_back({16'd0, 1'b0, 15'd20, 32'h1});
    node_word[20] = 32'h1;
    node_flips[20] = 0;
    node_parity_bad[20] = 1'b0;
    wait_load_idle();
    queue_node_sphere(20, 1'b0, 1'b0);
    wait_cycles(30);
    if (!sph_valid) begin
      fail("sphere taken while the load was open");
    end
    beat_queue.push_back({16'd0, 1'b1, 15'd10, 32'h2});
    node_word[10] = 32'h2;
    node_flips[10] = 0;
    node_parity_bad[10] = 1'b0;
    wait_results(500);

    // loads arriving during sphere traffic, in bursts
    load_random_image(300, 1'b0);
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 40; i++) begin
        queue_node_sphere(loaded_cold_address(), 1'b0, 1'b0);
      end
      wait_cycles($urandom_range(0, 30));
      do begin
        id = $urandom_range(1024, 32767 - 100);
      end while (node_word.exists(id) || node_word.exists(id + 100));
      node_word[id] = $urandom;
      node_flips[id] = 0;
      node_parity_bad[id] = 1'b0;
      beat_queue.push_back({16'd0, 1'b0, 15'(id), node_word[id]});
      node_word[id + 100] = $urandom;
      node_flips[id + 100] = 0;
      node_parity_bad[id + 100] = 1'b0;
      beat_queue.push_back({16'd0, 1'b1, 15'(id + 100), node_word[id + 100]});
      wait_results(20000);
      wait_load_idle();
    end
  endtask

  task automatic test_reset();
    logic [31:0] data;
    load_random_image(300, 1'b0);
    axi_write(12'h004, 32'h1, 4'hF, 0);
    axi_write(12'h00C, 32'h0000_0105, 4'hF, 0);

    // core reset alone in mid traffic, at several offsets
    for (int round = 0; round < 4; round++) begin
      run_all_nodes();
      wait_cycles(50 + 7 * round);
      sphere_hold = 1'b1;
      fork
        core_reset(8);
        begin
          wait_cycles(6);
          axi_read(12'h024, data);
        end
      join
      if (data !== 32'h0) begin
        fail($sformatf("CNT_SPHERES %h during a core reset", data));
      end
      sphere_queue.delete();
      wait_cycles(2);
      scoreboard_on = 1'b0;
      wait_ready_after_reset();
      clear_scoreboard();
      scoreboard_on = 1'b1;
      sphere_hold = 1'b0;
      expect_register(12'h004, 32'h1, "CTRL after a core reset");
      expect_register(12'h00C, 32'h0000_0105, "ERR_INJECT after a core reset");
    end
    run_all_nodes();
    wait_results(40000);

    // register block reset alone, with traffic running
    run_all_nodes();
    wait_cycles(40);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (8) @(negedge clk);
    s_axi_aresetn = 1'b1;
    wait_cycles(12);
    expect_register(12'h004, 32'h0, "CTRL after its reset");
    expect_register(12'h00C, 32'h0, "ERR_INJECT after its reset");
    wait_results(40000);
    axi_read(12'h024, data);
    if (data != 32'(accepted)) begin
      fail($sformatf("CNT_SPHERES %0d after the register reset, expected %0d", data, accepted));
    end

    // both together, released in either order and in both clk phases;
    // with the register block first, an access follows at once while the
    // core is still in reset
    for (int order = 0; order < 4; order++) begin
      @(negedge clk);
      rst_n         = 1'b0;
      s_axi_aresetn = 1'b0;
      repeat (8 + order % 2) @(negedge clk);
      if (order < 2) begin
        rst_n = 1'b1;
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end else begin
        s_axi_aresetn = 1'b1;
        fork
          begin
            repeat (40) @(negedge clk);
            rst_n = 1'b1;
          end
          begin
            axi_read(12'h000, data);
            if (data !== 32'h4344_5501) begin
              fail("ID read during the core reset");
            end
            if (rst_n !== 1'b0) begin
              fail("access did not complete during the core reset");
            end
          end
        join
      end
      scoreboard_on = 1'b0;
      wait_ready_after_reset();
      clear_scoreboard();
      scoreboard_on = 1'b1;
      expect_register(12'h000, 32'h4344_5501, "ID after both resets");
    end
    run_all_nodes();
    wait_results(40000);

    // a load beat and spheres offered from the first cycle after the core
    // reset ends: every cluster's hot store must hold the beat
    for (int round = 0; round < 2; round++) begin
      core_reset(8 + round);
      node_word[30 + round]       = 32'(5 + round);
      node_flips[30 + round]      = 0;
      node_parity_bad[30 + round] = 1'b0;
      beat_queue.push_back({16'd0, 1'b1, 15'(30 + round), 32'(5 + round)});
      for (int c = 0; c < 4; c++) begin
        queue_node_sphere(30 + round, 1'b0, 1'b0);
      end
      wait_results(2000);
    end
  endtask

  // Ready and valid outputs while a reset is applied at the logic, from the
  // first edge that takes it
  bit core_reset_taken;
  bit clusters_running;
  bit axi_reset_taken;

  always @(posedge clk) begin
    if (core_reset_taken && (sph_ready !== 1'b0 || load_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail("core ready or valid output set during reset");
    end
    if (dut.top_reset_n === 1'b1 && $isunknown({sph_ready, load_ready, res_valid})) begin
      fail("unknown core control output after reset");
    end
    // a cluster leaves reset at the first edge that sees its rst_n high
    if (!clusters_running && (sph_ready === 1'b1 || load_ready === 1'b1)) begin
      fail("sph_ready or load_ready set before every cluster is out of reset");
    end
    clusters_running = (dut.cluster_reset_n === 4'b1111);
    core_reset_taken = (dut.top_reset_n === 1'b0);
  end

  always @(posedge s_axi_aclk) begin
    if (axi_reset_taken && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                                     || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("AXI ready or valid output set during reset");
    end
    if (dut.axi_reset_n === 1'b1 && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("unknown AXI control output after reset");
    end
    axi_reset_taken = (dut.axi_reset_n === 1'b0);
  end

  // ---------------------------------------------------------------------------
  // Reference cases, with the real cluster
  // ---------------------------------------------------------------------------

  logic [63:0]  case_beats [0:MAX_BEATS-1];
  logic [127:0] case_spheres [0:MAX_SPHERE-1];
  logic [63:0]  case_expected [0:MAX_SPHERE-1];
  logic [31:0]  case_counts [0:4];

  function automatic int line_count(input string path);
    int    file;
    int    count;
    string line;
    count = 0;
    file  = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 8) begin
        count = count + 1;
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic test_case();
    int          beats;
    int          spheres;
    logic [16:0] setting;
    logic [31:0] data;
    $readmemh({case_dir, "/", case_name, ".tree.hex"}, case_beats);
    $readmemh({case_dir, "/", case_name, ".sph.hex"}, case_spheres);
    $readmemh({case_dir, "/", case_name, ".exp.hex"}, case_expected);
    $readmemh({case_dir, "/", case_name, ".cnt.hex"}, case_counts);
    beats   = line_count({case_dir, "/", case_name, ".tree.hex"});
    spheres = line_count({case_dir, "/", case_name, ".sph.hex"});
    for (int i = 0; i < beats; i++) begin
      setting = {case_beats[i][55], 1'b0, case_beats[i][62], case_beats[i][61:56], 1'b0,
                 case_beats[i][54], case_beats[i][53:48]};
      set_inject(setting);
      beat_queue.push_back({16'd0, case_beats[i][47:0]});
    end
    set_inject('0);
    wait_load_idle();
    axi_write(12'h040, 32'h2, 4'h1, 0);
    for (int i = 0; i < spheres; i++) begin
      int id;
      id = int'(case_spheres[i][79:64]);
      expected_of[id]   = case_expected[i][31:0];
      expected_mask[id] = 32'hF3FF_FFFF;
      sphere_queue.push_back(case_spheres[i]);
    end
    wait_results(200000);
    wait_cycles(20);
    expect_register(12'h010, case_counts[0], "CNT_CORR");
    expect_register(12'h014, case_counts[1], "CNT_UNCORR");
    expect_register(12'h018, case_counts[2], "CNT_PARITY");
    expect_register(12'h01C, case_counts[3], "CNT_OVERFLOW");
    expect_register(12'h020, 32'(spheres), "CNT_RESULTS");
    expect_register(12'h024, 32'(spheres), "CNT_SPHERES");
    expect_register(12'h028, 32'(miss_requests), "CNT_MISSES");
    axi_write(12'h040, 32'h1, 4'h1, 0);
    expect_register(12'h048, case_counts[4], "PERF_VISITS");
    axi_read(12'h044, data);
    $display("case %s: %0d spheres, %0d misses, %0d cycles", case_name, spheres, miss_requests, data);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "axi";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "directed";
    end
    void'($urandom(seed));

    errors                 = 0;
    rst_n                  = 1'b0;
    s_axi_aresetn          = 1'b0;
    test_mode              = 1'b0;
    scan_en                = 1'b0;
    scan_in                = '0;
    s_axi_awvalid          = 1'b0;
    s_axi_awaddr           = '0;
    s_axi_wvalid           = 1'b0;
    s_axi_wdata            = '0;
    s_axi_wstrb            = '0;
    s_axi_bready           = 1'b0;
    s_axi_arvalid          = 1'b0;
    s_axi_araddr           = '0;
    s_axi_rready           = 1'b0;
    sphere_gap_percent     = 10;
    result_stall_percent   = 10;
    axi_stall_percent      = 30;
    sphere_hold            = 1'b0;
    inject_setting         = '0;
    accepted               = 0;
    delivered              = 0;
    overflow_results       = 0;
    last_beat_cycle        = -1;
    first_beat_cycle       = -1;
    load_in_progress       = 1'b0;
    scoreboard_on          = 1'b1;
    miss_requests          = 0;
    miss_responses         = 0;
    expected_corrected     = 0;
    expected_uncorrectable = 0;
    parity_expected        = 0;
    miss_expected          = 0;
    next_id                = 1;
    prev_load_valid        = 1'b0;
    copies                 = 0;
    idle_pairs             = 0;
    pair_pending           = 1'b0;
    sphere_offered         = 1'b0;
    load_offered           = 1'b0;
    live_clears            = 0;
    spheres_since_clear    = 0;
    sphere_fire_delayed    = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 64; t++) begin
        miss_outstanding[c][t] = 1'b0;
      end
    end

    repeat (8) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_ready_after_reset();

    case (test_name)
      "axi":     test_axi();
      "load":    test_load();
      "miss":    test_miss();
      "traffic": test_traffic();
      "reset":   test_reset();
      "case":    test_case();
      default:   fail({"unknown test ", test_name});
    endcase

    wait_cycles(10);
    if (pass_checked < 100) begin
      fail("pass-through hardly checked");
    end
    if (expected_of.size() != 0 && scoreboard_on) begin
      fail($sformatf("%0d results missing", expected_of.size()));
    end
    $display("%0d cycles, %0d spheres, %0d results, %0d misses, %0d pass-through beats checked",
             cycle, accepted, delivered, miss_requests, pass_checked);
    foreach (latency_count[latency]) begin
      $display("miss latency %0d: %0d responses", latency, latency_count[latency]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
