// ============================================================================
// cdu_load_handler.sv  Node load port, check bits and store writes
// ============================================================================

module cdu_load_handler (
  input  logic        clk,
  input  logic        rst_n,

  // load port
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [46:0] load_beat,
  input  logic        load_ready_next,

  // error injection
  input  logic [5:0]  inject_bit_a,
  input  logic        inject_flip_a,
  input  logic [5:0]  inject_bit_b,
  input  logic        inject_flip_b,
  input  logic        inject_parity,

  // full-store write
  output logic [15:0] write_valid,
  output logic [10:0] write_row,
  output logic [38:0] write_codeword,

  // hot-store write to every cluster
  output logic        hld_valid,
  output logic [9:0]  hld_addr,
  output logic [31:0] hld_data,
  output logic        cfg_parity_flip
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic [31:0] beat_word;
  logic [14:0] beat_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      load_ready <= load_ready_next;
      beat_valid <= load_valid & load_ready;
    end
    if (load_valid && load_ready) begin
      beat_word    <= load_beat[31:0];
      beat_address <= load_beat[46:32];
    end
  end

  // --------------------------------------------------------------------------
  // Check bits and injected errors
  // --------------------------------------------------------------------------

  logic [38:0] codeword;
  logic [38:0] flip_mask;

  cdu_secded_enc u_encode (
    .data     (beat_word),
    .codeword (codeword)
  );

  // bit numbers 39 to 63 flip nothing
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip_mask[i] = (inject_flip_a & (inject_bit_a == 6'(i)))
                   ^ (inject_flip_b & (inject_bit_b == 6'(i)));
    end
  end

  // --------------------------------------------------------------------------
  // Store write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        write_valid[b] <= 1'b0;
      end else begin
        write_valid[b] <= beat_valid & (beat_address[3:0] == 4'(b));
      end
    end
    if (!rst_n) begin
      hld_valid <= 1'b0;
    end else begin
      hld_valid <= beat_valid & (beat_address[14:10] == 5'd0);
    end
    if (beat_valid) begin
      write_row       <= beat_address[14:4];
      write_codeword  <= codeword ^ flip_mask;
      hld_addr        <= beat_address[9:0];
      hld_data        <= beat_word;
      cfg_parity_flip <= inject_parity;
    end
  end

endmodule
