// ============================================================================
// cdu_passthrough.sv  Two-stage west-to-east stream and credit return
// ============================================================================

module cdu_passthrough (
  input  logic         clk,

  // west side
  input  logic [255:0] pt_w_data,
  input  logic [31:0]  pt_w_side,
  input  logic         pt_w_valid,
  output logic [3:0]   pt_w_credit,

  // east side
  output logic [255:0] pt_e_data,
  output logic [31:0]  pt_e_side,
  output logic         pt_e_valid,
  input  logic [3:0]   pt_e_credit
);

  // No reset, so that neither reset drops a beat or a credit
  logic [255:0] stage_data;
  logic [31:0]  stage_side;
  logic         stage_valid;
  logic [3:0]   stage_credit;

  always_ff @(posedge clk) begin
    stage_data   <= pt_w_data;
    stage_side   <= pt_w_side;
    stage_valid  <= pt_w_valid;
    pt_e_data    <= stage_data;
    pt_e_side    <= stage_side;
    pt_e_valid   <= stage_valid;
    stage_credit <= pt_e_credit;
    pt_w_credit  <= stage_credit;
  end

endmodule
