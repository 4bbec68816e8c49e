// ============================================================================
// cdu_tb_queue_fill.sv  Fill level of each cluster's sphere queue
// ============================================================================

module cdu_tb_queue_fill (
  input logic       clk,
  input logic [7:0] count
);

  import cdu_tb_pkg::*;

  int cluster = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_cluster") begin
        cluster = path.getc(i + 9) - "0";
      end
    end
    if (cluster < 0 || cluster > 3) begin
      report_error($sformatf("queue probe outside a cluster: %s", path));
    end
  end

  // Written between edges, so that the stall check reads the fill of the
  // cycle it judges
  always @(negedge clk) begin
    if (cluster >= 0 && cluster <= 3) begin
      queue_fill[cluster] = $isunknown(count) ? -1 : int'(count);
    end
  end

endmodule

bind cdu_sphere_queue cdu_tb_queue_fill u_queue_fill (
  .clk   (clk),
  .count (count)
);
