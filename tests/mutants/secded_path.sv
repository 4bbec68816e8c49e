// ============================================================================
// secded_path.sv  Load encoder, injected flips and read decoder
// ============================================================================

module secded_path (
  input  logic [31:0] node,
  input  logic [5:0]  bit_a,
  input  logic        flip_a,
  input  logic [5:0]  bit_b,
  input  logic        flip_b,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [38:0] codeword;
  logic [38:0] flip_mask;

  cdu_secded_enc u_encode (
    .data     (node),
    .codeword (codeword)
  );

  // ERR_INJECT as the interface specification gives it
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip_mask[i] = (flip_a & (bit_a == 6'(i))) ^ (flip_b & (bit_b == 6'(i)));
    end
  end

  cdu_secded_dec u_decode (
    .codeword      (codeword ^ flip_mask),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule
