// ============================================================================
// cdu_tb_miss_probe.sv  Miss latency monitor at the cluster boundary
// ============================================================================

module cdu_tb_miss_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        mreq_valid,
  input logic [14:0] mreq_addr,
  input logic [5:0]  mreq_tag,
  input logic        mrsp_valid,
  input logic [5:0]  mrsp_tag
);

  import cdu_tb_pkg::*;

  int  cluster        = -1;
  bit  reset_seen     = 1'b0;
  int  reset_edges    = 0;
  int  request_cycle  [64];
  int  request_bank   [64];
  bit  request_single [64];
  bit  outstanding    [64];

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_cluster") begin
        cluster = path.getc(i + 9) - "0";
      end
    end
    for (int tag = 0; tag < 64; tag++) begin
      outstanding[tag] = 1'b0;
    end
  end

  // mreq_valid is seen in cycle 2 of the miss path and mrsp_valid in cycle 6.
  // Nothing is judged before a reset of the bench has reached the cluster:
  // from a random start the reset pipeline can show a short low pulse first.
  always @(posedge clk) begin
    int latency;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= RESET_CYCLES - 2) begin
        reset_seen = 1'b1;
      end
      for (int tag = 0; tag < 64; tag++) begin
        outstanding[tag] = 1'b0;
      end
    end else begin
      reset_edges = 0;
    end
    if (rst_n === 1'b1 && reset_seen) begin
      if (mrsp_valid === 1'b1) begin
        if (!outstanding[mrsp_tag]) begin
          report_error($sformatf("cluster %0d: miss response with tag %0d and no request", cluster, mrsp_tag));
        end else begin
          outstanding[mrsp_tag] = 1'b0;
          latency = cycle - request_cycle[mrsp_tag] + MISS_CLUSTER_CYCLES;
          if (request_single[mrsp_tag]) begin
            record_miss_latency(cluster, request_bank[mrsp_tag], latency);
          end
        end
      end
      if (mreq_valid === 1'b1) begin
        if (outstanding[mreq_tag]) begin
          report_error($sformatf("cluster %0d: tag %0d sent again before its response", cluster, mreq_tag));
        end
        outstanding[mreq_tag]    = 1'b1;
        request_cycle[mreq_tag]  = cycle;
        request_bank[mreq_tag]   = mreq_addr[3:0];
        request_single[mreq_tag] = single_miss_phase;
      end
    end
  end

endmodule

bind cdu_cluster cdu_tb_miss_probe u_miss_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .mreq_valid (mreq_valid),
  .mreq_addr  (mreq_addr),
  .mreq_tag   (mreq_tag),
  .mrsp_valid (mrsp_valid),
  .mrsp_tag   (mrsp_tag)
);
