// ============================================================================
// cdu_secded_enc.sv  SEC-DED (39,32) check bit generator
// ============================================================================

module cdu_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Hamming position of each data bit: the positions 3 to 38 that are not
  // powers of two, in ascending order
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

  logic [5:0] check;
  logic       overall;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ ({6{data[i]}} & data_position(i));
    end
  end

  assign overall  = ^{data, check};
  assign codeword = {overall, check, data};

endmodule
