diff -ruN a/rtl/top/cdu.sv b/rtl/top/cdu.sv
--- a/rtl/top/cdu.sv
+++ b/rtl/top/cdu.sv
@@ -403,6 +403,9 @@
   logic [6:0]       clear_request;
   logic             perf_copy_request;
   logic             perf_clear_request;
+  logic             overflow_clear;
+  logic [3:0]       overflow_mask;
+  logic [3:0]       overflow_status;
   logic [6:0][31:0] event_count;
   logic [4:0][31:0] perf_snapshot;
 
@@ -440,7 +443,10 @@
     .event_count        (event_count),
     .perf_snapshot      (perf_snapshot),
     .load_open          (load_open),
-    .spheres_in_flight  (spheres_in_flight)
+    .spheres_in_flight  (spheres_in_flight),
+    .overflow_status    (overflow_status),
+    .overflow_clear     (overflow_clear),
+    .overflow_mask      (overflow_mask)
   );
 
   cdu_counters u_counters (
@@ -451,6 +457,8 @@
     .clear_request      (clear_request),
     .perf_copy_request  (perf_copy_request),
     .perf_clear_request (perf_clear_request),
+    .overflow_clear     (overflow_clear),
+    .overflow_mask      (overflow_mask),
     .read_corrected     (read_corrected),
     .read_uncorrectable (read_uncorrectable),
     .sts_parity         (sts_parity),
@@ -463,7 +471,8 @@
     .sts_waits          (sts_waits),
     .sts_empties        (sts_empties),
     .event_count        (event_count),
-    .perf_snapshot      (perf_snapshot)
+    .perf_snapshot      (perf_snapshot),
+    .overflow_status    (overflow_status)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/top/cdu_counters.sv b/rtl/top/cdu_counters.sv
--- a/rtl/top/cdu_counters.sv
+++ b/rtl/top/cdu_counters.sv
@@ -12,6 +12,8 @@
   input  logic [6:0]      clear_request,
   input  logic            perf_copy_request,
   input  logic            perf_clear_request,
+  input  logic            overflow_clear,
+  input  logic [3:0]      overflow_mask,
 
   // events
   input  logic [3:0]      read_corrected,
@@ -27,7 +29,8 @@
   input  logic [3:0][2:0] sts_empties,
 
   output logic [6:0][31:0] event_count,
-  output logic [4:0][31:0] perf_snapshot
+  output logic [4:0][31:0] perf_snapshot,
+  output logic [3:0]       overflow_status
 );
 
   // --------------------------------------------------------------------------
@@ -38,10 +41,12 @@
   logic [6:0] clear_strobe;
   logic       copy_strobe;
   logic       live_clear_strobe;
+  logic [3:0] overflow_strobe;
 
   assign clear_strobe      = clear_request & {7{phase}};
   assign copy_strobe       = perf_copy_request & phase;
   assign live_clear_strobe = perf_clear_request & phase;
+  assign overflow_strobe   = overflow_mask & {4{overflow_clear & phase}};
 
   // --------------------------------------------------------------------------
   // Event registers
@@ -87,6 +92,19 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Sticky overflow status
+  // --------------------------------------------------------------------------
+
+  // An overflow in the cycle of the clear wins
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow_status <= '0;
+    end else begin
+      overflow_status <= (overflow_status & ~overflow_strobe) | overflow_q;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Per-cycle sums
   // --------------------------------------------------------------------------
diff -ruN a/rtl/top/cdu_regs.sv b/rtl/top/cdu_regs.sv
--- a/rtl/top/cdu_regs.sv
+++ b/rtl/top/cdu_regs.sv
@@ -46,7 +46,10 @@
 
   // status
   input  logic             load_open,
-  input  logic             spheres_in_flight
+  input  logic             spheres_in_flight,
+  input  logic [3:0]       overflow_status,
+  output logic             overflow_clear,
+  output logic [3:0]       overflow_mask
 );
 
   // --------------------------------------------------------------------------
@@ -75,7 +78,7 @@
   logic        address_held;
   logic        data_held;
   logic [9:0]  write_address;
-  logic [6:0]  write_byte0;
+  logic [7:0]  write_byte0;
   logic [6:0]  write_byte1;
   logic        write_bit16;
   logic [2:0]  write_strobe;
@@ -121,7 +124,7 @@
       write_address <= s_axi_awaddr[11:2];
     end
     if (data_take) begin
-      write_byte0  <= s_axi_wdata[6:0];
+      write_byte0  <= s_axi_wdata[7:0];
       write_byte1  <= s_axi_wdata[14:8];
       write_bit16  <= s_axi_wdata[16];
       write_strobe <= s_axi_wstrb[2:0];
@@ -166,15 +169,20 @@
       clear_request      <= '0;
       perf_copy_request  <= 1'b0;
       perf_clear_request <= 1'b0;
+      overflow_clear     <= 1'b0;
     end else begin
       for (int k = 0; k < 7; k++) begin
         clear_request[k] <= write_now & (write_address == ADDRESS_CNT_CORR + 10'(k));
       end
       perf_copy_request  <= write_now & (write_address == ADDRESS_PERF_CTRL) & write_strobe[0] & write_byte0[0];
       perf_clear_request <= write_now & (write_address == ADDRESS_PERF_CTRL) & write_strobe[0] & write_byte0[1];
+      overflow_clear     <= write_now & (write_address == ADDRESS_STATUS) & write_strobe[0];
     end
   end
 
+  // The data bits hold until the next write, which waits for the B transfer
+  assign overflow_mask = write_byte0[7:4];
+
   // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
@@ -220,8 +228,9 @@
       read_value[0] = pose_exit_enable;
     end
     if (read_address == ADDRESS_STATUS) begin
-      read_value[0] = load_open;
-      read_value[1] = spheres_in_flight;
+      read_value[0]   = load_open;
+      read_value[1]   = spheres_in_flight;
+      read_value[7:4] = overflow_status;
     end
     if (read_address == ADDRESS_ERR_INJECT) begin
       read_value[5:0]  = inject_bit_a;
