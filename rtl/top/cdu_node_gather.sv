// ============================================================================
// cdu_node_gather.sv  Per-cluster gather and SEC-DED decode of read words
// ============================================================================

module cdu_node_gather (
  input  logic              clk,
  input  logic              rst_n,

  // read registers of the sixteen banks for this cluster
  input  logic [15:0]       bank_in_flight,
  input  logic [15:0]       bank_valid,
  input  logic [15:0][38:0] bank_codeword,
  input  logic [15:0][5:0]  bank_tag,
  output logic [15:0]       take,

  // register at the cluster boundary
  output logic              response_valid,
  output logic [31:0]       response_data,
  output logic              response_error,
  output logic [5:0]        response_tag,

  // read events
  output logic              corrected,
  output logic              uncorrectable
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // The pick is made a cycle ahead, from the words that will be held in the
  // next cycle: a read now in flight, or a held word that is not taken now.
  // The registered pick is the take of that cycle and selects the data.
  logic [15:0] select;
  logic [15:0] waiting;
  logic [15:0] upper;
  logic [15:0] pick;
  logic [15:0] pointer_mask;
  logic [3:0]  pick_index;
  logic [3:0]  priority_index;

  assign waiting = bank_in_flight | (bank_valid & ~select);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      pointer_mask[b] = (4'(b) >= priority_index);
    end
  end

  assign upper = waiting & pointer_mask;

  always_comb begin
    logic [15:0] request;
    logic        found;
    request    = (upper != '0) ? upper : waiting;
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
      select         <= '0;
    end else begin
      select <= pick;
      if (waiting != '0) begin
        priority_index <= pick_index + 4'd1;
      end
    end
  end

  assign take = select;

  // --------------------------------------------------------------------------
  // Strip registers
  // --------------------------------------------------------------------------

  logic        strip_valid;
  logic [38:0] strip_codeword;
  logic [5:0]  strip_tag;
  logic [38:0] selected_codeword;
  logic [5:0]  selected_tag;

  // one-hot select, AND-OR
  always_comb begin
    selected_codeword = '0;
    selected_tag      = '0;
    for (int b = 0; b < 16; b++) begin
      selected_codeword = selected_codeword | ({39{select[b]}} & bank_codeword[b]);
      selected_tag      = selected_tag | ({6{select[b]}} & bank_tag[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= (select != '0);
    end
    strip_codeword <= selected_codeword;
    strip_tag      <= selected_tag;
  end

  // --------------------------------------------------------------------------
  // Decode and response registers
  // --------------------------------------------------------------------------

  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  cdu_secded_dec u_decode (
    .codeword      (strip_codeword),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      corrected      <= 1'b0;
      uncorrectable  <= 1'b0;
    end else begin
      response_valid <= strip_valid;
      corrected      <= strip_valid & decoded_corrected;
      uncorrectable  <= strip_valid & decoded_uncorrectable;
    end
    response_data  <= decoded_data;
    response_error <= decoded_uncorrectable;
    response_tag   <= strip_tag;
  end

endmodule
