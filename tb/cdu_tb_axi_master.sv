// ============================================================================
// cdu_tb_axi_master.sv  AXI4-Lite master on the forwarded clock
// ============================================================================

module cdu_tb_axi_master (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  import cdu_tb_pkg::*;

  localparam int TIMEOUT = 256;
  localparam int SLOTS   = 64;

  // Channel order of a write
  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Request queues and results
  // --------------------------------------------------------------------------

  logic [11:0] write_address_queue [$];
  logic [31:0] write_data_queue    [$];
  int          write_order_queue   [$];
  int          write_gap_queue     [$];
  int          write_delay_queue   [$];
  bit          write_early_queue   [$];
  int          writes_issued       = 0;
  int          writes_done         = 0;
  bit          write_aborted       [SLOTS];
  int          write_cycle         [SLOTS];

  logic [11:0] read_address_queue  [$];
  int          read_delay_queue    [$];
  bit          read_early_queue    [$];
  int          reads_issued        = 0;
  int          reads_done          = 0;
  bit          read_aborted        [SLOTS];
  logic [31:0] read_value          [SLOTS];

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // outputs before the first reset are not judged
  bit          reset_seen     = 1'b0;

  bit          write_active   = 1'b0;
  bit          address_done   = 1'b0;
  bit          data_done      = 1'b0;
  logic [11:0] write_address  = '0;
  logic [31:0] write_data     = '0;
  int          write_order    = 0;
  int          write_gap      = 0;
  int          write_delay    = 0;
  int          write_since    = 0;
  int          write_timer    = 0;
  int          write_accepted = 0;

  // AW and W of the next write offered while the current B is held back
  bit          early_address_offered = 1'b0;
  bit          early_data_offered    = 1'b0;
  bit          early_address_taken   = 1'b0;
  bit          early_data_taken      = 1'b0;

  always @(posedge s_axi_aclk) begin
    bit address_want;
    bit data_want;
    bit response_want;
    bit early_address_want;
    bit early_data_want;
    bit address_taken;
    bit data_taken;
    int slot;

    slot = writes_done % SLOTS;
    if (s_axi_aresetn !== 1'b1) begin
      reset_seen = 1'b1;
      if (write_active) begin
        write_aborted[slot] = 1'b1;
        write_cycle[slot]   = cycle;
        writes_done++;
        write_active = 1'b0;
      end
      early_address_offered = 1'b0;
      early_data_offered    = 1'b0;
      early_address_taken   = 1'b0;
      early_data_taken      = 1'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_bready  <= 1'b0;
    end else begin
      address_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      if (address_taken && early_address_offered) begin
        early_address_taken = 1'b1;
        address_taken       = 1'b0;
      end
      if (data_taken && early_data_offered) begin
        early_data_taken = 1'b1;
        data_taken       = 1'b0;
      end

      if (write_active) begin
        write_timer++;
        write_since++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          if (!(address_done && data_done)) begin
            report_error("AXI write response before both address and data");
          end
          if (s_axi_bresp !== 2'b00) begin
            report_error($sformatf("AXI write to %h: response %b, not OKAY", write_address, s_axi_bresp));
          end
          write_aborted[slot] = 1'b0;
          write_cycle[slot]   = write_accepted;
          writes_done++;
          write_active = 1'b0;
        end else if (write_timer > TIMEOUT) begin
          report_error($sformatf("AXI write to %h timed out", write_address));
          write_aborted[slot] = 1'b1;
          write_cycle[slot]   = cycle;
          writes_done++;
          write_active = 1'b0;
        end
        if (write_active && address_taken) begin
          address_done   = 1'b1;
          write_since    = 0;
          write_accepted = cycle;
        end
        if (write_active && data_taken) begin
          data_done      = 1'b1;
          write_since    = 0;
          write_accepted = cycle;
        end
      end else if (s_axi_bvalid === 1'b1 && reset_seen) begin
        report_error("AXI write response with no write in progress");
      end

      if (!write_active && write_address_queue.size() > 0) begin
        write_address = write_address_queue.pop_front();
        write_data    = write_data_queue.pop_front();
        write_order   = write_order_queue.pop_front();
        write_gap     = write_gap_queue.pop_front();
        write_delay   = write_delay_queue.pop_front();
        void'(write_early_queue.pop_front());
        write_active  = 1'b1;
        address_done  = early_address_taken;
        data_done     = early_data_taken;
        write_since   = 0;
        write_timer   = 0;

        early_address_taken = 1'b0;
        early_data_taken    = 1'b0;
      end

      address_want  = write_active && !address_done &&
                      (write_order != DATA_FIRST || (data_done && write_since >= write_gap));
      data_want     = write_active && !data_done &&
                      (write_order != ADDRESS_FIRST || (address_done && write_since >= write_gap));
      response_want = write_active && address_done && data_done && write_since >= write_delay;

      early_address_want = write_active && address_done && data_done && !early_address_taken &&
                           write_early_queue.size() > 0 && write_early_queue[0];
      early_data_want    = write_active && address_done && data_done && !early_data_taken &&
                           write_early_queue.size() > 0 && write_early_queue[0];
      early_address_offered = early_address_want;
      early_data_offered    = early_data_want;

      s_axi_awvalid <= address_want || early_address_want;
      s_axi_wvalid  <= data_want || early_data_want;
      s_axi_bready  <= response_want;
      if (early_address_want || early_data_want) begin
        s_axi_awaddr <= write_address_queue[0];
        s_axi_wdata  <= write_data_queue[0];
        s_axi_wstrb  <= 4'hF;
      end else if (write_active) begin
        s_axi_awaddr <= write_address;
        s_axi_wdata  <= write_data;
        s_axi_wstrb  <= 4'hF;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  bit          read_active  = 1'b0;
  bit          request_done = 1'b0;
  logic [11:0] read_address = '0;
  int          read_delay   = 0;
  int          read_since   = 0;
  int          read_timer   = 0;

  // AR of the next read offered while the current R is held back
  bit          early_request_offered = 1'b0;
  bit          early_request_taken   = 1'b0;

  always @(posedge s_axi_aclk) begin
    bit early_request_want;
    bit request_taken;
    int slot;

    slot = reads_done % SLOTS;
    if (s_axi_aresetn !== 1'b1) begin
      if (read_active) begin
        read_aborted[slot] = 1'b1;
        read_value[slot]   = '0;
        reads_done++;
        read_active = 1'b0;
      end
      early_request_offered = 1'b0;
      early_request_taken   = 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready  <= 1'b0;
    end else begin
      request_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      if (request_taken && early_request_offered) begin
        early_request_taken = 1'b1;
        request_taken       = 1'b0;
      end

      if (read_active) begin
        read_timer++;
        read_since++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          if (!request_done) begin
            report_error("AXI read data before its address");
          end
          if (s_axi_rresp !== 2'b00) begin
            report_error($sformatf("AXI read of %h: response %b, not OKAY", read_address, s_axi_rresp));
          end
          read_aborted[slot] = 1'b0;
          read_value[slot]   = s_axi_rdata;
          reads_done++;
          read_active = 1'b0;
        end else if (read_timer > TIMEOUT) begin
          report_error($sformatf("AXI read of %h timed out", read_address));
          read_aborted[slot] = 1'b1;
          read_value[slot]   = '0;
          reads_done++;
          read_active = 1'b0;
        end
        if (read_active && request_taken) begin
          request_done = 1'b1;
          read_since   = 0;
        end
      end else if (s_axi_rvalid === 1'b1 && reset_seen) begin
        report_error("AXI read data with no read in progress");
      end

      if (!read_active && read_address_queue.size() > 0) begin
        read_address = read_address_queue.pop_front();
        read_delay   = read_delay_queue.pop_front();
        void'(read_early_queue.pop_front());
        read_active  = 1'b1;
        request_done = early_request_taken;
        read_since   = 0;
        read_timer   = 0;

        early_request_taken = 1'b0;
      end

      early_request_want = read_active && request_done && !early_request_taken &&
                           read_early_queue.size() > 0 && read_early_queue[0];
      early_request_offered = early_request_want;

      s_axi_arvalid <= (read_active && !request_done) || early_request_want;
      s_axi_rready  <= read_active && request_done && read_since >= read_delay;
      if (early_request_want) begin
        s_axi_araddr <= read_address_queue[0];
      end else if (read_active) begin
        s_axi_araddr <= read_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------

  // order: TOGETHER, ADDRESS_FIRST or DATA_FIRST; gap: s_axi_aclk cycles
  // between the two channels; delay: cycles before bready
  task automatic write_full(input  logic [11:0] address,
                            input  logic [31:0] value,
                            input  int          order,
                            input  int          gap,
                            input  int          delay,
                            output bit          aborted,
                            output int          accepted);
    int ticket;
    ticket = writes_issued;
    writes_issued++;
    write_address_queue.push_back(address);
    write_data_queue.push_back(value);
    write_order_queue.push_back(order);
    write_gap_queue.push_back(gap);
    write_delay_queue.push_back(delay);
    write_early_queue.push_back(1'b0);
    wait (writes_done > ticket);
    aborted  = write_aborted[ticket % SLOTS];
    accepted = write_cycle[ticket % SLOTS];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    bit aborted;
    int accepted;
    write_full(address, value, TOGETHER, 0, 0, aborted, accepted);
    if (aborted) begin
      report_error($sformatf("AXI write to %h did not complete", address));
    end
  endtask

  // delay: s_axi_aclk cycles between the address handshake and rready
  task automatic read_full(input  logic [11:0] address,
                           input  int          delay,
                           output logic [31:0] value,
                           output bit          aborted);
    int ticket;
    ticket = reads_issued;
    reads_issued++;
    read_address_queue.push_back(address);
    read_delay_queue.push_back(delay);
    read_early_queue.push_back(1'b0);
    wait (reads_done > ticket);
    aborted = read_aborted[ticket % SLOTS];
    value   = read_value[ticket % SLOTS];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    bit aborted;
    read_full(address, 0, value, aborted);
    if (aborted) begin
      report_error($sformatf("AXI read of %h did not complete", address));
    end
  endtask

  // The second write's AW and W are offered while the first's B is held
  // back for delay cycles; neither may be accepted before that B
  task automatic write_pair(input logic [11:0] first_address,
                            input logic [31:0] first_value,
                            input logic [11:0] second_address,
                            input logic [31:0] second_value,
                            input int          delay);
    int ticket;
    ticket = writes_issued;
    writes_issued += 2;
    write_address_queue.push_back(first_address);
    write_data_queue.push_back(first_value);
    write_order_queue.push_back(TOGETHER);
    write_gap_queue.push_back(0);
    write_delay_queue.push_back(delay);
    write_early_queue.push_back(1'b0);
    write_address_queue.push_back(second_address);
    write_data_queue.push_back(second_value);
    write_order_queue.push_back(TOGETHER);
    write_gap_queue.push_back(0);
    write_delay_queue.push_back(0);
    write_early_queue.push_back(1'b1);
    wait (writes_done > ticket + 1);
    if (write_aborted[ticket % SLOTS] || write_aborted[(ticket + 1) % SLOTS]) begin
      report_error($sformatf("AXI writes to %h and %h did not complete", first_address, second_address));
    end
  endtask

  // The second read's AR is offered while the first's R is held back for
  // delay cycles; it may not be accepted before that R
  task automatic read_pair(input  logic [11:0] first_address,
                           input  logic [11:0] second_address,
                           input  int          delay,
                           output logic [31:0] first_value,
                           output logic [31:0] second_value);
    int ticket;
    ticket = reads_issued;
    reads_issued += 2;
    read_address_queue.push_back(first_address);
    read_delay_queue.push_back(delay);
    read_early_queue.push_back(1'b0);
    read_address_queue.push_back(second_address);
    read_delay_queue.push_back(0);
    read_early_queue.push_back(1'b1);
    wait (reads_done > ticket + 1);
    if (read_aborted[ticket % SLOTS] || read_aborted[(ticket + 1) % SLOTS]) begin
      report_error($sformatf("AXI reads of %h and %h did not complete", first_address, second_address));
    end
    first_value  = read_value[ticket % SLOTS];
    second_value = read_value[(ticket + 1) % SLOTS];
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      report_error($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  function automatic bit busy();
    return write_active || read_active || write_address_queue.size() > 0 || read_address_queue.size() > 0;
  endfunction

endmodule
