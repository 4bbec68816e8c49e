// ============================================================================
// four_state_top_tb.sv  Top netlist from an unknown start through both resets
// ============================================================================

// Both reset pins fall at time 0, when every flop is unknown. rst_n rises
// after +core_cycles and s_axi_aresetn after +axi_cycles clk cycles (both 8 by
// default, the specification's minimum). In the last cycle of its domain's
// reset every control output must be 0, and from that domain's release on it
// must never be unknown. The pass-through has no reset and is held to the
// earlier release.
//
// s_axi_aclk is judged twice: known from the release of rst_n on, which the
// specification does not promise from an unknown start, and known from the
// fifth rising edge of clk after rst_n rises, which it does. Every failure
// line and count names the pending key that covers it.
module four_state_top_tb;

  localparam real   PERIOD_NS   = 0.909;
  localparam int    CONTROLS    = 13;
  localparam int    AFTER       = 64;
  localparam int    CLOCK_EDGES = 5;
  localparam string KEY         = "four_state_top";
  localparam string KEY_CLOCK   = "four_state_top_clock";

  logic         clk;
  logic         rst_n;
  logic         s_axi_aresetn;

  logic         load_ready;
  logic         sph_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         pt_e_valid;
  logic [255:0] pt_e_data;
  logic [31:0]  pt_e_side;
  logic [3:0]   pt_w_credit;
  logic         s_axi_aclk;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  // Idle inputs: no valid, every ready high
  cdu u_cdu (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .sph_valid     (1'b0),
    .sph_ready     (sph_ready),
    .sph_data      (128'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .load_valid    (1'b0),
    .load_ready    (load_ready),
    .load_data     (64'd0),
    .pt_w_valid    (1'b0),
    .pt_w_data     (256'd0),
    .pt_w_side     (32'd0),
    .pt_w_credit   (pt_w_credit),
    .pt_e_valid    (pt_e_valid),
    .pt_e_data     (pt_e_data),
    .pt_e_side     (pt_e_side),
    .pt_e_credit   (4'd0),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  logic [CONTROLS-1:0] control;
  string               names [CONTROLS] = '{
    "sph_ready", "load_ready", "res_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "pt_e_valid",
    "pt_w_credit[0]", "pt_w_credit[1]", "pt_w_credit[2]", "pt_w_credit[3]"
  };

  typedef enum {CORE, AXI, PASS} domain_type;

  domain_type domains [CONTROLS] = '{
    CORE, CORE, CORE, AXI, AXI, AXI, AXI, AXI, PASS, PASS, PASS, PASS, PASS
  };

  assign control = {pt_w_credit[3], pt_w_credit[2], pt_w_credit[1], pt_w_credit[0],
                    pt_e_valid, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
                    s_axi_wready, s_axi_awready, res_valid, load_ready, sph_ready};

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
    int core_cycles;
    int axi_cycles;
    int release_cycle [CONTROLS];
    int clock_cycle;
    int last_cycle;
    int control_failures;
    int clock_strict_failures;
    int clock_failures;

    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 8;
    end
    if (!$value$plusargs("axi_cycles=%d", axi_cycles)) begin
      axi_cycles = 8;
    end
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      case (domains[bit_index])
        CORE:    release_cycle[bit_index] = core_cycles;
        AXI:     release_cycle[bit_index] = axi_cycles;
        default: release_cycle[bit_index] = (core_cycles < axi_cycles) ? core_cycles : axi_cycles;
      endcase
    end

    // rst_n rises on a falling edge of clk, so the fifth rising edge after it
    // is the one sampled by cycle core_cycles + 4
    clock_cycle = core_cycles + CLOCK_EDGES - 1;
    last_cycle  = ((core_cycles > axi_cycles) ? core_cycles : axi_cycles) + AFTER;
    $display("ports checked: %s", $sformatf("%p", names));
    $display("ports checked: s_axi_aclk, known from the release of rst_n on (%s)", KEY_CLOCK);
    $display("ports checked: s_axi_aclk, known from rising edge %0d of clk after rst_n rises (%s)", CLOCK_EDGES, KEY);

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    fork
      begin
        #(core_cycles * PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        #(axi_cycles * PERIOD_NS);
        s_axi_aresetn = 1'b1;
      end
    join_none

    // Cycle N is sampled a quarter period after rising edge N + 1
    control_failures      = 0;
    clock_strict_failures = 0;
    clock_failures        = 0;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (cycle == release_cycle[bit_index] - 1 && control[bit_index] !== 1'b0) begin
          $display("cycle %0d: %s is %b in the last reset cycle (%s)", cycle, names[bit_index], control[bit_index], KEY);
          control_failures++;
        end
        if (cycle >= release_cycle[bit_index] && $isunknown(control[bit_index])) begin
          $display("cycle %0d: %s is %b after the release (%s)", cycle, names[bit_index], control[bit_index], KEY);
          control_failures++;
        end
      end
      if (cycle >= core_cycles && $isunknown(s_axi_aclk)) begin
        $display("cycle %0d: s_axi_aclk is %b after the release (%s)", cycle, s_axi_aclk, KEY_CLOCK);
        clock_strict_failures++;
      end
      if (cycle >= clock_cycle && $isunknown(s_axi_aclk)) begin
        $display("cycle %0d: s_axi_aclk is %b from clk edge %0d after the release (%s)", cycle, s_axi_aclk, CLOCK_EDGES, KEY);
        clock_failures++;
      end
    end

    $display("reset rst_n %0d and s_axi_aresetn %0d cycles, %0d cycles checked", core_cycles, axi_cycles, last_cycle);
    $display("failures %0d control outputs (%s)", control_failures, KEY);
    $display("failures %0d s_axi_aclk from the release of rst_n (%s)", clock_strict_failures, KEY_CLOCK);
    $display("failures %0d s_axi_aclk from clk edge %0d after the release of rst_n (%s)", clock_failures, CLOCK_EDGES, KEY);
    if (control_failures + clock_strict_failures + clock_failures > 0) begin
      $error("FOUR STATE FAIL: %0d unknown or raised control outputs, %0d and %0d unknown s_axi_aclk samples",
             control_failures, clock_strict_failures, clock_failures);
    end
    else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
