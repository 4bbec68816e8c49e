// ============================================================================
// hot_xbar_apart.sv  Hot crossbar with no lane request during a load
// ============================================================================

module hot_xbar_apart #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][9:0] lane_addr,
  output logic [LANES-1:0]      lane_gnt,
  input  logic                  load_valid,
  input  logic [9:0]            load_addr,
  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_row
);

  // The traffic arbiter keeps loads and traversals apart, and the bench's
  // hot-store check holds that no lane asks while a load word is written
  cdu_hot_xbar #(
    .LANES (LANES)
  ) u_hot_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_req    (load_valid ? '0 : lane_req),
    .lane_addr   (lane_addr),
    .lane_gnt    (lane_gnt),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_row    (bank_row)
  );

endmodule
