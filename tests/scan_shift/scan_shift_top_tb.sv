// ============================================================================
// scan_shift_top_tb.sv  Shift-mode flush of the top netlist's chains
// ============================================================================

module scan_shift_top_tb;

  logic         clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         load_ready;
  logic         sph_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         pt_e_valid;
  logic [255:0] pt_e_data;
  logic [31:0]  pt_e_side;
  logic [3:0]   pt_w_credit;
  logic         s_axi_aclk;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  scan_flush #(.CHAINS(16)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs rest at zero
  cdu u_cdu (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sph_valid     (1'b0),
    .sph_ready     (sph_ready),
    .sph_data      (128'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .load_valid    (1'b0),
    .load_ready    (load_ready),
    .load_data     (64'd0),
    .pt_w_valid    (1'b0),
    .pt_w_data     (256'd0),
    .pt_w_side     (32'd0),
    .pt_w_credit   (pt_w_credit),
    .pt_e_valid    (pt_e_valid),
    .pt_e_data     (pt_e_data),
    .pt_e_side     (pt_e_side),
    .pt_e_credit   (4'd0),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

endmodule
