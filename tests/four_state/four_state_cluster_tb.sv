// ============================================================================
// four_state_cluster_tb.sv  Cluster netlist from an unknown start through reset
// ============================================================================

// The cluster's rst_n is synchronous and comes from the top's reset pipeline,
// which passes on at least the pin's length. It falls at time 0, when every
// flop is unknown, and rises after +reset_cycles clk cycles (default 8, the
// specification's minimum at the pin). In the last cycle of the reset every
// control output must be 0, and from the release on it must never be unknown.
module four_state_cluster_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int  CONTROLS  = 19;
  localparam int  AFTER     = 64;

  logic        clk;
  logic        rst_n;

  logic        mreq_valid;
  logic [14:0] mreq_addr;
  logic [5:0]  mreq_tag;
  logic        res_valid;
  logic [31:0] res_data;
  logic        sph_ready;
  logic        sts_overflow;
  logic [2:0]  sts_conflicts;
  logic [2:0]  sts_empties;
  logic [2:0]  sts_parity;
  logic [2:0]  sts_visits;
  logic [2:0]  sts_waits;
  logic [3:0]  scan_out;

  // Idle inputs: no valid, the result taken at once
  cdu_cluster u_cluster (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .cfg_parity_flip (1'b0),
    .hld_valid       (1'b0),
    .hld_addr        (10'd0),
    .hld_data        (32'd0),
    .mreq_valid      (mreq_valid),
    .mreq_addr       (mreq_addr),
    .mreq_tag        (mreq_tag),
    .mrsp_valid      (1'b0),
    .mrsp_err        (1'b0),
    .mrsp_data       (32'd0),
    .mrsp_tag        (6'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b1),
    .res_data        (res_data),
    .sph_valid       (1'b0),
    .sph_ready       (sph_ready),
    .sph_data        (128'd0),
    .spare_in        (4'd0),
    .sts_overflow    (sts_overflow),
    .sts_conflicts   (sts_conflicts),
    .sts_empties     (sts_empties),
    .sts_parity      (sts_parity),
    .sts_visits      (sts_visits),
    .sts_waits       (sts_waits)
  );

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  // The event counts of sts_* feed the top's counters, so they count as flags
  logic [CONTROLS-1:0] control;
  string               names [CONTROLS] = '{
    "sph_ready", "res_valid", "mreq_valid", "sts_overflow",
    "sts_parity[0]", "sts_parity[1]", "sts_parity[2]",
    "sts_visits[0]", "sts_visits[1]", "sts_visits[2]",
    "sts_conflicts[0]", "sts_conflicts[1]", "sts_conflicts[2]",
    "sts_waits[0]", "sts_waits[1]", "sts_waits[2]",
    "sts_empties[0]", "sts_empties[1]", "sts_empties[2]"
  };

  assign control = {sts_empties, sts_waits, sts_conflicts, sts_visits, sts_parity,
                    sts_overflow, mreq_valid, res_valid, sph_ready};

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  initial begin
    int reset_cycles;
    int failures;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    $display("ports checked: %s", $sformatf("%p", names));

    rst_n = 1'b0;
    fork
      begin
        #(reset_cycles * PERIOD_NS);
        rst_n = 1'b1;
      end
    join_none

    failures = 0;
    for (int cycle = 0; cycle < reset_cycles + AFTER; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      if (cycle == reset_cycles - 1) begin
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if (control[bit_index] !== 1'b0) begin
            $display("cycle %0d: %s is %b in the last reset cycle", cycle, names[bit_index], control[bit_index]);
            failures++;
          end
        end
      end
      if (cycle >= reset_cycles) begin
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if ($isunknown(control[bit_index])) begin
            $display("cycle %0d: %s is %b after the release", cycle, names[bit_index], control[bit_index]);
            failures++;
          end
        end
      end
    end

    $display("reset %0d cycles, then %0d cycles checked", reset_cycles, AFTER);
    if (failures > 0) begin
      $error("FOUR STATE FAIL: %0d unknown or raised control outputs", failures);
    end
    else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
