// ============================================================================
// cdu_secded_dec.sv  SEC-DED (39,32) check and single-bit correction
// ============================================================================

module cdu_secded_dec (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [5:0] data_position(input int index);
    int position;
    int count;
    position = 2;
    count    = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return 6'(position);
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;
  logic       position_valid;

  always_comb begin
    syndrome = codeword[37:32];
    for (int i = 0; i < 32; i++) begin
      syndrome = syndrome ^ ({6{codeword[i]}} & data_position(i));
    end
  end

  assign parity_error = ^codeword;

  // Syndromes 39 to 63 point outside the word
  assign position_valid = (syndrome <= 6'd38);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data[i] = codeword[i] ^ (parity_error & (syndrome == data_position(i)));
    end
  end

  assign corrected     = parity_error & position_valid;
  assign uncorrectable = (~parity_error & (syndrome != 6'd0)) | (parity_error & ~position_valid);

endmodule
