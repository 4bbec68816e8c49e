// ============================================================================
// cdu_hot_xbar.sv  Lane-to-bank crossbar of the hot store
// ============================================================================

module cdu_hot_xbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][9:0] lane_addr,
  output logic [LANES-1:0]      lane_gnt,

  input  logic                  load_valid,
  input  logic [9:0]            load_addr,

  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_row
);

  function automatic logic [LANES-1:0] lowest_bit(input logic [LANES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  logic [3:0][LANES-1:0]       priority_mask;
  logic [3:0]                  load_bank;
  logic [3:0][LANES-1:0]       bank_req;
  logic [3:0][LANES-1:0]       bank_winner;
  logic [3:0][7:0]             lane_row;
  logic [LANES-1:0]            winner;
  logic [LANES-1:0]            lane_load;
  logic [LANES-1:0][LANES-1:0] same_address;

  // ---------------------------------------------------------------------------
  // Per-bank arbitration
  // ---------------------------------------------------------------------------

  // The load write is applied after arbitration, so that its decode stays off
  // the path from the lane flops to the address pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      load_bank[bank] = load_valid && (load_addr[1:0] == 2'(bank));
      for (int lane = 0; lane < LANES; lane++) begin
        bank_req[bank][lane] = lane_req[lane] && (lane_addr[lane][1:0] == 2'(bank));
      end
    end
  end

  // Lanes above the last winner go first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if ((bank_req[bank] & priority_mask[bank]) != '0) begin
        bank_winner[bank] = lowest_bit(bank_req[bank] & priority_mask[bank]);
      end else begin
        bank_winner[bank] = lowest_bit(bank_req[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        priority_mask[bank] <= '1;
      end else if (bank_winner[bank] != '0 && !load_bank[bank]) begin
        priority_mask[bank] <= ~(bank_winner[bank] | (bank_winner[bank] - 1'b1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants, merged on equal addresses
  // ---------------------------------------------------------------------------

  always_comb begin
    winner = '0;
    for (int bank = 0; bank < 4; bank++) begin
      winner = winner | bank_winner[bank];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = load_bank[lane_addr[lane][1:0]];
      for (int other = 0; other < LANES; other++) begin
        same_address[lane][other] = (lane_addr[lane] == lane_addr[other]);
      end
      lane_gnt[lane] = lane_req[lane] && !lane_load[lane] && ((winner & same_address[lane]) != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pins
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bank_winner[bank][lane]) begin
          lane_row[bank] = lane_row[bank] | lane_addr[lane][9:2];
        end
      end
      bank_enable[bank] = load_bank[bank] || (bank_req[bank] != '0);
      bank_write[bank]  = load_bank[bank];
      bank_row[bank]    = load_bank[bank] ? load_addr[9:2] : lane_row[bank];
    end
  end

endmodule
