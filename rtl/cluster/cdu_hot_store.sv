// ============================================================================
// cdu_hot_store.sv  Four hot-store banks with parity generation
// ============================================================================

module cdu_hot_store (
  input  logic             clk,
  input  logic [3:0]       bank_enable,
  input  logic [3:0]       bank_write,
  input  logic [3:0][7:0]  bank_row,
  input  logic [31:0]      write_word,
  input  logic             parity_flip,
  output logic [135:0]     read_data
);

  logic [33:0] write_data;

  // Even parity per half word, bit 32 inverted for error injection
  assign write_data[31:0] = write_word;
  assign write_data[32]   = ^write_word[15:0] ^ parity_flip;
  assign write_data[33]   = ^write_word[31:16];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cdu_sram_hot u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[bank]),
      .write_data (write_data),
      .read_data  (read_data[34*bank +: 34])
    );
  end

endmodule
