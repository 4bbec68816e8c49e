// ============================================================================
// cdu_context_stack.sv  Twelve-entry node stacks of the six contexts
// ============================================================================

module cdu_context_stack (
  input  logic        clk,
  input  logic        test_mode,

  // entry write
  input  logic [5:0]  write_context,
  input  logic [11:0] write_entry,
  input  logic [14:0] write_base,
  input  logic [7:0]  write_pending,
  input  logic [7:0]  write_nodemask,

  // entries with pending children
  input  logic [5:0]  summary_context,
  output logic [11:0] summary,

  // entry read
  input  logic [5:0]  read_context,
  input  logic [11:0] read_entry,
  output logic [14:0] read_base,
  output logic [7:0]  read_pending,
  output logic [7:0]  read_nodemask
);

  localparam int CONTEXTS = 6;
  localparam int ENTRIES  = 12;

  logic [CONTEXTS-1:0][ENTRIES-1:0]        gated_clk;
  logic [CONTEXTS-1:0][ENTRIES-1:0][14:0]  entry_base;
  logic [CONTEXTS-1:0][ENTRIES-1:0][7:0]   entry_pending;
  logic [CONTEXTS-1:0][ENTRIES-1:0][7:0]   entry_nodemask;
  logic [CONTEXTS-1:0][ENTRIES-1:0]        entry_nonempty;

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      cdu_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write_context[context_index] & write_entry[entry]),
        .test_mode (test_mode),
        .gated_clk (gated_clk[context_index][entry])
      );

      logic [14:0] base;
      logic [7:0]  pending;
      logic [7:0]  nodemask;

      always_ff @(posedge gated_clk[context_index][entry]) begin
        base     <= write_base;
        pending  <= write_pending;
        nodemask <= write_nodemask;
      end

      assign entry_base[context_index][entry]     = base;
      assign entry_pending[context_index][entry]  = pending;
      assign entry_nodemask[context_index][entry] = nodemask;
      assign entry_nonempty[context_index][entry] = |pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary and read, one-hot selects
  // ---------------------------------------------------------------------------

  always_comb begin
    summary = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      summary |= entry_nonempty[context_index] & {ENTRIES{summary_context[context_index]}};
    end
  end

  always_comb begin
    read_base     = '0;
    read_pending  = '0;
    read_nodemask = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_context[context_index] && read_entry[entry]) begin
          read_base     |= entry_base[context_index][entry];
          read_pending  |= entry_pending[context_index][entry];
          read_nodemask |= entry_nodemask[context_index][entry];
        end
      end
    end
  end

endmodule
