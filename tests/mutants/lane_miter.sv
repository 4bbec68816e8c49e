// ============================================================================
// lane_miter.sv  Frozen and mutated lane under the cluster's rules
// ============================================================================

module lane_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sq_gnt,
  input  logic         sq_rvalid,
  input  logic [86:0]  sq_rdata,
  input  logic         hs_gnt,
  input  logic [135:0] hs_bank_rdata,
  input  logic         ms_gnt,
  input  logic         fl_valid,
  input  logic [2:0]   fl_ctx,
  input  logic [31:0]  fl_data,
  input  logic         fl_err,
  input  logic         rs_ready,

  // results of the mutated lane's cut points where their operands differ
  input  logic [95:0]  distance_free,
  input  logic [191:0] square_free,
  input  logic [7:0]   touched_free,
  input  logic [30:0]  pop_free
);

  // ---------------------------------------------------------------------------
  // Lane state as exposed by the pair
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic             hot;
    logic             miss;
    logic             sleep;
    logic [14:0]      addr;
    logic [3:0]       level;
    logic [3:0]       hits;
    logic [2:0][15:0] origin;
    logic [2:0][15:0] center;
    logic [31:0]      radius_sq;
    logic [15:0]      ident;
    logic [1:0]       pose;
    logic [3:0]       limit;
  } context_t;

  // Registers that the mutant can leave different only where they are unread
  typedef struct packed {
    context_t         a_ctx;
    context_t         r_ctx;
    context_t         b_ctx;
    context_t         s_ctx;
    context_t         c_ctx;
    context_t         n_ctx;
    logic             prefetch_ready;
    logic [2:0]       a_child;
    logic [15:0]      r_half;
    logic [15:0]      r_half_low;
    logic [30:0]      b_node;
    logic [2:0][31:0] b_distance;
    logic [30:0]      s_node;
    logic [2:0][63:0] s_square;
    logic [11:0]      s_pop_entry;
    logic [30:0]      c_node;
    logic [7:0]       c_touched;
    logic [11:0]      c_pop_entry;
    logic [14:0]      c_pop_base;
    logic [7:0]       c_pop_pending;
    logic [7:0]       c_pop_nodemask;
    logic [14:0]      n_next_addr;
    logic             n_next_miss;
    logic [3:0]       n_next_level;
    logic [2:0]       n_next_child;
    logic [3:0]       n_hits_next;
    logic [24:0]      n_result;
    logic [11:0]      n_write_entry;
    logic [14:0]      n_write_base;
    logic [7:0]       n_write_pending;
    logic [7:0]       n_write_nodemask;
    logic [24:0]      head_data;
  } guarded_t;

  // Registers that stay equal
  typedef struct packed {
    logic [2:0]        slot;
    logic [5:0]        ring;
    logic [3:0]        remaining;
    logic              prefetch_free;
    logic              prefetch_wait;
    logic              prefetch_raw;
    logic [2:0][15:0]  prefetch_center;
    logic [15:0]       prefetch_radius;
    logic [31:0]       prefetch_radius_sq;
    logic [15:0]       prefetch_ident;
    logic [1:0]        prefetch_pose;
    logic [3:0]        prefetch_limit;
    logic [5:0]        fill_valid;
    logic [5:0]        fill_err;
    logic [5:0][30:0]  fill_word;
    logic              a_fresh;
    logic              a_moved;
    logic [30:0]       r_fill_word;
    logic              r_fill_err;
    logic              r_hot_grant;
    logic              r_fill;
    logic              b_visit_hot;
    logic              b_visit_fill;
    logic              b_err;
    logic              s_visit_hot;
    logic              s_visit_fill;
    logic              s_err;
    logic              c_visit_hot;
    logic              c_visit_fill;
    logic              c_err;
    logic              n_visit_hot;
    logic              n_visit_fill;
    logic              n_exit;
    logic              n_advance;
    logic              n_write_enable;
    logic              rs_valid;
    logic              tail_valid;
    logic [24:0]       tail_data;
    logic [5:0]        events;
    logic [1079:0]     entry_base;
    logic [575:0]      entry_pending;
    logic [575:0]      entry_nodemask;
  } equal_t;

  typedef struct packed {
    logic              sq_req;
    logic              hs_req;
    logic [9:0]        hs_addr_taken;
    logic              ms_req;
    logic [14:0]       ms_addr_taken;
    logic [2:0]        ms_ctx;
    logic              rs_valid;
    logic [31:0]       rs_data_taken;
    logic [5:0]        events;
  } ports_t;

  guarded_t frozen;
  guarded_t mutant;
  guarded_t mutant_read;
  equal_t   frozen_equal;
  equal_t   mutant_equal;
  ports_t   frozen_ports;
  ports_t   mutant_ports;
  logic     state_differs;

  logic [95:0]  frozen_distance;
  logic [95:0]  mutant_distance;
  logic [191:0] frozen_square;
  logic [191:0] mutant_square;
  logic [7:0]   frozen_touched;
  logic [7:0]   mutant_touched;
  logic [30:0]  frozen_pop;
  logic [30:0]  mutant_pop;

  // ---------------------------------------------------------------------------
  // Both lanes
  // ---------------------------------------------------------------------------

  lane_pair u_pair (
    // inputs
    .in_clk                                  (clk),
    .in_rst_n                                (rst_n),
    .in_test_mode                            (1'b0),
    .in_sq_gnt                               (sq_gnt),
    .in_sq_rvalid                            (sq_rvalid),
    .in_sq_rdata                             (sq_rdata),
    .in_hs_gnt                               (hs_gnt),
    .in_hs_bank_rdata                        (hs_bank_rdata),
    .in_ms_gnt                               (ms_gnt),
    .in_fl_valid                             (fl_valid),
    .in_fl_ctx                               (fl_ctx),
    .in_fl_data                              (fl_data),
    .in_fl_err                               (fl_err),
    .in_rs_ready                             (rs_ready),

    // outputs
    .gold_hs_req                             (frozen_ports.hs_req),
    .gate_hs_req                             (mutant_ports.hs_req),
    .gold_hs_addr_taken                      (frozen_ports.hs_addr_taken),
    .gate_hs_addr_taken                      (mutant_ports.hs_addr_taken),
    .gold_ms_req                             (frozen_ports.ms_req),
    .gate_ms_req                             (mutant_ports.ms_req),
    .gold_ms_addr_taken                      (frozen_ports.ms_addr_taken),
    .gate_ms_addr_taken                      (mutant_ports.ms_addr_taken),
    .gold_rs_data_taken                      (frozen_ports.rs_data_taken),
    .gate_rs_data_taken                      (mutant_ports.rs_data_taken),
    .gold_sq_req                             (frozen_ports.sq_req),
    .gate_sq_req                             (mutant_ports.sq_req),
    .gold_ms_ctx                             (frozen_ports.ms_ctx),
    .gate_ms_ctx                             (mutant_ports.ms_ctx),
    .gold_rs_valid                           (frozen_ports.rs_valid),
    .gate_rs_valid                           (mutant_ports.rs_valid),
    .gold_ev_visit                           (frozen_ports.events[0]),
    .gate_ev_visit                           (mutant_ports.events[0]),
    .gold_ev_conflict                        (frozen_ports.events[1]),
    .gate_ev_conflict                        (mutant_ports.events[1]),
    .gold_ev_wait                            (frozen_ports.events[2]),
    .gate_ev_wait                            (mutant_ports.events[2]),
    .gold_ev_empty                           (frozen_ports.events[3]),
    .gate_ev_empty                           (mutant_ports.events[3]),
    .gold_ev_parity                          (frozen_ports.events[4]),
    .gate_ev_parity                          (mutant_ports.events[4]),
    .gold_ev_overflow                        (frozen_ports.events[5]),
    .gate_ev_overflow                        (mutant_ports.events[5]),

    // frozen lane's registers
    .\gold_u_lane.a_ctx                      (frozen.a_ctx),
    .\gold_u_lane.r_ctx                      (frozen.r_ctx),
    .\gold_u_lane.b_ctx                      (frozen.b_ctx),
    .\gold_u_lane.s_ctx                      (frozen.s_ctx),
    .\gold_u_lane.c_ctx                      (frozen.c_ctx),
    .\gold_u_lane.n_ctx                      (frozen.n_ctx),
    .\gold_u_lane.prefetch_ready             (frozen.prefetch_ready),
    .\gold_u_lane.a_child                    (frozen.a_child),
    .\gold_u_lane.u_tester.r_half            (frozen.r_half),
    .\gold_u_lane.u_tester.r_half_low        (frozen.r_half_low),
    .\gold_u_lane.b_node                     (frozen.b_node),
    .\gold_u_lane.u_tester.b_distance[0]     (frozen.b_distance[0]),
    .\gold_u_lane.u_tester.b_distance[1]     (frozen.b_distance[1]),
    .\gold_u_lane.u_tester.b_distance[2]     (frozen.b_distance[2]),
    .\gold_u_lane.s_node                     (frozen.s_node),
    .\gold_u_lane.u_tester.s_square[0]       (frozen.s_square[0]),
    .\gold_u_lane.u_tester.s_square[1]       (frozen.s_square[1]),
    .\gold_u_lane.u_tester.s_square[2]       (frozen.s_square[2]),
    .\gold_u_lane.s_pop_entry                (frozen.s_pop_entry),
    .\gold_u_lane.c_node                     (frozen.c_node),
    .\gold_u_lane.u_tester.c_touched         (frozen.c_touched),
    .\gold_u_lane.c_pop_entry                (frozen.c_pop_entry),
    .\gold_u_lane.c_pop_base                 (frozen.c_pop_base),
    .\gold_u_lane.c_pop_pending              (frozen.c_pop_pending),
    .\gold_u_lane.c_pop_nodemask             (frozen.c_pop_nodemask),
    .\gold_u_lane.n_next_addr                (frozen.n_next_addr),
    .\gold_u_lane.n_next_miss                (frozen.n_next_miss),
    .\gold_u_lane.n_next_level               (frozen.n_next_level),
    .\gold_u_lane.n_next_child               (frozen.n_next_child),
    .\gold_u_lane.n_hits_next                (frozen.n_hits_next),
    .\gold_u_lane.n_result                   (frozen.n_result),
    .\gold_u_lane.n_write_entry              (frozen.n_write_entry),
    .\gold_u_lane.n_write_base               (frozen.n_write_base),
    .\gold_u_lane.n_write_pending            (frozen.n_write_pending),
    .\gold_u_lane.n_write_nodemask           (frozen.n_write_nodemask),
    .\gold_u_lane.head_data                  (frozen.head_data),
    .\gold_u_lane.slot                       (frozen_equal.slot),
    .\gold_u_lane.prefetch_free              (frozen_equal.prefetch_free),
    .\gold_u_lane.rs_valid                   (frozen_equal.rs_valid),
    .\gold_u_lane.ev_visit                   (frozen_equal.events[0]),
    .\gold_u_lane.ev_conflict                (frozen_equal.events[1]),
    .\gold_u_lane.ev_wait                    (frozen_equal.events[2]),
    .\gold_u_lane.ev_empty                   (frozen_equal.events[3]),
    .\gold_u_lane.ev_parity                  (frozen_equal.events[4]),
    .\gold_u_lane.ev_overflow                (frozen_equal.events[5]),
    .\gold_u_lane.ring                       (frozen_equal.ring),
    .\gold_u_reset_length.remaining          (frozen_equal.remaining),
    .\gold_u_lane.prefetch_wait              (frozen_equal.prefetch_wait),
    .\gold_u_lane.prefetch_raw               (frozen_equal.prefetch_raw),
    .\gold_u_lane.prefetch_center            (frozen_equal.prefetch_center),
    .\gold_u_lane.prefetch_radius            (frozen_equal.prefetch_radius),
    .\gold_u_lane.prefetch_radius_sq         (frozen_equal.prefetch_radius_sq),
    .\gold_u_lane.prefetch_ident             (frozen_equal.prefetch_ident),
    .\gold_u_lane.prefetch_pose              (frozen_equal.prefetch_pose),
    .\gold_u_lane.prefetch_limit             (frozen_equal.prefetch_limit),
    .\gold_u_lane.fill_valid                 (frozen_equal.fill_valid),
    .\gold_u_lane.fill_err                   (frozen_equal.fill_err),
    .\gold_u_lane.fill_word                  (frozen_equal.fill_word),
    .\gold_u_lane.a_fresh                    (frozen_equal.a_fresh),
    .\gold_u_lane.a_moved                    (frozen_equal.a_moved),
    .\gold_u_lane.r_fill_word                (frozen_equal.r_fill_word),
    .\gold_u_lane.r_fill_err                 (frozen_equal.r_fill_err),
    .\gold_u_lane.r_hot_grant                (frozen_equal.r_hot_grant),
    .\gold_u_lane.r_fill                     (frozen_equal.r_fill),
    .\gold_u_lane.b_visit_hot                (frozen_equal.b_visit_hot),
    .\gold_u_lane.b_visit_fill               (frozen_equal.b_visit_fill),
    .\gold_u_lane.b_err                      (frozen_equal.b_err),
    .\gold_u_lane.s_visit_hot                (frozen_equal.s_visit_hot),
    .\gold_u_lane.s_visit_fill               (frozen_equal.s_visit_fill),
    .\gold_u_lane.s_err                      (frozen_equal.s_err),
    .\gold_u_lane.c_visit_hot                (frozen_equal.c_visit_hot),
    .\gold_u_lane.c_visit_fill               (frozen_equal.c_visit_fill),
    .\gold_u_lane.c_err                      (frozen_equal.c_err),
    .\gold_u_lane.n_visit_hot                (frozen_equal.n_visit_hot),
    .\gold_u_lane.n_visit_fill               (frozen_equal.n_visit_fill),
    .\gold_u_lane.n_exit                     (frozen_equal.n_exit),
    .\gold_u_lane.n_advance                  (frozen_equal.n_advance),
    .\gold_u_lane.n_write_enable             (frozen_equal.n_write_enable),
    .\gold_u_lane.tail_valid                 (frozen_equal.tail_valid),
    .\gold_u_lane.tail_data                  (frozen_equal.tail_data),
    .\gold_u_lane.u_stack.entry_base         (frozen_equal.entry_base),
    .\gold_u_lane.u_stack.entry_pending      (frozen_equal.entry_pending),
    .\gold_u_lane.u_stack.entry_nodemask     (frozen_equal.entry_nodemask),

    // mutated lane's prefetch flag
    .\gate_u_lane.prefetch_ready             (mutant.prefetch_ready),

`ifdef RELATION
    // mutated lane's registers, and where its logic reads them
    .\gate.u_lane.a_ctx                      (mutant.a_ctx),
    .\gate.u_lane.a_ctx.i                    (mutant_read.a_ctx),
    .\gate.u_lane.r_ctx                      (mutant.r_ctx),
    .\gate.u_lane.r_ctx.i                    (mutant_read.r_ctx),
    .\gate.u_lane.b_ctx                      (mutant.b_ctx),
    .\gate.u_lane.b_ctx.i                    (mutant_read.b_ctx),
    .\gate.u_lane.s_ctx                      (mutant.s_ctx),
    .\gate.u_lane.s_ctx.i                    (mutant_read.s_ctx),
    .\gate.u_lane.c_ctx                      (mutant.c_ctx),
    .\gate.u_lane.c_ctx.i                    (mutant_read.c_ctx),
    .\gate.u_lane.n_ctx                      (mutant.n_ctx),
    .\gate.u_lane.n_ctx.i                    (mutant_read.n_ctx),
    .\gate.u_lane.a_child                    (mutant.a_child),
    .\gate.u_lane.a_child.i                  (mutant_read.a_child),
    .\gate.u_lane.u_tester.r_half            (mutant.r_half),
    .\gate.u_lane.u_tester.r_half.i          (mutant_read.r_half),
    .\gate.u_lane.u_tester.r_half_low        (mutant.r_half_low),
    .\gate.u_lane.u_tester.r_half_low.i      (mutant_read.r_half_low),
    .\gate.u_lane.b_node                     (mutant.b_node),
    .\gate.u_lane.b_node.i                   (mutant_read.b_node),
    .\gate.u_lane.u_tester.b_distance[0]     (mutant.b_distance[0]),
    .\gate.u_lane.u_tester.b_distance[0].i   (mutant_read.b_distance[0]),
    .\gate.u_lane.u_tester.b_distance[1]     (mutant.b_distance[1]),
    .\gate.u_lane.u_tester.b_distance[1].i   (mutant_read.b_distance[1]),
    .\gate.u_lane.u_tester.b_distance[2]     (mutant.b_distance[2]),
    .\gate.u_lane.u_tester.b_distance[2].i   (mutant_read.b_distance[2]),
    .\gate.u_lane.s_node                     (mutant.s_node),
    .\gate.u_lane.s_node.i                   (mutant_read.s_node),
    .\gate.u_lane.u_tester.s_square[0]       (mutant.s_square[0]),
    .\gate.u_lane.u_tester.s_square[0].i     (mutant_read.s_square[0]),
    .\gate.u_lane.u_tester.s_square[1]       (mutant.s_square[1]),
    .\gate.u_lane.u_tester.s_square[1].i     (mutant_read.s_square[1]),
    .\gate.u_lane.u_tester.s_square[2]       (mutant.s_square[2]),
    .\gate.u_lane.u_tester.s_square[2].i     (mutant_read.s_square[2]),
    .\gate.u_lane.s_pop_entry                (mutant.s_pop_entry),
    .\gate.u_lane.s_pop_entry.i              (mutant_read.s_pop_entry),
    .\gate.u_lane.c_node                     (mutant.c_node),
    .\gate.u_lane.c_node.i                   (mutant_read.c_node),
    .\gate.u_lane.u_tester.c_touched         (mutant.c_touched),
    .\gate.u_lane.u_tester.c_touched.i       (mutant_read.c_touched),
    .\gate.u_lane.c_pop_entry                (mutant.c_pop_entry),
    .\gate.u_lane.c_pop_entry.i              (mutant_read.c_pop_entry),
    .\gate.u_lane.c_pop_base                 (mutant.c_pop_base),
    .\gate.u_lane.c_pop_base.i               (mutant_read.c_pop_base),
    .\gate.u_lane.c_pop_pending              (mutant.c_pop_pending),
    .\gate.u_lane.c_pop_pending.i            (mutant_read.c_pop_pending),
    .\gate.u_lane.c_pop_nodemask             (mutant.c_pop_nodemask),
    .\gate.u_lane.c_pop_nodemask.i           (mutant_read.c_pop_nodemask),
    .\gate.u_lane.n_next_addr                (mutant.n_next_addr),
    .\gate.u_lane.n_next_addr.i              (mutant_read.n_next_addr),
    .\gate.u_lane.n_next_miss                (mutant.n_next_miss),
    .\gate.u_lane.n_next_miss.i              (mutant_read.n_next_miss),
    .\gate.u_lane.n_next_level               (mutant.n_next_level),
    .\gate.u_lane.n_next_level.i             (mutant_read.n_next_level),
    .\gate.u_lane.n_next_child               (mutant.n_next_child),
    .\gate.u_lane.n_next_child.i             (mutant_read.n_next_child),
    .\gate.u_lane.n_hits_next                (mutant.n_hits_next),
    .\gate.u_lane.n_hits_next.i              (mutant_read.n_hits_next),
    .\gate.u_lane.n_result                   (mutant.n_result),
    .\gate.u_lane.n_result.i                 (mutant_read.n_result),
    .\gate.u_lane.n_write_entry              (mutant.n_write_entry),
    .\gate.u_lane.n_write_entry.i            (mutant_read.n_write_entry),
    .\gate.u_lane.n_write_base               (mutant.n_write_base),
    .\gate.u_lane.n_write_base.i             (mutant_read.n_write_base),
    .\gate.u_lane.n_write_pending            (mutant.n_write_pending),
    .\gate.u_lane.n_write_pending.i          (mutant_read.n_write_pending),
    .\gate.u_lane.n_write_nodemask           (mutant.n_write_nodemask),
    .\gate.u_lane.n_write_nodemask.i         (mutant_read.n_write_nodemask),
    .\gate.u_lane.head_data                  (mutant.head_data),
    .\gate.u_lane.head_data.i                (mutant_read.head_data),
    .\gate.u_lane.slot                       (mutant_equal.slot),
    .\gate.u_lane.slot.i                     (frozen_equal.slot),
    .\gate.u_lane.prefetch_free              (mutant_equal.prefetch_free),
    .\gate.u_lane.prefetch_free.i            (frozen_equal.prefetch_free),
    .\gate.u_lane.rs_valid                   (mutant_equal.rs_valid),
    .\gate.u_lane.rs_valid.i                 (frozen_equal.rs_valid),
    .\gate.u_lane.ev_visit                   (mutant_equal.events[0]),
    .\gate.u_lane.ev_visit.i                 (frozen_equal.events[0]),
    .\gate.u_lane.ev_conflict                (mutant_equal.events[1]),
    .\gate.u_lane.ev_conflict.i              (frozen_equal.events[1]),
    .\gate.u_lane.ev_wait                    (mutant_equal.events[2]),
    .\gate.u_lane.ev_wait.i                  (frozen_equal.events[2]),
    .\gate.u_lane.ev_empty                   (mutant_equal.events[3]),
    .\gate.u_lane.ev_empty.i                 (frozen_equal.events[3]),
    .\gate.u_lane.ev_parity                  (mutant_equal.events[4]),
    .\gate.u_lane.ev_parity.i                (frozen_equal.events[4]),
    .\gate.u_lane.ev_overflow                (mutant_equal.events[5]),
    .\gate.u_lane.ev_overflow.i              (frozen_equal.events[5]),
    .\gate.u_lane.ring                       (mutant_equal.ring),
    .\gate.u_lane.ring.i                     (frozen_equal.ring),
    .\gate.u_reset_length.remaining          (mutant_equal.remaining),
    .\gate.u_reset_length.remaining.i        (frozen_equal.remaining),
    .\gate.u_lane.prefetch_wait              (mutant_equal.prefetch_wait),
    .\gate.u_lane.prefetch_wait.i            (frozen_equal.prefetch_wait),
    .\gate.u_lane.prefetch_raw               (mutant_equal.prefetch_raw),
    .\gate.u_lane.prefetch_raw.i             (frozen_equal.prefetch_raw),
    .\gate.u_lane.prefetch_center            (mutant_equal.prefetch_center),
    .\gate.u_lane.prefetch_center.i          (frozen_equal.prefetch_center),
    .\gate.u_lane.prefetch_radius            (mutant_equal.prefetch_radius),
    .\gate.u_lane.prefetch_radius.i          (frozen_equal.prefetch_radius),
    .\gate.u_lane.prefetch_radius_sq         (mutant_equal.prefetch_radius_sq),
    .\gate.u_lane.prefetch_radius_sq.i       (frozen_equal.prefetch_radius_sq),
    .\gate.u_lane.prefetch_ident             (mutant_equal.prefetch_ident),
    .\gate.u_lane.prefetch_ident.i           (frozen_equal.prefetch_ident),
    .\gate.u_lane.prefetch_pose              (mutant_equal.prefetch_pose),
    .\gate.u_lane.prefetch_pose.i            (frozen_equal.prefetch_pose),
    .\gate.u_lane.prefetch_limit             (mutant_equal.prefetch_limit),
    .\gate.u_lane.prefetch_limit.i           (frozen_equal.prefetch_limit),
    .\gate.u_lane.fill_valid                 (mutant_equal.fill_valid),
    .\gate.u_lane.fill_valid.i               (frozen_equal.fill_valid),
    .\gate.u_lane.fill_err                   (mutant_equal.fill_err),
    .\gate.u_lane.fill_err.i                 (frozen_equal.fill_err),
    .\gate.u_lane.fill_word                  (mutant_equal.fill_word),
    .\gate.u_lane.fill_word.i                (frozen_equal.fill_word),
    .\gate.u_lane.a_fresh                    (mutant_equal.a_fresh),
    .\gate.u_lane.a_fresh.i                  (frozen_equal.a_fresh),
    .\gate.u_lane.a_moved                    (mutant_equal.a_moved),
    .\gate.u_lane.a_moved.i                  (frozen_equal.a_moved),
    .\gate.u_lane.r_fill_word                (mutant_equal.r_fill_word),
    .\gate.u_lane.r_fill_word.i              (frozen_equal.r_fill_word),
    .\gate.u_lane.r_fill_err                 (mutant_equal.r_fill_err),
    .\gate.u_lane.r_fill_err.i               (frozen_equal.r_fill_err),
    .\gate.u_lane.r_hot_grant                (mutant_equal.r_hot_grant),
    .\gate.u_lane.r_hot_grant.i              (frozen_equal.r_hot_grant),
    .\gate.u_lane.r_fill                     (mutant_equal.r_fill),
    .\gate.u_lane.r_fill.i                   (frozen_equal.r_fill),
    .\gate.u_lane.b_visit_hot                (mutant_equal.b_visit_hot),
    .\gate.u_lane.b_visit_hot.i              (frozen_equal.b_visit_hot),
    .\gate.u_lane.b_visit_fill               (mutant_equal.b_visit_fill),
    .\gate.u_lane.b_visit_fill.i             (frozen_equal.b_visit_fill),
    .\gate.u_lane.b_err                      (mutant_equal.b_err),
    .\gate.u_lane.b_err.i                    (frozen_equal.b_err),
    .\gate.u_lane.s_visit_hot                (mutant_equal.s_visit_hot),
    .\gate.u_lane.s_visit_hot.i              (frozen_equal.s_visit_hot),
    .\gate.u_lane.s_visit_fill               (mutant_equal.s_visit_fill),
    .\gate.u_lane.s_visit_fill.i             (frozen_equal.s_visit_fill),
    .\gate.u_lane.s_err                      (mutant_equal.s_err),
    .\gate.u_lane.s_err.i                    (frozen_equal.s_err),
    .\gate.u_lane.c_visit_hot                (mutant_equal.c_visit_hot),
    .\gate.u_lane.c_visit_hot.i              (frozen_equal.c_visit_hot),
    .\gate.u_lane.c_visit_fill               (mutant_equal.c_visit_fill),
    .\gate.u_lane.c_visit_fill.i             (frozen_equal.c_visit_fill),
    .\gate.u_lane.c_err                      (mutant_equal.c_err),
    .\gate.u_lane.c_err.i                    (frozen_equal.c_err),
    .\gate.u_lane.n_visit_hot                (mutant_equal.n_visit_hot),
    .\gate.u_lane.n_visit_hot.i              (frozen_equal.n_visit_hot),
    .\gate.u_lane.n_visit_fill               (mutant_equal.n_visit_fill),
    .\gate.u_lane.n_visit_fill.i             (frozen_equal.n_visit_fill),
    .\gate.u_lane.n_exit                     (mutant_equal.n_exit),
    .\gate.u_lane.n_exit.i                   (frozen_equal.n_exit),
    .\gate.u_lane.n_advance                  (mutant_equal.n_advance),
    .\gate.u_lane.n_advance.i                (frozen_equal.n_advance),
    .\gate.u_lane.n_write_enable             (mutant_equal.n_write_enable),
    .\gate.u_lane.n_write_enable.i           (frozen_equal.n_write_enable),
    .\gate.u_lane.tail_valid                 (mutant_equal.tail_valid),
    .\gate.u_lane.tail_valid.i               (frozen_equal.tail_valid),
    .\gate.u_lane.tail_data                  (mutant_equal.tail_data),
    .\gate.u_lane.tail_data.i                (frozen_equal.tail_data),
    .\gate.u_lane.u_stack.entry_base         (mutant_equal.entry_base),
    .\gate.u_lane.u_stack.entry_base.i       (frozen_equal.entry_base),
    .\gate.u_lane.u_stack.entry_pending      (mutant_equal.entry_pending),
    .\gate.u_lane.u_stack.entry_pending.i    (frozen_equal.entry_pending),
    .\gate.u_lane.u_stack.entry_nodemask     (mutant_equal.entry_nodemask),
    .\gate.u_lane.u_stack.entry_nodemask.i   (frozen_equal.entry_nodemask),

    // cut points
    .\gold.u_lane.s_pop_base                 (frozen_pop[14:0]),
    .\gold.u_lane.s_pop_pending              (frozen_pop[22:15]),
    .\gold.u_lane.s_pop_nodemask             (frozen_pop[30:23]),
    .\gate.u_lane.s_pop_base.i               (mutant_pop[14:0]),
    .\gate.u_lane.s_pop_pending.i            (mutant_pop[22:15]),
    .\gate.u_lane.s_pop_nodemask.i           (mutant_pop[30:23]),
    .\gold.u_lane.u_tester.r_distance        (frozen_distance),
    .\gold.u_lane.u_tester.b_square          (frozen_square),
    .\gold.u_lane.u_tester.s_touched         (frozen_touched),
    .\gate.u_lane.u_tester.r_distance.i      (mutant_distance),
    .\gate.u_lane.u_tester.b_square.i        (mutant_square),
    .\gate.u_lane.u_tester.s_touched.i       (mutant_touched),
`endif

    .trigger                                 (state_differs)
  );

  // ---------------------------------------------------------------------------
  // Power-up and first reset
  // ---------------------------------------------------------------------------

  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle < 4'd8) begin
      cycle <= cycle + 4'd1;
    end
  end

  // Both lanes power up in the same unknown state, since every register of the
  // pair is exposed as a port and the pair's trigger compares all ports
  always_comb begin
    if (cycle == 4'd0) begin
      assume (!state_differs);
    end
    if (cycle < 4'd8) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs as the cluster reads them
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (frozen_ports == mutant_ports);
  end

`ifdef RELATION

  // ---------------------------------------------------------------------------
  // What the mutated lane reads
  // ---------------------------------------------------------------------------

  function automatic logic busy(input context_t ctx);
    return ctx.hot || ctx.miss || ctx.sleep;
  endfunction

  function automatic context_t unkeyed(input context_t ctx);
    context_t result;
    result       = ctx;
    result.addr  = '0;
    result.level = '0;
    result.hits  = '0;
    return result;
  endfunction

  function automatic context_t read_context(input context_t frozen_ctx, input context_t mutant_ctx);
    context_t result;
    result = frozen_ctx;
    if (!busy(frozen_ctx)) begin
      result.addr  = mutant_ctx.addr;
      result.level = mutant_ctx.level;
      result.hits  = mutant_ctx.hits;
    end
    return result;
  endfunction

  // Each register of the mutated lane is read as the frozen lane's copy
  // wherever the relation below holds them equal, and as its own elsewhere.
  // The relation is asserted on the mutated lane's own registers, so the
  // reduced pair behaves as the real pair for as long as it holds.
  always_comb begin
    mutant_read = mutant;

    mutant_read.a_ctx = read_context(frozen.a_ctx, mutant.a_ctx);
    mutant_read.r_ctx = read_context(frozen.r_ctx, mutant.r_ctx);
    mutant_read.b_ctx = read_context(frozen.b_ctx, mutant.b_ctx);
    mutant_read.s_ctx = read_context(frozen.s_ctx, mutant.s_ctx);
    mutant_read.c_ctx = read_context(frozen.c_ctx, mutant.c_ctx);
    mutant_read.n_ctx = read_context(frozen.n_ctx, mutant.n_ctx);

    if (frozen_equal.a_moved) begin
      mutant_read.a_child = frozen.a_child;
    end
    if (busy(frozen.r_ctx)) begin
      mutant_read.r_half     = frozen.r_half;
      mutant_read.r_half_low = frozen.r_half_low;
    end
    if (busy(frozen.b_ctx)) begin
      mutant_read.b_node     = frozen.b_node;
      mutant_read.b_distance = frozen.b_distance;
    end
    if (busy(frozen.s_ctx)) begin
      mutant_read.s_node      = frozen.s_node;
      mutant_read.s_square    = frozen.s_square;
      mutant_read.s_pop_entry = frozen.s_pop_entry;
    end
    if (busy(frozen.c_ctx)) begin
      mutant_read.c_node         = frozen.c_node;
      mutant_read.c_touched      = frozen.c_touched;
      mutant_read.c_pop_entry    = frozen.c_pop_entry;
      mutant_read.c_pop_base     = frozen.c_pop_base;
      mutant_read.c_pop_pending  = frozen.c_pop_pending;
      mutant_read.c_pop_nodemask = frozen.c_pop_nodemask;
    end
    if (busy(frozen.n_ctx)) begin
      mutant_read.n_next_addr      = frozen.n_next_addr;
      mutant_read.n_next_miss      = frozen.n_next_miss;
      mutant_read.n_next_level     = frozen.n_next_level;
      mutant_read.n_next_child     = frozen.n_next_child;
      mutant_read.n_hits_next      = frozen.n_hits_next;
      mutant_read.n_result         = frozen.n_result;
      mutant_read.n_write_entry    = frozen.n_write_entry;
      mutant_read.n_write_base     = frozen.n_write_base;
      mutant_read.n_write_pending  = frozen.n_write_pending;
      mutant_read.n_write_nodemask = frozen.n_write_nodemask;
    end
    if (frozen_equal.rs_valid) begin
      mutant_read.head_data = frozen.head_data;
    end
  end

  // The tester's arithmetic and the stack read of the mutated lane are
  // replaced by the frozen lane's result when both see the same operands, and
  // by a free value otherwise, which covers the real result too
  assign mutant_distance = (mutant_read.r_ctx.origin == frozen.r_ctx.origin
                         && mutant_read.r_ctx.center == frozen.r_ctx.center
                         && mutant_read.r_half       == frozen.r_half
                         && mutant_read.r_half_low   == frozen.r_half_low) ? frozen_distance : distance_free;
  assign mutant_square   = (mutant_read.b_distance == frozen.b_distance) ? frozen_square : square_free;
  assign mutant_touched  = (mutant_read.s_square           == frozen.s_square
                         && mutant_read.s_ctx.radius_sq == frozen.s_ctx.radius_sq) ? frozen_touched : touched_free;
  assign mutant_pop      = (mutant_read.s_pop_entry == frozen.s_pop_entry) ? frozen_pop : pop_free;

  // The trigger no longer sees the registers that are read through the cut
  always_comb begin
    if (cycle == 4'd0) begin
      assume (frozen_equal == mutant_equal);
      assume (frozen == mutant);
    end
  end

  // ---------------------------------------------------------------------------
  // Relation between the lanes
  // ---------------------------------------------------------------------------

  // An idle context's address, level and hit count and everything derived from
  // them may differ, because the prefetch flag can take an idle context during
  // a reset. The power-up state itself is outside the relation.
  always_comb begin
    if (cycle != 4'd0) begin
      assert (frozen_equal == mutant_equal);

      assert (unkeyed(frozen.a_ctx) == unkeyed(mutant.a_ctx));
      assert (unkeyed(frozen.r_ctx) == unkeyed(mutant.r_ctx));
      assert (unkeyed(frozen.b_ctx) == unkeyed(mutant.b_ctx));
      assert (unkeyed(frozen.s_ctx) == unkeyed(mutant.s_ctx));
      assert (unkeyed(frozen.c_ctx) == unkeyed(mutant.c_ctx));
      assert (unkeyed(frozen.n_ctx) == unkeyed(mutant.n_ctx));

      assert (!busy(frozen.a_ctx) || frozen.a_ctx == mutant.a_ctx);
      assert (!frozen_equal.a_moved || frozen.a_child == mutant.a_child);

      assert (!busy(frozen.r_ctx) || (frozen.r_ctx      == mutant.r_ctx
                                   && frozen.r_half     == mutant.r_half
                                   && frozen.r_half_low == mutant.r_half_low));

      assert (!busy(frozen.b_ctx) || (frozen.b_ctx      == mutant.b_ctx
                                   && frozen.b_node     == mutant.b_node
                                   && frozen.b_distance == mutant.b_distance));

      assert (!busy(frozen.s_ctx) || (frozen.s_ctx       == mutant.s_ctx
                                   && frozen.s_node      == mutant.s_node
                                   && frozen.s_square    == mutant.s_square
                                   && frozen.s_pop_entry == mutant.s_pop_entry));

      assert (!busy(frozen.c_ctx) || (frozen.c_ctx          == mutant.c_ctx
                                   && frozen.c_node         == mutant.c_node
                                   && frozen.c_touched      == mutant.c_touched
                                   && frozen.c_pop_entry    == mutant.c_pop_entry
                                   && frozen.c_pop_base     == mutant.c_pop_base
                                   && frozen.c_pop_pending  == mutant.c_pop_pending
                                   && frozen.c_pop_nodemask == mutant.c_pop_nodemask));

      assert (!busy(frozen.n_ctx) || (frozen.n_ctx            == mutant.n_ctx
                                   && frozen.n_next_addr      == mutant.n_next_addr
                                   && frozen.n_next_miss      == mutant.n_next_miss
                                   && frozen.n_next_level     == mutant.n_next_level
                                   && frozen.n_next_child     == mutant.n_next_child
                                   && frozen.n_hits_next      == mutant.n_hits_next
                                   && frozen.n_result         == mutant.n_result
                                   && frozen.n_write_entry    == mutant.n_write_entry
                                   && frozen.n_write_base     == mutant.n_write_base
                                   && frozen.n_write_pending  == mutant.n_write_pending
                                   && frozen.n_write_nodemask == mutant.n_write_nodemask));

      assert (!frozen_equal.rs_valid || frozen.head_data == mutant.head_data);

      // The mutant's flag outlives the frozen one by exactly the first cycle
      // of a reset, and its take then falls on an idle context
      assert (frozen.prefetch_ready == mutant.prefetch_ready
           || (mutant.prefetch_ready && frozen_equal.remaining == 4'd7 && !busy(frozen.n_ctx)));
    end
  end

  // ---------------------------------------------------------------------------
  // Frozen lane alone
  // ---------------------------------------------------------------------------

  // A visit, an exit or a stack write belongs to a busy context, and a lane in
  // reset holds no sphere
  always_comb begin
    if (cycle != 4'd0) begin
      assert (frozen_equal.remaining == '0
           || (!frozen.prefetch_ready && !frozen_equal.prefetch_raw));
      assert (!frozen_equal.a_moved || frozen.a_ctx.hot || frozen.a_ctx.miss);
      assert (!frozen_equal.r_hot_grant || frozen.r_ctx.hot);
      assert (!frozen_equal.r_fill || frozen.r_ctx.sleep);
      assert (!frozen_equal.b_visit_hot || frozen.b_ctx.hot);
      assert (!frozen_equal.b_visit_fill || frozen.b_ctx.sleep);
      assert (!frozen_equal.b_err || frozen_equal.b_visit_fill);
      assert (!frozen_equal.s_visit_hot || frozen.s_ctx.hot);
      assert (!frozen_equal.s_visit_fill || frozen.s_ctx.sleep);
      assert (!frozen_equal.s_err || frozen_equal.s_visit_fill);
      assert (!frozen_equal.c_visit_hot || frozen.c_ctx.hot);
      assert (!frozen_equal.c_visit_fill || frozen.c_ctx.sleep);
      assert (!frozen_equal.c_err || frozen_equal.c_visit_fill);
      assert (!frozen_equal.n_visit_hot || frozen.n_ctx.hot);
      assert (!frozen_equal.n_visit_fill || frozen.n_ctx.sleep);
      assert (!(frozen_equal.n_exit || frozen_equal.n_advance || frozen_equal.n_write_enable)
           || frozen_equal.n_visit_hot || frozen_equal.n_visit_fill);
    end
  end

`endif

endmodule
