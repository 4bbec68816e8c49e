// ============================================================================
// cdu_tb_miss_order.sv  Rotating priority check of the miss port
// ============================================================================

module cdu_tb_miss_order #(
  parameter int LANES = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] eligible,
  input logic [LANES-1:0] lane_gnt
);

  import cdu_tb_pkg::*;

  bit               reset_seen   = 1'b0;
  int               reset_edges  = 0;
  int               last_lane    = -1;
  int               expected;
  logic [LANES-1:0] expected_gnt;

  function automatic int next_lane(input logic [LANES-1:0] candidates, input int after);
    for (int lane = after + 1; lane < LANES; lane++) begin
      if (candidates[lane]) begin
        return lane;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (candidates[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  // The lanes above the last granted one go first, whatever idle cycles lie
  // between. Eligibility (a request whose bank holds its credit) is taken
  // from the port, so only the order is judged here. As in the miss probe,
  // nothing is judged before a whole reset has reached the cluster.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_lane = -1;
      reset_edges++;
      if (reset_edges >= RESET_CYCLES - 2) begin
        reset_seen = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end
    if (rst_n === 1'b1 && reset_seen && !$isunknown({eligible, lane_gnt})) begin
      expected     = next_lane(eligible, last_lane);
      expected_gnt = (expected < 0) ? '0 : LANES'(1) << expected;
      if (lane_gnt != expected_gnt) begin
        report_error($sformatf("%m: miss grant %b to eligible lanes %b after lane %0d, expected %b",
                               lane_gnt, eligible, last_lane, expected_gnt));
      end
      if (lane_gnt != '0) begin
        last_lane = next_lane(lane_gnt, -1);
      end
    end
  end

endmodule

bind cdu_miss_port cdu_tb_miss_order #(
  .LANES (LANES)
) u_miss_order (
  .clk      (clk),
  .rst_n    (rst_n),
  .eligible (eligible),
  .lane_gnt (lane_gnt)
);
