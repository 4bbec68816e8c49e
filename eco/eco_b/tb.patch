diff -ruN a/tb/cdu_tb.sv b/tb/cdu_tb.sv
--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -1076,6 +1076,7 @@
     unmapped = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h058,
                  12'h05C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
     check_register(REG_ID, ID_VALUE, "ID");
+    u_axi.write(REG_STATUS, 32'h0000_00F0);
     check_register(REG_STATUS, 32'd0, "STATUS at idle");
     for (int i = 0; i < 12; i++) begin
       check_register(unmapped[i], 32'd0, "unmapped address");
diff -ruN a/tb/cdu_tb_pose_exit_tests.svh b/tb/cdu_tb_pose_exit_tests.svh
--- a/tb/cdu_tb_pose_exit_tests.svh
+++ b/tb/cdu_tb_pose_exit_tests.svh
@@ -521,6 +521,8 @@
     check_event_counts();
   endtask
 
+  `include "tb/cdu_tb_status_tests.svh"
+
   // --------------------------------------------------------------------------
   // Test names
   // --------------------------------------------------------------------------
@@ -532,6 +534,8 @@
       "pose_exit_reset":  test_pose_exit_reset();
       "pose_rule":        test_pose_rule();
       "pose_exit_miss":   test_pose_exit_miss();
+      "status_overflow":  test_status_overflow();
+      "status_reset":     test_status_reset();
       default:            report_error($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/cdu_tb_status_tests.svh b/tb/cdu_tb_status_tests.svh
--- a/tb/cdu_tb_status_tests.svh
+++ b/tb/cdu_tb_status_tests.svh
@@ -0,0 +1,340 @@
+// ============================================================================
+// cdu_tb_status_tests.svh  Sticky overflow bits of STATUS
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Bounds on every STATUS read
+  // --------------------------------------------------------------------------
+
+  // Bit 4 + k must read 1 when an OVERFLOW result of cluster k was
+  // transferred by the read's address edge from a sphere accepted after the
+  // last clear of the bit, with no clear of it open. It must read 0 when the
+  // read's address follows a clear's B transfer, no OVERFLOW result of
+  // cluster k came at or after the edge before that B, and no sphere whose
+  // model result has OVERFLOW is in flight. A core reset counts as a clear.
+  int          overflow_cycle  [4] = '{-1, -1, -1, -1};
+  int          overflow_accept [4] = '{-1, -1, -1, -1};
+  int          clear_cycle     [4] = '{-1, -1, -1, -1};
+  bit          clear_open      [4] = '{0, 0, 0, 0};
+  bit          clear_unsure    [4] = '{0, 0, 0, 0};
+  int          core_low_cycles = 0;
+  int          status_reads    = 0;
+  int          status_strict   = 0;
+
+  bit          status_address  = 1'b0;
+  bit          status_data     = 1'b0;
+  logic [3:0]  status_clears   = '0;
+  bit          read_is_status  = 1'b0;
+  logic [3:0]  must_set        = '0;
+  logic [3:0]  must_clear      = '0;
+
+  function automatic bit overflow_in_flight();
+    for (int id = 0; id < IDS; id++) begin
+      if (u_scoreboard.in_flight[id] != 0 && u_scoreboard.flight_result[id][23] === 1'b1) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      core_low_cycles++;
+      if (core_low_cycles >= CORE_RESET_REACH) begin
+        for (int k = 0; k < 4; k++) begin
+          clear_cycle[k]  = cycle;
+          clear_unsure[k] = 1'b0;
+        end
+      end
+    end else begin
+      core_low_cycles = 0;
+    end
+    if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[23] === 1'b1) begin
+      overflow_cycle[res_data[27:26]] = cycle;
+      if (u_scoreboard.flight_cycle[res_data[15:0]] > overflow_accept[res_data[27:26]]) begin
+        overflow_accept[res_data[27:26]] = u_scoreboard.flight_cycle[res_data[15:0]];
+      end
+    end
+  end
+
+  always @(posedge s_axi_aclk) begin
+    if (s_axi_aresetn !== 1'b1) begin
+      // a clear cut by the reset may or may not have acted
+      if (status_address && status_data) begin
+        for (int k = 0; k < 4; k++) begin
+          if (status_clears[k]) begin
+            clear_cycle[k]  = cycle;
+            clear_unsure[k] = 1'b1;
+          end
+        end
+      end
+      status_address = 1'b0;
+      status_data    = 1'b0;
+      read_is_status = 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        clear_open[k] = 1'b0;
+      end
+    end else begin
+      // writes
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+        status_address = s_axi_awaddr[11:2] == REG_STATUS[11:2];
+      end
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        status_data   = 1'b1;
+        status_clears = s_axi_wstrb[0] ? s_axi_wdata[7:4] : 4'd0;
+      end
+      if (status_address && status_data) begin
+        for (int k = 0; k < 4; k++) begin
+          clear_open[k] = status_clears[k];
+        end
+      end
+      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
+        if (status_address && status_data) begin
+          for (int k = 0; k < 4; k++) begin
+            if (status_clears[k]) begin
+              clear_cycle[k]  = cycle;
+              clear_unsure[k] = 1'b0;
+            end
+            clear_open[k] = 1'b0;
+          end
+        end
+        status_address = 1'b0;
+        status_data    = 1'b0;
+      end
+
+      // reads
+      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && read_is_status) begin
+        read_is_status = 1'b0;
+        status_reads++;
+        if ((s_axi_rdata[7:4] & must_set) !== must_set || (s_axi_rdata[7:4] & must_clear) !== 4'd0) begin
+          report_error($sformatf("STATUS read %h: overflow bits %b, must be set %b, must be clear %b",
+                                 s_axi_rdata, s_axi_rdata[7:4], must_set, must_clear));
+        end
+      end
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr[11:2] == REG_STATUS[11:2]) begin
+        bit in_flight;
+        read_is_status = 1'b1;
+        in_flight      = overflow_in_flight();
+        for (int k = 0; k < 4; k++) begin
+          must_set[k]   = overflow_cycle[k] >= 0 && overflow_accept[k] > clear_cycle[k] && !clear_open[k] &&
+                          rst_n === 1'b1;
+          must_clear[k] = clear_cycle[k] >= 0 && cycle > clear_cycle[k] && !clear_unsure[k] && !in_flight &&
+                          overflow_cycle[k] < clear_cycle[k] - 1;
+        end
+        if (must_set != 4'd0 || must_clear != 4'd0) begin
+          status_strict++;
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Directed tests
+  // --------------------------------------------------------------------------
+
+  localparam int OVERFLOW_INDEX = 7;
+
+  task automatic check_overflow_bits(input logic [3:0] expected, input string what);
+    logic [31:0] value;
+    read_register(REG_STATUS, value);
+    if (value[7:4] !== expected || value[31:8] !== 24'd0 || value[3:2] !== 2'd0) begin
+      report_error($sformatf("%s: STATUS %h, overflow bits expected %b", what, value, expected));
+    end
+  endtask
+
+  task automatic send_overflow(input int count);
+    for (int i = 0; i < count; i++) begin
+      u_sphere_driver.push(sphere_words[OVERFLOW_INDEX]);
+    end
+  endtask
+
+  // One sphere at a time until every cluster has returned an OVERFLOW
+  task automatic fill_overflow_bits(input string what);
+    for (int i = 0; i < 16 && u_pose_exit.overflow_mask() != 4'hF; i++) begin
+      send_overflow(1);
+      drain(what);
+      check_overflow_bits(u_pose_exit.overflow_mask(), what);
+    end
+    if (u_pose_exit.overflow_mask() != 4'hF) begin
+      report_error($sformatf("%s: OVERFLOW results from clusters %b only", what, u_pose_exit.overflow_mask()));
+    end
+  endtask
+
+  task automatic clear_overflow_bits(input logic [3:0] mask);
+    u_axi.write(REG_STATUS, {24'd0, mask, 4'd0});
+    u_pose_exit.clear_overflow_seen(mask);
+  endtask
+
+  // For a clear and an OVERFLOW in one cycle, the sweep moves the write one clk
+  // cycle at a time against the sphere, once clearing STATUS and once
+  // CNT_OVERFLOW, whose event also wins over its clear. The sticky bit is set
+  // from the event that the counter counts, but the counter may add a
+  // register, so the two must keep the overflow up to distances at most one
+  // cycle apart. A clear that won over the set, or acted later than a counter
+  // clear, moves the bit's limit further.
+  localparam int SWEEP_FIRST = 40;
+  localparam int SWEEP_LAST  = 110;
+
+  int sweep_kept [2][SWEEP_LAST + 1];
+
+  task automatic sweep_clear(input bit status);
+    bit          aborted;
+    int          write_cycle;
+    int          distance;
+    int          cluster;
+    logic [31:0] value;
+
+    for (int i = 0; i <= SWEEP_LAST; i++) begin
+      sweep_kept[status][i] = -1;
+    end
+    for (int delay = SWEEP_FIRST; delay <= SWEEP_LAST; delay++) begin
+      clear_overflow_bits(4'hF);
+      u_axi.write(REG_CNT_OVERFLOW, 32'd0);
+      u_sphere_driver.set_hold(1'b1);
+      send_overflow(1);
+      wait_axi_level(1'b1);
+      wait_cycles(delay % 2);
+      u_scoreboard.mark();
+      u_sphere_driver.set_hold(1'b0);
+      wait_cycles(delay);
+      u_axi.write_full(status ? REG_STATUS : REG_CNT_OVERFLOW, status ? 32'h0000_00F0 : 32'd0,
+                       TOGETHER, 0, 0, aborted, write_cycle);
+      drain("clear sweep");
+      cluster  = u_scoreboard.last_cluster;
+      distance = write_cycle - u_scoreboard.first_sphere_cycle;
+      if (status) begin
+        read_register(REG_STATUS, value);
+        value = value[4 + cluster];
+      end else begin
+        read_register(REG_CNT_OVERFLOW, value);
+      end
+      if (distance >= 0 && distance <= SWEEP_LAST) begin
+        sweep_kept[status][distance] = int'(value);
+      end
+    end
+    clear_overflow_bits(4'hF);
+  endtask
+
+  // last distance at which the overflow was kept, -1 when the sweep has a
+  // kept distance after a cleared one or no change at all
+  function automatic int kept_limit(input int index);
+    int last_kept;
+    int first_lost;
+    last_kept  = -1;
+    first_lost = SWEEP_LAST + 1;
+    for (int d = 0; d <= SWEEP_LAST; d++) begin
+      if (sweep_kept[index][d] == 1) begin
+        last_kept = d;
+      end
+      if (sweep_kept[index][d] == 0 && d < first_lost) begin
+        first_lost = d;
+      end
+    end
+    if (last_kept < 0 || first_lost > SWEEP_LAST || last_kept > first_lost) begin
+      return -1;
+    end
+    return last_kept;
+  endfunction
+
+  task automatic check_clear_collision();
+    int status_limit;
+    int counter_limit;
+    sweep_clear(1'b1);
+    sweep_clear(1'b0);
+    status_limit  = kept_limit(1);
+    counter_limit = kept_limit(0);
+    $display("clear sweep: overflow kept up to %0d cycles in STATUS and %0d in CNT_OVERFLOW", status_limit, counter_limit);
+    if (status_limit < 0 || counter_limit < 0) begin
+      report_error("clear sweep: no clean change from kept to cleared within the sweep");
+    end else if (status_limit < counter_limit - 1 || status_limit > counter_limit + 1) begin
+      report_error($sformatf("clear sweep: STATUS keeps an overflow up to %0d cycles, CNT_OVERFLOW up to %0d",
+                             status_limit, counter_limit));
+    end
+  endtask
+
+  task automatic test_status_overflow();
+    logic [31:0] value;
+    read_case("directed");
+    u_west.start(50);
+    u_east.set_delay(2);
+    reset_start();
+    check_overflow_bits(4'd0, "after reset");
+    set_pressure(0, 0, 100);
+    load_tree();
+
+    // one cluster at a time
+    fill_overflow_bits("one at a time");
+
+    // write 1 to clear, one bit at a time, 0 and bits 3:0 change nothing
+    for (int k = 0; k < 4; k++) begin
+      u_axi.write(REG_STATUS, 32'h0000_000F);
+      u_axi.write(REG_STATUS, 32'd0);
+      check_overflow_bits(u_pose_exit.overflow_mask(), "after writes of 0");
+      clear_overflow_bits(4'(1 << k));
+      check_overflow_bits(u_pose_exit.overflow_mask(), $sformatf("after clearing bit %0d", 4 + k));
+    end
+
+    // all four clusters in one burst
+    u_sphere_driver.set_hold(1'b1);
+    send_overflow(8);
+    u_sphere_driver.set_hold(1'b0);
+    drain("burst");
+    if (u_pose_exit.overflow_mask() != 4'hF) begin
+      report_error($sformatf("burst: OVERFLOW results from clusters %b only", u_pose_exit.overflow_mask()));
+    end
+    check_overflow_bits(4'hF, "after a burst on every cluster");
+    u_axi.write(REG_STATUS, 32'hFFFF_FFFF);
+    u_pose_exit.clear_overflow_seen(4'hF);
+    check_overflow_bits(4'd0, "after clearing all");
+
+    check_clear_collision();
+    $display("STATUS reads %0d, %0d with a bound on the overflow bits", status_reads, status_strict);
+  endtask
+
+  // Each reset alone and both, with a read issued while the reset is applied,
+  // so that it completes in the first cycles after it
+  logic [31:0] reset_status;
+
+  task automatic test_status_reset();
+    read_case("directed");
+    u_west.start(50);
+    u_east.set_delay(2);
+    reset_start();
+    set_pressure(0, 0, 100);
+    load_tree();
+    for (int event_index = 0; event_index < 3; event_index++) begin
+      fill_overflow_bits("before the reset");
+
+      // overflows keep coming during the reset
+      send_overflow(6);
+      wait_cycles(30);
+      fork
+        case (event_index)
+          0: axi_reset(1'b0);
+          1: core_reset('0, 1'b0);
+          default: both_resets(0);
+        endcase
+        begin
+          wait_cycles(event_index == 1 ? RESET_CYCLES : 2);
+          read_register(REG_STATUS, reset_status);
+        end
+      join
+      if (event_index == 0) begin
+        if (reset_status[7:4] !== 4'hF) begin
+          report_error($sformatf("STATUS %h in the first read after the register block reset, bits 7:4 must stay", reset_status));
+        end
+      end else if (reset_status[7:4] !== 4'h0) begin
+        report_error($sformatf("STATUS %h in the first read after a core reset", reset_status));
+      end
+      drain("after the reset");
+      if (event_index == 0) begin
+        check_overflow_bits(4'hF, "after the register block reset");
+      end else begin
+        u_pose_exit.clear_overflow_seen(4'hF);
+        check_overflow_bits(u_pose_exit.overflow_mask(), "after a core reset");
+      end
+      clear_overflow_bits(4'hF);
+    end
+    $display("STATUS reads %0d, %0d with a bound on the overflow bits", status_reads, status_strict);
+  endtask
+
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -31,6 +31,8 @@
     "+test=pose_exit_reset"
     "+test=pose_exit_miss"
     "+test=pose_rule"
+    "+test=status_overflow"
+    "+test=status_reset"
 )
 period=+period_ns=0.909
 
