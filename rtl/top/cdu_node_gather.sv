// ============================================================================
// cdu_node_gather.sv  Per-cluster gather of full-store read data
// ============================================================================

module cdu_node_gather (
  input  logic             clk,
  input  logic             rst_n,

  // read registers of the sixteen banks for this cluster
  input  logic [15:0]      bank_valid,
  input  logic [15:0][31:0] bank_data,
  input  logic [15:0]      bank_error,
  input  logic [15:0][5:0] bank_tag,
  output logic [15:0]      take,

  // register at the cluster boundary
  output logic             response_valid,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic [5:0]       response_tag
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A taken word stays valid at its bank for one more cycle, until the
  // registered take reaches it, so it is masked here for that cycle.
  logic [15:0] available;
  logic [15:0] upper;
  logic [15:0] pick;
  logic [15:0] pointer_mask;
  logic [3:0]  pick_index;
  logic [3:0]  priority_index;

  assign available = bank_valid & ~take;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      pointer_mask[b] = (4'(b) >= priority_index);
    end
  end

  assign upper = available & pointer_mask;

  always_comb begin
    logic [15:0] request;
    logic        found;
    request    = (upper != '0) ? upper : available;
    pick       = '0;
    pick_index = '0;
    found      = 1'b0;
    for (int b = 0; b < 16; b++) begin
      if (!found && request[b]) begin
        pick[b]    = 1'b1;
        pick_index = 4'(b);
        found      = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_index <= '0;
      take           <= '0;
    end else begin
      take <= pick;
      if (available != '0) begin
        priority_index <= pick_index + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strip registers
  // --------------------------------------------------------------------------

  logic        strip_valid;
  logic [31:0] strip_data;
  logic        strip_error;
  logic [5:0]  strip_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid    <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      strip_valid    <= (available != '0);
      response_valid <= strip_valid;
    end
    strip_data     <= bank_data[pick_index];
    strip_error    <= bank_error[pick_index];
    strip_tag      <= bank_tag[pick_index];
    response_data  <= strip_data;
    response_error <= strip_error;
    response_tag   <= strip_tag;
  end

endmodule
