// ============================================================================
// cdu_sphere_queue.sv  Sphere FIFO on one single-port SRAM word
// ============================================================================

module cdu_sphere_queue #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             sph_valid,
  output logic             sph_ready,
  input  logic [127:0]     sph_data,

  input  logic [LANES-1:0] lane_req,
  output logic [LANES-1:0] lane_gnt,
  output logic [LANES-1:0] lane_rvalid,
  output logic [86:0]      lane_rdata
);

  function automatic logic [LANES-1:0] lowest_bit(input logic [LANES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  logic             accept;
  logic             input_valid;
  logic             input_valid_next;
  logic [127:0]     input_data;
  logic             input_clk;

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       count;
  logic [7:0]       count_next;
  logic             write_last;

  logic [LANES-1:0] priority_mask;
  logic             want_write;
  logic             want_read;
  logic             do_write;
  logic             do_read;

  logic [6:0]       address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]     read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  assign accept = sph_valid && sph_ready;

  cdu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= sph_data;
  end

  assign input_valid_next = (input_valid && !do_write) || accept;

  // Ready only when the input register is free in the next cycle, which
  // takes one sphere every second cycle at most. A full queue keeps the
  // register occupied, so it needs no term of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      sph_ready   <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      sph_ready   <= !input_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  assign want_write = input_valid && !count[7];
  assign want_read  = (lane_req != '0) && (count != '0);
  assign do_write   = want_write && (!want_read || !write_last);
  assign do_read    = want_read && !do_write;

  always_comb begin
    lane_gnt = '0;
    if (do_read) begin
      if ((lane_req & priority_mask) != '0) begin
        lane_gnt = lowest_bit(lane_req & priority_mask);
      end else begin
        lane_gnt = lowest_bit(lane_req);
      end
    end
  end

  assign count_next = count + {7'd0, do_write} - {7'd0, do_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      write_last    <= 1'b0;
      priority_mask <= '1;
      lane_rvalid   <= '0;
    end else begin
      count       <= count_next;
      lane_rvalid <= lane_gnt;
      if (do_write) begin
        write_pointer <= write_pointer + 1'b1;
        write_last    <= 1'b1;
      end
      if (do_read) begin
        read_pointer  <= read_pointer + 1'b1;
        write_last    <= 1'b0;
        priority_mask <= ~(lane_gnt | (lane_gnt - 1'b1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue memory
  // ---------------------------------------------------------------------------

  assign address = do_write ? write_pointer : read_pointer;

  for (genvar half = 0; half < 2; half++) begin : g_half
    cdu_sram_queue u_sram (
      .clk        (clk),
      .enable     (do_write || do_read),
      .write      (do_write),
      .address    (address),
      .write_data (input_data[64*half +: 64]),
      .read_data  (read_data[64*half +: 64])
    );
  end

  // Reserved sphere bits are stored but never read back
  assign lane_rdata = read_data[86:0];

endmodule
