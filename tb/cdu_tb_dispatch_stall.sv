// ============================================================================
// cdu_tb_dispatch_stall.sv  Sphere port stalls against the queues' space
// ============================================================================

// A cluster takes at most one sphere in two cycles, so sph_ready may fall for
// a cycle or two while a queue is full. With two queues that have space the
// dispatcher alternates between them and never stalls longer. A queue has
// space while it holds fewer than QUEUE_ENTRIES spheres, the one in its input
// register not counted. A cycle is judged when sph_valid is 1 and at least two
// queues have space in that cycle and in the one before, since sph_ready
// follows the dispatcher's choice a cycle late. Three judged cycles in a row
// with sph_ready at 0 fail.
//
// Nothing is judged during a core reset, a load or while the pose-level exit
// of ECO A may be enabled, nor for SETTLE_CYCLES after each of them, since
// they hold spheres off for reasons of their own.
module cdu_tb_dispatch_stall (
  input logic        clk,
  input logic        rst_n,
  input logic        sph_valid,
  input logic        sph_ready,
  input logic        load_valid,
  input logic        load_ready,
  input logic [63:0] load_data,
  input logic        s_axi_aclk,
  input logic        s_axi_aresetn,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready
);

  import cdu_tb_pkg::*;

  localparam int STALL_ALLOWED = 2;
  localparam int SETTLE_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Pose-level exit enable, from writes to CTRL
  // --------------------------------------------------------------------------

  // Set from the edge at which a write of 1 to CTRL[0] has both its address
  // and its data, cleared at the B transfer of a write of 0 or by the
  // register block reset
  bit exit_possible = 1'b0;
  bit address_taken = 1'b0;
  bit address_ctrl  = 1'b0;
  bit data_taken    = 1'b0;
  bit data_set      = 1'b0;
  bit data_clear    = 1'b0;

  always @(posedge s_axi_aclk) begin
    if (s_axi_aresetn !== 1'b1) begin
      exit_possible = 1'b0;
      address_taken = 1'b0;
      data_taken    = 1'b0;
    end else begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
        address_ctrl  = (s_axi_awaddr[11:2] == REG_CTRL[11:2]);
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        data_taken = 1'b1;
        data_set   = s_axi_wstrb[0] === 1'b1 && s_axi_wdata[0] === 1'b1;
        data_clear = s_axi_wstrb[0] === 1'b1 && s_axi_wdata[0] === 1'b0;
      end
      if (address_taken && data_taken && address_ctrl && data_set) begin
        exit_possible = 1'b1;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (address_ctrl && data_clear) begin
          exit_possible = 1'b0;
        end
        address_taken = 1'b0;
        data_taken    = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycles since a reset, a load or the exit enable
  // --------------------------------------------------------------------------

  bit reset_seen  = 1'b0;
  int reset_edges = 0;
  bit load_open   = 1'b0;
  int quiet       = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= RESET_CYCLES - 2) begin
        reset_seen = 1'b1;
      end
      load_open = 1'b0;
    end else begin
      reset_edges = 0;
      if (load_valid === 1'b1 && load_ready === 1'b1) begin
        load_open = (load_data[47] !== 1'b1);
      end
    end
    if (rst_n !== 1'b1 || load_valid !== 1'b0 || load_open || exit_possible) begin
      quiet = 0;
    end else if (quiet < SETTLE_CYCLES) begin
      quiet++;
    end
  end

  // --------------------------------------------------------------------------
  // Stalls
  // --------------------------------------------------------------------------

  int open_before = 0;
  int stall       = 0;
  int stall_fill  [4];

  function automatic int open_queues();
    int open;
    open = 0;
    for (int k = 0; k < 4; k++) begin
      if (queue_fill[k] >= 0 && queue_fill[k] < QUEUE_ENTRIES) begin
        open++;
      end
    end
    return open;
  endfunction

  always @(posedge clk) begin
    int  open_now;
    bit  judged;
    open_now = open_queues();
    judged   = reset_seen && quiet >= SETTLE_CYCLES && sph_valid === 1'b1 && open_now >= 2 && open_before >= 2;
    if (judged) begin
      dispatch_judged++;
    end
    if (judged && sph_ready !== 1'b1) begin
      stall++;
      for (int k = 0; k < 4; k++) begin
        stall_fill[k] = queue_fill[k];
      end
      if (stall == STALL_ALLOWED + 1) begin
        report_error($sformatf("sph_ready 0 for %0d cycles while clusters 0 to 3 hold %0d %0d %0d %0d spheres in queue",
                               stall, queue_fill[0], queue_fill[1], queue_fill[2], queue_fill[3]));
      end
    end else begin
      if (stall > STALL_ALLOWED) begin
        $display("cycle %0d: the stall of sph_ready lasted %0d cycles, queues then holding %0d %0d %0d %0d",
                 cycle, stall, stall_fill[0], stall_fill[1], stall_fill[2], stall_fill[3]);
      end
      stall = 0;
    end
    if (stall > dispatch_stall_longest) begin
      dispatch_stall_longest = stall;
      dispatch_stall_fill    = stall_fill;
    end
    open_before = open_now;
  end

endmodule

bind cdu_tb cdu_tb_dispatch_stall u_dispatch_stall (
  .clk           (clk),
  .rst_n         (rst_n),
  .sph_valid     (sph_valid),
  .sph_ready     (sph_ready),
  .load_valid    (load_valid),
  .load_ready    (load_ready),
  .load_data     (load_data),
  .s_axi_aclk    (s_axi_aclk),
  .s_axi_aresetn (s_axi_aresetn),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready)
);
