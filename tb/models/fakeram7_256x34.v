// ============================================================================
// fakeram7_256x34.v  Behavioural model of the 256x34 SRAM macro
// ============================================================================

module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  integer i;

  // A write leaves rd_out unknown, as does an unknown pin
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {34{1'bx}};
      if (^addr_in === 1'bx) begin
        if (we_in !== 1'b0) begin
          for (i = 0; i < 256; i = i + 1) begin
            mem[i] <= {34{1'bx}};
          end
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= {34{1'bx}};
      end
    end
  end

endmodule
