// ============================================================================
// lane_reset.sv  Traversal lane as the cluster reads it
// ============================================================================

module lane_reset (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         sq_req,
  input  logic         sq_gnt,
  input  logic         sq_rvalid,
  input  logic [86:0]  sq_rdata,
  output logic         hs_req,
  output logic [9:0]   hs_addr_taken,
  input  logic         hs_gnt,
  input  logic [135:0] hs_bank_rdata,
  output logic         ms_req,
  output logic [14:0]  ms_addr_taken,
  output logic [2:0]   ms_ctx,
  input  logic         ms_gnt,
  input  logic         fl_valid,
  input  logic [2:0]   fl_ctx,
  input  logic [31:0]  fl_data,
  input  logic         fl_err,
  output logic         rs_valid,
  output logic [31:0]  rs_data_taken,
  input  logic         rs_ready,
  output logic         ev_visit,
  output logic         ev_conflict,
  output logic         ev_wait,
  output logic         ev_empty,
  output logic         ev_parity,
  output logic         ev_overflow
);

  logic        unit_rst_n;
  logic [9:0]  hs_addr;
  logic [14:0] ms_addr;
  logic [31:0] rs_data;

  reset_length u_reset_length (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_rst_n (unit_rst_n)
  );

  cdu_lane u_lane (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .test_mode     (test_mode),
    .sq_req        (sq_req),
    .sq_gnt        (sq_gnt),
    .sq_rvalid     (sq_rvalid),
    .sq_rdata      (sq_rdata),
    .hs_req        (hs_req),
    .hs_addr       (hs_addr),
    .hs_gnt        (hs_gnt),
    .hs_bank_rdata (hs_bank_rdata),
    .ms_req        (ms_req),
    .ms_addr       (ms_addr),
    .ms_ctx        (ms_ctx),
    .ms_gnt        (ms_gnt),
    .fl_valid      (fl_valid),
    .fl_ctx        (fl_ctx),
    .fl_data       (fl_data),
    .fl_err        (fl_err),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_ready      (rs_ready),
    .ev_visit      (ev_visit),
    .ev_conflict   (ev_conflict),
    .ev_wait       (ev_wait),
    .ev_empty      (ev_empty),
    .ev_parity     (ev_parity),
    .ev_overflow   (ev_overflow)
  );

  // The crossbar, the miss port and the result arbiter read an address or a
  // result only with its request or valid
  assign hs_addr_taken = hs_req ? hs_addr : '0;
  assign ms_addr_taken = ms_req ? ms_addr : '0;
  assign rs_data_taken = rs_valid ? rs_data : '0;

endmodule
