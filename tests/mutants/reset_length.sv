// ============================================================================
// reset_length.sv  Unit reset held for the specification's minimum
// ============================================================================

module reset_length #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic unit_rst_n
);

  logic [3:0] remaining;

  // Every reset that reaches a unit lasts at least CYCLES edges, since the pin
  // must be held that long and the synchronizer only lengthens it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 4'(CYCLES - 1);
    end else if (remaining != '0) begin
      remaining <= remaining - 4'd1;
    end
  end

  assign unit_rst_n = rst_n && (remaining == '0);

endmodule
