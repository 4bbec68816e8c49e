// ============================================================================
// cdu_result_merge.sv  Round-robin merge of the four cluster result streams
// ============================================================================

module cdu_result_merge (
  input  logic            clk,
  input  logic            rst_n,

  // cluster result streams
  input  logic [3:0]       cluster_valid,
  input  logic [3:0][31:0] cluster_data,
  output logic [3:0]       cluster_ready,

  // result port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [31:0]      res_data,

  // a result transfer on res_*, one cycle later
  output logic             result_accept
);

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  // cluster_ready is registered, so an entry is offered only when it is
  // known to be empty at the next edge
  logic [3:0]       held;
  logic [3:0][31:0] held_data;
  logic [3:0]       arrive;
  logic [3:0]       pick;
  logic [3:0]       held_next;

  assign arrive    = cluster_valid & cluster_ready;
  assign held_next = (held & ~pick) | arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= '0;
      cluster_ready <= '0;
    end else begin
      held          <= held_next;
      cluster_ready <= ~held_next;
    end
    for (int c = 0; c < 4; c++) begin
      if (arrive[c]) begin
        held_data[c] <= cluster_data[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin into the port registers
  // --------------------------------------------------------------------------

  // A result is passed on only while the skid register is empty, so the
  // round robin never sees res_ready, which reaches only the port and skid
  // registers and the accept flop.
  logic        output_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [31:0] pick_data;
  logic [1:0]  pick_index;
  logic        pick_any;
  logic [1:0]  priority_index;

  always_comb begin
    logic [1:0] index;
    pick       = '0;
    pick_index = '0;
    pick_any   = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = priority_index + 2'(k);
      if (!skid_valid && !pick_any && held[index]) begin
        pick[index] = 1'b1;
        pick_index  = index;
        pick_any    = 1'b1;
      end
    end
  end

  assign pick_data = {held_data[pick_index][31:28], pick_index, held_data[pick_index][25:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_index <= '0;
    end else if (pick_any) begin
      priority_index <= pick_index + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Port and skid registers
  // --------------------------------------------------------------------------

  assign output_free = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      result_accept <= 1'b0;
    end else begin
      if (output_free) begin
        res_valid <= skid_valid | pick_any;
      end
      skid_valid    <= (skid_valid | pick_any) & ~output_free;
      result_accept <= res_valid & res_ready;
    end
    if (output_free) begin
      res_data <= skid_valid ? skid_data : pick_data;
    end
    if (pick_any) begin
      skid_data <= pick_data;
    end
  end

endmodule
