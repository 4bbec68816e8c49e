// ============================================================================
// cdu_tb_pkg.sv  Testbench constants, error count and random numbers
// ============================================================================

package cdu_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_ERR_INJECT     = 12'h00C;
  localparam logic [11:0] REG_CNT_CORR       = 12'h010;
  localparam logic [11:0] REG_CNT_UNCORR     = 12'h014;
  localparam logic [11:0] REG_CNT_PARITY     = 12'h018;
  localparam logic [11:0] REG_CNT_OVERFLOW   = 12'h01C;
  localparam logic [11:0] REG_CNT_RESULTS    = 12'h020;
  localparam logic [11:0] REG_CNT_SPHERES    = 12'h024;
  localparam logic [11:0] REG_CNT_MISSES     = 12'h028;
  localparam logic [11:0] REG_PERF_CTRL      = 12'h040;
  localparam logic [11:0] REG_PERF_CYCLES    = 12'h044;
  localparam logic [11:0] REG_PERF_VISITS    = 12'h048;
  localparam logic [11:0] REG_PERF_CONFLICTS = 12'h04C;
  localparam logic [11:0] REG_PERF_WAITS     = 12'h050;
  localparam logic [11:0] REG_PERF_EMPTIES   = 12'h054;

  localparam logic [31:0] ID_VALUE           = 32'h4344_5501;
  localparam logic [31:0] ERR_INJECT_MASK    = 32'h0001_7F7F;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Minimum reset length of the specification, in clk cycles
  localparam int RESET_CYCLES     = 8;

  // Edges the core reset may take to reach the ready and valid outputs: the
  // synchronizer's two plain flops, the pipeline into the clusters and the
  // synchronous reset of the output flop itself. The AXI4-Lite ready and
  // valid outputs take none: the hold output clears them with the pin.
  localparam int CORE_RESET_REACH = 6;

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------

  localparam logic [31:0] CLUSTER_FIELD = 32'h0C00_0000;

  // --------------------------------------------------------------------------
  // Miss latency
  // --------------------------------------------------------------------------

  // Bound of the specification, from the cycle that loads the cluster's
  // request register to the cycle that hands the word to the context
  localparam int MISS_LATENCY_LIMIT  = 8;

  // Cycles of the miss path inside the cluster that the boundary ports do not
  // show: loading the request register, the miss port's input register and
  // the fill buffer
  localparam int MISS_CLUSTER_CYCLES = 3;

  // Set while one sphere at a time misses on an idle unit, so every miss
  // request is uncontended
  bit single_miss_phase  = 1'b0;
  int miss_latency_max   = -1;
  int miss_latency_count [4][16];

  // --------------------------------------------------------------------------
  // Sphere dispatch
  // --------------------------------------------------------------------------

  localparam int QUEUE_ENTRIES = 128;

  // Spheres in each cluster's queue, written by the queue probe between clock
  // edges; -1 while unknown or without the probe
  int queue_fill [4] = '{-1, -1, -1, -1};

  // Cycles the dispatch stall check judged, its longest stall and the queue
  // fills at that stall's end
  int dispatch_judged        = 0;
  int dispatch_stall_longest = 0;
  int dispatch_stall_fill    [4];

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  localparam int ERROR_LIMIT = 20;

  int    error_count = 0;
  string first_error = "";
  int    cycle       = 0;

  function automatic void report_error(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $fatal(1, "error limit reached");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)
  // --------------------------------------------------------------------------

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (stream + 1);
    value = next_random(value);
    value = next_random(value);
    return value;
  endfunction

  function automatic void record_miss_latency(input int cluster, input int bank, input int latency);
    if (cluster < 0 || cluster > 3) begin
      report_error($sformatf("miss latency probe outside a cluster (%0d)", cluster));
      return;
    end
    miss_latency_count[cluster][bank]++;
    if (latency > miss_latency_max) begin
      miss_latency_max = latency;
    end
    if (latency > MISS_LATENCY_LIMIT) begin
      report_error($sformatf("uncontended miss from cluster %0d to bank %0d took %0d cycles, the bound is %0d",
                             cluster, bank, latency, MISS_LATENCY_LIMIT));
    end
  endfunction

endpackage
