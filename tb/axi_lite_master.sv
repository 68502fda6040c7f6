// AXI4-Lite master and protocol checks

module axi_lite_master (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import bench_common_pkg::*;

  // Longest wait for a response, in cfg_clk cycles
  localparam int RESPONSE_LIMIT = 400;

  // Mirror of the core reset pipeline (root and strip registers)
  logic core_reset_root = 1'b1;
  logic core_reset_strip = 1'b1;

  // Requests in the order the tests gave them, and results by request number
  axi_request_t requests[$];
  int request_numbers[$];
  axi_result_t results[int];
  bit finished[int];
  int next_number = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  // Random skew and response delays, set by the tests
  int valid_skew_max = 0;
  int ready_delay_max = 0;

  // Keep BREADY and RREADY low while set
  bit hold_ready = 0;

  // Checker state
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  int outstanding_age = 0;
  logic bvalid_last = 1'b0;
  logic bready_last = 1'b0;
  logic [1:0] bresp_last;
  logic rvalid_last = 1'b0;
  logic rready_last = 1'b0;
  logic [1:0] rresp_last;
  logic [31:0] rdata_last;
  logic slave_reset_last = 1'b0;
  logic checks_armed = 1'b0;
  logic [2:0] core_reset_history = 3'b000;
  longint accepted_writes = 0;
  longint accepted_reads = 0;
  longint responses = 0;
  longint last_write_accept = 0;
  longint last_read_accept = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge core_clk) begin
    core_reset_root <= core_rst_n;
    core_reset_strip <= core_reset_root;
  end

  // Reset with the slave: cfg_rst_n as sampled at this edge, with no register of its own
  function automatic bit in_reset();
    return !cfg_rst_n;
  endfunction

  // Queue an access; it starts at the first cfg_clk edge after this time step, once the one before it is
  // answered, or together with it when both are flagged together
  function automatic int submit(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                bit together = 0);
    axi_request_t request;
    int number;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.together = together;
    request.submitted = $realtime;
    number = next_number++;
    finished[number] = 0;
    requests.push_back(request);
    request_numbers.push_back(number);
    return number;
  endfunction

  function automatic bit done(int number);
    return finished[number];
  endfunction

  function automatic axi_result_t take(int number);
    axi_result_t result;
    result = results[number];
    results.delete(number);
    finished.delete(number);
    return result;
  endfunction

  // The engine is a clocked block, so that it samples the slave's outputs as they stood before the edge
  typedef enum int {
    ENGINE_IDLE,
    ENGINE_ADDRESS,
    ENGINE_RESPONSE
  } engine_state_e;

  engine_state_e write_state = ENGINE_IDLE;
  engine_state_e read_state = ENGINE_IDLE;
  axi_result_t write_result;
  axi_result_t read_result;
  int write_number;
  int read_number;
  int address_wait;
  int data_wait;
  int write_ready_wait;
  int read_ready_wait;
  bit address_done;
  bit data_done;

  always @(posedge clk) begin
    axi_request_t request;
    bit started;

    // Drop everything while the master's own reset holds; answered stays 0
    if (in_reset()) begin
      if (write_state != ENGINE_IDLE) begin
        write_result.response_cycle = cycle;
        results[write_number] = write_result;
        finished[write_number] = 1;
      end
      if (read_state != ENGINE_IDLE) begin
        read_result.response_cycle = cycle;
        results[read_number] = read_result;
        finished[read_number] = 1;
      end
      write_state = ENGINE_IDLE;
      read_state = ENGINE_IDLE;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
    end else begin

      // Write address and data, skewed when asked
      if (write_state == ENGINE_ADDRESS) begin
        if (awvalid && awready) begin
          address_done = 1;
          awvalid <= 1'b0;
        end else if (!address_done && !awvalid) begin
          address_wait--;
          if (address_wait <= 0) awvalid <= 1'b1;
        end
        if (wvalid && wready) begin
          data_done = 1;
          wvalid <= 1'b0;
        end else if (!data_done && !wvalid) begin
          data_wait--;
          if (data_wait <= 0) wvalid <= 1'b1;
        end
        if (address_done && data_done) begin
          write_result.accept_cycle = cycle;
          write_ready_wait = ready_delay_max > 0 ? random_range(ready_delay_max) : 0;
          bready <= write_ready_wait == 0 && !hold_ready;
          write_state = ENGINE_RESPONSE;
        end
      end else if (write_state == ENGINE_RESPONSE) begin
        if (bvalid && bready) begin
          write_result.resp = bresp;
          write_result.answered = 1;
          write_result.response_cycle = cycle;
          results[write_number] = write_result;
          finished[write_number] = 1;
          bready <= 1'b0;
          write_state = ENGINE_IDLE;
        end else if (!bready) begin
          write_ready_wait--;
          if (write_ready_wait <= 0 && !hold_ready) bready <= 1'b1;
        end
      end

      // Read address and data
      if (read_state == ENGINE_ADDRESS) begin
        if (arvalid && arready) begin
          arvalid <= 1'b0;
          read_result.accept_cycle = cycle;
          read_ready_wait = ready_delay_max > 0 ? random_range(ready_delay_max) : 0;
          rready <= read_ready_wait == 0 && !hold_ready;
          read_state = ENGINE_RESPONSE;
        end
      end else if (read_state == ENGINE_RESPONSE) begin
        if (rvalid && rready) begin
          read_result.resp = rresp;
          read_result.data = rdata;
          read_result.answered = 1;
          read_result.response_cycle = cycle;
          results[read_number] = read_result;
          finished[read_number] = 1;
          rready <= 1'b0;
          read_state = ENGINE_IDLE;
        end else if (!rready) begin
          read_ready_wait--;
          if (read_ready_wait <= 0 && !hold_ready) rready <= 1'b1;
        end
      end

      // Start the next requests in order, in the edge the last one finished
      started = 1;
      while (started && requests.size() > 0 && requests[0].submitted < $realtime) begin
        started = 0;
        request = requests[0];
        if (request.write && write_state == ENGINE_IDLE &&
            (read_state == ENGINE_IDLE || request.together)) begin
          void'(requests.pop_front());
          write_number = request_numbers.pop_front();
          write_result = '{default: '0};
          address_wait = valid_skew_max > 0 ? random_range(valid_skew_max) : 0;
          data_wait = valid_skew_max > 0 ? random_range(valid_skew_max) : 0;
          awaddr <= request.address;
          awprot <= 3'b000;
          wdata <= request.data;
          wstrb <= request.strobe;
          awvalid <= address_wait == 0;
          wvalid <= data_wait == 0;
          address_done = 0;
          data_done = 0;
          write_state = ENGINE_ADDRESS;
          started = 1;
        end else if (!request.write && read_state == ENGINE_IDLE &&
                     (write_state == ENGINE_IDLE || request.together)) begin
          void'(requests.pop_front());
          read_number = request_numbers.pop_front();
          read_result = '{default: '0};
          araddr <= request.address;
          arprot <= 3'b000;
          arvalid <= 1'b1;
          read_state = ENGINE_ADDRESS;
          started = 1;
        end
      end
    end
    write_busy = write_state != ENGINE_IDLE;
    read_busy = read_state != ENGINE_IDLE;
  end

  // Put a write straight on the pins from a test, for reset cases that fall between the engine's edges. The engine
  // must be idle, and it takes the pins back at its next reset.
  function automatic void present_write(logic [15:0] address, logic [31:0] data);
    awaddr <= address;
    awprot <= 3'b000;
    wdata <= data;
    wstrb <= 4'hF;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
  endfunction

  function automatic void withdraw();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
  endfunction

  function automatic bit idle();
    return !write_busy && !read_busy && !write_outstanding && !read_outstanding && requests.size() == 0;
  endfunction

  // Check the slave side of the protocol at every cfg_clk edge
  always @(posedge clk) begin
    logic write_taken;
    logic address_taken;
    logic data_taken;
    logic read_taken;
    logic core_reset_held;

    // Judge nothing before the first reset edge of the slave
    if (!checks_armed) begin
      if (!cfg_rst_n) checks_armed <= 1'b1;

    // Keep outputs quiet after every edge that samples cfg_rst_n low
    end else if (slave_reset_last) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        bench_log::error($sformatf("AXI: ready or valid high while cfg_rst_n holds the slave (awready %b wready %b arready %b bvalid %b rvalid %b)",
                              awready, wready, arready, bvalid, rvalid));
      end
      write_outstanding = 0;
      read_outstanding = 0;
    end else begin

      // Check values for unknowns
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        bench_log::error("AXI: a ready or valid output is unknown");
      end

      // Hold ready low while the core is in reset, after two cfg_clk cycles of notice
      core_reset_held = !core_reset_strip && !core_reset_root && (&core_reset_history);
      if (core_reset_held && (awready || wready || arready)) begin
        bench_log::error("AXI: ready high while the core domain is in reset");
      end

      // Responses first, so that a new access may be taken in the same cycle
      if (bvalid_last && !bready_last && (!bvalid || bresp !== bresp_last)) begin
        bench_log::error("AXI: BVALID or BRESP changed before BREADY");
      end
      if (rvalid_last && !rready_last && (!rvalid || rresp !== rresp_last || rdata !== rdata_last)) begin
        bench_log::error("AXI: RVALID, RRESP or RDATA changed before RREADY");
      end
      if (bvalid && !write_outstanding) bench_log::error("AXI: BVALID with no write outstanding");
      if (rvalid && !read_outstanding) bench_log::error("AXI: RVALID with no read outstanding");
      if (bvalid && bready && write_outstanding) begin
        write_outstanding = 0;
        responses++;
        if ($isunknown(bresp)) bench_log::error("AXI: BRESP unknown");
      end
      if (rvalid && rready && read_outstanding) begin
        read_outstanding = 0;
        responses++;
        if ($isunknown({rresp, rdata})) bench_log::error($sformatf("AXI: RRESP or RDATA unknown (%b %h)", rresp, rdata));
      end

      // Accept one access at a time, with AW and W together
      if (awready !== wready) bench_log::error($sformatf("AXI: AWREADY %b and WREADY %b differ", awready, wready));
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      read_taken = arvalid && arready;
      if (address_taken !== data_taken) bench_log::error("AXI: AW and W taken in different cycles");
      write_taken = address_taken && data_taken;
      if ((write_taken || read_taken) && (write_outstanding || read_outstanding)) begin
        bench_log::error("AXI: a second access taken while one is outstanding");
      end
      if (write_taken && read_taken) bench_log::error("AXI: a write and a read taken in one cycle");
      if (write_taken) begin
        write_outstanding = 1;
        accepted_writes++;
        last_write_accept = cycle;
      end
      if (read_taken) begin
        read_outstanding = 1;
        accepted_reads++;
        last_read_accept = cycle;
      end

      // Bound the response time
      if (write_outstanding || read_outstanding) begin
        outstanding_age++;
        if (outstanding_age > RESPONSE_LIMIT) begin
          bench_log::error($sformatf("AXI: no response within %0d cfg_clk cycles", RESPONSE_LIMIT));
          outstanding_age = 0;
        end
      end else begin
        outstanding_age = 0;
      end
    end

    bvalid_last <= bvalid;
    bready_last <= bready;
    bresp_last <= bresp;
    rvalid_last <= rvalid;
    rready_last <= rready;
    rresp_last <= rresp;
    rdata_last <= rdata;
    slave_reset_last <= !cfg_rst_n;
    core_reset_history <= {core_reset_history[1:0], !core_reset_strip};
  end

endmodule
