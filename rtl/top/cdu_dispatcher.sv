// ============================================================================
// cdu_dispatcher.sv  Sphere dealing and load/sphere traffic arbiter
// ============================================================================

module cdu_dispatcher (
  input  logic         clk,
  input  logic         rst_n,

  // sphere port
  input  logic         sph_valid,
  output logic         sph_ready,
  input  logic [127:0] sph_data,

  // sphere bus to the clusters
  output logic [3:0]   cluster_valid,
  output logic [127:0] cluster_data,
  input  logic [3:0]   cluster_ready,

  // load port, seen by the traffic arbiter
  input  logic         load_valid,
  input  logic         load_ready,
  input  logic         load_last,
  output logic         load_ready_next,

  // a result transfer on res_*, registered
  input  logic         result_accept,

  output logic         sphere_accept,
  output logic         load_open,
  output logic         spheres_in_flight
);

  // Edges after the last beat's acceptance until the cluster's hot-store
  // write, which follows the load handler's two registers and the cluster's
  // entry register. The full-store write is one edge earlier.
  localparam int LOAD_DRAIN = 3;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0][127:0] skid_data;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_write_pointer;
  logic              skid_read_pointer;
  logic              skid_pop;

  assign sphere_accept   = sph_valid & sph_ready;
  assign skid_count_next = skid_count + {1'b0, sphere_accept} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count         <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (sphere_accept) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
    if (sphere_accept) begin
      skid_data[skid_write_pointer] <= sph_data;
    end
  end

  // --------------------------------------------------------------------------
  // Dealing
  // --------------------------------------------------------------------------

  logic       bus_free;
  logic [3:0] open_cluster;
  logic [3:0] target;
  logic [1:0] target_index;
  logic       target_found;
  logic [1:0] next_cluster;

  assign bus_free = ((cluster_valid & ~cluster_ready) == 4'b0000);

  // A cluster whose offer is taken at this edge shows its next ready only
  // after it, so it is left out of this pick
  assign open_cluster = cluster_ready & ~cluster_valid;

  // round robin over the clusters with queue space
  always_comb begin
    logic [1:0] index;
    target       = '0;
    target_index = '0;
    target_found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = next_cluster + 2'(k);
      if (!target_found && open_cluster[index]) begin
        target[index] = 1'b1;
        target_index  = index;
        target_found  = 1'b1;
      end
    end
  end

  assign skid_pop = (skid_count != 2'd0) & bus_free & target_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_valid <= '0;
      next_cluster  <= '0;
    end else if (bus_free) begin
      cluster_valid <= skid_pop ? target : 4'b0000;
      if (skid_pop) begin
        next_cluster <= target_index + 2'd1;
      end
    end
    if (skid_pop) begin
      cluster_data <= skid_data[skid_read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Spheres in flight
  // --------------------------------------------------------------------------

  logic [10:0] in_flight;
  logic        none_in_flight_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {10'd0, sphere_accept} - {10'd0, result_accept};
    end
  end

  // a result always belongs to a sphere in flight
  assign none_in_flight_next = ~sphere_accept
                             & ((in_flight == 11'd0) | ((in_flight == 11'd1) & result_accept));

  // --------------------------------------------------------------------------
  // Traffic arbiter
  // --------------------------------------------------------------------------

  // The load port is at the north edge and the sphere port at the south, so
  // each ready is computed from its own side's signals and crosses the die
  // once. load_hold tells the south side whether the load still holds
  // spheres off after the next edge if no beat is accepted there.
  logic       load_accept;
  logic       load_open_next;
  logic [1:0] drain;
  logic [1:0] drain_next;
  logic       load_hold;
  logic       sph_ready_next;

  assign load_accept = load_valid & load_ready;

  always_comb begin
    if (load_accept) begin
      load_open_next = ~load_last;
    end else begin
      load_open_next = load_open;
    end
  end

  always_comb begin
    if (load_accept && load_last) begin
      drain_next = 2'(LOAD_DRAIN);
    end else if (drain != 2'd0) begin
      drain_next = drain - 2'd1;
    end else begin
      drain_next = 2'd0;
    end
  end

  // An idle unit rests with load_ready set, so that a load beat offered
  // together with a sphere goes first; a waiting sphere turns it round
  assign sph_ready_next  = ~load_valid
                         & ~load_hold
                         & (skid_count_next != 2'd2)
                         & (~none_in_flight_next | sph_valid);
  assign load_ready_next = none_in_flight_next
                         & (drain_next == 2'd0)
                         & (load_valid | load_open_next | ~sph_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sph_ready <= 1'b0;
      load_open <= 1'b0;
      drain     <= '0;
      load_hold <= 1'b0;
    end else begin
      sph_ready <= sph_ready_next;
      load_open <= load_open_next;
      drain     <= drain_next;
      load_hold <= load_open_next | (drain_next > 2'd1);
    end
  end

  assign spheres_in_flight = (in_flight != 11'd0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The check holds only after a reset, since flops start random. The start
  // value serves simulation alone, and synthesis drops the flop with the check.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(sph_ready && load_ready));
    end
  end

endmodule
