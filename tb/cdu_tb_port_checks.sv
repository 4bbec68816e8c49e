// ============================================================================
// cdu_tb_port_checks.sv  Assertions on the rules of the top-level ports
// ============================================================================

module cdu_tb_port_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         s_axi_aclk,
  input logic         s_axi_aresetn,
  input logic         sph_valid,
  input logic         sph_ready,
  input logic [127:0] sph_data,
  input logic         load_valid,
  input logic         load_ready,
  input logic [63:0]  load_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [31:0]  res_data,
  input logic         pt_e_valid,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp
);

  import cdu_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Reset spans, in edges of each domain's clock
  // --------------------------------------------------------------------------

  int core_low   = 0;
  int axi_low    = 0;
  bit core_known = 1'b0;
  bit axi_known  = 1'b0;
  int edges      = 0;

  // Latest edge of any reset, counted from the pin, at which the outputs
  // were first seen low
  int core_reach_worst = 0;
  int axi_reach_worst  = 0;
  bit core_reached     = 1'b0;
  bit axi_reached      = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n === 1'b0) begin
      core_low <= core_low + 1;
      if (core_low >= CORE_RESET_REACH) begin
        core_known <= 1'b1;
      end
      if (core_low == 0) begin
        core_reached = 1'b0;
      end
      if (!core_reached && sph_ready === 1'b0 && load_ready === 1'b0 && res_valid === 1'b0) begin
        core_reached = 1'b1;
        if (core_low + 1 > core_reach_worst) begin
          core_reach_worst = core_low + 1;
        end
      end
    end else begin
      core_low <= 0;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (s_axi_aresetn === 1'b0) begin
      axi_low   <= axi_low + 1;
      axi_known <= 1'b1;
      if (axi_low == 0) begin
        axi_reached = 1'b0;
      end
      if (!axi_reached && s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
          s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0) begin
        axi_reached = 1'b1;
        if (axi_low + 1 > axi_reach_worst) begin
          axi_reach_worst = axi_low + 1;
        end
      end
    end else begin
      axi_low <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs low while the reset is applied
  // --------------------------------------------------------------------------

  core_quiet : assert property (@(posedge clk)
      (rst_n === 1'b0 && core_low >= CORE_RESET_REACH) |-> (sph_ready === 1'b0 && load_ready === 1'b0 && res_valid === 1'b0))
    else report_error($sformatf("core reset held %0d cycles, sph_ready %b load_ready %b res_valid %b",
                                core_low, sph_ready, load_ready, res_valid));

  // The hold output clears the AXI4-Lite ready and valid outputs with the
  // pin, so every edge of either clock that sees the pin low sees them 0,
  // also while s_axi_aclk is unknown
  axi_quiet : assert property (@(posedge s_axi_aclk)
      (s_axi_aresetn === 1'b0) |->
        (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
         s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0))
    else report_error($sformatf("AXI reset at an s_axi_aclk edge, awready %b wready %b bvalid %b arready %b rvalid %b",
                                $sampled(s_axi_awready), $sampled(s_axi_wready), $sampled(s_axi_bvalid),
                                $sampled(s_axi_arready), $sampled(s_axi_rvalid)));

  axi_quiet_clk : assert property (@(posedge clk)
      (s_axi_aresetn === 1'b0) |->
        (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
         s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0))
    else report_error($sformatf("AXI reset at a clk edge, awready %b wready %b bvalid %b arready %b rvalid %b",
                                $sampled(s_axi_awready), $sampled(s_axi_wready), $sampled(s_axi_bvalid),
                                $sampled(s_axi_arready), $sampled(s_axi_rvalid)));

  // --------------------------------------------------------------------------
  // No unknown control output after reset
  // --------------------------------------------------------------------------

  core_known_outputs : assert property (@(posedge clk)
      core_known |-> !$isunknown({sph_ready, load_ready, res_valid, s_axi_aclk}))
    else report_error($sformatf("unknown control output: sph_ready %b load_ready %b res_valid %b s_axi_aclk %b",
                                sph_ready, load_ready, res_valid, s_axi_aclk));

  result_known : assert property (@(posedge clk)
      (core_known && res_valid === 1'b1) |-> !$isunknown(res_data))
    else report_error($sformatf("res_data %h has unknown bits while res_valid", res_data));

  passthrough_known : assert property (@(posedge clk)
      (edges > 2) |-> !$isunknown(pt_e_valid))
    else report_error("pt_e_valid is unknown");

  axi_known_outputs : assert property (@(posedge s_axi_aclk)
      axi_known |-> !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
    else report_error("unknown AXI ready or valid output");

  // --------------------------------------------------------------------------
  // A valid holds with its data until the transfer (outputs before the first
  // reset are not judged)
  // --------------------------------------------------------------------------

  sphere_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !core_known)
      (sph_valid === 1'b1 && sph_ready !== 1'b1) |=> (sph_valid === 1'b1 && $stable(sph_data)))
    else report_error("sph_valid fell or sph_data changed before the transfer");

  load_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !core_known)
      (load_valid === 1'b1 && load_ready !== 1'b1) |=> (load_valid === 1'b1 && $stable(load_data)))
    else report_error("load_valid fell or load_data changed before the transfer");

  result_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !core_known)
      (res_valid === 1'b1 && res_ready !== 1'b1) |=> (res_valid === 1'b1 && $stable(res_data)))
    else report_error("res_valid fell or res_data changed before the transfer");

  write_response_hold : assert property (@(posedge s_axi_aclk) disable iff (s_axi_aresetn !== 1'b1 || !axi_known)
      (s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1) |=> (s_axi_bvalid === 1'b1 && $stable(s_axi_bresp)))
    else report_error("s_axi_bvalid fell or s_axi_bresp changed before the transfer");

  read_data_hold : assert property (@(posedge s_axi_aclk) disable iff (s_axi_aresetn !== 1'b1 || !axi_known)
      (s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1) |=> (s_axi_rvalid === 1'b1 && $stable({s_axi_rdata, s_axi_rresp})))
    else report_error("s_axi_rvalid fell or s_axi_rdata changed before the transfer");

  // --------------------------------------------------------------------------
  // One transfer of each channel per write or read
  // --------------------------------------------------------------------------

  bit write_address_open = 1'b0;
  bit write_data_open    = 1'b0;
  bit read_open          = 1'b0;

  always @(posedge s_axi_aclk) begin
    bit address_taken;
    bit data_taken;
    bit request_taken;

    address_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    data_taken    = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    request_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    if (s_axi_aresetn !== 1'b1) begin
      write_address_open = 1'b0;
      write_data_open    = 1'b0;
      read_open          = 1'b0;
    end else begin
      if (address_taken && write_address_open) begin
        report_error("write address accepted before the previous write's B transfer");
      end
      if (data_taken && write_data_open) begin
        report_error("write data accepted before the previous write's B transfer");
      end
      if (request_taken && read_open) begin
        report_error("read address accepted before the previous read's R transfer");
      end

      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        write_address_open = 1'b0;
        write_data_open    = 1'b0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        read_open = 1'b0;
      end
      write_address_open |= address_taken;
      write_data_open    |= data_taken;
      read_open          |= request_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Every response OKAY
  // --------------------------------------------------------------------------

  write_response_okay : assert property (@(posedge s_axi_aclk) disable iff (s_axi_aresetn !== 1'b1 || !axi_known)
      (s_axi_bvalid === 1'b1) |-> (s_axi_bresp === 2'b00))
    else report_error($sformatf("s_axi_bresp %b is not OKAY", s_axi_bresp));

  read_response_okay : assert property (@(posedge s_axi_aclk) disable iff (s_axi_aresetn !== 1'b1 || !axi_known)
      (s_axi_rvalid === 1'b1) |-> (s_axi_rresp === 2'b00))
    else report_error($sformatf("s_axi_rresp %b is not OKAY", s_axi_rresp));

endmodule
