// ============================================================================
// cdu_node_xbar.sv  Four-by-sixteen crossbar to the full node store
// ============================================================================

module cdu_node_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // miss requests and responses
  input  logic [3:0]       mreq_valid,
  input  logic [3:0][14:0] mreq_addr,
  input  logic [3:0][5:0]  mreq_tag,
  output logic [3:0]       mrsp_valid,
  output logic [3:0][31:0] mrsp_data,
  output logic [3:0]       mrsp_err,
  output logic [3:0][5:0]  mrsp_tag,

  // load writes
  input  logic [15:0]      write_valid,
  input  logic [10:0]      write_row,
  input  logic [38:0]      write_codeword,

  // read events, one bit per cluster
  output logic [3:0]       corrected,
  output logic [3:0]       uncorrectable
);

  logic [15:0][3:0]       bank_take;
  logic [15:0][3:0]       bank_read_in_flight;
  logic [15:0][3:0]       bank_out_valid;
  logic [15:0][3:0][38:0] bank_out_codeword;
  logic [15:0][3:0][5:0]  bank_out_tag;

  logic [3:0][15:0]       gather_in_flight;
  logic [3:0][15:0]       gather_valid;
  logic [3:0][15:0][38:0] gather_codeword;
  logic [3:0][15:0][5:0]  gather_tag;
  logic [3:0][15:0]       gather_take;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 16; b++) begin : g_bank
    cdu_node_bank #(
      .BANK (b)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .request_valid   (mreq_valid),
      .request_address (mreq_addr),
      .request_tag     (mreq_tag),
      .write_valid     (write_valid[b]),
      .write_row       (write_row),
      .write_codeword  (write_codeword),
      .take            (bank_take[b]),
      .read_in_flight  (bank_read_in_flight[b]),
      .out_valid       (bank_out_valid[b]),
      .out_codeword    (bank_out_codeword[b]),
      .out_tag         (bank_out_tag[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int c = 0; c < 4; c++) begin
        gather_in_flight[c][b] = bank_read_in_flight[b][c];
        gather_valid[c][b]     = bank_out_valid[b][c];
        gather_codeword[c][b]  = bank_out_codeword[b][c];
        gather_tag[c][b]       = bank_out_tag[b][c];
        bank_take[b][c]        = gather_take[c][b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gather, one per cluster
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_gather
    cdu_node_gather u_gather (
      .clk            (clk),
      .rst_n          (rst_n),
      .bank_in_flight (gather_in_flight[c]),
      .bank_valid     (gather_valid[c]),
      .bank_codeword  (gather_codeword[c]),
      .bank_tag       (gather_tag[c]),
      .take           (gather_take[c]),
      .response_valid (mrsp_valid[c]),
      .response_data  (mrsp_data[c]),
      .response_error (mrsp_err[c]),
      .response_tag   (mrsp_tag[c]),
      .corrected      (corrected[c]),
      .uncorrectable  (uncorrectable[c])
    );
  end

endmodule
