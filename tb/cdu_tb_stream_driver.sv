// ============================================================================
// cdu_tb_stream_driver.sv  Valid/ready source with random gaps
// ============================================================================

module cdu_tb_stream_driver (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);

  import cdu_tb_pkg::*;

  logic [127:0] pending [$];
  int               gap_percent  = 0;
  bit               hold         = 1'b0;
  logic [31:0]      random_state = 32'h1;
  int               sent         = 0;

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  task automatic configure(input int seed, input int stream);
    random_state = seed_state(seed, stream);
  endtask

  task automatic set_gap(input int percent);
    gap_percent = percent;
  endtask

  task automatic set_hold(input bit value);
    hold = value;
  endtask

  task automatic push(input logic [127:0] word);
    pending.push_back(word);
  endtask

  task automatic push_front(input logic [127:0] word);
    pending.push_front(word);
  endtask

  task automatic drop_pending();
    pending.delete();
  endtask

  function automatic int queued();
    return pending.size();
  endfunction

  function automatic bit idle();
    return !valid && (pending.size() == 0);
  endfunction

  // nothing on the port and nothing more to offer while held
  function automatic bit settled();
    return !valid && (hold || pending.size() == 0);
  endfunction

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // A raised valid holds its word until the transfer
  always @(posedge clk) begin
    logic             presenting;
    logic [127:0] word;
    presenting = valid;
    if (valid && ready) begin
      presenting = 1'b0;
      sent++;
    end
    if (!presenting && !hold && pending.size() > 0) begin
      random_state = next_random(random_state);
      if (random_state % 100 >= gap_percent) begin
        word       = pending.pop_front();
        data      <= word;
        presenting = 1'b1;
      end
    end
    valid <= presenting;
  end

endmodule
