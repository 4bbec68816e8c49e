// ============================================================================
// cdu_tb_pt_west.sv  West pass-through neighbour with a credit pool
// ============================================================================

module cdu_tb_pt_west (
  input  logic         clk,
  output logic [255:0] pt_w_data,
  output logic [31:0]  pt_w_side,
  output logic         pt_w_valid,
  input  logic [3:0]   pt_w_credit,
  input  logic [3:0]   pt_e_credit
);

  import cdu_tb_pkg::*;

  localparam int POOL   = 4;
  localparam int SETTLE = 4;

  bit          enable       = 1'b0;
  int          rate_percent = 100;
  int          credits      = POOL;
  int          sent         = 0;
  int          edges        = 0;
  logic [31:0] random_state = 32'h1;
  logic [3:0]  returned     [2];

  initial begin
    pt_w_data   = '0;
    pt_w_side   = '0;
    pt_w_valid  = 1'b0;
    returned[0] = '0;
    returned[1] = '0;
  end

  task automatic configure(input int seed, input int stream);
    random_state = seed_state(seed, stream);
  endtask

  task automatic start(input int percent);
    rate_percent = percent;
    enable       = 1'b1;
  endtask

  task automatic stop();
    enable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Credit return, two cycles after the east neighbour drove it
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int          count;
    logic [31:0] sequence_number;
    logic [31:0] word;

    edges++;
    if (edges > SETTLE) begin
      if (pt_w_credit !== returned[1]) begin
        report_error($sformatf("pt_w_credit is %b, pt_e_credit two cycles earlier was %b", pt_w_credit, returned[1]));
      end
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if (pt_w_credit[k] === 1'b1) begin
          count++;
        end
      end
      credits += count;
      if (credits > POOL) begin
        report_error($sformatf("west neighbour holds %0d credits, more than its pool of %0d", credits, POOL));
        credits = POOL;
      end
    end
    returned[1] = returned[0];
    returned[0] = pt_e_credit;

    // beat or idle cycle; idle cycles carry random data as well
    for (int k = 0; k < 8; k++) begin
      random_state = next_random(random_state);
      word = random_state;
      pt_w_data[32*k +: 32] <= word;
    end
    random_state = next_random(random_state);
    word = random_state;
    if (enable && edges > SETTLE && credits > 0 && (word % 100) < rate_percent) begin
      sequence_number = sent;
      credits--;
      sent++;
      pt_w_side  <= {word[31:16], sequence_number[15:0]};
      pt_w_valid <= 1'b1;
    end else begin
      pt_w_side  <= word;
      pt_w_valid <= 1'b0;
    end
  end

endmodule
