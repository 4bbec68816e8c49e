// ============================================================================
// cdu_node_bank.sv  Full-store bank with arbiter, SEC-DED and read registers
// ============================================================================

module cdu_node_bank #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // requests broadcast from the clusters
  input  logic [3:0]      request_valid,
  input  logic [3:0][14:0] request_address,
  input  logic [3:0][5:0] request_tag,

  // load write
  input  logic            write_valid,
  input  logic [10:0]     write_row,
  input  logic [38:0]     write_codeword,

  // read registers, one per cluster
  input  logic [3:0]      take,
  output logic [3:0]      out_valid,
  output logic [3:0][31:0] out_data,
  output logic [3:0]      out_error,
  output logic [3:0][5:0] out_tag,

  output logic            corrected,
  output logic            uncorrectable
);

  // --------------------------------------------------------------------------
  // Request buffers and arbitration
  // --------------------------------------------------------------------------

  logic [3:0]       incoming;
  logic [3:0]       buffer_valid;
  logic [3:0][10:0] buffer_row;
  logic [3:0][5:0]  buffer_tag;
  logic [3:0]       candidate;
  logic [3:0][10:0] candidate_row;
  logic [3:0][5:0]  candidate_tag;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic             grant_any;
  logic [1:0]       priority_index;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      incoming[c]      = request_valid[c] & (request_address[c][3:0] == 4'(BANK));
      candidate[c]     = buffer_valid[c] | incoming[c];
      candidate_row[c] = buffer_valid[c] ? buffer_row[c] : request_address[c][14:4];
      candidate_tag[c] = buffer_valid[c] ? buffer_tag[c] : request_tag[c];
    end
  end

  // A load write takes the bank; a read waits for its read register to empty
  assign eligible = candidate & ~out_valid & {4{~write_valid}};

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

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        buffer_valid[c] <= 1'b0;
      end else begin
        buffer_valid[c] <= candidate[c] & ~grant[c];
      end
      if (incoming[c]) begin
        buffer_row[c] <= request_address[c][14:4];
        buffer_tag[c] <= request_tag[c];
      end
    end
  end

  // The credit scheme of the miss port allows one request per bank and cluster
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((buffer_valid & incoming) == 4'b0000);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        ram_enable;
  logic [10:0] ram_address;
  logic [38:0] ram_read_data;

  assign ram_enable  = write_valid | grant_any;
  assign ram_address = write_valid ? write_row : candidate_row[grant_index];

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

  logic       read_valid;
  logic [3:0] read_cluster;
  logic [5:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_any;
    end
    read_cluster <= grant;
    read_tag     <= candidate_tag[grant_index];
  end

  // --------------------------------------------------------------------------
  // Decode and read registers
  // --------------------------------------------------------------------------

  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  cdu_secded_dec u_decode (
    .codeword      (ram_read_data),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        out_valid[c] <= 1'b0;
      end else if (read_valid && read_cluster[c]) begin
        out_valid[c] <= 1'b1;
      end else if (take[c]) begin
        out_valid[c] <= 1'b0;
      end
      if (read_valid && read_cluster[c]) begin
        out_data[c]  <= decoded_data;
        out_error[c] <= decoded_uncorrectable;
        out_tag[c]   <= read_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected     <= read_valid & decoded_corrected;
      uncorrectable <= read_valid & decoded_uncorrectable;
    end
  end

endmodule
