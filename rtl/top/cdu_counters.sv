// ============================================================================
// cdu_counters.sv  Event and performance counters
// ============================================================================

module cdu_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            phase,

  // register block requests, one clk_axi cycle long
  input  logic [6:0]      clear_request,
  input  logic            perf_copy_request,
  input  logic            perf_clear_request,

  // events
  input  logic [3:0]      read_corrected,
  input  logic [3:0]      read_uncorrectable,
  input  logic [3:0][2:0] sts_parity,
  input  logic [3:0]      sts_overflow,
  input  logic            result_accept,
  input  logic            sphere_accept,
  input  logic [3:0]      miss_valid,
  input  logic [3:0][2:0] sts_visits,
  input  logic [3:0][2:0] sts_conflicts,
  input  logic [3:0][2:0] sts_waits,
  input  logic [3:0][2:0] sts_empties,

  output logic [6:0][31:0] event_count,
  output logic [4:0][31:0] perf_snapshot
);

  // --------------------------------------------------------------------------
  // Request strobes
  // --------------------------------------------------------------------------

  // A request lasts two clk cycles; phase is 1 in the first of them
  logic [6:0] clear_strobe;
  logic       copy_strobe;
  logic       live_clear_strobe;

  assign clear_strobe      = clear_request & {7{phase}};
  assign copy_strobe       = perf_copy_request & phase;
  assign live_clear_strobe = perf_clear_request & phase;

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  logic [3:0]      corrected_q;
  logic [3:0]      uncorrectable_q;
  logic [3:0][2:0] parity_q;
  logic [3:0]      overflow_q;
  logic            result_q;
  logic            sphere_q;
  logic [3:0]      miss_q;
  logic [3:0][2:0] visits_q;
  logic [3:0][2:0] conflicts_q;
  logic [3:0][2:0] waits_q;
  logic [3:0][2:0] empties_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q     <= '0;
      uncorrectable_q <= '0;
      parity_q        <= '0;
      overflow_q      <= '0;
      result_q        <= 1'b0;
      sphere_q        <= 1'b0;
      miss_q          <= '0;
      visits_q        <= '0;
      conflicts_q     <= '0;
      waits_q         <= '0;
      empties_q       <= '0;
    end else begin
      corrected_q     <= read_corrected;
      uncorrectable_q <= read_uncorrectable;
      parity_q        <= sts_parity;
      overflow_q      <= sts_overflow;
      result_q        <= result_accept;
      sphere_q        <= sphere_accept;
      miss_q          <= miss_valid;
      visits_q        <= sts_visits;
      conflicts_q     <= sts_conflicts;
      waits_q         <= sts_waits;
      empties_q       <= sts_empties;
    end
  end

  // --------------------------------------------------------------------------
  // Per-cycle sums
  // --------------------------------------------------------------------------

  function automatic logic [2:0] bit_count(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [4:0] cluster_sum(input logic [3:0][2:0] counts);
    return 5'(counts[0]) + 5'(counts[1]) + 5'(counts[2]) + 5'(counts[3]);
  endfunction

  logic [2:0] corrected_step;
  logic [2:0] uncorrectable_step;
  logic [4:0] parity_step;
  logic [2:0] overflow_step;
  logic [2:0] miss_step;
  logic [4:0] visits_step;
  logic [4:0] conflicts_step;
  logic [4:0] waits_step;
  logic [4:0] empties_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_step     <= '0;
      uncorrectable_step <= '0;
      parity_step        <= '0;
      overflow_step      <= '0;
      miss_step          <= '0;
      visits_step        <= '0;
      conflicts_step     <= '0;
      waits_step         <= '0;
      empties_step       <= '0;
    end else begin
      corrected_step     <= bit_count(corrected_q);
      uncorrectable_step <= bit_count(uncorrectable_q);
      parity_step        <= cluster_sum(parity_q);
      overflow_step      <= bit_count(overflow_q);
      miss_step          <= bit_count(miss_q);
      visits_step        <= cluster_sum(visits_q);
      conflicts_step     <= cluster_sum(conflicts_q);
      waits_step         <= cluster_sum(waits_q);
      empties_step       <= cluster_sum(empties_q);
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  cdu_event_counter #(.STEP_WIDTH(3)) u_corrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (corrected_step),
    .clear     (clear_strobe[0]),
    .count     (event_count[0])
  );

  cdu_event_counter #(.STEP_WIDTH(3)) u_uncorrectable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (uncorrectable_step),
    .clear     (clear_strobe[1]),
    .count     (event_count[1])
  );

  cdu_event_counter #(.STEP_WIDTH(5)) u_parity (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (parity_step),
    .clear     (clear_strobe[2]),
    .count     (event_count[2])
  );

  cdu_event_counter #(.STEP_WIDTH(3)) u_overflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (overflow_step),
    .clear     (clear_strobe[3]),
    .count     (event_count[3])
  );

  cdu_event_counter #(.STEP_WIDTH(1)) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (result_q),
    .clear     (clear_strobe[4]),
    .count     (event_count[4])
  );

  cdu_event_counter #(.STEP_WIDTH(1)) u_spheres (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (sphere_q),
    .clear     (clear_strobe[5]),
    .count     (event_count[5])
  );

  cdu_event_counter #(.STEP_WIDTH(3)) u_misses (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (miss_step),
    .clear     (clear_strobe[6]),
    .count     (event_count[6])
  );

  // --------------------------------------------------------------------------
  // Live performance counters
  // --------------------------------------------------------------------------

  logic [4:0][31:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live[0] <= '0;
    end else if (live_clear_strobe) begin
      live[0] <= 32'd1;
    end else begin
      live[0] <= live[0] + 32'd1;
    end
  end

  cdu_event_counter #(.STEP_WIDTH(5)) u_visits (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (visits_step),
    .clear     (live_clear_strobe),
    .count     (live[1])
  );

  cdu_event_counter #(.STEP_WIDTH(5)) u_conflicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (conflicts_step),
    .clear     (live_clear_strobe),
    .count     (live[2])
  );

  cdu_event_counter #(.STEP_WIDTH(5)) u_waits (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (waits_step),
    .clear     (live_clear_strobe),
    .count     (live[3])
  );

  cdu_event_counter #(.STEP_WIDTH(5)) u_empties (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .step      (empties_step),
    .clear     (live_clear_strobe),
    .count     (live[4])
  );

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = ~rst_n | copy_strobe;

  cdu_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_enable),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      perf_snapshot <= '0;
    end else begin
      perf_snapshot <= live;
    end
  end

endmodule
