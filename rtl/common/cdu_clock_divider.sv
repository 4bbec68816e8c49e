// ============================================================================
// cdu_clock_divider.sv  Divide-by-two clock with test bypass
// ============================================================================

module cdu_clock_divider (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic divided_clk,
  output logic phase
);

  logic reset_seen_n;
  logic running;
  logic divided;
  logic clock_low;
  logic test_mode_n;

  always_ff @(posedge clk) begin
    reset_seen_n <= reset_n;
  end

  assign running = reset_n ~^ reset_seen_n;

  // Cleared in the first cycle of a core reset and in the first cycle after
  // it, so the clock never stops. After power-up the reset history is
  // unknown, and only the second clear gives the divider a known phase.
  // The clear stays in the else branch, which four-state simulation also
  // takes for an unknown history.
  always_ff @(posedge clk) begin
    if (running) begin
      divided <= ~divided;
    end else begin
      divided <= 1'b0;
    end
  end

  // The clock has a flop of its own, which holds the complement, so that its
  // inverted output drives the mux with no other load on the clock path
  always_ff @(posedge clk) begin
    if (running) begin
      clock_low <= ~clock_low;
    end else begin
      clock_low <= 1'b1;
    end
  end

  assign test_mode_n = ~test_mode;

  // Y = clk when test_mode = 1, else the divided clock
  AO22x1_ASAP7_75t_R u_clk_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (~clock_low),
    .B2 (test_mode_n),
    .Y  (divided_clk)
  );

  assign phase = divided;

endmodule
