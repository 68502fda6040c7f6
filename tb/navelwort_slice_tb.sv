// Slice testbench

module navelwort_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import noc_pkg::*;
  import bench_common_pkg::*;
  import slice_model_pkg::*;
  import link_agent_pkg::*;
  import slice_scoreboard_pkg::*;
  import slice_environment_pkg::*;

  localparam int T = NUM_TENANTS;
  localparam logic [7:0] ALL_TENANTS = 8'((1 << T) - 1);
  localparam logic [7:0] FULL_LOAD_TENANTS = 8'h0f;

  // Slice placement used by the tests: tile k sits in column 8 + k of row 5
  localparam int BASE_COLUMN = 8;
  localparam int WORK_ROW = 5;

  localparam int CODE_W = 1;
  localparam int CODE_E = 2;
  localparam int CODE_N = 3;
  localparam int CODE_S = 4;
  localparam int CODE_L = 5;
  localparam int CODE_Y = 6;

  // Columns east and west of the slice used by row traffic
  localparam int EAST_COLUMN = 31;
  localparam int WEST_COLUMN = 0;

  // Bounds from the specification
  localparam int HOP_CYCLES = 2;
  localparam int ROW_CYCLES = 18;
  localparam int ROW_CYCLES_LIMIT = 21;

  // Longest time a displaced gateway lookup may hold a head, pins to pins
  localparam int DISPLACED_HEAD_BOUND = 32;

  // Run parameters
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 40000;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Row links
  flit_t west_in_flit;
  logic west_in_valid;
  logic [T-1:0] west_in_credit;
  flit_t west_out_flit;
  logic west_out_valid;
  logic [T-1:0] west_out_credit;
  flit_t east_in_flit;
  logic east_in_valid;
  logic [T-1:0] east_in_credit;
  flit_t east_out_flit;
  logic east_out_valid;
  logic [T-1:0] east_out_credit;

  // Column and local links, packed by tile
  logic [NUM_TILES*FLIT_WIDTH-1:0] north_in_flit;
  logic [NUM_TILES-1:0] north_in_valid;
  logic [NUM_TILES*T-1:0] north_in_credit;
  logic [NUM_TILES*FLIT_WIDTH-1:0] north_out_flit;
  logic [NUM_TILES-1:0] north_out_valid;
  logic [NUM_TILES*T-1:0] north_out_credit;
  logic [NUM_TILES*FLIT_WIDTH-1:0] south_in_flit;
  logic [NUM_TILES-1:0] south_in_valid;
  logic [NUM_TILES*T-1:0] south_in_credit;
  logic [NUM_TILES*FLIT_WIDTH-1:0] south_out_flit;
  logic [NUM_TILES-1:0] south_out_valid;
  logic [NUM_TILES*T-1:0] south_out_credit;
  logic [NUM_TILES*FLIT_WIDTH-1:0] local_in_flit;
  logic [NUM_TILES-1:0] local_in_valid;
  logic [NUM_TILES*T-1:0] local_in_credit;
  logic [NUM_TILES*FLIT_WIDTH-1:0] local_out_flit;
  logic [NUM_TILES-1:0] local_out_valid;
  logic [NUM_TILES*T-1:0] local_out_credit;

  // Register port
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  logic [7:0] scan_out;

  // Links by slice link number
  flit_t link_in_flit [NUM_LINKS];
  logic link_in_valid [NUM_LINKS];
  wire [T-1:0] link_in_credit [NUM_LINKS];
  wire [FLIT_WIDTH-1:0] link_out_flit [NUM_LINKS];
  wire link_out_valid [NUM_LINKS];
  logic [T-1:0] link_out_credit [NUM_LINKS];

  // Reset pipeline mirror: the neighbours enter and leave reset on the slice's own edges. It starts out of reset
  // because the slice's own reset registers take two edges to pass rst_n on.
  logic reset_root = 1'b1;
  logic reset_strip = 1'b1;
  bit reset_seen = 0;

  // Loop bound kept in a variable, so that simulators do not unroll the per-link loops
  int link_count = NUM_LINKS;

  // Bench state
  slice_environment env;
  slice_model model;
  slice_scoreboard scoreboard;
  link_source sources [NUM_LINKS];
  link_sink sinks [NUM_LINKS];
  bit agents_ready = 0;
  bit core_reset_last = 0;
  bit junk_in_reset = 0;
  bit junk_when_idle = 0;
  longint reset_edges = 0;
  longint stall_limit = 1500;

  // Throughput window
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_out [NUM_LINKS];
  longint window_in [NUM_LINKS];
  realtime window_start_ns;
  realtime window_end_ns;

  // Slice input flits over the window, counted at the falling edge, and the window's first and last cycle
  longint window_flits_in [NUM_LINKS];
  longint window_samples = 0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;

  // Review-case observations
  longint east_busy_cycles = 0;
  longint east_idle_cycles = 0;
  bit east_window_open = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  navelwort_slice dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_mode        (1'b0),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .west_in_flit     (west_in_flit),
    .west_in_valid    (west_in_valid),
    .west_in_credit   (west_in_credit),
    .west_out_flit    (west_out_flit),
    .west_out_valid   (west_out_valid),
    .west_out_credit  (west_out_credit),
    .east_in_flit     (east_in_flit),
    .east_in_valid    (east_in_valid),
    .east_in_credit   (east_in_credit),
    .east_out_flit    (east_out_flit),
    .east_out_valid   (east_out_valid),
    .east_out_credit  (east_out_credit),
    .north_in_flit    (north_in_flit),
    .north_in_valid   (north_in_valid),
    .north_in_credit  (north_in_credit),
    .north_out_flit   (north_out_flit),
    .north_out_valid  (north_out_valid),
    .north_out_credit (north_out_credit),
    .south_in_flit    (south_in_flit),
    .south_in_valid   (south_in_valid),
    .south_in_credit  (south_in_credit),
    .south_out_flit   (south_out_flit),
    .south_out_valid  (south_out_valid),
    .south_out_credit (south_out_credit),
    .local_in_flit    (local_in_flit),
    .local_in_valid   (local_in_valid),
    .local_in_credit  (local_in_credit),
    .local_out_flit   (local_out_flit),
    .local_out_valid  (local_out_valid),
    .local_out_credit (local_out_credit),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready)
  );

  // Map the row links
  assign west_in_flit = link_in_flit[LINK_WEST];
  assign west_in_valid = link_in_valid[LINK_WEST];
  assign link_in_credit[LINK_WEST] = west_in_credit;
  assign link_out_flit[LINK_WEST] = west_out_flit;
  assign link_out_valid[LINK_WEST] = west_out_valid;
  assign west_out_credit = link_out_credit[LINK_WEST];
  assign east_in_flit = link_in_flit[LINK_EAST];
  assign east_in_valid = link_in_valid[LINK_EAST];
  assign link_in_credit[LINK_EAST] = east_in_credit;
  assign link_out_flit[LINK_EAST] = east_out_flit;
  assign link_out_valid[LINK_EAST] = east_out_valid;
  assign east_out_credit = link_out_credit[LINK_EAST];

  // Map the packed column and local links
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_tile_links
    assign north_in_flit[FLIT_WIDTH*tile +: FLIT_WIDTH] = link_in_flit[2 + 3*tile];
    assign north_in_valid[tile] = link_in_valid[2 + 3*tile];
    assign link_in_credit[2 + 3*tile] = north_in_credit[T*tile +: T];
    assign link_out_flit[2 + 3*tile] = north_out_flit[FLIT_WIDTH*tile +: FLIT_WIDTH];
    assign link_out_valid[2 + 3*tile] = north_out_valid[tile];
    assign north_out_credit[T*tile +: T] = link_out_credit[2 + 3*tile];
    assign south_in_flit[FLIT_WIDTH*tile +: FLIT_WIDTH] = link_in_flit[3 + 3*tile];
    assign south_in_valid[tile] = link_in_valid[3 + 3*tile];
    assign link_in_credit[3 + 3*tile] = south_in_credit[T*tile +: T];
    assign link_out_flit[3 + 3*tile] = south_out_flit[FLIT_WIDTH*tile +: FLIT_WIDTH];
    assign link_out_valid[3 + 3*tile] = south_out_valid[tile];
    assign south_out_credit[T*tile +: T] = link_out_credit[3 + 3*tile];
    assign local_in_flit[FLIT_WIDTH*tile +: FLIT_WIDTH] = link_in_flit[4 + 3*tile];
    assign local_in_valid[tile] = link_in_valid[4 + 3*tile];
    assign link_in_credit[4 + 3*tile] = local_in_credit[T*tile +: T];
    assign link_out_flit[4 + 3*tile] = local_out_flit[FLIT_WIDTH*tile +: FLIT_WIDTH];
    assign link_out_valid[4 + 3*tile] = local_out_valid[tile];
    assign local_out_credit[T*tile +: T] = link_out_credit[4 + 3*tile];
  end

  axi_lite_master u_axi (
    .clk        (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  // Drive idle links until the agents exist
  initial begin
    for (int link = 0; link < link_count; link++) begin
      link_in_flit[link] = '0;
      link_in_valid[link] = 1'b0;
      link_out_credit[link] = '0;
    end
  end

  always @(posedge clk) begin
    reset_root <= rst_n;
    reset_strip <= reset_root;
  end

  function automatic flit_t junk_flit();
    return {random_word(), random_word(), random_word()};
  endfunction

  // Move every link agent by one core clock edge
  always @(posedge clk) begin
    bit core_in_reset;
    bit sending;
    flit_t flit;
    logic [T-1:0] credit;

    cycle++;
    core_in_reset = !reset_strip;

    // Check the scan output in functional mode. The RTL ties it low, and layout stitches the chains behind it,
    // so that in the routed netlist it carries the last bit of each chain: it must be known, not low.
    if (reset_seen && $isunknown(scan_out)) bench_log::error($sformatf("scan_out is %b in functional mode", scan_out));

    // Check that a core reset edge leaves every link quiet and the register port refusing accesses. The last edge
    // held the core in reset, so it was edge R+2 or later of this reset.
    if (core_reset_last && reset_seen) begin
      for (int link = 0; link < link_count; link++) begin
        if (link_out_valid[link] !== 1'b0 || link_in_credit[link] !== '0) begin
          bench_log::error($sformatf("%s: out_valid %b, in_credit %b while the core domain is in reset",
                                link_name(link), link_out_valid[link], link_in_credit[link]));
        end
      end
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        bench_log::error($sformatf("AXI: awready %b wready %b arready %b after a clk edge that held the core in reset",
                                   s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end

    if (agents_ready && core_in_reset) begin
      reset_seen = 1;

      // Reset the neighbours with the slice, and offer junk the slice must ignore
      reset_edges++;
      model.core_reset();
      scoreboard.flush();
      for (int link = 0; link < link_count; link++) begin
        sources[link].reset();
        sinks[link].reset();
        if (junk_in_reset && !reset_root) begin
          link_in_valid[link] <= 1'b1;
          link_in_flit[link] <= junk_flit();
          link_out_credit[link] <= T'(random_word());
        end else begin
          link_in_valid[link] <= 1'b0;
          link_out_credit[link] <= '0;
        end
      end
    end else if (agents_ready && reset_seen) begin
      if (scoreboard.outstanding == 0) scoreboard.last_progress = cycle;
      for (int link = 0; link < link_count; link++) begin

        // Sink side: return credits, then take and check the flit
        credit = sinks[link].step(cycle, link_out_valid[link], link_out_flit[link]);
        link_out_credit[link] <= credit;
        if (link_out_valid[link] === 1'b1) begin
          scoreboard.delivered(link, link_out_flit[link], cycle);
          if (window_open) window_out[link]++;
        end

        // Source side: pick a flit by the counters held before this edge
        sources[link].generate_traffic();
        sending = sources[link].step(link_in_credit[link], flit);
        if (sending) begin
          scoreboard.sent(link, flit, cycle + 1);
          if (window_open) window_in[link]++;
        end else if (junk_when_idle) begin
          flit = junk_flit();
        end

        // Drive the new or the held flit. Random runs may drive junk on an idle link instead, to show that the slice
        // ignores the flit lines while valid is low.
        link_in_flit[link] <= flit;
        link_in_valid[link] <= sending;
      end
      if (window_open) window_cycles++;

      // Watch the east output while both owners stream
      if (east_window_open) begin
        if (link_out_valid[LINK_EAST] === 1'b1) east_busy_cycles++;
        else east_idle_cycles++;
      end

      // Catch a stalled slice
      if (scoreboard.outstanding > 0 && cycle - scoreboard.last_progress > stall_limit) begin
        bench_log::error($sformatf("no flit delivered for %0d cycles: %s", stall_limit, scoreboard.summary()));
        scoreboard.last_progress = cycle;
      end
    end
    core_reset_last = core_in_reset;
  end

  // Count the flits on the slice inputs over the window. At the falling edge the cycle count names the cycle that
  // ends at the next rising edge, as the scoreboard's wire and exit cycles do.
  always @(negedge clk) begin
    if (window_open) begin
      if (window_samples == 0) window_first_cycle = cycle + 1;
      window_last_cycle = cycle + 1;
      window_samples++;
      for (int link = 0; link < link_count; link++) begin
        if (link_in_valid[link] === 1'b1) window_flits_in[link]++;
      end
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      bench_log::error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Clock, reset and register helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Change cfg_rst_n at a falling clk edge only. Verilator lets a test process's change at a rising edge reach the
  // slice's cfg_rst_n register at that same edge, but not the logic that takes the pin through gates, and the two
  // would then act one cfg_clk edge apart.
  task automatic drive_cfg_reset(logic level);
    @(negedge clk);
    cfg_rst_n <= level;
  endtask

  task automatic apply_reset(bit core, bit config_port, int cycles);
    @(posedge clk);
    if (core) rst_n <= 1'b0;
    if (config_port) drive_cfg_reset(1'b0);
    wait_cycles(cycles);
    if (core) rst_n <= 1'b1;
    if (config_port) drive_cfg_reset(1'b1);
    @(posedge clk);
  endtask

  // Wait for the core reset pipeline to release the slice
  task automatic wait_core_running();
    while (!(reset_strip && rst_n)) @(posedge clk);
    @(posedge clk);
  endtask

  // Run one access through the master
  task automatic axi_access(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                            output axi_result_t result, input bit together = 0);
    int number;
    number = u_axi.submit(write, address, data, strobe, together);
    while (!u_axi.done(number)) @(posedge cfg_clk);
    result = u_axi.take(number);
  endtask

  // Register accesses queued by the tests and run in order by run_registers
  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ,
    ACCESS_REFUSED
  } access_kind_e;

  typedef struct {
    access_kind_e kind;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    logic [1:0]   expected;
  } register_access_t;

  register_access_t register_script[$];

  function automatic void write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    register_access_t access;
    access.kind = ACCESS_WRITE;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.expected = RESP_OKAY;
    register_script.push_back(access);
  endfunction

  function automatic void read_register(logic [15:0] address);
    register_access_t access;
    access.kind = ACCESS_READ;
    access.address = address;
    access.data = '0;
    access.strobe = '0;
    access.expected = RESP_OKAY;
    register_script.push_back(access);
  endfunction

  // A write that must be answered with the given error and change nothing
  function automatic void refuse_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                       logic [1:0] expected);
    register_access_t access;
    access.kind = ACCESS_REFUSED;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.expected = expected;
    register_script.push_back(access);
  endfunction

  // Hand every queued access to the master at once; it runs them in order, back to back
  task automatic run_registers();
    register_access_t access;
    register_access_t accesses[$];
    int numbers[$];
    axi_result_t result;
    while (register_script.size() > 0) begin
      access = register_script.pop_front();
      numbers.push_back(u_axi.submit(access.kind != ACCESS_READ, access.address, access.data, access.strobe));
      accesses.push_back(access);
    end
    while (numbers.size() > 0) begin
      while (!u_axi.done(numbers[0])) @(posedge cfg_clk);
      result = u_axi.take(numbers.pop_front());
      finish_access(accesses.pop_front(), result);
    end
  endtask

  // Check a finished access against the model
  function automatic void finish_access(register_access_t access, axi_result_t result);
    case (access.kind)
      ACCESS_WRITE: env.finish_write(access.address, access.data, access.strobe, result);
      ACCESS_READ: env.finish_read(access.address, result);
      default: env.refused_write(access.address, access.data, access.strobe, result, access.expected);
    endcase
  endfunction

  function automatic void set_route(int tile, int tenant, int dst_x, int code, int turn_mask);
    write_register(route_address(tile, tenant, dst_x), 32'(make_entry(code, turn_mask)));
  endfunction

  function automatic void set_tuple(int gateway, int entry, logic [63:0] word);
    write_register(tuple_address(gateway, entry, 0), word[31:0]);
    write_register(tuple_address(gateway, entry, 1), word[63:32]);
  endfunction

  function automatic void set_row(int tile, int row);
    write_register(tile_address(tile, TILE_WORD_ROW), 32'(row));
  endfunction

  function automatic void set_exit_mask(int tile, int tenant, int mask);
    write_register(tile_address(tile, TILE_WORD_EXIT_MASK + tenant), 32'(mask));
  endfunction

  // Read every drop counter and compare it with the model
  task automatic check_drop_counters();
    for (int unit = 0; unit < NUM_DROP_UNITS; unit++) begin
      for (int tenant = 0; tenant < T; tenant++) read_register(drop_count_address(unit, tenant));
    end
    run_registers();
    bench_log::progress($sformatf("drop counters match the model (%0d packets dropped so far)",
                                  scoreboard.dropped_packets));
  endtask

  // Read the drop counters of some units only
  task automatic check_unit_counters(int units[$]);
    foreach (units[index]) begin
      for (int tenant = 0; tenant < T; tenant++) read_register(drop_count_address(units[index], tenant));
    end
    run_registers();
  endtask

  function automatic int column(int tile);
    return BASE_COLUMN + tile;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Traffic helpers

  function automatic void stop_flows();
    env.stop_flows();
  endfunction

  function automatic void set_flow(int link, logic [7:0] tenant_mask, int rate_percent, int min_length,
                                   int max_length, int dst_x[$], int dst_y_min, int dst_y_max);
    env.set_flow(link, tenant_mask, rate_percent, min_length, max_length, dst_x, dst_y_min, dst_y_max);
  endfunction

  function automatic void push_packet(int link, int tenant, int length, int dst_x, int dst_y);
    void'(env.push_packet(link, tenant, length, dst_x, dst_y));
  endfunction

  function automatic void set_sink_hold(int link, int tenant, bit hold);
    sinks[link].hold[tenant] = hold;
  endfunction

  // Wait until every flit has left and every credit has come home
  task automatic wait_quiet(string what, int limit = 5000, bit report = 1);
    int waited;
    int restless;
    env.stop_flows();
    waited = 0;
    while (!env.quiet() && waited <= limit) begin
      @(posedge clk);
      waited++;
    end

    // Hold the quiet state a while to catch late or extra credits
    restless = 0;
    repeat (16) begin
      @(posedge clk);
      if (!env.quiet()) restless++;
    end
    env.report_quiet(what, waited, limit, restless, report);
  endtask

  // Count delivered flits per link over a window
  task automatic measure_window(int cycles);
    for (int link = 0; link < link_count; link++) begin
      window_out[link] = 0;
      window_in[link] = 0;
      window_flits_in[link] = 0;
    end
    window_cycles = 0;
    window_samples = 0;
    @(posedge clk);
    window_start_ns = $realtime;
    window_open = 1;
    wait_cycles(cycles);
    window_open = 0;
    window_end_ns = $realtime;
  endtask

  function automatic real window_rate(longint count);
    return 100.0 * real'(count) / real'(window_cycles);
  endfunction

  // Least output rate over every link that carries a flow, with its name
  function automatic real least_output_rate(output int least_link);
    real least;
    least = 1000.0;
    least_link = -1;
    for (int link = 0; link < link_count; link++) begin
      if (window_rate(window_out[link]) < least) begin
        least = window_rate(window_out[link]);
        least_link = link;
      end
    end
    return least;
  endfunction

  function automatic real least_input_rate(output int least_link);
    real least;
    least = 1000.0;
    least_link = -1;
    for (int link = 0; link < link_count; link++) begin
      if (window_rate(window_in[link]) < least) begin
        least = window_rate(window_in[link]);
        least_link = link;
      end
    end
    return least;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Table sets

  // Row traffic crosses every tile, column traffic turns in its own tile
  task automatic configure_workload(logic [7:0] tenant_mask = ALL_TENANTS);
    longint start;
    start = cycle;
    for (int tile = 0; tile < NUM_TILES; tile++) set_row(tile, WORK_ROW);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        if (!tenant_mask[tenant]) continue;
        set_route(tile, tenant, EAST_COLUMN, CODE_E, TURN_ALL & ~TURN_E);
        set_route(tile, tenant, WEST_COLUMN, CODE_W, TURN_ALL & ~TURN_W);
        set_route(tile, tenant, column(tile), CODE_Y, TURN_ALL);
      end
    end
    for (int tenant = 0; tenant < T; tenant++) begin
      if (!tenant_mask[tenant]) continue;
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, EAST_COLUMN), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_EAST, gateway_entry(tenant, WEST_COLUMN), make_tuple(1, 0, 31, 0, 15));
    end
    run_registers();
    bench_log::progress($sformatf("workload tables written in %0d cycles", cycle - start));
  endtask

  // Each tile maps W->E, E->W, N->S, S->L, L->N; the masks pick the tenants of each flow
  function automatic void set_workload_flows(int rate_percent, logic [7:0] tenant_mask [NUM_LINKS]);
    set_flow(LINK_WEST, tenant_mask[LINK_WEST], rate_percent, 1, 4, '{EAST_COLUMN}, 0, 15);
    set_flow(LINK_EAST, tenant_mask[LINK_EAST], rate_percent, 1, 4, '{WEST_COLUMN}, 0, 15);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      set_flow(link_north(tile), tenant_mask[link_north(tile)], rate_percent, 1, 4, '{column(tile)},
               WORK_ROW + 1, 15);
      set_flow(link_south(tile), tenant_mask[link_south(tile)], rate_percent, 1, 4, '{column(tile)},
               WORK_ROW, WORK_ROW);
      set_flow(link_local(tile), tenant_mask[link_local(tile)], rate_percent, 1, 4, '{column(tile)},
               0, WORK_ROW - 1);
    end
  endfunction

  function automatic void set_uniform_flows(int rate_percent, logic [7:0] tenant_mask);
    logic [7:0] masks [NUM_LINKS];
    for (int link = 0; link < link_count; link++) masks[link] = tenant_mask;
    set_workload_flows(rate_percent, masks);
  endfunction

  // Report the rates of a window
  function automatic void report_window(string what);
    string text;
    int link;
    text = "";
    for (link = 0; link < link_count; link++) text = {text, $sformatf(" %0.1f", window_rate(window_out[link]))};
    bench_log::progress($sformatf("%s: output rates over %0d cycles (west east then N S L by tile):%s", what, window_cycles,
                       text));
  endfunction

  // Report the share of cycles over the window in which the tiles' inputs, and the slice's own inputs, take a flit.
  // The tiles' column and local inputs are the slice's pins. Their row inputs are inside the slice, where the bench
  // does not reach, so they are counted from the crossings that the scoreboard traced.
  function automatic void report_input_load(string what);
    longint column_flits;
    longint slice_flits;
    longint row_flits;
    longint unsure;
    column_flits = 0;
    slice_flits = 0;
    for (int link = 0; link < link_count; link++) begin
      slice_flits += window_flits_in[link];
      if (link != LINK_WEST && link != LINK_EAST) column_flits += window_flits_in[link];
    end
    scoreboard.count_row_arrivals(HOP_CYCLES, window_first_cycle, window_last_cycle, row_flits, unsure);
    bench_log::progress($sformatf("%s: tile inputs took %0d flits in %0d cycles, %0d at the column and local pins",
                                  what, column_flits + row_flits, window_samples, column_flits));
    bench_log::progress($sformatf("%s: %0d over row links, %0d of which cross a window edge and count at their earliest cycle",
                                  what, row_flits, unsure));
    bench_log::figure({what, "_router_input_load_pct"},
                      100.0 * real'(column_flits + row_flits) / real'(window_samples * NUM_TILES * NUM_PORTS));
    bench_log::figure({what, "_slice_input_load_pct"}, 100.0 * real'(slice_flits) / real'(window_samples * link_count));
  endfunction

  `include "navelwort_slice_tests.svh"

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    // Arm the design's assertions only once reset has acted. Runs that start every register at random (the
    // gate-level ones) hold the slice's registered resets high until the bench's reset has passed through
    // them, and the assertions judge that state.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    bench_random::seed(seed);

    env = new();
    model = env.model;
    scoreboard = env.scoreboard;
    for (int link = 0; link < link_count; link++) begin
      sources[link] = env.sources[link];
      sinks[link] = env.sinks[link];
    end
    agents_ready = 1;
    bench_log::progress($sformatf("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns, %0d tenants", test_name, seed,
                       period_ns, 2.0 * period_ns, T));

    // Reset both domains together
    apply_reset(1, 1, 8);
    wait_core_running();
    $asserton;
    bench_log::progress("reset released");

    // Start the run's own process
    if (!known_test(test_name)) bench_log::error($sformatf("unknown test %s", test_name));
    test_started = 1;
    while (!test_finished) @(posedge clk);

    // Final checks common to every run
    wait_quiet("end of run");
    if (!u_axi.idle()) bench_log::error("AXI: an access is still outstanding at the end");
    if (u_axi.responses != u_axi.accepted_writes + u_axi.accepted_reads - lost_accesses) begin
      bench_log::error($sformatf("AXI: %0d accesses taken, %0d answered, %0d lost to cfg_rst_n", u_axi.accepted_writes +
                            u_axi.accepted_reads, u_axi.responses, lost_accesses));
    end
    $display("FIGURE cycles %0d", cycle);
    bench_log::progress($sformatf("%0d flits delivered, %0d packets dropped, %0d register accesses", scoreboard.delivered_flits,
                       scoreboard.dropped_packets, u_axi.responses));
    if (error_count == 0 && !verdict_printed) begin
      verdict_printed = 1;
      $display("BENCH PASS");
    end else if (!verdict_printed) begin
      verdict_printed = 1;
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
