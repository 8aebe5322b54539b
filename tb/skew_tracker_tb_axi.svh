  // AXI4-LITE MASTER
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int TRANSFER_TIMEOUT = 400; // clk_half cycles

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int write_wait = 0;                    // clk_half cycles from request to response
  int read_wait = 0;
  int write_done_half = -1000;           // half_count at the last response of each channel
  int read_done_half = -1000;
  int write_accept_half = 0;             // half_count of the last address handshake
  int read_accept_half = 0;
  real write_accept_time = 0.0;          // time of the clk_half edge that took the address
  real read_accept_time = 0.0;
  real write_response_time = 0.0;        // time of the sample that saw the response
  real read_response_time = 0.0;

  // Each channel has one engine process. The tasks below only hand a
  // request to it, which keeps every call site small.
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  logic [1:0] write_response;
  bit write_aborted;
  bit write_go = 1'b0;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_aborted;
  bit read_go = 1'b0;

  // A transfer is dropped when s_axi_aresetn is driven low under it, as a
  // master in the same reset would do.
  initial forever begin
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;
    int request_half;
    wait (write_go);
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    write_aborted = 1'b0;
    write_response = 2'bxx;
    cycles = 0;
    wait_drive();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_bready = 1'b1;
    request_half = half_count;

    while (!response_done) begin
      if (cycles >= write_address_delay && !address_done) s_axi_awvalid = 1'b1;
      if (cycles >= write_data_delay && !data_done) s_axi_wvalid = 1'b1;
      wait_sample();
      if (port_reset) begin
        write_aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1) begin
        if (!(address_done && data_done)) begin
          error($sformatf("write response to 0x%04h before its address and data", write_address));
        end
        response_done = 1'b1;
        write_response = s_axi_bresp;
        write_response_time = $realtime;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        write_accept_half = half_count;
        write_accept_time = $realtime + period_ns / 2.0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      wait_drive();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        error($sformatf("write to 0x%04h got no response", write_address));
        write_aborted = 1'b1;
        break;
      end
    end

    // The port serves one transfer at a time, so a read that it served first
    // is not counted in this write's wait.
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_wait = half_count - ((read_done_half > request_half) ? read_done_half : request_half);
    write_done_half = half_count;
    write_go = 1'b0;
  end

  initial forever begin
    bit address_done;
    bit response_done;
    int cycles;
    int request_half;
    wait (read_go);
    address_done = 1'b0;
    response_done = 1'b0;
    read_aborted = 1'b0;
    read_response = 2'bxx;
    read_data = 'x;
    cycles = 0;
    wait_drive();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    request_half = half_count;

    while (!response_done) begin
      wait_sample();
      if (port_reset) begin
        read_aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!address_done) error($sformatf("read data from 0x%04h before its address", read_address));
        response_done = 1'b1;
        read_response = s_axi_rresp;
        read_response_time = $realtime;
        read_data = s_axi_rdata;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        read_accept_half = half_count;
        read_accept_time = $realtime + period_ns / 2.0;
      end
      wait_drive();
      if (address_done) s_axi_arvalid = 1'b0;
      cycles++;
      if (cycles > TRANSFER_TIMEOUT) begin
        error($sformatf("read of 0x%04h got no response", read_address));
        read_aborted = 1'b1;
        break;
      end
    end

    // A write that the port served first is not counted in this read's wait,
    // for the same reason.
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_wait = half_count - ((write_done_half > request_half) ? write_done_half : request_half);
    read_done_half = half_count;
    read_go = 1'b0;
  end

  task automatic axi_write_split(input logic [15:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int address_delay,
                                 input int data_delay, output logic [1:0] response,
                                 output bit aborted);
    wait (!write_busy);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
    aborted = write_aborted;
    write_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit aborted);
    axi_write_split(address, data, strobe, 0, 0, response, aborted);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit aborted);
    wait (!read_busy);
    read_busy = 1'b1;
    read_address = address;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
    read_busy = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (!aborted && response !== expected) begin
      error($sformatf("write 0x%08h to 0x%04h (strobe %b): response %0d, expected %0d",
                      data, address, strobe, response, expected));
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
    configuration_written(address, data, 4'hF);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (!aborted && response !== OKAY) begin
      error($sformatf("read of 0x%04h: response %0d", address, response));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                             logic [1:0] expected_response, string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted) return;
    if (response !== expected_response) begin
      error($sformatf("%s: read of 0x%04h, response %0d, expected %0d",
                      what, address, response, expected_response));
    end else if ((data & mask) !== (expected & mask)) begin
      error($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h (mask 0x%08h)",
                      what, data, address, expected, mask));
    end
  endtask

  // PROTOCOL MONITOR
  // Readies must be low from the first clk_half edge after s_axi_aresetn
  // falls, because the synchronizer asserts at once and the port's registers
  // reset synchronously. After the release they may rise at the third edge.
  // Edges are counted by their time, because a release can land on either
  // side of the falling edge at which the bench samples.
  real port_edge_time = 0.0;             // time of the last clk_half edge
  int port_edges = 0;                    // clk_half edges since the last port reset edge
  bit port_level = 1'b0;

  always @(negedge clk_core) begin
    if (phase_is(2'd1) || phase_is(2'd3)) begin
      if (s_axi_aresetn !== port_level) begin
        port_level = s_axi_aresetn;
        port_edges = 0;
      end
      if (port_edge_time > port_change_time) port_edges++;
      port_edge_time = $realtime + period_ns / 2.0;
      if (phase_known && (!s_axi_aresetn && port_edges >= 1 || s_axi_aresetn && port_edges < 3)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          error($sformatf("register port ready (aw %b, w %b, ar %b) %0d clk_half edges after s_axi_aresetn %s",
                          s_axi_awready, s_axi_wready, s_axi_arready, port_edges,
                          s_axi_aresetn ? "released" : "asserted"));
        end
        if (!s_axi_aresetn && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
          error("register port response valid while in reset");
        end
      end
      if (phase_known && s_axi_aresetn && half_count - port_release_half > 4) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          error("register port handshake output unknown");
        end
      end
    end
  end
