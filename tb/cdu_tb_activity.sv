// ============================================================================
// cdu_tb_activity.sv  Switching activity dump over steady traffic
// ============================================================================

// Bound into the bench for the activity run alone. With
// +activity_vcd=FILE it waits until the count of spheres in flight has not
// risen for 64 cycles, the bench's own sign of full queues, then dumps the
// unit for +activity_cycles=N cycles of clk and ends the run, so that the
// dump holds neither the reset nor the node-store load.
module cdu_tb_activity (
  input logic clk,
  input int   in_flight
);

  string path;
  int    cycles;
  int    held;
  int    steady;
  int    cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    if ($value$plusargs("activity_vcd=%s", path)) begin
      if (!$value$plusargs("activity_cycles=%d", cycles)) begin
        cycles = 2000;
      end
      held   = 0;
      steady = 0;
      while (steady < 64) begin
        @(negedge clk);
        if (in_flight > held) begin
          held   = in_flight;
          steady = 0;
        end else if (held > 0) begin
          steady++;
        end
      end
      @(posedge clk);
      $display("activity: dump of %0d cycles from cycle %0d", cycles, cycle);
      $dumpfile(path);
      $dumpvars(0, cdu_tb.dut);
      repeat (cycles) @(posedge clk);
      $dumpflush;
      $display("activity: dump closed at cycle %0d", cycle);
      $finish;
    end
  end

endmodule

bind cdu_tb cdu_tb_activity u_activity (
  .clk       (clk),
  .in_flight (u_scoreboard.outstanding)
);
