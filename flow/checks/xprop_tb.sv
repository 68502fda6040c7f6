// Four-state check of the slice control outputs

`timescale 1ns/1ps

module xprop_tb;
  import noc_pkg::*;

  localparam int T = NUM_TENANTS;
  localparam int K = NUM_TILES;
  localparam int W = FLIT_WIDTH;

  // rst_n passes the root register and one strip register before the core logic, and the first
  // edge after those resets the flops. Two more cycles cover the cfg_clk register of cfg_rst_n.
  localparam int RESET_DEPTH = 2;
  localparam int RESET_MARGIN = 2;
  localparam int CHECK_START = RESET_DEPTH + 1 + RESET_MARGIN;
  localparam int RESET_CYCLES = 12;
  localparam int HANDSHAKE_LIMIT = 200;

  localparam int LINK_WEST = 0;
  localparam int LINK_EAST = 1;
  localparam int LINK_NORTH = 2;
  localparam int LINK_SOUTH = 3;
  localparam int LINK_LOCAL = 4;
  localparam int LINK_COUNT = 5;

  localparam int CONTROL_PORTS = 18;

  // Slice ports
  logic             clk;
  logic             cfg_clk;
  logic             rst_n;
  logic             cfg_rst_n;
  logic             test_mode;
  logic             scan_clk;
  logic             scan_en;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;
  logic [W-1:0]     west_in_flit;
  logic             west_in_valid;
  logic [T-1:0]     west_in_credit;
  logic [W-1:0]     west_out_flit;
  logic             west_out_valid;
  logic [T-1:0]     west_out_credit;
  logic [W-1:0]     east_in_flit;
  logic             east_in_valid;
  logic [T-1:0]     east_in_credit;
  logic [W-1:0]     east_out_flit;
  logic             east_out_valid;
  logic [T-1:0]     east_out_credit;
  logic [K*W-1:0]   north_in_flit;
  logic [K-1:0]     north_in_valid;
  logic [K*T-1:0]   north_in_credit;
  logic [K*W-1:0]   north_out_flit;
  logic [K-1:0]     north_out_valid;
  logic [K*T-1:0]   north_out_credit;
  logic [K*W-1:0]   south_in_flit;
  logic [K-1:0]     south_in_valid;
  logic [K*T-1:0]   south_in_credit;
  logic [K*W-1:0]   south_out_flit;
  logic [K-1:0]     south_out_valid;
  logic [K*T-1:0]   south_out_credit;
  logic [K*W-1:0]   local_in_flit;
  logic [K-1:0]     local_in_valid;
  logic [K*T-1:0]   local_in_credit;
  logic [K*W-1:0]   local_out_flit;
  logic [K-1:0]     local_out_valid;
  logic [K*T-1:0]   local_out_credit;
  logic [15:0]      s_axi_awaddr;
  logic [2:0]       s_axi_awprot;
  logic             s_axi_awvalid;
  logic             s_axi_awready;
  logic [31:0]      s_axi_wdata;
  logic [3:0]       s_axi_wstrb;
  logic             s_axi_wvalid;
  logic             s_axi_wready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_bvalid;
  logic             s_axi_bready;
  logic [15:0]      s_axi_araddr;
  logic [2:0]       s_axi_arprot;
  logic             s_axi_arvalid;
  logic             s_axi_arready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             s_axi_rvalid;
  logic             s_axi_rready;

  // Bench state
  int cycle;
  int checked_cycles;
  int unknown_ports;
  int unknown_before_reset;
  int errors;
  int flits_sent [LINK_COUNT];
  int credits_returned [LINK_COUNT];
  int flits_delivered [LINK_COUNT];
  bit seen_unknown [CONTROL_PORTS];
  logic [1:0] response;
  logic [31:0] read_data;

  navelwort_slice dut (.*);

  // Drive clk and cfg_clk from one process so that their rising edges share a time step
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("xprop: error, watchdog expired in cycle %0d", cycle);
    finish_run();
  end

  // Hold every input at a known value
  initial begin
    cycle = 0;
    checked_cycles = 0;
    unknown_ports = 0;
    unknown_before_reset = 0;
    errors = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_in_flit = '0;
    west_in_valid = 1'b0;
    west_out_credit = '0;
    east_in_flit = '0;
    east_in_valid = 1'b0;
    east_out_credit = '0;
    north_in_flit = '0;
    north_in_valid = '0;
    north_out_credit = '0;
    south_in_flit = '0;
    south_in_valid = '0;
    south_out_credit = '0;
    local_in_flit = '0;
    local_in_valid = '0;
    local_out_credit = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      flits_sent[link] = 0;
      credits_returned[link] = 0;
      flits_delivered[link] = 0;
    end
    for (int index = 0; index < CONTROL_PORTS; index++) begin
      seen_unknown[index] = 1'b0;
    end
  end

  // Note each control output that is unknown after reset has acted
  function automatic void check_port(input int index, input string name, input logic [63:0] value, input int width);
    string bits;
    if (^value === 1'bx) begin
      if (cycle < CHECK_START) begin
        unknown_before_reset++;
      end else if (!seen_unknown[index]) begin
        seen_unknown[index] = 1'b1;
        unknown_ports++;
        bits = $sformatf("%b", value);
        $display("xprop: unknown %s = %s in cycle %0d", name, bits.substr(64 - width, 63), cycle);
      end
    end
  endfunction

  // Check every control output just before each rising edge
  always @(negedge clk) begin
    #0.4;
    check_port(0, "west_in_credit", 64'(west_in_credit), $bits(west_in_credit));
    check_port(1, "west_out_valid", 64'(west_out_valid), $bits(west_out_valid));
    check_port(2, "east_in_credit", 64'(east_in_credit), $bits(east_in_credit));
    check_port(3, "east_out_valid", 64'(east_out_valid), $bits(east_out_valid));
    check_port(4, "north_in_credit", 64'(north_in_credit), $bits(north_in_credit));
    check_port(5, "north_out_valid", 64'(north_out_valid), $bits(north_out_valid));
    check_port(6, "south_in_credit", 64'(south_in_credit), $bits(south_in_credit));
    check_port(7, "south_out_valid", 64'(south_out_valid), $bits(south_out_valid));
    check_port(8, "local_in_credit", 64'(local_in_credit), $bits(local_in_credit));
    check_port(9, "local_out_valid", 64'(local_out_valid), $bits(local_out_valid));
    check_port(10, "s_axi_awready", 64'(s_axi_awready), $bits(s_axi_awready));
    check_port(11, "s_axi_wready", 64'(s_axi_wready), $bits(s_axi_wready));
    check_port(12, "s_axi_bresp", 64'(s_axi_bresp), $bits(s_axi_bresp));
    check_port(13, "s_axi_bvalid", 64'(s_axi_bvalid), $bits(s_axi_bvalid));
    check_port(14, "s_axi_arready", 64'(s_axi_arready), $bits(s_axi_arready));
    check_port(15, "s_axi_rresp", 64'(s_axi_rresp), $bits(s_axi_rresp));
    check_port(16, "s_axi_rvalid", 64'(s_axi_rvalid), $bits(s_axi_rvalid));
    check_port(17, "scan_out", 64'(scan_out), $bits(scan_out));
    if (cycle >= CHECK_START) begin
      checked_cycles++;
    end
  end

  // Count credits returned to the bench as a sender
  function automatic int ones(input logic [63:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index] === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge clk) begin
    credits_returned[LINK_WEST] += ones(64'(west_in_credit));
    credits_returned[LINK_EAST] += ones(64'(east_in_credit));
    credits_returned[LINK_NORTH] += ones(64'(north_in_credit));
    credits_returned[LINK_SOUTH] += ones(64'(south_in_credit));
    credits_returned[LINK_LOCAL] += ones(64'(local_in_credit));
  end

  // Take every delivered flit and return its credit in the next cycle
  always @(negedge clk) begin
    west_out_credit <= '0;
    east_out_credit <= '0;
    north_out_credit <= '0;
    south_out_credit <= '0;
    local_out_credit <= '0;
    if (west_out_valid === 1'b1) begin
      west_out_credit[flit_tenant(west_out_flit)] <= 1'b1;
      flits_delivered[LINK_WEST]++;
    end
    if (east_out_valid === 1'b1) begin
      east_out_credit[flit_tenant(east_out_flit)] <= 1'b1;
      flits_delivered[LINK_EAST]++;
    end
    for (int k = 0; k < K; k++) begin
      if (north_out_valid[k] === 1'b1) begin
        north_out_credit[T*k + flit_tenant(north_out_flit[W*k +: W])] <= 1'b1;
        flits_delivered[LINK_NORTH]++;
      end
      if (south_out_valid[k] === 1'b1) begin
        south_out_credit[T*k + flit_tenant(south_out_flit[W*k +: W])] <= 1'b1;
        flits_delivered[LINK_SOUTH]++;
      end
      if (local_out_valid[k] === 1'b1) begin
        local_out_credit[T*k + flit_tenant(local_out_flit[W*k +: W])] <= 1'b1;
        flits_delivered[LINK_LOCAL]++;
        $display("xprop: flit of tenant %0d delivered at local port %0d in cycle %0d", flit_tenant(local_out_flit[W*k +: W]), k, cycle);
      end
    end
  end

  // Build a flit
  function automatic logic [W-1:0] make_flit(input logic [1:0] kind, input int tenant, input int dst_x, input int dst_y);
    logic [W-1:0] flit;
    flit = '0;
    flit[71:70] = kind;
    flit[69:67] = 3'(tenant);
    flit[8:5] = 4'(dst_y);
    flit[4:0] = 5'(dst_x);
    flit[63:32] = 32'hC0DE0000 + 32'(cycle);
    return flit;
  endfunction

  // Send one flit on a link for one cycle
  task automatic send_flit(input int link, input int tile, input logic [W-1:0] flit);
    @(negedge clk);
    case (link)
      LINK_WEST: begin
        west_in_flit = flit;
        west_in_valid = 1'b1;
      end
      LINK_EAST: begin
        east_in_flit = flit;
        east_in_valid = 1'b1;
      end
      LINK_NORTH: begin
        north_in_flit[W*tile +: W] = flit;
        north_in_valid[tile] = 1'b1;
      end
      LINK_SOUTH: begin
        south_in_flit[W*tile +: W] = flit;
        south_in_valid[tile] = 1'b1;
      end
      default: begin
        local_in_flit[W*tile +: W] = flit;
        local_in_valid[tile] = 1'b1;
      end
    endcase
    flits_sent[link]++;
    @(negedge clk);
    case (link)
      LINK_WEST: begin
        west_in_flit = '0;
        west_in_valid = 1'b0;
      end
      LINK_EAST: begin
        east_in_flit = '0;
        east_in_valid = 1'b0;
      end
      LINK_NORTH: begin
        north_in_flit[W*tile +: W] = '0;
        north_in_valid[tile] = 1'b0;
      end
      LINK_SOUTH: begin
        south_in_flit[W*tile +: W] = '0;
        south_in_valid[tile] = 1'b0;
      end
      default: begin
        local_in_flit[W*tile +: W] = '0;
        local_in_valid[tile] = 1'b0;
      end
    endcase
  endtask

  // Write one register over AXI4-Lite
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("xprop: error, write of 0x%04h got no response", address);
      errors++;
    end else if (response !== 2'b00) begin
      $display("xprop: error, write of 0x%04h answered %b", address, response);
      errors++;
    end
  endtask

  // Read one register over AXI4-Lite and compare it
  task automatic axi_read(input logic [15:0] address, input logic [1:0] expected_response, input logic [31:0] expected);
    int waited;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    response = s_axi_rresp;
    read_data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("xprop: error, read of 0x%04h got no response", address);
      errors++;
    end else if (response !== expected_response || read_data !== expected) begin
      $display("xprop: error, read of 0x%04h gave %b 0x%08h, expected %b 0x%08h", address, response, read_data,
               expected_response, expected);
      errors++;
    end else begin
      $display("xprop: read 0x%04h = 0x%08h", address, read_data);
    end
  endtask

  // Tile register address from tile and word
  function automatic logic [15:0] tile_address(input int tile, input int word);
    return 16'((tile << 12) | (word << 2));
  endfunction

  // Wait a number of core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Compare the credits and deliveries with what the bench sent
  task automatic check_traffic(input string phase, input int local_expected);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (credits_returned[link] != flits_sent[link]) begin
        $display("xprop: error, %s: link %0d returned %0d credits for %0d flits", phase, link, credits_returned[link],
                 flits_sent[link]);
        errors++;
      end
    end
    if (flits_delivered[LINK_LOCAL] != local_expected) begin
      $display("xprop: error, %s: %0d flits delivered at local ports, expected %0d", phase, flits_delivered[LINK_LOCAL],
               local_expected);
      errors++;
    end
    $display("xprop: %s done in cycle %0d, %0d flits sent, %0d delivered", phase, cycle,
             flits_sent[0] + flits_sent[1] + flits_sent[2] + flits_sent[3] + flits_sent[4],
             flits_delivered[0] + flits_delivered[1] + flits_delivered[2] + flits_delivered[3] + flits_delivered[4]);
  endtask

  // Print the figure and stop
  task automatic finish_run;
    $display("xprop: %0d cycles checked from cycle %0d, %0d unknown values seen before reset acted", checked_cycles,
             CHECK_START, unknown_before_reset);
    if (unknown_before_reset == 0) begin
      $display("xprop: error, no unknown value seen before reset, so the check cannot see one");
      errors++;
    end
    if (errors != 0) begin
      $display("xprop: error, %0d bench errors, the run is not valid", errors);
    end
    $display("METRIC xprop_unknown_control_outputs %0d", unknown_ports);
    $finish;
  endtask

  // Reset, configure, run traffic, then each reset alone
  initial begin
    $display("xprop: rst_n and cfg_rst_n asserted, checking control outputs from cycle %0d", CHECK_START);
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xprop: resets released in cycle %0d", cycle);

    // Route tenant 0 to dst_x 3 east through tiles 0 to 2 and out at tile 3's local port
    $display("xprop: configuring route tables and the west gateway");
    for (int k = 0; k < 3; k++) begin
      axi_write(tile_address(k, 3), 32'h0000000A);
    end
    axi_write(tile_address(3, 3), 32'h0000000E);

    // Route tenant 1 from tile 2's north input to its local port
    axi_write(tile_address(2, 32 + 2), 32'h00000026);

    // Admit tenant 0 to every column at the west gateway
    axi_write(16'h8000 + 16'(3 * 8), 32'h8F001F00);
    axi_write(16'h8000 + 16'(3 * 8) + 16'd4, 32'h00000000);

    // Forward two packets and drop three, with a read in flight
    $display("xprop: traffic with a register read in flight");
    fork
      begin
        send_flit(LINK_WEST, 0, make_flit(FLIT_HEAD, 0, 3, 0));
        send_flit(LINK_WEST, 0, make_flit(FLIT_TAIL, 0, 3, 0));
      end
      send_flit(LINK_NORTH, 2, make_flit(FLIT_SINGLE, 1, 2, 0));
      send_flit(LINK_EAST, 0, make_flit(FLIT_SINGLE, 2, 5, 0));
      begin
        send_flit(LINK_SOUTH, 5, make_flit(FLIT_HEAD, T - 1, 0, 0));
        send_flit(LINK_SOUTH, 5, make_flit(FLIT_TAIL, T - 1, 0, 0));
      end
      send_flit(LINK_LOCAL, 6, make_flit(FLIT_SINGLE, 2, 6, 0));
      axi_read(tile_address(2, 32 + 2), 2'b00, 32'h00000026);
    join
    wait_cycles(40);
    check_traffic("traffic", 3);

    // Read the drop counters, entry-valid bits, gating status and an unmapped address
    axi_read(tile_address(5, 16'h120 + T - 1), 2'b00, 32'd1);
    axi_read(tile_address(6, 16'h120 + 2), 2'b00, 32'd1);
    axi_read(16'h9020 + 16'(4 * 2), 2'b00, 32'd1);
    axi_read(16'h9100, 2'b00, 32'h00000008);
    axi_read(16'hA008, 2'b00, 32'h00000000);
    axi_read(16'hB000, 2'b11, 32'h00000000);

    // Reset the register port alone while a packet crosses, then read in the first cycle after
    $display("xprop: cfg_rst_n alone in cycle %0d", cycle);
    fork
      send_flit(LINK_NORTH, 2, make_flit(FLIT_SINGLE, 1, 2, 0));
      begin
        @(negedge clk);
        cfg_rst_n = 1'b0;
        wait_cycles(4);
        cfg_rst_n = 1'b1;
        axi_read(tile_address(2, 32 + 2), 2'b00, 32'h00000026);
      end
    join
    wait_cycles(20);
    check_traffic("cfg_rst_n alone", 4);

    // Reset the core alone, then read in the first cycle after. The bench sends again only once the reset
    // pipeline has let the tiles go, as the neighbour slices would.
    $display("xprop: rst_n alone in cycle %0d", cycle);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    fork
      begin
        wait_cycles(RESET_DEPTH);
        send_flit(LINK_NORTH, 2, make_flit(FLIT_SINGLE, 1, 2, 0));
      end
      axi_read(tile_address(2, 32 + 2), 2'b00, 32'h00000000);
    join
    wait_cycles(30);
    check_traffic("rst_n alone", 4);
    finish_run();
  end

endmodule
