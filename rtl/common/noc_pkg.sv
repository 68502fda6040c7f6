// Navelwort-NoC shared definitions

package noc_pkg;

  // Tenant count, one VC per tenant on every link
  localparam int NUM_TENANTS = 5;

  localparam int FLIT_WIDTH = 72;
  localparam int TENANT_WIDTH = 3;
  localparam int NUM_PORTS = 5;
  localparam int NUM_TILES = 8;
  localparam int SLOTS_PER_VC = 2;

  // Port index, also the turn-mask bit and the exit-mask bit
  localparam int PORT_W = 0;
  localparam int PORT_E = 1;
  localparam int PORT_N = 2;
  localparam int PORT_S = 3;
  localparam int PORT_L = 4;

  // Flit type field
  localparam logic [1:0] FLIT_BODY = 2'b00;
  localparam logic [1:0] FLIT_HEAD = 2'b01;
  localparam logic [1:0] FLIT_TAIL = 2'b10;
  localparam logic [1:0] FLIT_SINGLE = 2'b11;

  // Route table output codes
  localparam logic [2:0] ROUTE_INVALID = 3'd0;
  localparam logic [2:0] ROUTE_W = 3'd1;
  localparam logic [2:0] ROUTE_E = 3'd2;
  localparam logic [2:0] ROUTE_N = 3'd3;
  localparam logic [2:0] ROUTE_S = 3'd4;
  localparam logic [2:0] ROUTE_L = 3'd5;
  localparam logic [2:0] ROUTE_Y = 3'd6;

  // Header fields
  function automatic logic [1:0] flit_type(input logic [FLIT_WIDTH-1:0] flit);
    return flit[71:70];
  endfunction

  function automatic logic [TENANT_WIDTH-1:0] flit_tenant(input logic [FLIT_WIDTH-1:0] flit);
    return flit[69:67];
  endfunction

  function automatic logic [4:0] flit_dst_x(input logic [FLIT_WIDTH-1:0] flit);
    return flit[4:0];
  endfunction

  function automatic logic [3:0] flit_dst_y(input logic [FLIT_WIDTH-1:0] flit);
    return flit[8:5];
  endfunction

  // Head and single flits start a packet, tail and single flits end one
  function automatic logic flit_starts_packet(input logic [FLIT_WIDTH-1:0] flit);
    return flit[70];
  endfunction

  function automatic logic flit_ends_packet(input logic [FLIT_WIDTH-1:0] flit);
    return flit[71];
  endfunction

endpackage
