// ============================================================================
// cluster_load.sv  Cluster with no load word during its reset
// ============================================================================

module cluster_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         sph_valid,
  output logic         sph_ready,
  input  logic [127:0] sph_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic         mreq_valid,
  output logic [14:0]  mreq_addr,
  output logic [5:0]   mreq_tag,
  input  logic         mrsp_valid,
  input  logic [31:0]  mrsp_data,
  input  logic         mrsp_err,
  input  logic [5:0]   mrsp_tag,
  input  logic         beat_valid,
  input  logic [9:0]   hld_addr,
  input  logic [31:0]  hld_data,
  input  logic         cfg_parity_flip,
  output logic [2:0]   sts_visits,
  output logic [2:0]   sts_conflicts,
  output logic [2:0]   sts_waits,
  output logic [2:0]   sts_empties,
  output logic [2:0]   sts_parity,
  output logic         sts_overflow,
  input  logic [3:0]   spare_in
);

  // The load handler's hld_valid flop takes the same reset in the same cycles
  // as the cluster. It can be 1 as a reset starts only when that reset cuts a
  // load short, which is left out here.
  logic hld_valid;

  assign hld_valid = beat_valid && rst_n;

  cdu_cluster u_cluster (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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
    .spare_in        (spare_in)
  );

endmodule
