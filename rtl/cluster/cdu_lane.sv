// ============================================================================
// cdu_lane.sv  Traversal lane with six interleaved sphere contexts
// ============================================================================

module cdu_lane #(
  // verilator lint_off UNUSEDPARAM
  // The lane index is not needed inside the lane, since the miss port adds it to the tag.
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // sphere queue
  output logic         sq_req,
  input  logic         sq_gnt,
  input  logic         sq_rvalid,
  // verilator lint_off UNUSEDSIGNAL
  // Bit 86 (pose start) is carried for the pose-level exit and unread here.
  input  logic [86:0]  sq_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // hot store
  output logic         hs_req,
  output logic [9:0]   hs_addr,
  input  logic         hs_gnt,
  input  logic [135:0] hs_bank_rdata,

  // miss request and fill
  output logic         ms_req,
  output logic [14:0]  ms_addr,
  output logic [2:0]   ms_ctx,
  input  logic         ms_gnt,
  input  logic         fl_valid,
  input  logic [2:0]   fl_ctx,
  // verilator lint_off UNUSEDSIGNAL
  // Bit 31 of a node word is reserved and ignored.
  input  logic [31:0]  fl_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         fl_err,

  // results
  output logic         rs_valid,
  output logic [31:0]  rs_data,
  input  logic         rs_ready,

  // slot events
  output logic         ev_visit,
  output logic         ev_conflict,
  output logic         ev_wait,
  output logic         ev_empty,
  output logic         ev_parity,
  output logic         ev_overflow
);

  localparam int CONTEXTS = 6;
  localparam int ENTRIES  = 12;
  localparam int HOT_BITS = 10;

  // ---------------------------------------------------------------------------
  // Context state, one copy per loop stage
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

  function automatic logic [7:0] lowest_bit(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (onehot[bit_index]) begin
        index |= 3'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] encode12(input logic [11:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (onehot[bit_index]) begin
        index |= 4'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += {3'b000, bits[bit_index]};
    end
    return count;
  endfunction

  // Rank of every child among the stored children below it
  function automatic logic [7:0][2:0] child_ranks(input logic [7:0] nodemask);
    logic [7:0][2:0] ranks;
    ranks[0] = '0;
    for (int child = 1; child < 8; child++) begin
      ranks[child] = ranks[child-1] + {2'b00, nodemask[child-1]};
    end
    return ranks;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [2:0]              slot;
  logic [CONTEXTS-1:0]     ring;
  logic [CONTEXTS-1:0]     context_a;
  logic [CONTEXTS-1:0]     context_b;
  logic [CONTEXTS-1:0]     context_s;
  logic [CONTEXTS-1:0]     context_n;

  context_t                a_ctx;
  context_t                r_ctx;
  context_t                b_ctx;
  context_t                s_ctx;
  context_t                c_ctx;
  context_t                n_ctx;
  context_t                r_ctx_next;
  context_t                b_ctx_next;
  context_t                a_ctx_next;

  // prefetched sphere
  logic                    prefetch_free;
  logic                    prefetch_wait;
  logic                    prefetch_raw;
  logic                    prefetch_ready;
  logic [2:0][15:0]        prefetch_center;
  logic [15:0]             prefetch_radius;
  logic [31:0]             prefetch_radius_sq;
  logic [15:0]             prefetch_ident;
  logic [1:0]              prefetch_pose;
  logic [3:0]              prefetch_limit;
  logic                    prefetch_take;

  // fill words
  logic [CONTEXTS-1:0]       fill_valid;
  logic [CONTEXTS-1:0]       fill_err;
  logic [CONTEXTS-1:0][30:0] fill_word;
  logic [CONTEXTS-1:0]       fill_clear;

  // stage A
  logic                    a_idle;
  logic                    a_fill_ready;
  logic [30:0]             a_fill_word;
  logic                    a_fill_err;
  logic                    a_fresh;
  logic                    a_moved;
  logic [2:0]              a_child;
  logic                    a_fresh_next;
  logic                    a_moved_next;
  logic [2:0][15:0]        a_moved_origin;

  // stage R
  logic                    r_hot_grant;
  logic                    r_fill;
  logic [30:0]             r_fill_word;
  logic                    r_fill_err;
  logic [33:0]             r_bank_word;
  logic                    r_parity_bad;

  // stage B
  logic [30:0]             b_node;
  logic                    b_visit_hot;
  logic                    b_visit_fill;
  logic                    b_err;
  logic [ENTRIES-1:0]      b_summary;
  logic [ENTRIES-1:0]      b_candidates;
  logic [ENTRIES-1:0]      b_pop_entry;

  // stage S
  logic [30:0]             s_node;
  logic                    s_visit_hot;
  logic                    s_visit_fill;
  logic                    s_err;
  logic [ENTRIES-1:0]      s_pop_entry;
  logic [14:0]             s_pop_base;
  logic [7:0]              s_pop_pending;
  logic [7:0]              s_pop_nodemask;

  // stage C
  logic [30:0]             c_node;
  logic                    c_visit_hot;
  logic                    c_visit_fill;
  logic                    c_err;
  logic [ENTRIES-1:0]      c_pop_entry;
  logic [14:0]             c_pop_base;
  logic [7:0]              c_pop_pending;
  logic [7:0]              c_pop_nodemask;
  logic [7:0]              c_touched;
  logic [7:0]              c_occupied;
  logic [7:0]              c_nodemask;
  logic [7:0]              c_descend;
  logic [7:0]              c_full_hits;
  logic                    c_descend_any;
  logic [7:0]              c_child_bit;
  logic [7:0][2:0]         c_ranks;
  logic [7:0][3:0]         c_low_sum;
  logic [3:0]              c_push_low;
  logic [11:0]             c_push_high_inc;
  logic [14:0]             c_push_addr;
  logic                    c_push_miss;
  logic [3:0]              c_hit_count;
  logic [4:0]              c_hit_sum;
  logic [3:0]              c_hits_next;
  logic [3:0]              c_remaining;
  logic                    c_limit_exit;
  logic                    c_overflow;
  logic                    c_exhausted;
  logic                    c_active;
  logic                    c_exit;
  logic [ENTRIES-1:0]      c_level_entry;
  logic                    c_pop_none;
  logic [7:0]              c_pop_child_bit;
  logic [7:0][2:0]         c_pop_ranks;
  logic [2:0]              c_pop_rank;
  logic [3:0]              c_pop_low;
  logic [11:0]             c_pop_high_inc;
  logic [14:0]             c_pop_addr;
  logic                    c_pop_miss;
  logic [24:0]             c_result;

  // stage N
  logic                    n_visit_hot;
  logic                    n_visit_fill;
  logic                    n_exit;
  logic                    n_advance;
  logic [14:0]             n_next_addr;
  logic                    n_next_miss;
  logic [3:0]              n_next_level;
  logic [2:0]              n_next_child;
  logic [3:0]              n_hits_next;
  logic [24:0]             n_result;
  logic                    n_write_enable;
  logic [ENTRIES-1:0]      n_write_entry;
  logic [14:0]             n_write_base;
  logic [7:0]              n_write_pending;
  logic [7:0]              n_write_nodemask;
  logic                    n_idle;
  logic                    n_commit;
  logic                    n_hold;

  // result FIFO
  logic                    result_full;
  logic                    tail_valid;
  logic [24:0]             head_data;
  logic [24:0]             tail_data;
  logic                    result_pop;

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------

  // ring is the context in stage A, and stage k holds context (slot - k) mod 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      ring <= 6'b000001;
    end else begin
      slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
      ring <= {ring[4:0], ring[5]};
    end
  end

  assign context_a = ring;
  assign context_b = {ring[1:0], ring[5:2]};
  assign context_s = {ring[2:0], ring[5:3]};
  assign context_n = {ring[4:0], ring[5]};

  // ---------------------------------------------------------------------------
  // Prefetched sphere
  // ---------------------------------------------------------------------------

  assign sq_req = prefetch_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_free  <= 1'b1;
      prefetch_wait  <= 1'b0;
      prefetch_raw   <= 1'b0;
      prefetch_ready <= 1'b0;
    end else begin
      if (prefetch_free && sq_gnt) begin
        prefetch_free <= 1'b0;
        prefetch_wait <= 1'b1;
      end
      if (prefetch_wait && sq_rvalid) begin
        prefetch_wait <= 1'b0;
        prefetch_raw  <= 1'b1;
      end
      if (prefetch_raw) begin
        prefetch_raw   <= 1'b0;
        prefetch_ready <= 1'b1;
      end
      if (prefetch_take) begin
        prefetch_ready <= 1'b0;
        prefetch_free  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_wait && sq_rvalid) begin
      prefetch_center[0] <= sq_rdata[15:0];
      prefetch_center[1] <= sq_rdata[31:16];
      prefetch_center[2] <= sq_rdata[47:32];
      prefetch_radius    <= sq_rdata[63:48];
      prefetch_ident     <= sq_rdata[79:64];
      prefetch_pose      <= sq_rdata[81:80];
      prefetch_limit     <= sq_rdata[85:82];
    end
    if (prefetch_raw) begin
      prefetch_radius_sq <= prefetch_radius * prefetch_radius;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill words
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (!rst_n) begin
        fill_valid[context_index] <= 1'b0;
      end else if (fl_valid && fl_ctx == 3'(context_index)) begin
        fill_valid[context_index] <= 1'b1;
      end else if (fill_clear[context_index]) begin
        fill_valid[context_index] <= 1'b0;
      end
      if (fl_valid && fl_ctx == 3'(context_index)) begin
        fill_word[context_index] <= fl_data[30:0];
        fill_err[context_index]  <= fl_err;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A: hot read or miss request from flops
  // ---------------------------------------------------------------------------

  assign hs_req  = a_ctx.hot;
  assign hs_addr = a_ctx.addr[HOT_BITS-1:0];
  assign ms_req  = a_ctx.miss;
  assign ms_addr = a_ctx.addr;
  assign ms_ctx  = slot;

  assign a_idle       = !(a_ctx.hot || a_ctx.miss || a_ctx.sleep);
  assign a_fill_ready = |(fill_valid & context_a);

  always_comb begin
    a_fill_word = '0;
    a_fill_err  = 1'b0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (context_a[context_index]) begin
        a_fill_word |= fill_word[context_index];
        a_fill_err  |= fill_err[context_index];
      end
    end
  end

  // Child origin: parent origin cut to the parent level, plus the child's half
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        a_moved_origin[axis][bit_index] =
            (a_ctx.origin[axis][bit_index] && (5'(bit_index) + {1'b0, a_ctx.level} >= 5'd17))
          || (a_child[axis] && (5'(bit_index) + {1'b0, a_ctx.level} == 5'd16));
      end
    end
  end

  always_comb begin
    r_ctx_next = a_ctx;
    if (a_fresh) begin
      r_ctx_next.origin    = '0;
      r_ctx_next.center    = prefetch_center;
      r_ctx_next.radius_sq = prefetch_radius_sq;
      r_ctx_next.ident     = prefetch_ident;
      r_ctx_next.pose      = prefetch_pose;
      r_ctx_next.limit     = prefetch_limit;
    end else if (a_moved) begin
      r_ctx_next.origin = a_moved_origin;
    end
    if (a_ctx.miss && ms_gnt) begin
      r_ctx_next.miss  = 1'b0;
      r_ctx_next.sleep = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    r_ctx       <= r_ctx_next;
    r_fill_word <= a_fill_word;
    r_fill_err  <= a_fill_err;
    if (!rst_n) begin
      r_ctx.hot   <= 1'b0;
      r_ctx.miss  <= 1'b0;
      r_ctx.sleep <= 1'b0;
      r_hot_grant <= 1'b0;
      r_fill      <= 1'b0;
    end else begin
      r_hot_grant <= a_ctx.hot && hs_gnt;
      r_fill      <= a_ctx.sleep && a_fill_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R: bank select and parity check
  // ---------------------------------------------------------------------------

  always_comb begin
    case (r_ctx.addr[1:0])
      2'd0:    r_bank_word = hs_bank_rdata[33:0];
      2'd1:    r_bank_word = hs_bank_rdata[67:34];
      2'd2:    r_bank_word = hs_bank_rdata[101:68];
      default: r_bank_word = hs_bank_rdata[135:102];
    endcase
  end

  assign r_parity_bad = (^{r_bank_word[32], r_bank_word[15:0]})
                     || (^{r_bank_word[33], r_bank_word[31:16]});

  always_comb begin
    b_ctx_next = r_ctx;
    if (r_hot_grant && r_parity_bad) begin
      b_ctx_next.hot  = 1'b0;
      b_ctx_next.miss = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_ctx  <= b_ctx_next;
    b_node <= r_fill ? r_fill_word : r_bank_word[30:0];
    if (!rst_n) begin
      b_ctx.hot    <= 1'b0;
      b_ctx.miss   <= 1'b0;
      b_ctx.sleep  <= 1'b0;
      b_visit_hot  <= 1'b0;
      b_visit_fill <= 1'b0;
      b_err        <= 1'b0;
    end else begin
      b_visit_hot  <= r_hot_grant && !r_parity_bad;
      b_visit_fill <= r_fill;
      b_err        <= r_fill && r_fill_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Stages R, B, S: child test
  // ---------------------------------------------------------------------------

  cdu_child_tester u_tester (
    .clk         (clk),
    .a_level     (a_ctx.level),
    .r_center    (r_ctx.center),
    .r_origin    (r_ctx.origin),
    .s_radius_sq (s_ctx.radius_sq),
    .c_touched   (c_touched)
  );

  // ---------------------------------------------------------------------------
  // Stacks
  // ---------------------------------------------------------------------------

  // Written only by the context's own stage N, so its entries are stable from B to C
  cdu_context_stack u_stack (
    .clk             (clk),
    .test_mode       (test_mode),
    .write_context   (context_n & {CONTEXTS{n_write_enable}}),
    .write_entry     (n_write_entry),
    .write_base      (n_write_base),
    .write_pending   (n_write_pending),
    .write_nodemask  (n_write_nodemask),
    .summary_context (context_b),
    .summary         (b_summary),
    .read_context    (context_s),
    .read_entry      (s_pop_entry),
    .read_base       (s_pop_base),
    .read_pending    (s_pop_pending),
    .read_nodemask   (s_pop_nodemask)
  );

  // ---------------------------------------------------------------------------
  // Stage B: deepest entry with pending children
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      b_candidates[entry] = b_summary[entry] && (4'(entry) < b_ctx.level);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      b_pop_entry[entry] = b_candidates[entry] && !(|(b_candidates >> (entry + 1)));
    end
  end

  always_ff @(posedge clk) begin
    s_ctx       <= b_ctx;
    s_node      <= b_node;
    s_pop_entry <= b_pop_entry;
    if (!rst_n) begin
      s_ctx.hot    <= 1'b0;
      s_ctx.miss   <= 1'b0;
      s_ctx.sleep  <= 1'b0;
      s_visit_hot  <= 1'b0;
      s_visit_fill <= 1'b0;
      s_err        <= 1'b0;
    end else begin
      s_visit_hot  <= b_visit_hot;
      s_visit_fill <= b_visit_fill;
      s_err        <= b_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage S: stack entry read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    c_ctx          <= s_ctx;
    c_node         <= s_node;
    c_pop_entry    <= s_pop_entry;
    c_pop_base     <= s_pop_base;
    c_pop_pending  <= s_pop_pending;
    c_pop_nodemask <= s_pop_nodemask;
    if (!rst_n) begin
      c_ctx.hot    <= 1'b0;
      c_ctx.miss   <= 1'b0;
      c_ctx.sleep  <= 1'b0;
      c_visit_hot  <= 1'b0;
      c_visit_fill <= 1'b0;
      c_err        <= 1'b0;
    end else begin
      c_visit_hot  <= s_visit_hot;
      c_visit_fill <= s_visit_fill;
      c_err        <= s_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: hit count, exit test, next node by push or pop
  // ---------------------------------------------------------------------------

  assign c_occupied    = c_node[7:0];
  assign c_nodemask    = c_node[15:8] & c_node[7:0];
  assign c_descend     = c_touched & c_nodemask;
  assign c_full_hits   = c_touched & c_occupied & ~c_nodemask;
  assign c_descend_any = |c_descend;
  assign c_child_bit   = lowest_bit(c_descend);

  // push: base + rank, the low three bits per child ahead of the child choice
  assign c_ranks = child_ranks(c_nodemask);

  always_comb begin
    for (int child = 0; child < 8; child++) begin
      c_low_sum[child] = {1'b0, c_node[18:16]} + {1'b0, c_ranks[child]};
    end
  end

  always_comb begin
    c_push_low = '0;
    for (int child = 0; child < 8; child++) begin
      if (c_child_bit[child]) begin
        c_push_low |= c_low_sum[child];
      end
    end
  end

  assign c_push_high_inc = c_node[30:19] + 12'd1;
  assign c_push_addr     = {c_push_low[3] ? c_push_high_inc : c_node[30:19], c_push_low[2:0]};
  assign c_push_miss     = c_push_low[3] ? |c_push_high_inc[11:7] : |c_node[30:26];

  // pop: lowest pending child of the deepest entry with one
  assign c_pop_none      = ~|c_pop_entry;
  assign c_pop_child_bit = lowest_bit(c_pop_pending);
  assign c_pop_ranks     = child_ranks(c_pop_nodemask);

  always_comb begin
    c_pop_rank = '0;
    for (int child = 0; child < 8; child++) begin
      if (c_pop_child_bit[child]) begin
        c_pop_rank |= c_pop_ranks[child];
      end
    end
  end

  assign c_pop_low      = {1'b0, c_pop_base[2:0]} + {1'b0, c_pop_rank};
  assign c_pop_high_inc = c_pop_base[14:3] + 12'd1;
  assign c_pop_addr     = {c_pop_low[3] ? c_pop_high_inc : c_pop_base[14:3], c_pop_low[2:0]};
  assign c_pop_miss     = c_pop_low[3] ? |c_pop_high_inc[11:7] : |c_pop_base[14:10];

  // remaining = limit - hits is at least one while the sphere runs
  assign c_hit_count  = popcount8(c_full_hits);
  assign c_hit_sum    = {1'b0, c_ctx.hits} + {1'b0, c_hit_count};
  assign c_hits_next  = c_hit_sum[4] ? 4'd15 : c_hit_sum[3:0];
  assign c_remaining  = c_ctx.limit - c_ctx.hits;
  assign c_limit_exit = (|c_ctx.limit) && (c_hit_count >= c_remaining);
  assign c_overflow   = c_descend_any && c_ctx.level == 4'(ENTRIES) && !c_limit_exit;
  assign c_exhausted  = !c_descend_any && c_pop_none;

  assign c_active = c_visit_hot || c_visit_fill;
  assign c_exit   = c_active && (c_err || c_limit_exit || c_overflow || c_exhausted);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      c_level_entry[entry] = c_ctx.level == 4'(entry);
    end
  end

  always_comb begin
    c_result[15:0]  = c_ctx.ident;
    c_result[17:16] = c_ctx.pose;
    c_result[21:18] = c_err ? c_ctx.hits : c_hits_next;
    c_result[22]    = !c_err && c_limit_exit;
    c_result[23]    = !c_err && c_overflow;
    c_result[24]    = c_err;
  end

  // A write on a visit that exits is harmless: the next sphere starts at level 0
  always_ff @(posedge clk) begin
    n_ctx            <= c_ctx;
    n_next_addr      <= c_descend_any ? c_push_addr : c_pop_addr;
    n_next_miss      <= c_descend_any ? c_push_miss : c_pop_miss;
    n_next_level     <= c_descend_any ? c_ctx.level + 4'd1 : encode12(c_pop_entry) + 4'd1;
    n_next_child     <= c_descend_any ? encode8(c_child_bit) : encode8(c_pop_child_bit);
    n_hits_next      <= c_hits_next;
    n_result         <= c_result;
    n_write_entry    <= c_descend_any ? c_level_entry : c_pop_entry;
    n_write_base     <= c_descend_any ? c_node[30:16] : c_pop_base;
    n_write_pending  <= c_descend_any ? c_descend & ~c_child_bit : c_pop_pending & ~c_pop_child_bit;
    n_write_nodemask <= c_descend_any ? c_nodemask : c_pop_nodemask;
    if (!rst_n) begin
      n_ctx.hot      <= 1'b0;
      n_ctx.miss     <= 1'b0;
      n_ctx.sleep    <= 1'b0;
      n_visit_hot    <= 1'b0;
      n_visit_fill   <= 1'b0;
      n_exit         <= 1'b0;
      n_advance      <= 1'b0;
      n_write_enable <= 1'b0;
    end else begin
      n_visit_hot    <= c_visit_hot;
      n_visit_fill   <= c_visit_fill;
      n_exit         <= c_exit;
      n_advance      <= c_active && !c_exit;
      n_write_enable <= c_active && !c_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage N: result, hold, next sphere, next slot of the context
  // ---------------------------------------------------------------------------

  assign n_idle   = !(n_ctx.hot || n_ctx.miss || n_ctx.sleep);
  assign n_hold   = n_exit && result_full;
  assign n_commit = n_exit && !result_full;

  assign prefetch_take = prefetch_ready && (n_idle || n_commit);

  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      fill_clear[context_index] = context_n[context_index] && n_visit_fill && !n_hold;
    end
  end

  always_comb begin
    a_ctx_next   = n_ctx;
    a_fresh_next = 1'b0;
    a_moved_next = 1'b0;
    if (prefetch_take) begin
      a_ctx_next.hot   = 1'b1;
      a_ctx_next.miss  = 1'b0;
      a_ctx_next.sleep = 1'b0;
      a_fresh_next     = 1'b1;
      a_ctx_next.addr  = '0;
      a_ctx_next.level = '0;
      a_ctx_next.hits  = '0;
    end else if (n_commit) begin
      a_ctx_next.hot   = 1'b0;
      a_ctx_next.miss  = 1'b0;
      a_ctx_next.sleep = 1'b0;
    end else if (n_advance) begin
      a_ctx_next.hot   = !n_next_miss;
      a_ctx_next.miss  = n_next_miss;
      a_ctx_next.sleep = 1'b0;
      a_moved_next     = 1'b1;
      a_ctx_next.addr  = n_next_addr;
      a_ctx_next.level = n_next_level;
      a_ctx_next.hits  = n_hits_next;
    end
  end

  always_ff @(posedge clk) begin
    a_ctx   <= a_ctx_next;
    a_child <= n_next_child;
    if (!rst_n) begin
      a_ctx.hot   <= 1'b0;
      a_ctx.miss  <= 1'b0;
      a_ctx.sleep <= 1'b0;
      a_fresh     <= 1'b0;
      a_moved     <= 1'b0;
    end else begin
      a_fresh <= a_fresh_next;
      a_moved <= a_moved_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Result FIFO, two entries
  // ---------------------------------------------------------------------------

  assign result_full = rs_valid && tail_valid;
  assign result_pop  = rs_valid && rs_ready;

  // cluster, KILLED and reserved bits are zero
  assign rs_data = {7'd0, head_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid   <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (result_pop) begin
        rs_valid   <= tail_valid || n_commit;
        tail_valid <= 1'b0;
      end else if (n_commit) begin
        rs_valid   <= 1'b1;
        tail_valid <= rs_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      head_data <= tail_valid ? tail_data : n_result;
    end else if (n_commit && !rs_valid) begin
      head_data <= n_result;
    end
    if (n_commit) begin
      tail_data <= n_result;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_visit    <= 1'b0;
      ev_conflict <= 1'b0;
      ev_wait     <= 1'b0;
      ev_empty    <= 1'b0;
      ev_parity   <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_visit    <= n_visit_hot && !n_hold;
      ev_conflict <= a_ctx.hot && !hs_gnt;
      ev_wait     <= (a_ctx.sleep && !a_fill_ready)
                  || (a_ctx.miss && !ms_gnt)
                  || (a_idle && !prefetch_free);
      ev_empty    <= a_idle && prefetch_free;
      ev_parity   <= r_hot_grant && r_parity_bad;
      ev_overflow <= n_commit && n_result[23];
    end
  end

endmodule
