// ============================================================================
// cdu_cluster.sv  Cluster of traversal lanes around the hot store
// ============================================================================

module cdu_cluster #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  input  logic         hld_valid,
  input  logic [9:0]   hld_addr,
  input  logic [31:0]  hld_data,
  input  logic         cfg_parity_flip,

  output logic [2:0]   sts_visits,
  output logic [2:0]   sts_conflicts,
  output logic [2:0]   sts_waits,
  output logic [2:0]   sts_empties,
  output logic [2:0]   sts_parity,
  output logic         sts_overflow,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   spare_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + {2'b00, bits[lane]};
    end
    return total;
  endfunction

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Lane signals
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]        sq_req;
  logic [LANES-1:0]        sq_gnt;
  logic [LANES-1:0]        sq_rvalid;
  logic [86:0]             sq_rdata;

  logic [LANES-1:0]        hs_req;
  logic [LANES-1:0][9:0]   hs_addr;
  logic [LANES-1:0]        hs_gnt;
  logic [135:0]            hs_bank_rdata;

  logic [LANES-1:0]        ms_req;
  logic [LANES-1:0][14:0]  ms_addr;
  logic [LANES-1:0][2:0]   ms_ctx;
  logic [LANES-1:0]        ms_gnt;

  logic [LANES-1:0]        fl_valid;
  logic [2:0]              fl_ctx;
  logic [31:0]             fl_data;
  logic                    fl_err;

  logic [LANES-1:0]        rs_valid;
  logic [LANES-1:0][31:0]  rs_data;
  logic [LANES-1:0]        rs_ready;

  logic [LANES-1:0]        ev_visit;
  logic [LANES-1:0]        ev_conflict;
  logic [LANES-1:0]        ev_wait;
  logic [LANES-1:0]        ev_empty;
  logic [LANES-1:0]        ev_parity;
  // Overflow is counted where results leave the cluster
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        ev_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cdu_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .sq_req        (sq_req[lane]),
      .sq_gnt        (sq_gnt[lane]),
      .sq_rvalid     (sq_rvalid[lane]),
      .sq_rdata      (sq_rdata),
      .hs_req        (hs_req[lane]),
      .hs_addr       (hs_addr[lane]),
      .hs_gnt        (hs_gnt[lane]),
      .hs_bank_rdata (hs_bank_rdata),
      .ms_req        (ms_req[lane]),
      .ms_addr       (ms_addr[lane]),
      .ms_ctx        (ms_ctx[lane]),
      .ms_gnt        (ms_gnt[lane]),
      .fl_valid      (fl_valid[lane]),
      .fl_ctx        (fl_ctx),
      .fl_data       (fl_data),
      .fl_err        (fl_err),
      .rs_valid      (rs_valid[lane]),
      .rs_data       (rs_data[lane]),
      .rs_ready      (rs_ready[lane]),
      .ev_visit      (ev_visit[lane]),
      .ev_conflict   (ev_conflict[lane]),
      .ev_wait       (ev_wait[lane]),
      .ev_empty      (ev_empty[lane]),
      .ev_parity     (ev_parity[lane]),
      .ev_overflow   (ev_overflow[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Sphere queue
  // ---------------------------------------------------------------------------

  cdu_sphere_queue #(
    .LANES (LANES)
  ) u_sphere_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sph_valid   (sph_valid),
    .sph_ready   (sph_ready),
    .sph_data    (sph_data),
    .lane_req    (sq_req),
    .lane_gnt    (sq_gnt),
    .lane_rvalid (sq_rvalid),
    .lane_rdata  (sq_rdata)
  );

  // ---------------------------------------------------------------------------
  // Hot store
  // ---------------------------------------------------------------------------

  logic                    load_valid;
  logic [9:0]              load_addr;
  logic [31:0]             load_word;
  logic                    load_parity_flip;

  logic [3:0]              bank_enable;
  logic [3:0]              bank_write;
  logic [3:0][7:0]         bank_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= hld_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hld_valid) begin
      load_addr        <= hld_addr;
      load_word        <= hld_data;
      load_parity_flip <= cfg_parity_flip;
    end
  end

  cdu_hot_xbar #(
    .LANES (LANES)
  ) u_hot_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_req    (hs_req),
    .lane_addr   (hs_addr),
    .lane_gnt    (hs_gnt),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row)
  );

  cdu_hot_store u_hot_store (
    .clk         (clk),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .write_word  (load_word),
    .parity_flip (load_parity_flip),
    .read_data   (hs_bank_rdata)
  );

  // ---------------------------------------------------------------------------
  // Miss port
  // ---------------------------------------------------------------------------

  cdu_miss_port #(
    .LANES (LANES)
  ) u_miss_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_req   (ms_req),
    .lane_addr  (ms_addr),
    .lane_ctx   (ms_ctx),
    .lane_gnt   (ms_gnt),
    .mreq_valid (mreq_valid),
    .mreq_addr  (mreq_addr),
    .mreq_tag   (mreq_tag),
    .mrsp_valid (mrsp_valid),
    .mrsp_data  (mrsp_data),
    .mrsp_err   (mrsp_err),
    .mrsp_tag   (mrsp_tag),
    .fill_valid (fl_valid),
    .fill_ctx   (fl_ctx),
    .fill_data  (fl_data),
    .fill_err   (fl_err)
  );

  // ---------------------------------------------------------------------------
  // Result arbiter
  // ---------------------------------------------------------------------------

  cdu_result_arbiter #(
    .LANES (LANES)
  ) u_result_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (rs_valid),
    .lane_data      (rs_data),
    .lane_ready     (rs_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .overflow_event (sts_overflow)
  );

  // ---------------------------------------------------------------------------
  // Slot events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_visits    <= '0;
      sts_conflicts <= '0;
      sts_waits     <= '0;
      sts_empties   <= '0;
      sts_parity    <= '0;
    end else begin
      sts_visits    <= count_ones(ev_visit);
      sts_conflicts <= count_ones(ev_conflict);
      sts_waits     <= count_ones(ev_wait);
      sts_empties   <= count_ones(ev_empty);
      sts_parity    <= count_ones(ev_parity);
    end
  end

endmodule
