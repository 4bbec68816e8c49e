// ============================================================================
// cdu_tb_load_apart.sv  No hot-store lane request during a load write
// ============================================================================

module cdu_tb_load_apart #(
  parameter int LANES = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load_valid,
  input logic [LANES-1:0] lane_req
);

  import cdu_tb_pkg::*;

  bit reset_seen  = 1'b0;
  int reset_edges = 0;

  // The traffic arbiter keeps loads and traversals apart, so a load word
  // never meets a lane's read at the crossbar. Judged after a whole reset.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= RESET_CYCLES - 2) begin
        reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end
    if (rst_n === 1'b1 && reset_seen && load_valid === 1'b1 && lane_req !== '0) begin
      report_error($sformatf("%m: hot-store load write with lane requests %b", lane_req));
    end
  end

endmodule

bind cdu_hot_xbar cdu_tb_load_apart #(
  .LANES (LANES)
) u_load_apart (
  .clk        (clk),
  .rst_n      (rst_n),
  .load_valid (load_valid),
  .lane_req   (lane_req)
);
