// ============================================================================
// cdu_cluster_tb.sv  Unit testbench of one cluster
// ============================================================================

`timescale 1ns/1ps

module cdu_cluster_tb #(
  parameter int LANES = 4
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_SPHERES = 4096;
  localparam int MIN_LATENCY = 3;
  localparam int WATCHDOG    = 2000000;

  string       case_dir;
  string       case_name;
  int          seed;
  int          stall_percent;
  int          gap_percent;
  int          max_latency;
  int          reset_at;
  int          hold_cycles;
  real         period_ns;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         sph_valid;
  logic         sph_ready;
  logic [127:0] sph_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         mreq_valid;
  logic [14:0]  mreq_addr;
  logic [5:0]   mreq_tag;
  logic         mrsp_valid;
  logic [31:0]  mrsp_data;
  logic         mrsp_err;
  logic [5:0]   mrsp_tag;
  logic         hld_valid;
  logic [9:0]   hld_addr;
  logic [31:0]  hld_data;
  logic         cfg_parity_flip;
  logic [2:0]   sts_visits;
  logic [2:0]   sts_conflicts;
  logic [2:0]   sts_waits;
  logic [2:0]   sts_empties;
  logic [2:0]   sts_parity;
  logic         sts_overflow;
  logic [3:0]   scan_out;

  cdu_cluster #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .sph_valid       (sph_valid),
    .sph_ready       (sph_ready),
    .sph_data        (sph_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .mreq_valid      (mreq_valid),
    .mreq_addr       (mreq_addr),
    .mreq_tag        (mreq_tag),
    .mrsp_valid      (mrsp_valid),
    .mrsp_data       (mrsp_data),
    .mrsp_err        (mrsp_err),
    .mrsp_tag        (mrsp_tag),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip),
    .sts_visits      (sts_visits),
    .sts_conflicts   (sts_conflicts),
    .sts_waits       (sts_waits),
    .sts_empties     (sts_empties),
    .sts_parity      (sts_parity),
    .sts_overflow    (sts_overflow),
    .spare_in        (4'b0)
  );

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [63:0]  beats [MAX_BEATS];
  logic [127:0] spheres [MAX_SPHERES];
  logic [63:0]  expected [MAX_SPHERES];
  logic [31:0]  totals [5];
  int           beat_count;
  int           sphere_count;

  // Full store as the top would serve it: data and error class per address
  logic [31:0]  store_word [32768];
  logic [1:0]   store_error [32768];
  bit           store_written [32768];

  int           failures;
  longint       cycle;

  task automatic fail(input string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (failures > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic read_case();
    int          file;
    int          code;
    logic [127:0] value;
    string       path;

    path = {case_dir, "/", case_name, ".tree.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    beat_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%h\n", value);
      if (code == 1) begin
        beats[beat_count] = value[63:0];
        beat_count++;
      end
    end
    $fclose(file);

    file = $fopen({case_dir, "/", case_name, ".sph.hex"}, "r");
    sphere_count = 0;
    while (file != 0 && !$feof(file)) begin
      code = $fscanf(file, "%h\n", value);
      if (code == 1) begin
        spheres[sphere_count] = value;
        sphere_count++;
      end
    end
    $fclose(file);

    file = $fopen({case_dir, "/", case_name, ".exp.hex"}, "r");
    for (int i = 0; i < sphere_count; i++) begin
      code = $fscanf(file, "%h\n", value);
      expected[i] = value[63:0];
    end
    $fclose(file);

    file = $fopen({case_dir, "/", case_name, ".cnt.hex"}, "r");
    for (int i = 0; i < 5; i++) begin
      code = $fscanf(file, "%h\n", value);
      totals[i] = value[31:0];
    end
    $fclose(file);
    $display("case %s: %0d beats, %0d spheres", case_name, beat_count, sphere_count);
  endtask

  // Error class of a codeword with the directive's flips
  function automatic logic [1:0] error_class(input logic [63:0] beat);
    logic       flip_a;
    logic       flip_b;
    logic [5:0] bit_a;
    logic [5:0] bit_b;
    flip_a = beat[54] && beat[53:48] < 39;
    flip_b = beat[62] && beat[61:56] < 39;
    bit_a  = beat[53:48];
    bit_b  = beat[61:56];
    if (flip_a && flip_b) begin
      return (bit_a == bit_b) ? 2'd0 : 2'd2;
    end
    return (flip_a || flip_b) ? 2'd1 : 2'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int          sphere_of_id [int];
  bit          seen [MAX_SPHERES];
  int          results;
  longint      sum_visits;
  longint      sum_conflicts;
  longint      sum_waits;
  longint      sum_empties;
  longint      sum_parity;
  longint      sum_overflow;
  longint      requests;
  longint      corrected;
  longint      uncorrectable;
  longint      merged;
  longint      contended;
  longint      skidded;
  longint      full;
  longint      hold_until;
  logic        held_valid;
  logic [31:0] held_data;
  bit          counting;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && counting) begin
      sum_visits    <= sum_visits + sts_visits;
      sum_conflicts <= sum_conflicts + sts_conflicts;
      sum_waits     <= sum_waits + sts_waits;
      sum_empties   <= sum_empties + sts_empties;
      sum_parity    <= sum_parity + sts_parity;
      sum_overflow  <= sum_overflow + sts_overflow;
      merged        <= merged + ($countones(dut.hs_gnt) > $countones(dut.bank_enable & ~dut.bank_write));
      contended     <= contended + (dut.u_sphere_queue.want_write && dut.u_sphere_queue.want_read);
      skidded       <= skidded + dut.u_result_arbiter.skid_valid;
      full          <= full + (dut.u_sphere_queue.count == 8'd128);
    end
    if (rst_n) begin
      if (scan_out !== 4'b0) begin
        fail("scan_out not 0");
      end
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data)) begin
        fail("result changed while stalled");
      end
      held_valid <= res_valid && !res_ready;
      held_data  <= res_data;
      if ($isunknown({res_valid, sph_ready, mreq_valid, sts_visits, sts_conflicts, sts_waits,
                      sts_empties, sts_parity, sts_overflow})) begin
        fail("unknown control output");
      end
      if ((res_valid && $isunknown(res_data)) || (mreq_valid && $isunknown({mreq_addr, mreq_tag}))) begin
        fail("unknown data with its valid");
      end
      if (res_valid && res_ready) begin
        check_result(res_data);
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  task automatic check_total(input string name, input longint seen_total, input longint expected_total);
    if (seen_total != expected_total) begin
      fail($sformatf("%s %0d, expected %0d", name, seen_total, expected_total));
    end
  endtask

  task automatic check_result(input logic [31:0] data);
    int index;
    if (!sphere_of_id.exists(int'(data[15:0]))) begin
      fail($sformatf("result %08x for an unknown sphere", data));
      return;
    end
    index = sphere_of_id[int'(data[15:0])];
    if (seen[index]) begin
      fail($sformatf("second result %08x for sphere %04x", data, data[15:0]));
    end
    seen[index] = 1'b1;
    results++;
    if (data !== expected[index][31:0]) begin
      fail($sformatf("sphere %04x: result %08x, expected %08x", data[15:0], data, expected[index][31:0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full store behind the miss port
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      due;
    logic [14:0] addr;
    logic [5:0]  tag;
  } response_t;

  response_t   pending [$];
  bit [15:0]   bank_open;
  bit [63:0]   tag_open;
  longint      fill_due [64];

  always @(posedge clk) begin
    int         latency;
    int         pick;
    response_t  entry;

    mrsp_valid <= 1'b0;
    if (!rst_n) begin
      pending.delete();
      bank_open = '0;
      tag_open  = '0;
    end else begin
      if (mreq_valid) begin
        requests++;
        if (bank_open[mreq_addr[3:0]]) begin
          fail($sformatf("second request to bank %0d", mreq_addr[3:0]));
        end
        if (tag_open[mreq_tag]) begin
          fail($sformatf("second request with tag %02x", mreq_tag));
        end
        if (mreq_tag[5:3] >= LANES || mreq_tag[2:0] > 5) begin
          fail($sformatf("bad tag %02x", mreq_tag));
        end
        if (!store_written[mreq_addr]) begin
          fail($sformatf("request to unwritten node %04x", mreq_addr));
        end
        bank_open[mreq_addr[3:0]] = 1'b1;
        tag_open[mreq_tag]        = 1'b1;
        latency = MIN_LATENCY + $urandom_range(0, max_latency - MIN_LATENCY);
        entry.due  = cycle + latency;
        entry.addr = mreq_addr;
        entry.tag  = mreq_tag;
        pending.push_back(entry);
      end

      // One response a cycle, the oldest due first
      pick = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].due <= cycle && pick < 0) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        entry = pending[pick];
        pending.delete(pick);
        mrsp_valid <= 1'b1;
        mrsp_tag   <= entry.tag;
        mrsp_data  <= store_word[entry.addr];
        mrsp_err   <= (store_error[entry.addr] == 2'd2);
        if (store_error[entry.addr] == 2'd1) begin
          corrected++;
        end
        if (store_error[entry.addr] == 2'd2) begin
          uncorrectable++;
        end
        bank_open[entry.addr[3:0]] = 1'b0;
        tag_open[entry.tag]        = 1'b0;
        fill_due[entry.tag]        = cycle + 2;
      end
    end
  end

  // The fill reaches its lane one cycle after the response enters
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.fl_valid[lane] && fill_due[{3'(lane), dut.fl_ctx}] != cycle) begin
          fail($sformatf("fill to lane %0d context %0d off its cycle", lane, dut.fl_ctx));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue order and miss request register
  // ---------------------------------------------------------------------------

  logic [15:0] queued_ids [$];
  bit          write_served_last;
  logic        granted_miss;
  logic [14:0] granted_addr;
  logic [5:0]  granted_tag;

  always @(posedge clk) begin
    logic [15:0] front;
    if (!rst_n) begin
      queued_ids.delete();
      granted_miss      <= 1'b0;
      write_served_last = 1'b0;
    end else begin
      if (sph_valid && sph_ready) begin
        queued_ids.push_back(sph_data[79:64]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.sq_rvalid[lane]) begin
          front = queued_ids.pop_front();
          if (dut.sq_rdata[79:64] !== front) begin
            fail($sformatf("lane %0d took sphere %04x, expected %04x", lane, dut.sq_rdata[79:64], front));
          end
        end
      end

      // Write and read alternate when both want the single port
      if (dut.u_sphere_queue.want_write && dut.u_sphere_queue.want_read
          && dut.u_sphere_queue.do_write == write_served_last) begin
        fail("queue port did not alternate");
      end
      if (dut.u_sphere_queue.do_write) begin
        write_served_last = 1'b1;
      end else if (dut.u_sphere_queue.do_read) begin
        write_served_last = 1'b0;
      end

      if (granted_miss && (!mreq_valid || mreq_addr !== granted_addr || mreq_tag !== granted_tag)) begin
        fail("granted miss request missing from the request register");
      end
      if (!granted_miss && mreq_valid) begin
        fail("miss request without a grant");
      end
      granted_miss <= dut.ms_gnt != '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.ms_gnt[lane]) begin
          granted_addr <= dut.ms_addr[lane];
          granted_tag  <= {3'(lane), dut.ms_ctx[lane]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result backpressure
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    res_ready <= rst_n && cycle >= hold_until && ($urandom_range(0, 99) >= stall_percent);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Inputs are driven from clocked processes, as the top's flops would drive
  // them, so that the gated input register samples them like hardware

  int          load_index;
  int          send_index;
  int          send_limit;
  bit          loading;
  bit          sending;

  always @(posedge clk) begin
    logic [63:0] beat;
    hld_valid       <= 1'b0;
    cfg_parity_flip <= 1'b0;
    if (loading && load_index < beat_count && $urandom_range(0, 99) >= gap_percent) begin
      beat = beats[load_index];
      store_word[beat[46:32]]    = beat[31:0];
      store_error[beat[46:32]]   = error_class(beat);
      store_written[beat[46:32]] = 1'b1;
      if (beat[46:32] < 1024) begin
        hld_valid       <= 1'b1;
        hld_addr        <= beat[41:32];
        hld_data        <= beat[31:0];
        cfg_parity_flip <= beat[55];
      end
      load_index = load_index + 1;
    end
  end

  // A valid holds with its data until the transfer
  always @(posedge clk) begin
    if (!rst_n) begin
      sph_valid <= 1'b0;
    end else if (!sph_valid || sph_ready) begin
      if (sph_valid) begin
        send_index = send_index + 1;
      end
      if (sending && send_index < send_limit && $urandom_range(0, 99) >= gap_percent) begin
        sph_valid <= 1'b1;
        sph_data  <= spheres[send_index];
      end else begin
        sph_valid <= 1'b0;
        sph_data  <= 'x;
      end
    end
  end

  task automatic load_tree();
    load_index = 0;
    loading    = 1'b1;
    while (load_index < beat_count) begin
      @(posedge clk);
    end
    loading = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic send_spheres(input int limit);
    send_index = 0;
    send_limit = limit;
    sending    = 1'b1;
    while (send_index < limit) begin
      @(posedge clk);
    end
    sending = 1'b0;
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    if (sph_ready !== 1'b0 || res_valid !== 1'b0 || mreq_valid !== 1'b0) begin
      fail("ready or valid high during reset");
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    longint start;
    longint mreq_expected;

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "small";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("latency=%d", max_latency)) max_latency = 24;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    void'($urandom(seed));

    rst_n           = 1'b0;
    sph_valid       = 1'b0;
    sph_data        = '0;
    hld_valid       = 1'b0;
    hld_addr        = '0;
    hld_data        = '0;
    cfg_parity_flip = 1'b0;
    mrsp_valid      = 1'b0;
    mrsp_data       = '0;
    mrsp_err        = 1'b0;
    mrsp_tag        = '0;
    cycle           = 0;
    counting        = 1'b0;

    read_case();
    for (int i = 0; i < sphere_count; i++) begin
      sphere_of_id[int'(spheres[i][79:64])] = i;
    end

    apply_reset();
    load_tree();

    // A reset in mid-traffic drops every sphere in flight; the tree stays
    if (reset_at > 0) begin
      send_spheres(reset_at);
      repeat ($urandom_range(0, 40)) @(posedge clk);
      apply_reset();
      for (int i = 0; i < sphere_count; i++) begin
        seen[i] = 1'b0;
      end
      results       = 0;
      requests      = 0;
      corrected     = 0;
      uncorrectable = 0;
    end

    counting <= 1'b1;
    start = cycle;
    hold_until = cycle + hold_cycles;
    fork
      send_spheres(sphere_count);
      begin
        while (results < sphere_count && cycle - start < WATCHDOG) begin
          @(posedge clk);
        end
      end
    join
    repeat (50) @(posedge clk);
    counting <= 1'b0;
    @(posedge clk);

    if (results != sphere_count) begin
      fail($sformatf("%0d results for %0d spheres", results, sphere_count));
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d miss requests unanswered", pending.size()));
    end

    mreq_expected = 0;
    for (int i = 0; i < sphere_count; i++) begin
      mreq_expected += expected[i][47:32];
    end
    mreq_expected -= totals[4];

    check_total("corrected reads", corrected, totals[0]);
    check_total("uncorrectable reads", uncorrectable, totals[1]);
    check_total("parity errors", sum_parity, totals[2]);
    check_total("overflows", sum_overflow, totals[3]);
    check_total("hot visits", sum_visits, totals[4]);
    check_total("miss requests", requests, mreq_expected);

    $display("cycles %0d visits %0d conflicts %0d waits %0d empties %0d parity %0d misses %0d",
             cycle - start, sum_visits, sum_conflicts, sum_waits, sum_empties, sum_parity, requests);
    $display("merged reads %0d, queue port contention %0d, skid cycles %0d, queue full %0d",
             merged, contended, skidded, full);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
