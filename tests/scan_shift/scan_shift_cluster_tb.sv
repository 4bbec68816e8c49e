// ============================================================================
// scan_shift_cluster_tb.sv  Shift-mode flush of the cluster netlist's chains
// ============================================================================

module scan_shift_cluster_tb;

  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  logic        mreq_valid;
  logic [14:0] mreq_addr;
  logic [5:0]  mreq_tag;
  logic        res_valid;
  logic [31:0] res_data;
  logic        sph_ready;
  logic        sts_overflow;
  logic [2:0]  sts_conflicts;
  logic [2:0]  sts_empties;
  logic [2:0]  sts_parity;
  logic [2:0]  sts_visits;
  logic [2:0]  sts_waits;

  scan_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs rest at zero
  cdu_cluster u_cluster (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_parity_flip (1'b0),
    .hld_valid       (1'b0),
    .hld_addr        (10'd0),
    .hld_data        (32'd0),
    .mreq_valid      (mreq_valid),
    .mreq_addr       (mreq_addr),
    .mreq_tag        (mreq_tag),
    .mrsp_valid      (1'b0),
    .mrsp_err        (1'b0),
    .mrsp_data       (32'd0),
    .mrsp_tag        (6'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .sph_valid       (1'b0),
    .sph_ready       (sph_ready),
    .sph_data        (128'd0),
    .spare_in        (4'd0),
    .sts_overflow    (sts_overflow),
    .sts_conflicts   (sts_conflicts),
    .sts_empties     (sts_empties),
    .sts_parity      (sts_parity),
    .sts_visits      (sts_visits),
    .sts_waits       (sts_waits)
  );

endmodule
