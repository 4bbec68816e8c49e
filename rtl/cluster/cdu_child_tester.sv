// ============================================================================
// cdu_child_tester.sv  Sphere test against the eight children of a node
// ============================================================================

module cdu_child_tester (
  input  logic             clk,

  // stage A
  input  logic [3:0]       a_level,

  // stage R
  input  logic [2:0][15:0] r_center,
  input  logic [2:0][15:0] r_origin,

  // stage S
  input  logic [31:0]      s_radius_sq,

  // stage C
  output logic [7:0]       c_touched
);

  logic [15:0]             r_half;
  logic [15:0]             r_half_low;
  logic [1:0][15:0]        box_low    [3];
  logic [1:0][15:0]        box_high   [3];
  logic [1:0][15:0]        r_distance [3];

  logic [1:0][15:0]        b_distance [3];
  logic [1:0][31:0]        b_square   [3];

  logic [1:0][31:0]        s_square   [3];
  logic [7:0]              s_touched;

  // ---------------------------------------------------------------------------
  // Stage A: child half size
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      r_half[bit_index]     <= 5'(bit_index) + {1'b0, a_level} == 5'd15;
      r_half_low[bit_index] <= 5'(bit_index) + {1'b0, a_level} < 5'd15;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R: child boxes and clamped distances
  // ---------------------------------------------------------------------------

  // The origin is aligned to the node size, so the box bounds are ORs
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      box_low[axis][0]  = r_origin[axis];
      box_high[axis][0] = r_origin[axis] | r_half_low;
      box_low[axis][1]  = r_origin[axis] | r_half;
      box_high[axis][1] = r_origin[axis] | r_half | r_half_low;
    end
  end

  // distance = max(0, low - centre, centre - high)
  always_comb begin
    logic [16:0] below;
    logic [16:0] above;
    for (int axis = 0; axis < 3; axis++) begin
      for (int side = 0; side < 2; side++) begin
        below = {1'b0, box_low[axis][side]} - {1'b0, r_center[axis]};
        above = {1'b0, r_center[axis]} - {1'b0, box_high[axis][side]};
        if (!below[16]) begin
          r_distance[axis][side] = below[15:0];
        end else if (!above[16]) begin
          r_distance[axis][side] = above[15:0];
        end else begin
          r_distance[axis][side] = 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      b_distance[axis] <= r_distance[axis];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: six squares
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int side = 0; side < 2; side++) begin
        b_square[axis][side] = b_distance[axis][side] * b_distance[axis][side];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s_square[axis] <= b_square[axis];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage S: eight sums against the squared radius
  // ---------------------------------------------------------------------------

  always_comb begin
    logic [33:0] total;
    for (int child = 0; child < 8; child++) begin
      total = {2'b00, s_square[0][child & 1]}
            + {2'b00, s_square[1][(child >> 1) & 1]}
            + {2'b00, s_square[2][(child >> 2) & 1]};
      s_touched[child] = total <= {2'b00, s_radius_sq};
    end
  end

  always_ff @(posedge clk) begin
    c_touched <= s_touched;
  end

endmodule
