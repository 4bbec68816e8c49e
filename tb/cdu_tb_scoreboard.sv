// ============================================================================
// cdu_tb_scoreboard.sv  Result monitor, scoreboard and load arbitration checks
// ============================================================================

module cdu_tb_scoreboard (
  input  logic         clk,
  input  logic         sph_valid,
  input  logic         sph_ready,
  input  logic [127:0] sph_data,
  input  logic         load_valid,
  input  logic         load_ready,
  input  logic [63:0]  load_data,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [31:0]  res_data
);

  import cdu_tb_pkg::*;

  localparam int IDS = 65536;

  // --------------------------------------------------------------------------
  // Expected results by sphere ID
  // --------------------------------------------------------------------------

  bit          known         [IDS];
  logic [31:0] table_result  [IDS];
  int          in_flight     [IDS];
  logic [31:0] flight_result [IDS];
  bit          flight_empty  [IDS];
  int          flight_cycle  [IDS];
  bit          done_normal   [IDS];

  // Spheres accepted while set see a root with no occupied child
  bit          empty_tree = 1'b0;

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  int outstanding      = 0;
  int accepted_total   = 0;
  int results_total    = 0;
  int accepted_counted = 0;
  int results_counted  = 0;
  int overflow_counted = 0;
  int beats_total      = 0;
  int cluster_results  [4];
  int first_sphere_cycle = -1;
  int first_load_cycle   = -1;
  int last_load_cycle    = -1;
  int last_cluster       = -1;

  // clusters of the results since start_cluster_log
  int cluster_log [$];

  // spheres accepted up to each cycle
  int accepted_by_cycle [IDS];

  // transfers before the first reset are not judged
  bit          active          = 1'b0;
  bit          load_open       = 1'b0;
  logic        load_valid_last = 1'b0;
  int          ready_percent   = 100;
  logic [31:0] random_state    = 32'h1;

  initial begin
    res_ready = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      known[id]         = 1'b0;
      table_result[id]  = '0;
      in_flight[id]     = 0;
      flight_result[id] = '0;
      flight_empty[id]  = 1'b0;
      flight_cycle[id]  = 0;
      done_normal[id]   = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      cluster_results[k] = 0;
    end
    for (int k = 0; k < IDS; k++) begin
      accepted_by_cycle[k] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  task automatic configure(input int seed, input int stream);
    random_state = seed_state(seed, stream);
  endtask

  task automatic start();
    active = 1'b1;
  endtask

  task automatic set_ready_percent(input int percent);
    ready_percent = percent;
  endtask

  task automatic set_expected(input logic [15:0] id, input logic [31:0] result);
    known[id]        = 1'b1;
    table_result[id] = result & ~CLUSTER_FIELD;
    done_normal[id]  = 1'b0;
  endtask

  task automatic set_empty_tree(input bit value);
    empty_tree = value;
  endtask

  function automatic bit is_done(input logic [15:0] id);
    return done_normal[id];
  endfunction

  // Counter totals restart with the event counters of the design
  task automatic restart_counts();
    accepted_counted = 0;
    results_counted  = 0;
    overflow_counted = 0;
  endtask

  task automatic start_cluster_log();
    cluster_log.delete();
  endtask

  task automatic mark();
    first_sphere_cycle = -1;
    first_load_cycle   = -1;
    for (int k = 0; k < 4; k++) begin
      cluster_results[k] = 0;
    end
  endtask

  // A core reset discards every sphere in flight and any open load
  task automatic purge(output int count);
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (in_flight[id] != 0) begin
        count += in_flight[id];
        in_flight[id] = 0;
      end
    end
    outstanding = 0;
    load_open   = 1'b0;
  endtask

  // spheres accepted at edges from cycle first_cycle on
  function automatic int accepted_since(input int first_cycle);
    return accepted_total - accepted_by_cycle[(first_cycle - 1) % IDS];
  endfunction

  function automatic int clusters_used();
    int used;
    used = 0;
    for (int k = 0; k < 4; k++) begin
      if (cluster_results[k] != 0) begin
        used++;
      end
    end
    return used;
  endfunction

  // --------------------------------------------------------------------------
  // Result ready
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    random_state = next_random(random_state);
    res_ready <= (random_state % 100) < ready_percent;
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [15:0] id;
    logic [31:0] expected;
    logic [31:0] result;
    int          flight_before;

    flight_before = outstanding;
    if (!active) begin
      load_valid_last = 1'b0;
    end else begin
      // result
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        result = res_data;
        id     = result[15:0];
        if ($isunknown(result)) begin
          report_error($sformatf("result word has unknown bits: %h", result));
        end else if (in_flight[id] == 0) begin
          report_error($sformatf("result %h for sphere %0d, which is not in flight", result, id));
        end else begin
          in_flight[id]--;
          outstanding--;
          expected = flight_result[id];
          if ((result & ~CLUSTER_FIELD) !== expected) begin
            report_error($sformatf("sphere %0d: result %h, expected %h (cluster bits ignored), accepted at cycle %0d",
                                   id, result, expected, flight_cycle[id]));
          end else if (!flight_empty[id]) begin
            done_normal[id] = 1'b1;
          end
          cluster_results[result[27:26]]++;
          last_cluster = result[27:26];
          cluster_log.push_back(result[27:26]);
        end
        results_total++;
        results_counted++;
        if (result[23] === 1'b1) begin
          overflow_counted++;
        end
      end

      // load beat
      if (load_valid === 1'b1 && load_ready === 1'b1) begin
        if (flight_before != 0) begin
          report_error($sformatf("load beat %h accepted while %0d spheres are in flight", load_data, flight_before));
        end
        if (load_data[63:48] !== 16'h0000) begin
          report_error("load beat with reserved bits set");
        end
        load_open = (load_data[47] !== 1'b1);
        beats_total++;
        if (first_load_cycle < 0) begin
          first_load_cycle = cycle;
        end
        last_load_cycle = cycle;
      end

      // sphere
      if (sph_valid === 1'b1 && sph_ready === 1'b1) begin
        id = sph_data[79:64];
        if (load_valid_last === 1'b1 || load_open) begin
          report_error($sformatf("sphere %0d accepted while a load beat waits or a load is open", id));
        end
        if (!known[id] && !empty_tree) begin
          report_error($sformatf("sphere %0d has no expected result", id));
        end
        if (empty_tree) begin
          expected = {14'd0, sph_data[81:80], id};
        end else begin
          expected = table_result[id];
        end
        if (in_flight[id] != 0 && flight_result[id] !== expected) begin
          report_error($sformatf("sphere %0d sent again with another expected result", id));
        end
        in_flight[id]++;
        flight_result[id] = expected;
        flight_empty[id]  = empty_tree;
        flight_cycle[id]  = cycle;
        outstanding++;
        accepted_total++;
        accepted_counted++;
        if (first_sphere_cycle < 0) begin
          first_sphere_cycle = cycle;
        end
      end

      load_valid_last = load_valid;
    end
    accepted_by_cycle[cycle % IDS] = accepted_total;
  end

endmodule
