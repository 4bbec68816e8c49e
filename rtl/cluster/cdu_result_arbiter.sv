// ============================================================================
// cdu_result_arbiter.sv  Round robin of lane results into the output
// ============================================================================

module cdu_result_arbiter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_data,
  output logic [LANES-1:0]       lane_ready,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,

  output logic                   overflow_event
);

  function automatic logic [LANES-1:0] lowest_bit(input logic [LANES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Bits 31:26 leave as 0 (reserved bits and the top's cluster field)
  localparam int KEPT = 26;

  logic [LANES-1:0] priority_mask;
  logic             take;
  logic [KEPT-1:0]  take_data;
  logic             output_free;

  logic             output_valid;
  logic [KEPT-1:0]  output_data;
  logic             skid_valid;
  logic [KEPT-1:0]  skid_data;

  // ---------------------------------------------------------------------------
  // Lane choice
  // ---------------------------------------------------------------------------

  // The skid entry decouples the lanes from res_ready
  always_comb begin
    lane_ready = '0;
    if (!skid_valid) begin
      if ((lane_valid & priority_mask) != '0) begin
        lane_ready = lowest_bit(lane_valid & priority_mask);
      end else begin
        lane_ready = lowest_bit(lane_valid);
      end
    end
  end

  always_comb begin
    take_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ready[lane]) begin
        take_data = take_data | lane_data[lane][KEPT-1:0];
      end
    end
  end

  assign take        = (lane_ready != '0);
  assign output_free = !output_valid || res_ready;

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask  <= '1;
      output_valid   <= 1'b0;
      skid_valid     <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= output_valid && res_ready && output_data[23];
      if (take) begin
        priority_mask <= ~(lane_ready | (lane_ready - 1'b1));
      end
      if (skid_valid) begin
        if (output_free) begin
          output_valid <= 1'b1;
          skid_valid   <= 1'b0;
        end
      end else if (take) begin
        output_valid <= 1'b1;
        skid_valid   <= !output_free;
      end else if (output_free) begin
        output_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (output_free) begin
        output_data <= skid_data;
      end
    end else if (take) begin
      if (output_free) begin
        output_data <= take_data;
      end else begin
        skid_data <= take_data;
      end
    end
  end

  assign res_valid = output_valid;
  assign res_data  = {{(32-KEPT){1'b0}}, output_data};

endmodule
