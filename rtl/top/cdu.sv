// ============================================================================
// cdu.sv  Sphere-octree collision unit top level
// ============================================================================

module cdu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // spheres and results, south
  input  logic         sph_valid,
  output logic         sph_ready,
  input  logic [127:0] sph_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  // node load, north; bits 63:48 are reserved
  input  logic         load_valid,
  output logic         load_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  load_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI4-Lite, north
  output logic         s_axi_aclk,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // pass-through, west to east
  input  logic [255:0] pt_w_data,
  input  logic [31:0]  pt_w_side,
  input  logic         pt_w_valid,
  output logic [3:0]   pt_w_credit,
  output logic [255:0] pt_e_data,
  output logic [31:0]  pt_e_side,
  output logic         pt_e_valid,
  input  logic [3:0]   pt_e_credit
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_axi;
  logic       clk_phase;
  logic       core_reset_sync_n;
  logic       axi_reset_n;
  logic       axi_hold_n;
  logic       axi_hold_sync_n;
  logic [3:0] cluster_reset_stage;
  logic [3:0] cluster_reset_n;
  logic       top_reset_stage;
  logic       top_reset_n;

  // The core outputs fall with their flops, so the hold outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  cdu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n),
    .hold_n      (),
    .hold_sync_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdu_clock_divider u_clock_divider (
    .clk         (clk),
    .reset_n     (core_reset_sync_n),
    .test_mode   (test_mode),
    .divided_clk (clk_axi),
    .phase       (clk_phase)
  );

  assign s_axi_aclk = clk_axi;

  cdu_reset_sync u_axi_reset_sync (
    .clk         (clk_axi),
    .reset_in_n  (s_axi_aresetn),
    .reset_out_n (axi_reset_n),
    .hold_n      (axi_hold_n),
    .hold_sync_n (axi_hold_sync_n)
  );

  // Two stages into each cluster; the top's own copy keeps the same delay,
  // so both leave reset in the same cycle
  always_ff @(posedge clk) begin
    cluster_reset_stage <= {4{core_reset_sync_n}};
    cluster_reset_n     <= cluster_reset_stage;
    top_reset_stage     <= core_reset_sync_n;
    top_reset_n         <= top_reset_stage;
  end

  // --------------------------------------------------------------------------
  // Cluster signals
  // --------------------------------------------------------------------------

  logic [3:0]        cluster_sph_valid;
  logic [127:0]      cluster_sph_data;
  logic [3:0]        cluster_sph_ready;
  logic [3:0]        cluster_res_valid;
  logic [3:0][31:0]  cluster_res_data;
  logic [3:0]        cluster_res_ready;
  logic [3:0]        mreq_valid;
  logic [3:0][14:0]  mreq_addr;
  logic [3:0][5:0]   mreq_tag;
  logic [3:0]        mrsp_valid;
  logic [3:0][31:0]  mrsp_data;
  logic [3:0]        mrsp_err;
  logic [3:0][5:0]   mrsp_tag;
  logic              hld_valid;
  logic [9:0]        hld_addr;
  logic [31:0]       hld_data;
  logic              cfg_parity_flip;
  logic [3:0][2:0]   sts_visits;
  logic [3:0][2:0]   sts_conflicts;
  logic [3:0][2:0]   sts_waits;
  logic [3:0][2:0]   sts_empties;
  logic [3:0][2:0]   sts_parity;
  logic [3:0]        sts_overflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]   cluster_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Clusters, west to east
  // --------------------------------------------------------------------------

  cdu_cluster u_cluster0 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (cluster_scan_out[0]),
    .sph_valid       (cluster_sph_valid[0]),
    .sph_ready       (cluster_sph_ready[0]),
    .sph_data        (cluster_sph_data),
    .res_valid       (cluster_res_valid[0]),
    .res_ready       (cluster_res_ready[0]),
    .res_data        (cluster_res_data[0]),
    .mreq_valid      (mreq_valid[0]),
    .mreq_addr       (mreq_addr[0]),
    .mreq_tag        (mreq_tag[0]),
    .mrsp_valid      (mrsp_valid[0]),
    .mrsp_data       (mrsp_data[0]),
    .mrsp_err        (mrsp_err[0]),
    .mrsp_tag        (mrsp_tag[0]),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip),
    .sts_visits      (sts_visits[0]),
    .sts_conflicts   (sts_conflicts[0]),
    .sts_waits       (sts_waits[0]),
    .sts_empties     (sts_empties[0]),
    .sts_parity      (sts_parity[0]),
    .sts_overflow    (sts_overflow[0]),
    .spare_in        (4'b0000)
  );

  cdu_cluster u_cluster1 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (cluster_scan_out[1]),
    .sph_valid       (cluster_sph_valid[1]),
    .sph_ready       (cluster_sph_ready[1]),
    .sph_data        (cluster_sph_data),
    .res_valid       (cluster_res_valid[1]),
    .res_ready       (cluster_res_ready[1]),
    .res_data        (cluster_res_data[1]),
    .mreq_valid      (mreq_valid[1]),
    .mreq_addr       (mreq_addr[1]),
    .mreq_tag        (mreq_tag[1]),
    .mrsp_valid      (mrsp_valid[1]),
    .mrsp_data       (mrsp_data[1]),
    .mrsp_err        (mrsp_err[1]),
    .mrsp_tag        (mrsp_tag[1]),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip),
    .sts_visits      (sts_visits[1]),
    .sts_conflicts   (sts_conflicts[1]),
    .sts_waits       (sts_waits[1]),
    .sts_empties     (sts_empties[1]),
    .sts_parity      (sts_parity[1]),
    .sts_overflow    (sts_overflow[1]),
    .spare_in        (4'b0000)
  );

  cdu_cluster u_cluster2 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (cluster_scan_out[2]),
    .sph_valid       (cluster_sph_valid[2]),
    .sph_ready       (cluster_sph_ready[2]),
    .sph_data        (cluster_sph_data),
    .res_valid       (cluster_res_valid[2]),
    .res_ready       (cluster_res_ready[2]),
    .res_data        (cluster_res_data[2]),
    .mreq_valid      (mreq_valid[2]),
    .mreq_addr       (mreq_addr[2]),
    .mreq_tag        (mreq_tag[2]),
    .mrsp_valid      (mrsp_valid[2]),
    .mrsp_data       (mrsp_data[2]),
    .mrsp_err        (mrsp_err[2]),
    .mrsp_tag        (mrsp_tag[2]),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip),
    .sts_visits      (sts_visits[2]),
    .sts_conflicts   (sts_conflicts[2]),
    .sts_waits       (sts_waits[2]),
    .sts_empties     (sts_empties[2]),
    .sts_parity      (sts_parity[2]),
    .sts_overflow    (sts_overflow[2]),
    .spare_in        (4'b0000)
  );

  cdu_cluster u_cluster3 (
    .clk             (clk),
    .rst_n           (cluster_reset_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (cluster_scan_out[3]),
    .sph_valid       (cluster_sph_valid[3]),
    .sph_ready       (cluster_sph_ready[3]),
    .sph_data        (cluster_sph_data),
    .res_valid       (cluster_res_valid[3]),
    .res_ready       (cluster_res_ready[3]),
    .res_data        (cluster_res_data[3]),
    .mreq_valid      (mreq_valid[3]),
    .mreq_addr       (mreq_addr[3]),
    .mreq_tag        (mreq_tag[3]),
    .mrsp_valid      (mrsp_valid[3]),
    .mrsp_data       (mrsp_data[3]),
    .mrsp_err        (mrsp_err[3]),
    .mrsp_tag        (mrsp_tag[3]),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip),
    .sts_visits      (sts_visits[3]),
    .sts_conflicts   (sts_conflicts[3]),
    .sts_waits       (sts_waits[3]),
    .sts_empties     (sts_empties[3]),
    .sts_parity      (sts_parity[3]),
    .sts_overflow    (sts_overflow[3]),
    .spare_in        (4'b0000)
  );

  // --------------------------------------------------------------------------
  // Sphere dispatch and result merge
  // --------------------------------------------------------------------------

  logic load_ready_next;
  logic result_accept;
  logic sphere_accept;
  logic load_open;
  logic spheres_in_flight;

  cdu_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (top_reset_n),
    .sph_valid         (sph_valid),
    .sph_ready         (sph_ready),
    .sph_data          (sph_data),
    .cluster_valid     (cluster_sph_valid),
    .cluster_data      (cluster_sph_data),
    .cluster_ready     (cluster_sph_ready),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_last         (load_data[47]),
    .load_ready_next   (load_ready_next),
    .result_accept     (result_accept),
    .sphere_accept     (sphere_accept),
    .load_open         (load_open),
    .spheres_in_flight (spheres_in_flight)
  );

  cdu_result_merge u_result_merge (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .cluster_valid (cluster_res_valid),
    .cluster_data  (cluster_res_data),
    .cluster_ready (cluster_res_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .result_accept (result_accept)
  );

  // --------------------------------------------------------------------------
  // Node load and full store
  // --------------------------------------------------------------------------

  logic [5:0]  inject_bit_a;
  logic        inject_flip_a;
  logic [5:0]  inject_bit_b;
  logic        inject_flip_b;
  logic        inject_parity;
  logic [15:0] write_valid;
  logic [10:0] write_row;
  logic [38:0] write_codeword;
  logic [3:0]  read_corrected;
  logic [3:0]  read_uncorrectable;

  cdu_load_handler u_load_handler (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_beat       (load_data[46:0]),
    .load_ready_next (load_ready_next),
    .inject_bit_a    (inject_bit_a),
    .inject_flip_a   (inject_flip_a),
    .inject_bit_b    (inject_bit_b),
    .inject_flip_b   (inject_flip_b),
    .inject_parity   (inject_parity),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_codeword  (write_codeword),
    .hld_valid       (hld_valid),
    .hld_addr        (hld_addr),
    .hld_data        (hld_data),
    .cfg_parity_flip (cfg_parity_flip)
  );

  cdu_node_xbar u_node_xbar (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .mreq_valid     (mreq_valid),
    .mreq_addr      (mreq_addr),
    .mreq_tag       (mreq_tag),
    .mrsp_valid     (mrsp_valid),
    .mrsp_data      (mrsp_data),
    .mrsp_err       (mrsp_err),
    .mrsp_tag       (mrsp_tag),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_codeword (write_codeword),
    .corrected      (read_corrected),
    .uncorrectable  (read_uncorrectable)
  );

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------

  logic [6:0]       clear_request;
  logic             perf_copy_request;
  logic             perf_clear_request;
  logic [6:0][31:0] event_count;
  logic [4:0][31:0] perf_snapshot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             pose_exit_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  cdu_regs u_regs (
    .clk_axi            (clk_axi),
    .rst_n              (axi_reset_n),
    .hold_n             (axi_hold_n),
    .hold_sync_n        (axi_hold_sync_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .pose_exit_enable   (pose_exit_enable),
    .inject_bit_a       (inject_bit_a),
    .inject_flip_a      (inject_flip_a),
    .inject_bit_b       (inject_bit_b),
    .inject_flip_b      (inject_flip_b),
    .inject_parity      (inject_parity),
    .clear_request      (clear_request),
    .perf_copy_request  (perf_copy_request),
    .perf_clear_request (perf_clear_request),
    .event_count        (event_count),
    .perf_snapshot      (perf_snapshot),
    .load_open          (load_open),
    .spheres_in_flight  (spheres_in_flight)
  );

  cdu_counters u_counters (
    .clk                (clk),
    .rst_n              (top_reset_n),
    .test_mode          (test_mode),
    .phase              (clk_phase),
    .clear_request      (clear_request),
    .perf_copy_request  (perf_copy_request),
    .perf_clear_request (perf_clear_request),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable),
    .sts_parity         (sts_parity),
    .sts_overflow       (sts_overflow),
    .result_accept      (result_accept),
    .sphere_accept      (sphere_accept),
    .miss_valid         (mreq_valid),
    .sts_visits         (sts_visits),
    .sts_conflicts      (sts_conflicts),
    .sts_waits          (sts_waits),
    .sts_empties        (sts_empties),
    .event_count        (event_count),
    .perf_snapshot      (perf_snapshot)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  cdu_passthrough u_passthrough (
    .clk         (clk),
    .pt_w_data   (pt_w_data),
    .pt_w_side   (pt_w_side),
    .pt_w_valid  (pt_w_valid),
    .pt_w_credit (pt_w_credit),
    .pt_e_data   (pt_e_data),
    .pt_e_side   (pt_e_side),
    .pt_e_valid  (pt_e_valid),
    .pt_e_credit (pt_e_credit)
  );

endmodule
