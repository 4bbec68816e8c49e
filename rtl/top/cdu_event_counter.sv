// ============================================================================
// cdu_event_counter.sv  Clock-gated 32-bit event counter
// ============================================================================

module cdu_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  clear,
  output logic [31:0]           count
);

  logic enable;
  logic gated_clk;

  // reset needs an edge too
  assign enable = ~rst_n | clear | (step != '0);

  cdu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // an event in the cycle of a clear is kept
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(step);
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
