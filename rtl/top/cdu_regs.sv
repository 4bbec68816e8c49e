// ============================================================================
// cdu_regs.sv  AXI4-Lite register block on clk_axi
// ============================================================================

module cdu_regs (
  input  logic             clk_axi,
  input  logic             rst_n,
  input  logic             hold_n,
  input  logic             hold_sync_n,

  // AXI4-Lite; byte offsets and fields outside the map are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // control
  output logic             pose_exit_enable,
  output logic [5:0]       inject_bit_a,
  output logic             inject_flip_a,
  output logic [5:0]       inject_bit_b,
  output logic             inject_flip_b,
  output logic             inject_parity,

  // counters, held in clk flops
  output logic [6:0]       clear_request,
  output logic             perf_copy_request,
  output logic             perf_clear_request,
  input  logic [6:0][31:0] event_count,
  input  logic [4:0][31:0] perf_snapshot,

  // status
  input  logic             load_open,
  input  logic             spheres_in_flight
);

  // --------------------------------------------------------------------------
  // Register map (word offsets)
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0] ADDRESS_ERR_INJECT     = 10'h003;
  localparam logic [9:0] ADDRESS_CNT_CORR       = 10'h004;
  localparam logic [9:0] ADDRESS_CNT_MISSES     = 10'h00A;
  localparam logic [9:0] ADDRESS_PERF_CTRL      = 10'h010;
  localparam logic [9:0] ADDRESS_PERF_CYCLES    = 10'h011;
  localparam logic [9:0] ADDRESS_PERF_EMPTIES   = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4344_5501;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        address_held;
  logic        data_held;
  logic [9:0]  write_address;
  logic [6:0]  write_byte0;
  logic [6:0]  write_byte1;
  logic        write_bit16;
  logic [2:0]  write_strobe;
  logic        write_now;
  logic        address_take;
  logic        data_take;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        awready_held;
  logic        wready_held;
  logic        bvalid_held;

  // Ready and valid outputs are held low from the fall of the reset pin on.
  // The flops take the hold one edge later, so a transfer taken at the edge
  // after the fall never completes.
  assign s_axi_awready = awready_held & hold_n;
  assign s_axi_wready  = wready_held & hold_n;
  assign s_axi_bvalid  = bvalid_held & hold_n;

  assign address_take      = s_axi_awvalid & awready_held & hold_sync_n;
  assign data_take         = s_axi_wvalid & wready_held & hold_sync_n;
  assign write_now         = address_held & data_held & hold_sync_n;
  assign address_held_next = (address_held & ~write_now) | address_take;
  assign data_held_next    = (data_held & ~write_now) | data_take;
  assign bvalid_next       = write_now | (bvalid_held & ~(s_axi_bready & hold_sync_n));

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      awready_held <= 1'b0;
      wready_held  <= 1'b0;
      bvalid_held  <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      awready_held <= ~address_held_next & ~bvalid_next;
      wready_held  <= ~data_held_next & ~bvalid_next;
      bvalid_held  <= bvalid_next;
    end
    if (address_take) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      write_byte0  <= s_axi_wdata[6:0];
      write_byte1  <= s_axi_wdata[14:8];
      write_bit16  <= s_axi_wdata[16];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      pose_exit_enable <= 1'b0;
      inject_bit_a     <= '0;
      inject_flip_a    <= 1'b0;
      inject_bit_b     <= '0;
      inject_flip_b    <= 1'b0;
      inject_parity    <= 1'b0;
    end else if (write_now) begin
      if (write_address == ADDRESS_CTRL && write_strobe[0]) begin
        pose_exit_enable <= write_byte0[0];
      end
      if (write_address == ADDRESS_ERR_INJECT) begin
        if (write_strobe[0]) begin
          inject_bit_a  <= write_byte0[5:0];
          inject_flip_a <= write_byte0[6];
        end
        if (write_strobe[1]) begin
          inject_bit_b  <= write_byte1[5:0];
          inject_flip_b <= write_byte1[6];
        end
        if (write_strobe[2]) begin
          inject_parity <= write_bit16;
        end
      end
    end
  end

  // Requests to the clk domain last one clk_axi cycle
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      clear_request      <= '0;
      perf_copy_request  <= 1'b0;
      perf_clear_request <= 1'b0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        clear_request[k] <= write_now & (write_address == ADDRESS_CNT_CORR + 10'(k));
      end
      perf_copy_request  <= write_now & (write_address == ADDRESS_PERF_CTRL) & write_strobe[0] & write_byte0[0];
      perf_clear_request <= write_now & (write_address == ADDRESS_PERF_CTRL) & write_strobe[0] & write_byte0[1];
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic       read_pending;
  logic [9:0] read_address;
  logic       rvalid_next;
  logic       read_pending_next;
  logic       read_take;
  logic       arready_held;
  logic       rvalid_held;

  assign s_axi_arready = arready_held & hold_n;
  assign s_axi_rvalid  = rvalid_held & hold_n;

  assign read_take         = s_axi_arvalid & arready_held & hold_sync_n;
  assign read_pending_next = read_take;
  assign rvalid_next       = read_pending | (rvalid_held & ~(s_axi_rready & hold_sync_n));

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      arready_held <= 1'b0;
      rvalid_held  <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      arready_held <= ~read_pending_next & ~rvalid_next;
      rvalid_held  <= rvalid_next;
    end
    if (read_take) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (read_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end
    if (read_address == ADDRESS_CTRL) begin
      read_value[0] = pose_exit_enable;
    end
    if (read_address == ADDRESS_STATUS) begin
      read_value[0] = load_open;
      read_value[1] = spheres_in_flight;
    end
    if (read_address == ADDRESS_ERR_INJECT) begin
      read_value[5:0]  = inject_bit_a;
      read_value[6]    = inject_flip_a;
      read_value[13:8] = inject_bit_b;
      read_value[14]   = inject_flip_b;
      read_value[16]   = inject_parity;
    end
    if (read_address >= ADDRESS_CNT_CORR && read_address <= ADDRESS_CNT_MISSES) begin
      read_value = event_count[3'(read_address - ADDRESS_CNT_CORR)];
    end
    if (read_address >= ADDRESS_PERF_CYCLES && read_address <= ADDRESS_PERF_EMPTIES) begin
      read_value = perf_snapshot[3'(read_address - ADDRESS_PERF_CYCLES)];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
