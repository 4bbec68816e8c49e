diff -ruN a/designs/cdu.json b/designs/cdu.json
--- a/designs/cdu.json
+++ b/designs/cdu.json
@@ -54,6 +54,7 @@
     "top": "cdu_tb",
     "files": [
       "tb/cdu_tb_pkg.sv",
+      "tb/cdu_tb_pose_exit.sv",
       "tb/cdu_tb_axi_master.sv",
       "tb/cdu_tb_port_checks.sv",
       "tb/cdu_tb_pt_east.sv",
diff -ruN a/designs/cdu_cluster.json b/designs/cdu_cluster.json
--- a/designs/cdu_cluster.json
+++ b/designs/cdu_cluster.json
@@ -48,6 +48,7 @@
       "rtl/top/cdu_secded_dec.sv",
       "rtl/top/cdu_secded_enc.sv",
       "tb/cdu_tb_pkg.sv",
+      "tb/cdu_tb_pose_exit.sv",
       "tb/cdu_tb_axi_master.sv",
       "tb/cdu_tb_port_checks.sv",
       "tb/cdu_tb_pt_east.sv",
diff -ruN a/tb/bench.f b/tb/bench.f
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -40,6 +40,7 @@
 
 // testbench
 tb/cdu_tb_pkg.sv
+tb/cdu_tb_pose_exit.sv
 tb/cdu_tb_axi_master.sv
 tb/cdu_tb_port_checks.sv
 tb/cdu_tb_pt_east.sv
diff -ruN a/tb/cdu_tb.sv b/tb/cdu_tb.sv
--- a/tb/cdu_tb.sv
+++ b/tb/cdu_tb.sv
@@ -120,18 +120,45 @@
   // Interface models
   // ==========================================================================
 
+  logic [3:0] pose_start_block;
+
   cdu_tb_stream_driver u_sphere_driver (
-    .clk   (clk),
-    .valid (sph_valid),
-    .ready (sph_ready),
-    .data  (sph_word)
+    .clk         (clk),
+    .valid       (sph_valid),
+    .ready       (sph_ready),
+    .data        (sph_word),
+    .start_block (pose_start_block)
   );
 
   cdu_tb_stream_driver u_load_driver (
-    .clk   (clk),
-    .valid (load_valid),
-    .ready (load_ready),
-    .data  (load_word)
+    .clk         (clk),
+    .valid       (load_valid),
+    .ready       (load_ready),
+    .data        (load_word),
+    .start_block (4'b0000)
+  );
+
+  cdu_tb_pose_exit u_pose_exit (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .s_axi_aclk    (s_axi_aclk),
+    .s_axi_aresetn (s_axi_aresetn),
+    .s_axi_awvalid (s_axi_awvalid),
+    .s_axi_awready (s_axi_awready),
+    .s_axi_awaddr  (s_axi_awaddr),
+    .s_axi_wvalid  (s_axi_wvalid),
+    .s_axi_wready  (s_axi_wready),
+    .s_axi_wdata   (s_axi_wdata),
+    .s_axi_wstrb   (s_axi_wstrb),
+    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bready  (s_axi_bready),
+    .sph_valid     (sph_valid),
+    .sph_ready     (sph_ready),
+    .sph_data      (sph_data),
+    .res_valid     (res_valid),
+    .res_ready     (res_ready),
+    .res_data      (res_data),
+    .start_block   (pose_start_block)
   );
 
   cdu_tb_scoreboard u_scoreboard (
@@ -1527,6 +1554,8 @@
     end
   endtask
 
+  `include "tb/cdu_tb_pose_exit_tests.svh"
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -1612,7 +1641,7 @@
       "regs":        test_regs();
       "load_arb":    test_load_arb();
       "workload":    test_workload();
-      default:       report_error($sformatf("unknown test %s", test_name));
+      default:       run_eco_test(test_name);
     endcase
     finish_bench();
   end
diff -ruN a/tb/cdu_tb_pose_exit.sv b/tb/cdu_tb_pose_exit.sv
--- a/tb/cdu_tb_pose_exit.sv
+++ b/tb/cdu_tb_pose_exit.sv
@@ -0,0 +1,424 @@
+// ============================================================================
+// cdu_tb_pose_exit.sv  Pose-level exit rules and the master's pose rule
+// ============================================================================
+
+// Which spheres end KILLED depends on timing, so KILLED results are judged
+// by rule while every other result must equal the model's. The rule works on
+// poses: a pose of tag p runs from an accepted sphere of tag p with pose start
+// to the next one.
+//
+//   armed     A result of tag p with a hit count above 0, transferred while
+//             the enable may be set, arms its own pose.
+//   exposed   A sphere of the armed pose that is in flight at that edge, or
+//             accepted while its pose is armed.
+//   KILLED    Allowed only for an exposed sphere, with a hit count of 0, no
+//             other flag and the sphere's pose tag.
+//   disarmed  Every pose, once the enable can no longer be set (CTRL[0]
+//             written 0, or the register block reset), and at a core reset.
+//
+// A master that sets the enable while poses of one tag overlap, or while a
+// pose start is already offered behind spheres of its tag, is outside the
+// rule. Until that tag has no sphere in flight, a hit of the tag then exposes
+// every sphere of the tag, whatever its pose.
+//
+// The scoreboard still counts exactly one result per accepted sphere. That
+// a kill does take effect is checked by the directed tests, from the time
+// and the flag of the results.
+
+module cdu_tb_pose_exit (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         s_axi_aclk,
+  input  logic         s_axi_aresetn,
+  input  logic         s_axi_awvalid,
+  input  logic         s_axi_awready,
+  input  logic [11:0]  s_axi_awaddr,
+  input  logic         s_axi_wvalid,
+  input  logic         s_axi_wready,
+  input  logic [31:0]  s_axi_wdata,
+  input  logic [3:0]   s_axi_wstrb,
+  input  logic         s_axi_bvalid,
+  input  logic         s_axi_bready,
+  input  logic         sph_valid,
+  input  logic         sph_ready,
+  input  logic [127:0] sph_data,
+  input  logic         res_valid,
+  input  logic         res_ready,
+  input  logic [31:0]  res_data,
+  output logic [3:0]   start_block
+);
+
+  import cdu_tb_pkg::*;
+
+  localparam int ENTRIES = 8192;
+
+  // --------------------------------------------------------------------------
+  // Enable from the register port
+  // --------------------------------------------------------------------------
+
+  // A write of 1 may act from the edge that completes both channels. A write
+  // of 0 has acted by its B transfer. A register block reset may act at once
+  // and has acted once the pin has been low for the minimum length. Edges are
+  // counted here, because the s_axi_aclk edge comes a step after the clk edge
+  // that makes it.
+  int          edges           = 0;
+  int          possible_until  = 0;
+  int          axi_low_edges   = 0;
+  bit          enable_value    = 1'b0;
+  bit          enable_possible = 1'b0;
+  bit          address_taken   = 1'b0;
+  bit          data_taken      = 1'b0;
+  bit          write_to_ctrl   = 1'b0;
+  logic [31:0] write_data      = '0;
+  logic [3:0]  write_strobe    = '0;
+
+  always @(posedge s_axi_aclk) begin
+    if (s_axi_aresetn !== 1'b1) begin
+      if (enable_value) begin
+        possible_until = edges + 2 * RESET_CYCLES;
+      end
+      enable_value  = 1'b0;
+      address_taken = 1'b0;
+      data_taken    = 1'b0;
+    end else begin
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+        address_taken = 1'b1;
+        write_to_ctrl = s_axi_awaddr[11:2] == REG_CTRL[11:2];
+      end
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        data_taken   = 1'b1;
+        write_data   = s_axi_wdata;
+        write_strobe = s_axi_wstrb;
+      end
+      if (address_taken && data_taken && write_to_ctrl && write_strobe[0] && write_data[0]) begin
+        enable_value = 1'b1;
+      end
+      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
+        if (address_taken && data_taken && write_to_ctrl && write_strobe[0] && !write_data[0]) begin
+          enable_value = 1'b0;
+        end
+        address_taken = 1'b0;
+        data_taken    = 1'b0;
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    edges++;
+    if (s_axi_aresetn !== 1'b1) begin
+      axi_low_edges++;
+      if (axi_low_edges >= RESET_CYCLES) begin
+        possible_until = 0;
+      end
+    end else begin
+      axi_low_edges = 0;
+    end
+  end
+
+  // Changes only between edges, so that the guard and the checks below read
+  // the same value at every edge
+  always @(negedge clk) begin
+    enable_possible = enable_value || (edges < possible_until);
+  end
+
+  // --------------------------------------------------------------------------
+  // Spheres in flight
+  // --------------------------------------------------------------------------
+
+  int entry_id      [ENTRIES];
+  int entry_tag     [ENTRIES];
+  int entry_pose    [ENTRIES];
+  bit entry_exposed [ENTRIES];
+  int free_entries  [$];
+  int live_entries  [$];
+
+  int pose_count    [4];
+  bit loose         [4];
+  bit armed         [4];
+  int armed_pose    [4];
+  int flight        [4];
+  int flight_settled[4];
+
+  // --------------------------------------------------------------------------
+  // Figures for the directed tests
+  // --------------------------------------------------------------------------
+
+  int arm_cycle         [4];
+  int arm_count         [4];
+  int killed_by_tag     [4];
+  int killed_by_cluster [4];
+  int results_by_tag    [4];
+  int last_result_cycle [4];
+  int killed_total      = 0;
+  int rule_breaks       = 0;
+  bit overflow_seen     [4];
+
+  bit guard_on = 1'b1;
+  bit active   = 1'b0;
+  bit trace    = 1'b0;
+
+  initial begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      free_entries.push_back(i);
+    end
+    for (int p = 0; p < 4; p++) begin
+      pose_count[p]        = 0;
+      loose[p]             = 1'b0;
+      armed[p]             = 1'b0;
+      armed_pose[p]        = -1;
+      flight[p]            = 0;
+      flight_settled[p]    = 0;
+      arm_cycle[p]         = -1;
+      arm_count[p]         = 0;
+      killed_by_tag[p]     = 0;
+      killed_by_cluster[p] = 0;
+      results_by_tag[p]    = 0;
+      last_result_cycle[p] = -1;
+      overflow_seen[p]     = 1'b0;
+    end
+    if ($test$plusargs("master_ignores_pose_rule")) begin
+      guard_on = 1'b0;
+    end
+    if ($test$plusargs("result_trace")) begin
+      trace = 1'b1;
+    end
+  end
+
+  always @(negedge clk) begin
+    for (int p = 0; p < 4; p++) begin
+      flight_settled[p] = flight[p];
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Master guard
+  // --------------------------------------------------------------------------
+
+  // The sphere driver holds back a pose start of tag p while a sphere of tag p
+  // is in flight, counting the transfers of this edge, so that the bench
+  // keeps the master's pose rule wherever the enable may be set.
+  logic [3:0] result_now;
+  logic [3:0] sphere_now;
+
+  always_comb begin
+    result_now = '0;
+    sphere_now = '0;
+    if (res_valid === 1'b1 && res_ready === 1'b1) begin
+      result_now[res_data[17:16]] = 1'b1;
+    end
+    if (sph_valid === 1'b1 && sph_ready === 1'b1) begin
+      sphere_now[sph_data[81:80]] = 1'b1;
+    end
+    for (int p = 0; p < 4; p++) begin
+      start_block[p] = guard_on && enable_possible &&
+                       (flight_settled[p] - int'(result_now[p]) + int'(sphere_now[p]) != 0);
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Control
+  // --------------------------------------------------------------------------
+
+  task automatic clear_overflow_seen(input logic [3:0] mask);
+    for (int k = 0; k < 4; k++) begin
+      if (mask[k]) begin
+        overflow_seen[k] = 1'b0;
+      end
+    end
+  endtask
+
+  function automatic logic [3:0] overflow_mask();
+    logic [3:0] mask;
+    for (int k = 0; k < 4; k++) begin
+      mask[k] = overflow_seen[k];
+    end
+    return mask;
+  endfunction
+
+  function automatic int killed_sum();
+    return killed_by_tag[0] + killed_by_tag[1] + killed_by_tag[2] + killed_by_tag[3];
+  endfunction
+
+  function automatic int entry_of(input int id, input bit want_exposed);
+    int fallback;
+    fallback = -1;
+    foreach (live_entries[i]) begin
+      if (entry_id[live_entries[i]] == id) begin
+        if (entry_exposed[live_entries[i]] == want_exposed) begin
+          return i;
+        end
+        if (fallback < 0) begin
+          fallback = i;
+        end
+      end
+    end
+    return fallback;
+  endfunction
+
+  task automatic purge();
+    foreach (live_entries[i]) begin
+      free_entries.push_back(live_entries[i]);
+    end
+    live_entries.delete();
+    for (int p = 0; p < 4; p++) begin
+      flight[p]     = 0;
+      armed[p]      = 1'b0;
+      armed_pose[p] = -1;
+    end
+  endtask
+
+  task automatic arm(input int tag, input int pose);
+    armed[tag]      = 1'b1;
+    armed_pose[tag] = pose;
+    arm_cycle[tag]  = cycle;
+    arm_count[tag]++;
+    foreach (live_entries[i]) begin
+      if (entry_tag[live_entries[i]] == tag && (entry_pose[live_entries[i]] == pose || loose[tag])) begin
+        entry_exposed[live_entries[i]] = 1'b1;
+      end
+    end
+  endtask
+
+  // poses of one tag in flight together when the enable comes up
+  task automatic check_overlap();
+    int first_pose [4];
+    for (int p = 0; p < 4; p++) begin
+      first_pose[p] = -1;
+    end
+    foreach (live_entries[i]) begin
+      if (first_pose[entry_tag[live_entries[i]]] < 0) begin
+        first_pose[entry_tag[live_entries[i]]] = entry_pose[live_entries[i]];
+      end else if (first_pose[entry_tag[live_entries[i]]] != entry_pose[live_entries[i]]) begin
+        loose[entry_tag[live_entries[i]]] = 1'b1;
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Transfers
+  // --------------------------------------------------------------------------
+
+  logic rst_n_last      = 1'b0;
+  bit   offer_reported  = 1'b0;
+  bit   offer_open      = 1'b0;
+  bit   offer_bound     = 1'b0;
+  bit   enable_last     = 1'b0;
+
+  always @(posedge clk) begin
+    int          slot;
+    int          index;
+    int          tag;
+    bit          killed;
+    logic [31:0] result;
+
+    // a core reset clears the mask, and spheres in flight give no result
+    if (rst_n === 1'b1 && rst_n_last !== 1'b1) begin
+      purge();
+      active = 1'b1;
+    end
+    if (rst_n !== 1'b1) begin
+      for (int p = 0; p < 4; p++) begin
+        armed[p] = 1'b0;
+      end
+    end
+    rst_n_last = rst_n;
+
+    if (!enable_possible) begin
+      for (int p = 0; p < 4; p++) begin
+        armed[p] = 1'b0;
+      end
+    end
+    if (enable_possible && !enable_last) begin
+      check_overlap();
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (flight[p] == 0) begin
+        loose[p] = 1'b0;
+      end
+    end
+
+    if (active) begin
+      // The master's rule binds an offer that it began while the enable
+      // could be set, at the edge before the offer is seen. An offer begun
+      // before that is outside the rule.
+      if (sph_valid === 1'b1 && !offer_open) begin
+        offer_bound = enable_last;
+      end
+      offer_open = sph_valid === 1'b1 && sph_ready !== 1'b1;
+      if (sph_valid === 1'b1 && sph_data[86] === 1'b1 && enable_possible && rst_n === 1'b1 && !offer_bound &&
+          flight_settled[sph_data[81:80]] != 0) begin
+        loose[sph_data[81:80]] = 1'b1;
+      end
+      if (sph_valid === 1'b1 && sph_data[86] === 1'b1 && enable_possible && rst_n === 1'b1 && offer_bound) begin
+        tag = int'(sph_data[81:80]);
+        if (flight_settled[tag] != 0 && !offer_reported) begin
+          rule_breaks++;
+          offer_reported = 1'b1;
+          report_error($sformatf("master: pose start of tag %0d (sphere %0d) offered while %0d spheres of tag %0d have no result",
+                                 tag, sph_data[79:64], flight_settled[tag], tag));
+        end
+      end
+      if (sph_valid !== 1'b1 || sph_ready === 1'b1) begin
+        offer_reported = 1'b0;
+      end
+
+      // result
+      if (res_valid === 1'b1 && res_ready === 1'b1 && !$isunknown(res_data)) begin
+        result = res_data;
+        killed = result[25];
+        if (trace) begin
+          $display("TRACE %0d %h", edges, result);
+        end
+        index  = entry_of(int'(result[15:0]), killed);
+        if (result[23]) begin
+          overflow_seen[result[27:26]] = 1'b1;
+        end
+        if (index >= 0) begin
+          slot = live_entries[index];
+          live_entries.delete(index);
+          free_entries.push_back(slot);
+          tag = entry_tag[slot];
+          flight[tag]--;
+          results_by_tag[tag]++;
+          last_result_cycle[tag] = cycle;
+          if (killed) begin
+            killed_total++;
+            killed_by_tag[tag]++;
+            killed_by_cluster[result[27:26]]++;
+            if (result[31:28] !== 4'd0 || result[24:18] !== 7'd0 || int'(result[17:16]) != tag) begin
+              report_error($sformatf("sphere %0d: KILLED result %h carries hits, another flag or another pose",
+                                     result[15:0], result));
+            end else if (!entry_exposed[slot]) begin
+              report_error($sformatf("sphere %0d: KILLED result %h, but no hit of its pose (tag %0d) was delivered while the enable could be set",
+                                     result[15:0], result, tag));
+            end
+          end else if (result[21:18] != 4'd0 && enable_possible && rst_n === 1'b1 &&
+                       !(armed[tag] && armed_pose[tag] == entry_pose[slot])) begin
+            arm(tag, entry_pose[slot]);
+          end
+        end
+      end
+
+      // sphere
+      if (sph_valid === 1'b1 && sph_ready === 1'b1 && !$isunknown(sph_data[86:64])) begin
+        tag = int'(sph_data[81:80]);
+        if (sph_data[86]) begin
+          pose_count[tag]++;
+        end
+        if (free_entries.size() == 0) begin
+          report_error("pose monitor: more spheres in flight than it can hold");
+        end else begin
+          slot = free_entries.pop_front();
+          entry_id[slot]      = int'(sph_data[79:64]);
+          entry_tag[slot]     = tag;
+          entry_pose[slot]    = pose_count[tag];
+          entry_exposed[slot] = armed[tag] && (armed_pose[tag] == pose_count[tag] || loose[tag]);
+          live_entries.push_back(slot);
+          flight[tag]++;
+        end
+      end
+    end
+    enable_last = enable_possible;
+  end
+
+endmodule
diff -ruN a/tb/cdu_tb_pose_exit_tests.svh b/tb/cdu_tb_pose_exit_tests.svh
--- a/tb/cdu_tb_pose_exit_tests.svh
+++ b/tb/cdu_tb_pose_exit_tests.svh
@@ -0,0 +1,659 @@
+// ============================================================================
+// cdu_tb_pose_exit_tests.svh  Tests of the pose-level exit
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Sphere groups of the pose_exit case
+  // --------------------------------------------------------------------------
+
+  localparam int LONG_FIRST    = 0;
+  localparam int LONG_COUNT    = 160;
+  localparam int TRIGGER_FIRST = 160;
+  localparam int TRIGGER_COUNT = 120;
+  localparam int QUIET_FIRST   = 280;
+  localparam int QUIET_COUNT   = 320;
+  localparam int MIXED_FIRST   = 600;
+  localparam int MIXED_COUNT   = 400;
+
+  // A killed context ends at its next visit, six cycles on, and the result
+  // port then takes one result a cycle
+  localparam int KILL_SLACK = 64;
+
+  int long_next    = 0;
+  int trigger_next = 0;
+  int quiet_next   = 0;
+
+  // Sphere of the case under another pose tag, with its expected result
+  // moved to that tag
+  task automatic send_posed(input int index, input int tag, input bit start);
+    logic [127:0] word;
+    logic [31:0]  expected;
+    word            = sphere_words[index];
+    word[81:80]     = 2'(tag);
+    word[86]        = start;
+    expected        = expected_words[index][31:0];
+    expected[17:16] = 2'(tag);
+    u_scoreboard.set_expected(word[79:64], expected);
+    u_sphere_driver.push(word);
+  endtask
+
+  task automatic send_long(input int tag, input bit start);
+    long_next = (long_next + 1) % LONG_COUNT;
+    send_posed(LONG_FIRST + long_next, tag, start);
+  endtask
+
+  task automatic send_trigger(input int tag, input bit start);
+    trigger_next = (trigger_next + 1) % TRIGGER_COUNT;
+    send_posed(TRIGGER_FIRST + trigger_next, tag, start);
+  endtask
+
+  task automatic send_quiet(input int tag, input bit start);
+    quiet_next = (quiet_next + 1) % QUIET_COUNT;
+    send_posed(QUIET_FIRST + quiet_next, tag, start);
+  endtask
+
+  task automatic pose_setup();
+    read_case("pose_exit");
+    u_west.start(50);
+    u_east.set_delay(2);
+    reset_start();
+    set_pressure(0, 0, 100);
+    load_tree();
+  endtask
+
+  task automatic wait_tag_idle(input int tag, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while ((u_pose_exit.flight[tag] != 0 || !u_sphere_driver.idle()) && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= limit) begin
+      report_error($sformatf("%s: %0d spheres of tag %0d without a result after %0d cycles",
+                             what, u_pose_exit.flight[tag], tag, limit));
+    end
+  endtask
+
+  task automatic wait_queue_sent();
+    @(negedge clk);
+    while (!u_sphere_driver.idle()) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Kill in the lanes, at the dispatcher, and the pose start
+  // --------------------------------------------------------------------------
+
+  localparam int LANE_KILLS = 100;
+
+  task automatic check_lane_kill();
+    int killed_before;
+    int start_cycle;
+    int bound;
+    int clusters_hit;
+
+    // tag 1 fills most contexts of every cluster with spheres of thousands
+    // of cycles, tag 2 runs beside them untouched
+    killed_before = u_pose_exit.killed_by_tag[1];
+    for (int k = 0; k < 4; k++) begin
+      u_pose_exit.killed_by_cluster[k] = 0;
+    end
+    send_quiet(1, 1'b1);
+    for (int i = 0; i < LANE_KILLS; i++) begin
+      send_long(1, 1'b0);
+    end
+    send_quiet(2, 1'b1);
+    for (int i = 0; i < 12; i++) begin
+      send_long(2, 1'b0);
+    end
+    wait_queue_sent();
+    wait_cycles(200);
+    if (u_pose_exit.arm_count[1] != 0 || u_pose_exit.flight[1] != LANE_KILLS) begin
+      report_error($sformatf("lane kill: tag 1 armed %0d times with %0d spheres in flight before its hit",
+                             u_pose_exit.arm_count[1], u_pose_exit.flight[1]));
+    end
+
+    // one short hit of tag 1
+    start_cycle = cycle;
+    send_trigger(1, 1'b0);
+    while (u_pose_exit.arm_count[1] == 0 && cycle < start_cycle + 400) begin
+      @(negedge clk);
+    end
+    if (u_pose_exit.arm_count[1] == 0) begin
+      report_error("lane kill: the hit of tag 1 was not delivered within 400 cycles");
+      return;
+    end
+    bound = KILL_SLACK + 2 * LANE_KILLS;
+    wait_tag_idle(1, bound, "lane kill");
+    $display("lane kill: hit of tag 1 at cycle %0d, %0d spheres of tag 1 ended KILLED by cycle %0d, by cluster %0d %0d %0d %0d",
+             u_pose_exit.arm_cycle[1], u_pose_exit.killed_by_tag[1] - killed_before, u_pose_exit.last_result_cycle[1],
+             u_pose_exit.killed_by_cluster[0], u_pose_exit.killed_by_cluster[1],
+             u_pose_exit.killed_by_cluster[2], u_pose_exit.killed_by_cluster[3]);
+    if (u_pose_exit.killed_by_tag[1] - killed_before != LANE_KILLS) begin
+      report_error($sformatf("lane kill: %0d of %0d running spheres of tag 1 ended KILLED",
+                             u_pose_exit.killed_by_tag[1] - killed_before, LANE_KILLS));
+    end
+    clusters_hit = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (u_pose_exit.killed_by_cluster[k] != 0) begin
+        clusters_hit++;
+      end
+    end
+    if (clusters_hit != 4) begin
+      report_error($sformatf("lane kill: contexts were ended in %0d of 4 clusters", clusters_hit));
+    end
+    if (u_pose_exit.killed_by_tag[2] != 0) begin
+      report_error($sformatf("lane kill: %0d spheres of tag 2 ended KILLED", u_pose_exit.killed_by_tag[2]));
+    end
+    drain("tag 2 beside the kill");
+  endtask
+
+  localparam int DISPATCH_KILLS = 40;
+
+  task automatic check_dispatcher_kill();
+    bit          aborted;
+    int          write_cycle;
+    int          killed_before;
+    int          cluster_before [4];
+    logic [31:0] visits;
+
+    // tag 1 is still armed, so its spheres never reach a cluster
+    killed_before = u_pose_exit.killed_by_tag[1];
+    for (int k = 0; k < 4; k++) begin
+      cluster_before[k] = u_pose_exit.killed_by_cluster[k];
+    end
+    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, write_cycle);
+    for (int i = 0; i < DISPATCH_KILLS; i++) begin
+      case (i % 4)
+        0:       send_long(1, 1'b0);
+        1:       send_trigger(1, 1'b0);
+        default: send_quiet(1, 1'b0);
+      endcase
+    end
+    wait_tag_idle(1, KILL_SLACK + 2 * DISPATCH_KILLS, "dispatcher kill");
+    wait_cycles(20);
+    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, write_cycle);
+    read_register(REG_PERF_VISITS, visits);
+    $display("dispatcher kill: %0d spheres of the armed tag answered KILLED, %0d node visits",
+             u_pose_exit.killed_by_tag[1] - killed_before, visits);
+    if (u_pose_exit.killed_by_tag[1] - killed_before != DISPATCH_KILLS) begin
+      report_error($sformatf("dispatcher kill: %0d of %0d spheres of the armed tag ended KILLED",
+                             u_pose_exit.killed_by_tag[1] - killed_before, DISPATCH_KILLS));
+    end
+    if (visits != 0) begin
+      report_error($sformatf("dispatcher kill: %0d node visits for spheres of an armed tag", visits));
+    end
+    if (u_pose_exit.killed_by_cluster[0] - cluster_before[0] != DISPATCH_KILLS ||
+        u_pose_exit.killed_by_cluster[1] != cluster_before[1] || u_pose_exit.killed_by_cluster[2] != cluster_before[2] ||
+        u_pose_exit.killed_by_cluster[3] != cluster_before[3]) begin
+      report_error("dispatcher kill: a result answered by the dispatcher has a cluster field other than 0");
+    end
+    check_event_counts();
+  endtask
+
+  task automatic check_pose_start_clears();
+    int          killed_before;
+    bit          aborted;
+    int          write_cycle;
+    logic [31:0] visits;
+
+    killed_before = u_pose_exit.killed_by_tag[1];
+    u_axi.write_full(REG_PERF_CTRL, 32'd3, TOGETHER, 0, 0, aborted, write_cycle);
+    send_quiet(1, 1'b1);
+    for (int i = 0; i < 20; i++) begin
+      send_quiet(1, 1'b0);
+    end
+    send_long(1, 1'b0);
+    drain("pose start after a kill");
+    u_axi.write_full(REG_PERF_CTRL, 32'd1, TOGETHER, 0, 0, aborted, write_cycle);
+    read_register(REG_PERF_VISITS, visits);
+    if (u_pose_exit.killed_by_tag[1] != killed_before) begin
+      report_error($sformatf("pose start: %0d spheres of the new pose ended KILLED",
+                             u_pose_exit.killed_by_tag[1] - killed_before));
+    end
+    if (visits == 0) begin
+      report_error("pose start: the new pose made no node visit");
+    end
+    $display("pose start: new pose of tag 1 traversed, %0d node visits", visits);
+  endtask
+
+  // Mixed poses with the enable off give the model's results, bit for bit
+  task automatic check_enable_off();
+    int killed_before;
+    u_axi.write(REG_CTRL, 32'd0);
+    killed_before = u_pose_exit.killed_total;
+    for (int i = 0; i < MIXED_COUNT; i++) begin
+      u_sphere_driver.push(sphere_words[MIXED_FIRST + i]);
+      if (i % 40 == 0) begin
+        send_trigger(i % 4, 1'b0);
+        send_long(i % 4, 1'b0);
+      end
+    end
+    drain("enable off");
+    if (u_pose_exit.killed_total != killed_before) begin
+      report_error($sformatf("enable off: %0d results KILLED", u_pose_exit.killed_total - killed_before));
+    end
+  endtask
+
+  task automatic test_pose_exit();
+    pose_setup();
+    u_axi.write(REG_CTRL, 32'd1);
+    check_lane_kill();
+    check_dispatcher_kill();
+    check_pose_start_clears();
+
+    // mixed poses with the enable on are judged by rule
+    for (int i = 0; i < MIXED_COUNT / 2; i++) begin
+      u_sphere_driver.push(sphere_words[MIXED_FIRST + i]);
+    end
+    drain("mixed poses, enable on");
+    $display("mixed poses with the enable on: %0d results KILLED in all", u_pose_exit.killed_total);
+    check_enable_off();
+    check_event_counts();
+  endtask
+
+  // Contexts asleep for a miss end at the visit that uses the word, so a later
+  // sphere of that context never gets it. With the enable on and off, every
+  // result that is not KILLED is the model's.
+  task automatic test_pose_exit_miss();
+    int killed_before;
+    read_case("random_miss");
+    u_west.start(50);
+    u_east.set_delay(2);
+    reset_start();
+    set_pressure(0, 0, 90);
+    load_tree();
+    u_axi.write(REG_CTRL, 32'd1);
+    for (int pass = 0; pass < 2; pass++) begin
+      send_all_spheres();
+      drain("misses, enable on");
+    end
+    $display("misses with the enable on: %0d results KILLED", u_pose_exit.killed_total);
+    if (u_pose_exit.killed_total == 0) begin
+      report_error("misses: no sphere was KILLED with the enable on");
+    end
+    u_axi.write(REG_CTRL, 32'd0);
+    killed_before = u_pose_exit.killed_total;
+    send_all_spheres();
+    drain("misses, enable off");
+    if (u_pose_exit.killed_total != killed_before) begin
+      report_error("misses: spheres KILLED with the enable off");
+    end
+    check_event_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Kill in the same cycle as a dispatch and as a pose start
+  // --------------------------------------------------------------------------
+
+  // Holds the port until the one result in flight waits on it, then lets it
+  // pass at the second edge after the call
+  task automatic hold_result_port(input string what);
+    int waited;
+    u_scoreboard.set_ready_percent(0);
+    waited = 0;
+    while (res_valid !== 1'b1 && waited < 400) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 400) begin
+      report_error($sformatf("%s: no result within 400 cycles", what));
+    end
+    wait_cycles(3);
+  endtask
+
+  task automatic pass_one_result();
+    u_scoreboard.set_ready_percent(100);
+    @(negedge clk);
+    u_scoreboard.set_ready_percent(0);
+  endtask
+
+  localparam int TIMING_ROUNDS = 15;
+
+  task automatic test_pose_exit_timing();
+    int          tag;
+    int          other;
+    int          kind;
+    int          delay;
+    int          killed_before;
+    int          other_before;
+    int          transfer_cycle;
+    int          offset;
+    int          same_edge;
+    int          next_edge;
+
+    pose_setup();
+    u_axi.write(REG_CTRL, 32'd1);
+    same_edge = 0;
+    next_edge = 0;
+    for (int round = 0; round < TIMING_ROUNDS; round++) begin
+      tag   = round % 4;
+      other = (tag + 2) % 4;
+      kind  = round % 3;
+      delay = 1 + (round / 3) % 5;
+      drain("timing round");
+      killed_before = u_pose_exit.killed_by_tag[tag];
+      other_before  = u_pose_exit.killed_by_tag[other];
+
+      // a new pose whose only sphere hits, its result held at the port
+      send_trigger(tag, 1'b1);
+      hold_result_port("timing round");
+      u_scoreboard.mark();
+      case (kind)
+        // a long sphere of the same pose is accepted at the edge that
+        // delivers the hit, so it must end KILLED at the dispatcher or at
+        // its first visit
+        0: begin
+          send_long(tag, 1'b0);
+          pass_one_result();
+        end
+        // a new pose of another tag is dealt at that edge
+        1: begin
+          send_quiet(other, 1'b1);
+          pass_one_result();
+          for (int i = 0; i < 6; i++) begin
+            send_quiet(other, 1'b0);
+          end
+        end
+        // the next pose of the same tag, which touches nothing, follows the
+        // hit by delay cycles
+        default: begin
+          pass_one_result();
+          wait_cycles(delay - 1);
+          send_quiet(tag, 1'b1);
+          for (int i = 0; i < 6; i++) begin
+            send_quiet(tag, 1'b0);
+          end
+        end
+      endcase
+      wait_cycles(2);
+      transfer_cycle = u_pose_exit.arm_cycle[tag];
+      u_scoreboard.set_ready_percent(100);
+      wait_tag_idle(tag, KILL_SLACK, "timing round");
+      wait_tag_idle(other, KILL_SLACK, "timing round");
+
+      // the unit may take an offered sphere a cycle late, so the delays
+      // are checked as met, not as asked
+      offset = u_scoreboard.first_sphere_cycle - transfer_cycle;
+      if (kind != 2 && offset == 0) begin
+        same_edge++;
+      end
+      if (kind == 2 && offset == 1) begin
+        next_edge++;
+      end
+      if (kind == 2 && offset < 1) begin
+        report_error($sformatf("timing round %0d: pose start accepted %0d cycles after the hit", round, offset));
+      end
+      case (kind)
+        0: if (u_pose_exit.killed_by_tag[tag] - killed_before != 1) begin
+          report_error($sformatf("timing round %0d: the sphere dealt at the hit's edge was not KILLED", round));
+        end
+        1: if (u_pose_exit.killed_by_tag[other] != other_before) begin
+          report_error($sformatf("timing round %0d: the pose of tag %0d dealt at the hit's edge was KILLED", round, other));
+        end
+        default: if (u_pose_exit.killed_by_tag[tag] != killed_before) begin
+          report_error($sformatf("timing round %0d: the pose started %0d cycles after the hit was KILLED", round, delay));
+        end
+      endcase
+      $display("timing round %0d: tag %0d, kind %0d, sphere accepted %0d cycles after the hit at cycle %0d",
+               round, tag, kind, offset, transfer_cycle);
+    end
+    drain("timing");
+    $display("timing: %0d spheres dealt at the edge of the hit, %0d pose starts at the next edge", same_edge, next_edge);
+    if (same_edge == 0 || next_edge == 0) begin
+      report_error("timing: a sphere at the hit's edge or a pose start at the next edge never happened");
+    end
+    check_event_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Master's pose rule
+  // --------------------------------------------------------------------------
+
+  // A pose start of a tag with spheres in flight is held back by the
+  // master; +master_ignores_pose_rule lets it through, and the port check
+  // then fails the run.
+  task automatic test_pose_rule();
+    int accepted_before;
+    pose_setup();
+    u_axi.write(REG_CTRL, 32'd1);
+    send_quiet(0, 1'b1);
+    for (int i = 0; i < 8; i++) begin
+      send_long(0, 1'b0);
+    end
+    wait_queue_sent();
+    accepted_before = u_scoreboard.accepted_total;
+    send_quiet(0, 1'b1);
+    wait_cycles(100);
+    if (u_pose_exit.guard_on && u_scoreboard.accepted_total != accepted_before) begin
+      report_error("pose rule: a pose start was accepted while its tag had spheres in flight");
+    end
+    drain("pose rule");
+    $display("pose rule: %0d offers broke the rule", u_pose_exit.rule_breaks);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Enable falling while killed exits wait on the result port
+  // --------------------------------------------------------------------------
+
+  localparam int HELD_SPHERES = 140;
+  localparam int HELD_TAG     = 1;
+  localparam int HELD_ROUNDS  = 3;
+  localparam int HELD_DEPTH   = 100;
+
+  // A kill exit held on a full result FIFO repeats its visit in the next slot
+  // of its context. Once the enable has fallen, the repeat is an ordinary
+  // visit, so it must find the stack as the first visit found it.
+  task automatic test_held_exit(input bit by_reset);
+    int          trigger;
+    int          long_spheres [$];
+    int          threshold;
+    int          arm_before;
+    int          killed_before;
+    int          killed_held;
+    int          results_held;
+    int          flight_held;
+    int          killed_after;
+    int          traversed;
+    int          event_cycle;
+    logic [31:0] random_state;
+
+    read_case("random_miss");
+    u_west.start(50);
+    u_east.set_delay(2);
+    reset_start();
+    set_pressure(0, 0, 100);
+    load_tree();
+
+    // a first sphere that hits within a few visits, then the spheres with
+    // the most visits, which fill every context and sleep on misses
+    trigger = -1;
+    for (int i = 0; i < sphere_count && trigger < 0; i++) begin
+      if (expected_words[i][47:32] <= 6 && expected_words[i][21:18] != 4'd0 && expected_words[i][25:22] == 4'd0) begin
+        trigger = i;
+      end
+    end
+    threshold = 400;
+    while (long_spheres.size() < HELD_SPHERES && threshold > 0) begin
+      threshold--;
+      long_spheres.delete();
+      for (int i = 0; i < sphere_count && long_spheres.size() < HELD_SPHERES; i++) begin
+        if (i != trigger && expected_words[i][47:32] >= threshold) begin
+          long_spheres.push_back(i);
+        end
+      end
+    end
+    if (trigger < 0 || long_spheres.size() < HELD_SPHERES) begin
+      report_error("held exit: random_miss lacks the spheres of the test");
+      return;
+    end
+    $display("held exit: first sphere %0d of %0d visits, %0d spheres of %0d visits or more",
+             sphere_words[trigger][79:64], expected_words[trigger][47:32], HELD_SPHERES, threshold);
+
+    random_state = 32'h0000_5EED;
+    for (int round = 0; round < HELD_ROUNDS; round++) begin
+      u_axi.write(REG_CTRL, 32'd1);
+      arm_before    = u_pose_exit.arm_count[HELD_TAG];
+      killed_before = u_pose_exit.killed_by_tag[HELD_TAG];
+
+      // The first sphere's result waits at the port until every sphere of
+      // the pose is in a context or a queue and well into its traversal, so
+      // that the kill finds visits that pop the stack.
+      send_posed(trigger, HELD_TAG, 1'b1);
+      hold_result_port("held exit");
+      foreach (long_spheres[i]) begin
+        send_posed(long_spheres[i], HELD_TAG, 1'b0);
+      end
+      wait_queue_sent();
+      wait_cycles(HELD_DEPTH);
+      pass_one_result();
+      wait_cycles(1);
+      if (u_pose_exit.arm_count[HELD_TAG] == arm_before) begin
+        report_error($sformatf("held exit round %0d: the first sphere's hit was not delivered", round));
+      end
+
+      // KILLED results fill the lanes' FIFOs while the port is held
+      for (int stretch = 0; stretch < round; stretch++) begin
+        random_state = next_random(random_state);
+        wait_cycles(20 + random_state % 41);
+        u_scoreboard.set_ready_percent(100);
+        random_state = next_random(random_state);
+        wait_cycles(10 + random_state % 21);
+        u_scoreboard.set_ready_percent(0);
+      end
+      random_state = next_random(random_state);
+      wait_cycles(20 + random_state % 41);
+
+      // the enable falls behind the held exits
+      killed_held  = u_pose_exit.killed_by_tag[HELD_TAG];
+      results_held = u_pose_exit.results_by_tag[HELD_TAG];
+      flight_held  = u_pose_exit.flight[HELD_TAG];
+      event_cycle = cycle;
+      if (by_reset) begin
+        axi_reset(1'b1);
+      end else begin
+        u_axi.write(REG_CTRL, 32'd0);
+      end
+      wait_cycles(16);
+      u_scoreboard.set_ready_percent(100);
+      drain("held exit");
+
+      // KILLED results still held when the enable fell, and spheres of the
+      // pose that then ended without KILLED, which the model judges
+      killed_after = u_pose_exit.killed_by_tag[HELD_TAG] - killed_held;
+      traversed    = u_pose_exit.results_by_tag[HELD_TAG] - results_held - killed_after;
+      $display("held exit round %0d: enable off at cycle %0d with %0d spheres in flight, %0d KILLED results before it, %0d after it, %0d traversed",
+               round, event_cycle, flight_held, killed_held - killed_before, killed_after, traversed);
+      if (killed_after == 0 || traversed == 0) begin
+        report_error($sformatf("held exit round %0d: %0d KILLED results held when the enable fell and %0d spheres traversed after it",
+                               round, killed_after, traversed));
+      end
+    end
+    check_event_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Enable falling and resets in mid-kill
+  // --------------------------------------------------------------------------
+
+  localparam int RESET_KILLS = 60;
+
+  task automatic start_kill(input int tag);
+    for (int i = 0; i < 24; i++) begin
+      send_posed(MIXED_FIRST + i, (tag + 1 + i / 8) % 4, i % 8 == 0);
+    end
+    send_quiet(tag, 1'b1);
+    for (int i = 0; i < RESET_KILLS; i++) begin
+      send_long(tag, 1'b0);
+    end
+    wait_queue_sent();
+    wait_cycles(150);
+    send_trigger(tag, 1'b0);
+  endtask
+
+  task automatic test_pose_exit_reset();
+    int killed_before;
+    int tag;
+    int waited;
+    int count;
+    pose_setup();
+    for (int event_index = 0; event_index < 4; event_index++) begin
+      tag = (event_index + 2) % 4;
+      u_axi.write(REG_CTRL, 32'd1);
+      u_scoreboard.set_ready_percent(40);
+      killed_before = u_pose_exit.killed_by_tag[tag];
+      start_kill(tag);
+
+      // some spheres of the pose have ended KILLED, the rest are in flight
+      waited = 0;
+      while (u_pose_exit.killed_by_tag[tag] - killed_before < 10 && waited < 2000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (u_pose_exit.killed_by_tag[tag] - killed_before < 10) begin
+        report_error($sformatf("reset round %0d: the kill of tag %0d did not take effect", event_index, tag));
+      end
+      $display("cycle %0d: round %0d, %0d of %0d spheres of tag %0d KILLED, %0d in flight",
+               cycle, event_index, u_pose_exit.killed_by_tag[tag] - killed_before, RESET_KILLS,
+               tag, u_pose_exit.flight[tag]);
+
+      case (event_index)
+        0: u_axi.write(REG_CTRL, 32'd0);
+        1: axi_reset(1'b1);
+        2: core_reset('0, 1'b0);
+        default: both_resets(0);
+      endcase
+      if (event_index >= 1) begin
+        check_register(REG_CTRL, event_index == 2 ? 32'd1 : 32'd0, "CTRL in the first cycle after the reset");
+      end
+
+      // the same tag without a pose start gives the model's results, once
+      // the enable has surely reached the clk domain
+      wait_cycles(16);
+      u_scoreboard.set_ready_percent(80);
+      killed_before = u_pose_exit.killed_total;
+      for (int i = 0; i < 16; i++) begin
+        send_quiet(tag, 1'b0);
+      end
+      send_trigger(tag, 1'b0);
+      send_quiet(tag, 1'b0);
+      if (event_index == 2) begin
+        wait_tag_idle(tag, 2000, "after the core reset");
+      end else begin
+        wait_tag_idle(tag, 10000, "after the enable fell");
+      end
+      $display("cycle %0d: round %0d, %0d spheres KILLED after the event", cycle, event_index,
+               u_pose_exit.killed_total - killed_before);
+
+      // with the enable back on, the tag stays clear until a new hit
+      if (event_index != 2) begin
+        u_axi.write(REG_CTRL, 32'd1);
+        for (int i = 0; i < 8; i++) begin
+          send_quiet(tag, 1'b0);
+        end
+        wait_tag_idle(tag, 2000, "enable back on");
+      end
+      u_scoreboard.set_ready_percent(100);
+      drain("reset round");
+    end
+    u_axi.write(REG_CTRL, 32'd0);
+    check_event_counts();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test names
+  // --------------------------------------------------------------------------
+
+  task automatic run_eco_test(input string name);
+    case (name)
+      "pose_exit":        test_pose_exit();
+      "pose_exit_timing": test_pose_exit_timing();
+      "held_exit_write":  test_held_exit(1'b0);
+      "held_exit_reset":  test_held_exit(1'b1);
+      "pose_exit_reset":  test_pose_exit_reset();
+      "pose_rule":        test_pose_rule();
+      "pose_exit_miss":   test_pose_exit_miss();
+      default:            report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
diff -ruN a/tb/cdu_tb_scoreboard.sv b/tb/cdu_tb_scoreboard.sv
--- a/tb/cdu_tb_scoreboard.sv
+++ b/tb/cdu_tb_scoreboard.sv
@@ -196,7 +196,10 @@
           in_flight[id]--;
           outstanding--;
           expected = flight_result[id];
-          if ((result & ~CLUSTER_FIELD) !== expected) begin
+          if (result[25] === 1'b1) begin
+            // KILLED results are judged by the pose-level exit monitor
+            done_normal[id] |= !flight_empty[id];
+          end else if ((result & ~CLUSTER_FIELD) !== expected) begin
             report_error($sformatf("sphere %0d: result %h, expected %h (cluster bits ignored), accepted at cycle %0d",
                                    id, result, expected, flight_cycle[id]));
           end else if (!flight_empty[id]) begin
diff -ruN a/tb/cdu_tb_stream_driver.sv b/tb/cdu_tb_stream_driver.sv
--- a/tb/cdu_tb_stream_driver.sv
+++ b/tb/cdu_tb_stream_driver.sv
@@ -6,7 +6,8 @@
   input  logic         clk,
   output logic         valid,
   input  logic         ready,
-  output logic [127:0] data
+  output logic [127:0] data,
+  input  logic [3:0]   start_block
 );
 
   import cdu_tb_pkg::*;
@@ -76,7 +77,7 @@
       presenting = 1'b0;
       sent++;
     end
-    if (!presenting && !hold && pending.size() > 0) begin
+    if (!presenting && !hold && pending.size() > 0 && !(pending[0][86] && start_block[pending[0][81:80]])) begin
       random_state = next_random(random_state);
       if (random_state % 100 >= gap_percent) begin
         word       = pending.pop_front();
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -26,6 +26,13 @@
     "+test=regs"
     "+test=load_arb"
     "+test=workload"
+    "+test=pose_exit"
+    "+test=pose_exit_timing"
+    "+test=held_exit_write"
+    "+test=held_exit_reset"
+    "+test=pose_exit_reset"
+    "+test=pose_exit_miss"
+    "+test=pose_rule"
 )
 period=+period_ns=0.909
 
