// Navelwort-NoC slice

module navelwort_slice
  import noc_pkg::*;
(
  // Clocks, resets and test controls
  input  logic                                 clk,
  input  logic                                 cfg_clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_clk,
  input  logic                                 scan_en,
  input  logic [7:0]                           scan_in,
  output logic [7:0]                           scan_out,

  // West link
  input  logic [FLIT_WIDTH-1:0]                west_in_flit,
  input  logic                                 west_in_valid,
  output logic [NUM_TENANTS-1:0]               west_in_credit,
  output logic [FLIT_WIDTH-1:0]                west_out_flit,
  output logic                                 west_out_valid,
  input  logic [NUM_TENANTS-1:0]               west_out_credit,

  // East link
  input  logic [FLIT_WIDTH-1:0]                east_in_flit,
  input  logic                                 east_in_valid,
  output logic [NUM_TENANTS-1:0]               east_in_credit,
  output logic [FLIT_WIDTH-1:0]                east_out_flit,
  output logic                                 east_out_valid,
  input  logic [NUM_TENANTS-1:0]               east_out_credit,

  // North links, packed by tile
  input  logic [NUM_TILES*FLIT_WIDTH-1:0]      north_in_flit,
  input  logic [NUM_TILES-1:0]                 north_in_valid,
  output logic [NUM_TILES*NUM_TENANTS-1:0]     north_in_credit,
  output logic [NUM_TILES*FLIT_WIDTH-1:0]      north_out_flit,
  output logic [NUM_TILES-1:0]                 north_out_valid,
  input  logic [NUM_TILES*NUM_TENANTS-1:0]     north_out_credit,

  // South links, packed by tile
  input  logic [NUM_TILES*FLIT_WIDTH-1:0]      south_in_flit,
  input  logic [NUM_TILES-1:0]                 south_in_valid,
  output logic [NUM_TILES*NUM_TENANTS-1:0]     south_in_credit,
  output logic [NUM_TILES*FLIT_WIDTH-1:0]      south_out_flit,
  output logic [NUM_TILES-1:0]                 south_out_valid,
  input  logic [NUM_TILES*NUM_TENANTS-1:0]     south_out_credit,

  // Local ports, packed by tile
  input  logic [NUM_TILES*FLIT_WIDTH-1:0]      local_in_flit,
  input  logic [NUM_TILES-1:0]                 local_in_valid,
  output logic [NUM_TILES*NUM_TENANTS-1:0]     local_in_credit,
  output logic [NUM_TILES*FLIT_WIDTH-1:0]      local_out_flit,
  output logic [NUM_TILES-1:0]                 local_out_valid,
  input  logic [NUM_TILES*NUM_TENANTS-1:0]     local_out_credit,

  // AXI4-Lite register port
  input  logic [15:0]                          s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                           s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  output logic [1:0]                           s_axi_bresp,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  input  logic [15:0]                          s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                           s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready
);

  localparam int T = NUM_TENANTS;

  // Clock trees
  logic core_clk;
  logic cfg_tree_clk;

  // Reset registers
  logic [2:0]           root_reset_n;
  logic [NUM_TILES-1:0] tile_reset_n;
  logic [2:0]           west_gateway_reset_n;
  logic [2:0]           east_gateway_reset_n;
  logic                 config_reset_n;
  logic                 control_reset_n;
  logic                 cfg_reset_n;
  logic                 port_reset_n;

  // Row links between tiles
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_east_out_flit;
  logic [NUM_TILES-1:0]                 tile_east_out_valid;
  logic [NUM_TILES-1:0][T-1:0]          tile_east_in_credit;
  logic [NUM_TILES-1:0][FLIT_WIDTH-1:0] tile_west_out_flit;
  logic [NUM_TILES-1:0]                 tile_west_out_valid;
  logic [NUM_TILES-1:0][T-1:0]          tile_west_in_credit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_TILES:0][7:0]              scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gateway links toward the end tiles
  logic [FLIT_WIDTH-1:0] west_gateway_flit;
  logic                  west_gateway_valid;
  logic [FLIT_WIDTH-1:0] east_gateway_flit;
  logic                  east_gateway_valid;

  // Tuple SRAM ports
  logic        west_sram_enable;
  logic        west_sram_write;
  logic [7:0]  west_sram_address;
  logic [63:0] west_sram_wdata;
  logic [63:0] west_sram_rdata;
  logic        east_sram_enable;
  logic        east_sram_write;
  logic [7:0]  east_sram_address;
  logic [63:0] east_sram_wdata;
  logic [63:0] east_sram_rdata;

  // Register port handshake
  logic        core_reset;
  logic        core_request;
  logic        core_request_write;
  logic [15:2] core_request_address;
  logic [31:0] core_request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [1:0]  core_response;
  logic        core_idle;

  // Config strip
  logic [NUM_TILES-1:0]       tile_request_valid;
  logic [NUM_TILES-1:0]       tile_request_write;
  logic [NUM_TILES-1:0][9:0]  tile_request_address;
  logic [NUM_TILES-1:0][31:0] tile_request_wdata;
  logic [NUM_TILES-1:0]       tile_response_valid;
  logic [NUM_TILES-1:0][15:0] tile_response_rdata;
  logic                       west_request_valid;
  logic                       west_request_write;
  logic [9:0]                 west_request_address;
  logic [31:0]                west_request_wdata;
  logic                       west_response_valid;
  logic [31:0]                west_response_rdata;
  logic                       east_request_valid;
  logic                       east_response_valid;
  logic [31:0]                east_response_rdata;

  logic                       control_request_valid;
  logic                       control_request_write;
  logic [1:0]                 control_request_word;
  logic [NUM_TILES+2:0]       control_request_wdata;
  logic [31:0]                control_read_data;

  // Clock-gate force per unit, and its copies registered in the strip beside the tiles and the east gateway
  logic [NUM_TILES-1:0] tile_force;
  logic                 west_gateway_force;
  logic                 east_gateway_force;
  logic                 config_force;
  logic [NUM_TILES-1:0] tile_clock_force;
  logic                 east_gateway_clock_force;

  // Select the scan clock in test modes
  clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (cfg_tree_clk)
  );

  // Register rst_n at the root, in one copy for each half of the row, so that no root net runs from one end
  // of the slice to the other. Copy 0 serves the west half, copy 1 the east half and copy 2 the register
  // port, whose cfg_clk flops can sample it one clk cycle after it changes.
  for (genvar h = 0; h < 3; h++) begin : gen_root_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      root_reset_n[h] <= rst_n;
    end
  end

  // Register it once more per destination. Keep one flop per destination, since synthesis would otherwise
  // merge these flops, which share one input.
  for (genvar k = 0; k < NUM_TILES; k++) begin : gen_tile_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_reset_n[k] <= root_reset_n[k / (NUM_TILES / 2)];
    end
  end

  // Give each gateway three copies: its state, its arrival logic and its entry-valid flops
  for (genvar i = 0; i < 3; i++) begin : gen_gateway_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      west_gateway_reset_n[i] <= root_reset_n[0];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      east_gateway_reset_n[i] <= root_reset_n[1];
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    config_reset_n <= root_reset_n[0];
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    control_reset_n <= root_reset_n[0];
  end

  // Stretch cfg_rst_n by one cfg_clk cycle in its own domain.
  // The slave is reset from the pin as well, so that it stops at the first edge that samples the reset.
  always_ff @(posedge cfg_tree_clk) begin
    cfg_reset_n <= cfg_rst_n;
  end

  assign port_reset_n = cfg_reset_n & cfg_rst_n;

  // Flag the core reset from the root register too, so that the ready outputs fall no later than the core state
  assign core_reset = !root_reset_n[2] || !config_reset_n;

  // Enter tile 0 through lockup latches, open while the clock is low.
  // Tile 0's chain heads then see scan_in change only after the falling edge, as they see every later
  // tile's scan_out, which its own lockup latch drives.
  for (genvar c = 0; c < 8; c++) begin : gen_scan_lockup
    DLLx1_ASAP7_75t_R u_latch (
      .CLK (core_clk),
      .D   (scan_in[c]),
      .Q   (scan_chain[0][c])
    );
  end

  // Tie scan_out low until scan insertion
  assign scan_out = '0;

  // Row of router tiles
  for (genvar k = 0; k < NUM_TILES; k++) begin : gen_tile
    logic [FLIT_WIDTH-1:0] west_in_flit_k;
    logic                  west_in_valid_k;
    logic [T-1:0]          west_out_credit_k;
    logic [FLIT_WIDTH-1:0] east_in_flit_k;
    logic                  east_in_valid_k;
    logic [T-1:0]          east_out_credit_k;

    if (k == 0) begin : gen_west_end
      assign west_in_flit_k = west_gateway_flit;
      assign west_in_valid_k = west_gateway_valid;
      assign west_out_credit_k = west_out_credit;
    end else begin : gen_west_neighbour
      assign west_in_flit_k = tile_east_out_flit[k-1];
      assign west_in_valid_k = tile_east_out_valid[k-1];
      assign west_out_credit_k = tile_east_in_credit[k-1];
    end

    if (k == NUM_TILES - 1) begin : gen_east_end
      assign east_in_flit_k = east_gateway_flit;
      assign east_in_valid_k = east_gateway_valid;
      assign east_out_credit_k = east_out_credit;
    end else begin : gen_east_neighbour
      assign east_in_flit_k = tile_west_out_flit[k+1];
      assign east_in_valid_k = tile_west_out_valid[k+1];
      assign east_out_credit_k = tile_west_in_credit[k+1];
    end

    router_tile u_tile (
      .clk              (core_clk),
      .rst_n            (tile_reset_n[k]),
      .west_in_flit     (west_in_flit_k),
      .west_in_valid    (west_in_valid_k),
      .west_in_credit   (tile_west_in_credit[k]),
      .west_out_flit    (tile_west_out_flit[k]),
      .west_out_valid   (tile_west_out_valid[k]),
      .west_out_credit  (west_out_credit_k),
      .east_in_flit     (east_in_flit_k),
      .east_in_valid    (east_in_valid_k),
      .east_in_credit   (tile_east_in_credit[k]),
      .east_out_flit    (tile_east_out_flit[k]),
      .east_out_valid   (tile_east_out_valid[k]),
      .east_out_credit  (east_out_credit_k),
      .north_in_flit    (north_in_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .north_in_valid   (north_in_valid[k]),
      .north_in_credit  (north_in_credit[T*k +: T]),
      .north_out_flit   (north_out_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .north_out_valid  (north_out_valid[k]),
      .north_out_credit (north_out_credit[T*k +: T]),
      .south_in_flit    (south_in_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .south_in_valid   (south_in_valid[k]),
      .south_in_credit  (south_in_credit[T*k +: T]),
      .south_out_flit   (south_out_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .south_out_valid  (south_out_valid[k]),
      .south_out_credit (south_out_credit[T*k +: T]),
      .local_in_flit    (local_in_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .local_in_valid   (local_in_valid[k]),
      .local_in_credit  (local_in_credit[T*k +: T]),
      .local_out_flit   (local_out_flit[FLIT_WIDTH*k +: FLIT_WIDTH]),
      .local_out_valid  (local_out_valid[k]),
      .local_out_credit (local_out_credit[T*k +: T]),
      .cfg_req_valid    (tile_request_valid[k]),
      .cfg_req_write    (tile_request_write[k]),
      .cfg_req_addr     (tile_request_address[k]),
      .cfg_req_wdata    (tile_request_wdata[k]),
      .cfg_rsp_valid    (tile_response_valid[k]),
      .cfg_rsp_rdata    (tile_response_rdata[k]),
      .cfg_clock_force  (tile_clock_force[k]),
      .scan_in          (scan_chain[k]),
      .scan_out         (scan_chain[k+1]),
      .scan_en          (scan_en)
    );
  end

  // Row ends toward the slice ports
  assign west_out_flit = tile_west_out_flit[0];
  assign west_out_valid = tile_west_out_valid[0];
  assign east_out_flit = tile_east_out_flit[NUM_TILES-1];
  assign east_out_valid = tile_east_out_valid[NUM_TILES-1];

  // West gateway and its SRAM
  boundary_gateway u_west_gateway (
    .clk                      (core_clk),
    .rst_n                    (west_gateway_reset_n[0]),
    .arrival_rst_n            (west_gateway_reset_n[1]),
    .entry_rst_n              (west_gateway_reset_n[2]),
    .clock_force              (west_gateway_force),
    .scan_en                  (scan_en),
    .in_flit                  (west_in_flit),
    .in_valid                 (west_in_valid),
    .in_credit                (west_in_credit),
    .out_flit                 (west_gateway_flit),
    .out_valid                (west_gateway_valid),
    .out_credit               (tile_west_in_credit[0]),
    .register_request_valid   (west_request_valid),
    .register_request_write   (west_request_write),
    .register_request_address (west_request_address),
    .register_request_wdata   (west_request_wdata),
    .register_response_valid  (west_response_valid),
    .register_response_rdata  (west_response_rdata),
    .sram_enable              (west_sram_enable),
    .sram_write               (west_sram_write),
    .sram_address             (west_sram_address),
    .sram_wdata               (west_sram_wdata),
    .sram_rdata               (west_sram_rdata)
  );

  sram_256x64 u_west_sram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (west_sram_enable),
    .write   (west_sram_write),
    .address (west_sram_address),
    .wdata   (west_sram_wdata),
    .rdata   (west_sram_rdata)
  );

  // East gateway and its SRAM. Its register requests come from the last strip stage, under tile 7.
  boundary_gateway u_east_gateway (
    .clk                      (core_clk),
    .rst_n                    (east_gateway_reset_n[0]),
    .arrival_rst_n            (east_gateway_reset_n[1]),
    .entry_rst_n              (east_gateway_reset_n[2]),
    .clock_force              (east_gateway_clock_force),
    .scan_en                  (scan_en),
    .in_flit                  (east_in_flit),
    .in_valid                 (east_in_valid),
    .in_credit                (east_in_credit),
    .out_flit                 (east_gateway_flit),
    .out_valid                (east_gateway_valid),
    .out_credit               (tile_east_in_credit[NUM_TILES-1]),
    .register_request_valid   (east_request_valid),
    .register_request_write   (tile_request_write[NUM_TILES-1]),
    .register_request_address (tile_request_address[NUM_TILES-1]),
    .register_request_wdata   (tile_request_wdata[NUM_TILES-1]),
    .register_response_valid  (east_response_valid),
    .register_response_rdata  (east_response_rdata),
    .sram_enable              (east_sram_enable),
    .sram_write               (east_sram_write),
    .sram_address             (east_sram_address),
    .sram_wdata               (east_sram_wdata),
    .sram_rdata               (east_sram_rdata)
  );

  sram_256x64 u_east_sram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (east_sram_enable),
    .write   (east_sram_write),
    .address (east_sram_address),
    .wdata   (east_sram_wdata),
    .rdata   (east_sram_rdata)
  );

  // Register port on the cfg clock
  axi_lite_slave u_axi (
    .clk                  (cfg_tree_clk),
    .rst_n                (port_reset_n),
    .clock_force          (config_force),
    .scan_en              (scan_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .core_reset           (core_reset),
    .core_idle            (core_idle),
    .core_request         (core_request),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_wdata   (core_request_wdata),
    .core_ack             (core_ack),
    .core_rdata           (core_rdata),
    .core_response        (core_response)
  );

  // Config engine and strip
  config_bus u_config_bus (
    .clk                     (core_clk),
    .rst_n                   (config_reset_n),
    .stage_rst_n             (tile_reset_n),
    .clock_force             (config_force),
    .scan_en                 (scan_en),
    .request                 (core_request),
    .request_write           (core_request_write),
    .request_address         (core_request_address),
    .request_wdata           (core_request_wdata),
    .request_ack             (core_ack),
    .response_rdata          (core_rdata),
    .response_code           (core_response),
    .engine_idle             (core_idle),
    .tile_request_valid      (tile_request_valid),
    .tile_request_write      (tile_request_write),
    .tile_request_address    (tile_request_address),
    .tile_request_wdata      (tile_request_wdata),
    .tile_response_valid     (tile_response_valid),
    .tile_response_rdata     (tile_response_rdata),
    .west_request_valid      (west_request_valid),
    .west_request_write      (west_request_write),
    .west_request_address    (west_request_address),
    .west_request_wdata      (west_request_wdata),
    .west_response_valid     (west_response_valid),
    .west_response_rdata     (west_response_rdata),
    .east_request_valid      (east_request_valid),
    .east_response_valid     (east_response_valid),
    .east_response_rdata     (east_response_rdata),
    .control_request_valid   (control_request_valid),
    .control_request_write   (control_request_write),
    .control_request_word    (control_request_word),
    .control_request_wdata   (control_request_wdata),
    .control_read_data       (control_read_data),
    .tile_force              (tile_force),
    .east_gateway_force      (east_gateway_force),
    .tile_clock_force        (tile_clock_force),
    .east_gateway_clock_force (east_gateway_clock_force)
  );

  // Clock-gate control
  clock_gate_control u_clock_gate_control (
    .clk                (core_clk),
    .rst_n              (control_reset_n),
    .scan_en            (scan_en),
    .request_valid      (control_request_valid),
    .request_write      (control_request_write),
    .request_word       (control_request_word),
    .request_wdata      (control_request_wdata),
    .read_data          (control_read_data),
    .tile_force         (tile_force),
    .west_gateway_force (west_gateway_force),
    .east_gateway_force (east_gateway_force),
    .config_force       (config_force)
  );

endmodule
