// ============================================================================
// cdu_tb_pt_east.sv  East pass-through neighbour returning credits
// ============================================================================

module cdu_tb_pt_east (
  input  logic         clk,
  input  logic [255:0] pt_w_data,
  input  logic [31:0]  pt_w_side,
  input  logic         pt_w_valid,
  input  logic [255:0] pt_e_data,
  input  logic [31:0]  pt_e_side,
  input  logic         pt_e_valid,
  output logic [3:0]   pt_e_credit
);

  import cdu_tb_pkg::*;

  localparam int SETTLE = 2;

  int           delay_max    = 1;
  int           received     = 0;
  int           edges        = 0;
  int           mismatches   = 0;
  int           owed         [$];
  int           next_wire    = 0;
  logic [31:0]  random_state = 32'h1;
  logic [288:0] entered      [2];

  initial begin
    pt_e_credit = '0;
    entered[0]  = '0;
    entered[1]  = '0;
  end

  task automatic configure(input int seed, input int stream);
    random_state = seed_state(seed, stream);
  endtask

  // Credits go back 1 to delay_max cycles after their beat
  task automatic set_delay(input int cycles);
    delay_max = cycles;
  endtask

  function automatic int credits_owed();
    return owed.size();
  endfunction

  always @(posedge clk) begin
    logic [288:0] arrived;
    logic [3:0]   credit;
    int           delay;
    int           index;

    edges++;
    arrived = {pt_e_valid, pt_e_side, pt_e_data};

    // every bit two cycles after it entered, valid or not
    if (edges > SETTLE && arrived !== entered[1]) begin
      mismatches++;
      if (mismatches <= 4) begin
        report_error($sformatf("pass-through out (valid %b, side %h) differs from its input two cycles earlier (valid %b, side %h)",
                               pt_e_valid, pt_e_side, entered[1][288], entered[1][287:256]));
      end
    end

    // beats in order, one credit each
    if (edges > SETTLE && pt_e_valid === 1'b1) begin
      if (pt_e_side[15:0] !== received[15:0]) begin
        report_error($sformatf("pass-through beat %0d arrived, expected beat %0d", pt_e_side[15:0], received[15:0]));
      end
      received++;
      random_state = next_random(random_state);
      delay = 1 + (random_state % delay_max);
      owed.push_back(cycle + delay);
    end
    entered[1] = entered[0];
    entered[0] = {pt_w_valid, pt_w_side, pt_w_data};

    // credits due now, one a wire
    credit = '0;
    index  = 0;
    while (index < owed.size() && $countones(credit) < 4) begin
      if (owed[index] <= cycle + 1) begin
        credit[next_wire] = 1'b1;
        next_wire = (next_wire + 1) % 4;
        owed.delete(index);
      end else begin
        index++;
      end
    end
    pt_e_credit <= credit;
  end

endmodule
