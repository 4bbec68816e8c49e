// ============================================================================
// cdu_reset_sync.sv  Reset synchronizer with synchronous assertion
// ============================================================================

module cdu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic hold_n,
  output logic hold_sync_n
);

  logic [1:0] capture;
  logic [1:0] align;

  // Only these two flops see the pin; they are left out of scan
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // Plain flops, so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    align <= {align[0], capture[1]};
  end

  assign reset_out_n = align[1];

  // Falls with the pin, without a clock edge, and rises with reset_out_n
  assign hold_n = capture[1] & align[1];

  // Falls at the first edge after the pin and rises with reset_out_n. Logic
  // takes this one, so that every flop sees the fall at the same edge.
  assign hold_sync_n = align[0] & align[1];

endmodule
