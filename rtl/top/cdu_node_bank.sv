// ============================================================================
// cdu_node_bank.sv  Full-store bank with request buffers and read registers
// ============================================================================

module cdu_node_bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // requests broadcast from the clusters
  input  logic [3:0]       request_valid,
  input  logic [3:0][14:0] request_address,
  input  logic [3:0][5:0]  request_tag,

  // load write
  input  logic             write_valid,
  input  logic [10:0]      write_row,
  input  logic [38:0]      write_codeword,

  // read registers, one per cluster
  input  logic [3:0]       take,
  output logic [3:0]       read_in_flight,
  output logic [3:0]       out_valid,
  output logic [3:0][38:0] out_codeword,
  output logic [3:0][5:0]  out_tag
);

  // --------------------------------------------------------------------------
  // Request buffers
  // --------------------------------------------------------------------------

  // Every request is buffered before arbitration, so the cross-die request
  // wires end in a register
  logic [3:0]       incoming;
  logic [3:0]       buffer_valid;
  logic [3:0][10:0] buffer_row;
  logic [3:0][5:0]  buffer_tag;
  logic [3:0]       grant;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      incoming[c] = request_valid[c] & (request_address[c][3:0] == 4'(BANK));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        buffer_valid[c] <= 1'b0;
      end else if (incoming[c]) begin
        buffer_valid[c] <= 1'b1;
      end else if (grant[c]) begin
        buffer_valid[c] <= 1'b0;
      end
      if (incoming[c]) begin
        buffer_row[c] <= request_address[c][14:4];
        buffer_tag[c] <= request_tag[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic [3:0] eligible;
  logic [1:0] grant_index;
  logic       grant_any;
  logic [1:0] priority_index;

  // A load write takes the bank; a read waits for its read register to empty
  assign eligible = buffer_valid & ~out_valid & {4{~write_valid}};

  // rotating priority, starting at priority_index
  always_comb begin
    logic [1:0] index;
    grant       = '0;
    grant_index = '0;
    grant_any   = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = priority_index + 2'(k);
      if (!grant_any && eligible[index]) begin
        grant[index] = 1'b1;
        grant_index  = index;
        grant_any    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_index <= '0;
    end else if (grant_any) begin
      priority_index <= grant_index + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        ram_enable;
  logic [10:0] ram_address;
  logic [38:0] ram_read_data;

  assign ram_enable  = write_valid | grant_any;
  assign ram_address = write_valid ? write_row : buffer_row[grant_index];

  cdu_sram_node u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (write_codeword),
    .read_data  (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read in progress
  // --------------------------------------------------------------------------

  // read_in_flight also goes to the gathers, whose arbiters pick a word in the
  // cycle before it reaches its read register
  logic [5:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= '0;
    end else begin
      read_in_flight <= grant;
    end
    read_tag <= buffer_tag[grant_index];
  end

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // The gathers decode the codeword, so the macro output meets only a register
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        out_valid[c] <= 1'b0;
      end else if (read_in_flight[c]) begin
        out_valid[c] <= 1'b1;
      end else if (take[c]) begin
        out_valid[c] <= 1'b0;
      end
      if (read_in_flight[c]) begin
        out_codeword[c] <= ram_read_data;
        out_tag[c]      <= read_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks hold only after a reset, since flops start random. The start
  // value serves simulation alone, and synthesis drops the flop with the checks.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The credit scheme of the miss port allows one request per bank and cluster
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((buffer_valid & incoming) == 4'b0000);
      assert ((read_in_flight & out_valid) == 4'b0000);
      assert ((take & ~out_valid) == 4'b0000);
    end
  end

endmodule
