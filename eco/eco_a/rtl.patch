diff -ruN a/rtl/cluster/cdu_cluster.sv b/rtl/cluster/cdu_cluster.sv
--- a/rtl/cluster/cdu_cluster.sv
+++ b/rtl/cluster/cdu_cluster.sv
@@ -43,9 +43,7 @@
   output logic [2:0]   sts_parity,
   output logic         sts_overflow,
 
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0]   spare_in
-  /* verilator lint_on UNUSEDSIGNAL */
 );
 
   function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
@@ -99,6 +97,20 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   // ---------------------------------------------------------------------------
+  // Kill mask of the pose-level exit
+  // ---------------------------------------------------------------------------
+
+  logic [3:0]              pose_kill;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pose_kill <= '0;
+    end else begin
+      pose_kill <= spare_in;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Lanes
   // ---------------------------------------------------------------------------
 
@@ -125,6 +137,7 @@
       .fl_ctx        (fl_ctx),
       .fl_data       (fl_data),
       .fl_err        (fl_err),
+      .pose_kill     (pose_kill),
       .rs_valid      (rs_valid[lane]),
       .rs_data       (rs_data[lane]),
       .rs_ready      (rs_ready[lane]),
diff -ruN a/rtl/cluster/cdu_lane.sv b/rtl/cluster/cdu_lane.sv
--- a/rtl/cluster/cdu_lane.sv
+++ b/rtl/cluster/cdu_lane.sv
@@ -40,6 +40,9 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic         fl_err,
 
+  // pose-level exit, one bit per pose tag
+  input  logic [3:0]   pose_kill,
+
   // results
   output logic         rs_valid,
   output logic [31:0]  rs_data,
@@ -230,6 +233,7 @@
   logic                    c_limit_exit;
   logic                    c_overflow;
   logic                    c_exhausted;
+  logic                    c_killed;
   logic                    c_active;
   logic                    c_exit;
   logic [ENTRIES-1:0]      c_level_entry;
@@ -241,7 +245,7 @@
   logic [11:0]             c_pop_high_inc;
   logic [14:0]             c_pop_addr;
   logic                    c_pop_miss;
-  logic [24:0]             c_result;
+  logic [25:0]             c_result;
 
   // stage N
   logic                    n_visit_hot;
@@ -253,7 +257,7 @@
   logic [3:0]              n_next_level;
   logic [2:0]              n_next_child;
   logic [3:0]              n_hits_next;
-  logic [24:0]             n_result;
+  logic [25:0]             n_result;
   logic                    n_write_enable;
   logic [ENTRIES-1:0]      n_write_entry;
   logic [14:0]             n_write_base;
@@ -266,8 +270,8 @@
   // result FIFO
   logic                    result_full;
   logic                    tail_valid;
-  logic [24:0]             head_data;
-  logic [24:0]             tail_data;
+  logic [25:0]             head_data;
+  logic [25:0]             tail_data;
   logic                    result_pop;
 
   // ---------------------------------------------------------------------------
@@ -544,6 +548,7 @@
     c_pop_base     <= s_pop_base;
     c_pop_pending  <= s_pop_pending;
     c_pop_nodemask <= s_pop_nodemask;
+    c_killed       <= pose_kill[s_ctx.pose];
     if (!rst_n) begin
       c_ctx.hot    <= 1'b0;
       c_ctx.miss   <= 1'b0;
@@ -620,7 +625,7 @@
   assign c_exhausted  = !c_descend_any && c_pop_none;
 
   assign c_active = c_visit_hot || c_visit_fill;
-  assign c_exit   = c_active && (c_err || c_limit_exit || c_overflow || c_exhausted);
+  assign c_exit   = c_active && (c_killed || c_err || c_limit_exit || c_overflow || c_exhausted);
 
   always_comb begin
     for (int entry = 0; entry < ENTRIES; entry++) begin
@@ -628,16 +633,20 @@
     end
   end
 
+  // A killed visit drops its own outcome
   always_comb begin
     c_result[15:0]  = c_ctx.ident;
     c_result[17:16] = c_ctx.pose;
-    c_result[21:18] = c_err ? c_ctx.hits : c_hits_next;
-    c_result[22]    = !c_err && c_limit_exit;
-    c_result[23]    = !c_err && c_overflow;
-    c_result[24]    = c_err;
+    c_result[21:18] = c_killed ? 4'd0 : c_err ? c_ctx.hits : c_hits_next;
+    c_result[22]    = !c_killed && !c_err && c_limit_exit;
+    c_result[23]    = !c_killed && !c_err && c_overflow;
+    c_result[24]    = !c_killed && c_err;
+    c_result[25]    = c_killed;
   end
 
-  // A write on a visit that exits is harmless: the next sphere starts at level 0
+  // A visit that exits leaves its stack unwritten, so that an exit held on a
+  // full result FIFO and repeated in the context's next slot sees the same
+  // stack, whether or not its pose is still killed by then
   always_ff @(posedge clk) begin
     n_ctx            <= c_ctx;
     n_next_addr      <= c_descend_any ? c_push_addr : c_pop_addr;
@@ -664,7 +673,7 @@
       n_visit_fill   <= c_visit_fill;
       n_exit         <= c_exit;
       n_advance      <= c_active && !c_exit;
-      n_write_enable <= c_active && !c_err;
+      n_write_enable <= c_active && !c_exit;
     end
   end
 
@@ -733,8 +742,8 @@
   assign result_full = rs_valid && tail_valid;
   assign result_pop  = rs_valid && rs_ready;
 
-  // cluster, KILLED and reserved bits are zero
-  assign rs_data = {7'd0, head_data};
+  // cluster and reserved bits are zero
+  assign rs_data = {6'd0, head_data};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/top/cdu.sv b/rtl/top/cdu.sv
--- a/rtl/top/cdu.sv
+++ b/rtl/top/cdu.sv
@@ -140,6 +140,7 @@
   logic [3:0][2:0]   sts_empties;
   logic [3:0][2:0]   sts_parity;
   logic [3:0]        sts_overflow;
+  logic [3:0]        pose_kill;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0][3:0]   cluster_scan_out;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -178,7 +179,7 @@
     .sts_empties     (sts_empties[0]),
     .sts_parity      (sts_parity[0]),
     .sts_overflow    (sts_overflow[0]),
-    .spare_in        (4'b0000)
+    .spare_in        (pose_kill)
   );
 
   cdu_cluster u_cluster1 (
@@ -211,7 +212,7 @@
     .sts_empties     (sts_empties[1]),
     .sts_parity      (sts_parity[1]),
     .sts_overflow    (sts_overflow[1]),
-    .spare_in        (4'b0000)
+    .spare_in        (pose_kill)
   );
 
   cdu_cluster u_cluster2 (
@@ -244,7 +245,7 @@
     .sts_empties     (sts_empties[2]),
     .sts_parity      (sts_parity[2]),
     .sts_overflow    (sts_overflow[2]),
-    .spare_in        (4'b0000)
+    .spare_in        (pose_kill)
   );
 
   cdu_cluster u_cluster3 (
@@ -277,18 +278,25 @@
     .sts_empties     (sts_empties[3]),
     .sts_parity      (sts_parity[3]),
     .sts_overflow    (sts_overflow[3]),
-    .spare_in        (4'b0000)
+    .spare_in        (pose_kill)
   );
 
   // --------------------------------------------------------------------------
   // Sphere dispatch and result merge
   // --------------------------------------------------------------------------
 
-  logic load_ready_next;
-  logic result_accept;
-  logic sphere_accept;
-  logic load_open;
-  logic spheres_in_flight;
+  logic        load_ready_next;
+  logic        result_accept;
+  logic        sphere_accept;
+  logic        load_open;
+  logic        spheres_in_flight;
+  logic        pose_exit_enable;
+  logic        hit_transfer;
+  logic [1:0]  hit_pose;
+  logic        killed_valid;
+  logic [15:0] killed_ident;
+  logic [1:0]  killed_pose;
+  logic        killed_taken;
 
   cdu_dispatcher u_dispatcher (
     .clk               (clk),
@@ -304,6 +312,14 @@
     .load_last         (load_data[47]),
     .load_ready_next   (load_ready_next),
     .result_accept     (result_accept),
+    .pose_exit_enable  (pose_exit_enable),
+    .hit_transfer      (hit_transfer),
+    .hit_pose          (hit_pose),
+    .pose_kill         (pose_kill),
+    .killed_valid      (killed_valid),
+    .killed_ident      (killed_ident),
+    .killed_pose       (killed_pose),
+    .killed_taken      (killed_taken),
     .sphere_accept     (sphere_accept),
     .load_open         (load_open),
     .spheres_in_flight (spheres_in_flight)
@@ -315,10 +331,16 @@
     .cluster_valid (cluster_res_valid),
     .cluster_data  (cluster_res_data),
     .cluster_ready (cluster_res_ready),
+    .killed_valid  (killed_valid),
+    .killed_ident  (killed_ident),
+    .killed_pose   (killed_pose),
+    .killed_taken  (killed_taken),
     .res_valid     (res_valid),
     .res_ready     (res_ready),
     .res_data      (res_data),
-    .result_accept (result_accept)
+    .result_accept (result_accept),
+    .hit_transfer  (hit_transfer),
+    .hit_pose      (hit_pose)
   );
 
   // --------------------------------------------------------------------------
@@ -383,9 +405,6 @@
   logic             perf_clear_request;
   logic [6:0][31:0] event_count;
   logic [4:0][31:0] perf_snapshot;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic             pose_exit_enable;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   cdu_regs u_regs (
     .clk_axi            (clk_axi),
diff -ruN a/rtl/top/cdu_dispatcher.sv b/rtl/top/cdu_dispatcher.sv
--- a/rtl/top/cdu_dispatcher.sv
+++ b/rtl/top/cdu_dispatcher.sv
@@ -25,6 +25,16 @@
   // a result transfer on res_*, registered
   input  logic         result_accept,
 
+  // pose-level exit
+  input  logic         pose_exit_enable,
+  input  logic         hit_transfer,
+  input  logic [1:0]   hit_pose,
+  output logic [3:0]   pose_kill,
+  output logic         killed_valid,
+  output logic [15:0]  killed_ident,
+  output logic [1:0]   killed_pose,
+  input  logic         killed_taken,
+
   output logic         sphere_accept,
   output logic         load_open,
   output logic         spheres_in_flight
@@ -45,6 +55,7 @@
   logic              skid_write_pointer;
   logic              skid_read_pointer;
   logic              skid_pop;
+  logic [127:0]      head_sphere;
 
   assign sphere_accept   = sph_valid & sph_ready;
   assign skid_count_next = skid_count + {1'b0, sphere_accept} - {1'b0, skid_pop};
@@ -68,6 +79,8 @@
     end
   end
 
+  assign head_sphere = skid_data[skid_read_pointer];
+
   // --------------------------------------------------------------------------
   // Dealing
   // --------------------------------------------------------------------------
@@ -78,6 +91,10 @@
   logic [1:0] target_index;
   logic       target_found;
   logic [1:0] next_cluster;
+  logic       head_killed;
+  logic       deal_slot;
+  logic       deal_pop;
+  logic       kill_pop;
 
   assign bus_free = ((cluster_valid & ~cluster_ready) == 4'b0000);
 
@@ -101,20 +118,75 @@
     end
   end
 
-  assign skid_pop = (skid_count != 2'd0) & bus_free & target_found;
+  // A sphere of a killed pose goes to the result register instead of a
+  // cluster. The register takes a sphere only while it is empty, so that a
+  // pop does not wait on the merge's choice in the same cycle.
+  assign head_killed = pose_kill[head_sphere[81:80]];
+  assign deal_slot   = (skid_count != 2'd0) & bus_free & target_found;
+  assign deal_pop    = deal_slot & ~head_killed;
+  assign kill_pop    = (skid_count != 2'd0) & head_killed & ~killed_valid;
+  assign skid_pop    = deal_pop | kill_pop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cluster_valid <= '0;
       next_cluster  <= '0;
     end else if (bus_free) begin
-      cluster_valid <= skid_pop ? target : 4'b0000;
-      if (skid_pop) begin
+      cluster_valid <= deal_pop ? target : 4'b0000;
+      if (deal_pop) begin
         next_cluster <= target_index + 2'd1;
       end
     end
-    if (skid_pop) begin
-      cluster_data <= skid_data[skid_read_pointer];
+    // The bus takes the head in every slot, as in the base; without a
+    // valid, a killed sphere on it is not read
+    if (deal_slot) begin
+      cluster_data <= head_sphere;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Pose-level exit
+  // --------------------------------------------------------------------------
+
+  logic [3:0] kill_set;
+  logic [3:0] kill_clear;
+  logic       exit_enable;
+
+  always_comb begin
+    for (int pose = 0; pose < 4; pose++) begin
+      kill_set[pose]   = hit_transfer & (hit_pose == 2'(pose));
+      kill_clear[pose] = sphere_accept & sph_data[86] & (sph_data[81:80] == 2'(pose));
+    end
+  end
+
+  // The enable comes from the register block at the far edge, so it is
+  // taken into a flop here first and the mask follows it one cycle later
+  always_ff @(posedge clk) begin
+    exit_enable <= pose_exit_enable;
+  end
+
+  // The set is taken in the transfer cycle, so that a pose start offered
+  // after the last result of the previous pose always clears the bit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pose_kill <= '0;
+    end else if (!exit_enable) begin
+      pose_kill <= '0;
+    end else begin
+      pose_kill <= (pose_kill & ~kill_clear) | kill_set;
+    end
+  end
+
+  // KILLED result of a sphere that was not dealt
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      killed_valid <= 1'b0;
+    end else begin
+      killed_valid <= kill_pop | (killed_valid & ~killed_taken);
+    end
+    if (kill_pop) begin
+      killed_ident <= head_sphere[79:64];
+      killed_pose  <= head_sphere[81:80];
     end
   end
 
diff -ruN a/rtl/top/cdu_result_merge.sv b/rtl/top/cdu_result_merge.sv
--- a/rtl/top/cdu_result_merge.sv
+++ b/rtl/top/cdu_result_merge.sv
@@ -11,13 +11,23 @@
   input  logic [3:0][31:0] cluster_data,
   output logic [3:0]       cluster_ready,
 
+  // KILLED results of the dispatcher
+  input  logic             killed_valid,
+  input  logic [15:0]      killed_ident,
+  input  logic [1:0]       killed_pose,
+  output logic             killed_taken,
+
   // result port
   output logic             res_valid,
   input  logic             res_ready,
   output logic [31:0]      res_data,
 
   // a result transfer on res_*, one cycle later
-  output logic             result_accept
+  output logic             result_accept,
+
+  // a result with hits transferred on res_* in this cycle
+  output logic             hit_transfer,
+  output logic [1:0]       hit_pose
 );
 
   // --------------------------------------------------------------------------
@@ -61,9 +71,19 @@
   logic        skid_valid;
   logic [31:0] skid_data;
   logic [31:0] pick_data;
+  logic [31:0] cluster_word;
+  logic [31:0] killed_word;
   logic [1:0]  pick_index;
   logic        pick_any;
   logic [1:0]  priority_index;
+  logic        killed_turn;
+  logic        killed_first;
+  logic        pick_result;
+
+  // The dispatcher's result and the clusters' round robin take turns
+  assign killed_first = killed_valid & killed_turn;
+  assign killed_taken = ~skid_valid & killed_valid & (killed_turn | (held == 4'b0000));
+  assign pick_result  = pick_any | killed_taken;
 
   always_comb begin
     logic [1:0] index;
@@ -72,7 +92,7 @@
     pick_any   = 1'b0;
     for (int k = 0; k < 4; k++) begin
       index = priority_index + 2'(k);
-      if (!skid_valid && !pick_any && held[index]) begin
+      if (!skid_valid && !killed_first && !pick_any && held[index]) begin
         pick[index] = 1'b1;
         pick_index  = index;
         pick_any    = 1'b1;
@@ -80,13 +100,19 @@
     end
   end
 
-  assign pick_data = {held_data[pick_index][31:28], pick_index, held_data[pick_index][25:0]};
+  assign cluster_word = {held_data[pick_index][31:28], pick_index, held_data[pick_index][25:0]};
+  assign killed_word  = {6'd0, 1'b1, 7'd0, killed_pose, killed_ident};
+  assign pick_data    = killed_taken ? killed_word : cluster_word;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       priority_index <= '0;
+      killed_turn    <= 1'b0;
     end else if (pick_any) begin
       priority_index <= pick_index + 2'd1;
+      killed_turn    <= 1'b1;
+    end else if (killed_taken) begin
+      killed_turn <= 1'b0;
     end
   end
 
@@ -103,17 +129,20 @@
       result_accept <= 1'b0;
     end else begin
       if (output_free) begin
-        res_valid <= skid_valid | pick_any;
+        res_valid <= skid_valid | pick_result;
       end
-      skid_valid    <= (skid_valid | pick_any) & ~output_free;
+      skid_valid    <= (skid_valid | pick_result) & ~output_free;
       result_accept <= res_valid & res_ready;
     end
     if (output_free) begin
       res_data <= skid_valid ? skid_data : pick_data;
     end
-    if (pick_any) begin
+    if (pick_result) begin
       skid_data <= pick_data;
     end
   end
 
+  assign hit_transfer = res_valid & res_ready & (res_data[21:18] != 4'd0);
+  assign hit_pose     = res_data[17:16];
+
 endmodule
