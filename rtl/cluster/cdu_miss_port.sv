// ============================================================================
// cdu_miss_port.sv  Miss requests by bank credit and fill routing
// ============================================================================

module cdu_miss_port #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_req,
  input  logic [LANES-1:0][14:0] lane_addr,
  input  logic [LANES-1:0][2:0]  lane_ctx,
  output logic [LANES-1:0]       lane_gnt,

  output logic                   mreq_valid,
  output logic [14:0]            mreq_addr,
  output logic [5:0]             mreq_tag,

  input  logic                   mrsp_valid,
  input  logic [31:0]            mrsp_data,
  input  logic                   mrsp_err,
  input  logic [5:0]             mrsp_tag,

  output logic [LANES-1:0]       fill_valid,
  output logic [2:0]             fill_ctx,
  output logic [31:0]            fill_data,
  output logic                   fill_err
);

  localparam int CONTEXTS = 6;

  function automatic logic [LANES-1:0] lowest_bit(input logic [LANES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  logic [15:0]                         bank_busy;
  logic [LANES-1:0][CONTEXTS-1:0][3:0] request_bank;
  logic [LANES-1:0]                    priority_mask;
  logic [LANES-1:0]                    eligible;

  logic [14:0]                         grant_addr;
  logic [2:0]                          grant_lane;
  logic [2:0]                          grant_ctx;

  logic                                response_valid;
  logic [5:0]                          response_tag;
  logic [31:0]                         response_data;
  logic                                response_err;
  logic [3:0]                          response_bank;

  // ---------------------------------------------------------------------------
  // Request arbitration
  // ---------------------------------------------------------------------------

  // A lane is eligible only while its bank has no request outstanding
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = lane_req[lane] && !bank_busy[lane_addr[lane][3:0]];
    end
    if ((eligible & priority_mask) != '0) begin
      lane_gnt = lowest_bit(eligible & priority_mask);
    end else begin
      lane_gnt = lowest_bit(eligible);
    end
  end

  always_comb begin
    grant_addr = '0;
    grant_lane = '0;
    grant_ctx  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_gnt[lane]) begin
        grant_addr = grant_addr | lane_addr[lane];
        grant_lane = grant_lane | 3'(lane);
        grant_ctx  = grant_ctx | lane_ctx[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid    <= 1'b0;
      priority_mask <= '1;
    end else begin
      mreq_valid <= (lane_gnt != '0);
      if (lane_gnt != '0) begin
        priority_mask <= ~(lane_gnt | (lane_gnt - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_gnt != '0) begin
      mreq_addr <= grant_addr;
      mreq_tag  <= {grant_lane, grant_ctx};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (lane_gnt[lane] && lane_ctx[lane] == 3'(ctx)) begin
          request_bank[lane][ctx] <= lane_addr[lane][3:0];
        end
      end
    end
  end

  always_comb begin
    response_bank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (response_tag == {3'(lane), 3'(ctx)}) begin
          response_bank = request_bank[lane][ctx];
        end
      end
    end
  end

  // A bank cannot be granted and returned in one cycle, since a grant needs
  // the bank to be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++) begin
        if (lane_gnt != '0 && grant_addr[3:0] == 4'(bank)) begin
          bank_busy[bank] <= 1'b1;
        end else if (response_valid && response_bank == 4'(bank)) begin
          bank_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mrsp_valid) begin
      response_tag  <= mrsp_tag;
      response_data <= mrsp_data;
      response_err  <= mrsp_err;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_valid[lane] = response_valid && (response_tag[5:3] == 3'(lane));
    end
  end

  assign fill_ctx  = response_tag[2:0];
  assign fill_data = response_data;
  assign fill_err  = response_err;

endmodule
