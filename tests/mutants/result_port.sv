// ============================================================================
// result_port.sv  Result arbiter with data read only while valid
// ============================================================================

module result_port #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_data,
  output logic [LANES-1:0]       lane_ready,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_taken,
  output logic                   overflow_event
);

  logic [31:0] res_data;

  cdu_result_arbiter #(
    .LANES (LANES)
  ) u_result_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_ready     (lane_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .overflow_event (overflow_event)
  );

  // The top's result merge loads a cluster word only with its valid
  assign res_taken = res_valid ? res_data : '0;

endmodule
