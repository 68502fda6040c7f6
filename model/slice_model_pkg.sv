// Slice reference model

package slice_model_pkg;

  import noc_pkg::*;

  // Slice links: west, east, then north, south and local of each tile
  localparam int NUM_LINKS = 2 + 3 * NUM_TILES;
  localparam int LINK_WEST = 0;
  localparam int LINK_EAST = 1;

  // Drop counter owners: tiles, then the two gateways
  localparam int UNIT_WEST_GATEWAY = NUM_TILES;
  localparam int UNIT_EAST_GATEWAY = NUM_TILES + 1;
  localparam int NUM_DROP_UNITS = NUM_TILES + 2;

  localparam int GATEWAY_WEST = 0;
  localparam int GATEWAY_EAST = 1;
  localparam int GATEWAY_ENTRIES = 256;

  // Tile-local word addresses
  localparam int TILE_WORD_EXIT_MASK = 'h100;
  localparam int TILE_WORD_ROW = 'h110;
  localparam int TILE_WORD_DROP_COUNT = 'h120;

  // Slice byte addresses
  localparam logic [15:0] CLOCK_ENABLE_ADDRESS = 16'hA000;
  localparam logic [15:0] CLOCK_FORCE_ADDRESS = 16'hA004;
  localparam logic [15:0] CLOCK_STATUS_ADDRESS = 16'hA008;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Route entry fields
  localparam int TURN_W = 1 << (3 + PORT_W);
  localparam int TURN_E = 1 << (3 + PORT_E);
  localparam int TURN_N = 1 << (3 + PORT_N);
  localparam int TURN_S = 1 << (3 + PORT_S);
  localparam int TURN_L = 1 << (3 + PORT_L);
  localparam int TURN_ALL = TURN_W | TURN_E | TURN_N | TURN_S | TURN_L;

  typedef enum int {
    READ_EXACT,
    READ_AT_MOST,
    READ_UNKNOWN
  } read_check_e;

  typedef enum int {
    REGION_TILE,
    REGION_TUPLE,
    REGION_GATEWAY_COUNT,
    REGION_ENTRY_VALID,
    REGION_CLOCK,
    REGION_RESERVED,
    REGION_NONE
  } region_e;

  typedef struct {
    bit dropped;
    int exit_link;
    int drop_unit;
    int tiles_crossed;
    bit through_gateway;
  } fate_t;

  function automatic int link_north(int tile);
    return 2 + 3 * tile;
  endfunction

  function automatic int link_south(int tile);
    return 3 + 3 * tile;
  endfunction

  function automatic int link_local(int tile);
    return 4 + 3 * tile;
  endfunction

  function automatic string link_name(int link);
    string sides[3] = '{"north", "south", "local"};
    if (link == LINK_WEST) return "west";
    if (link == LINK_EAST) return "east";
    return $sformatf("%s[%0d]", sides[(link - 2) % 3], (link - 2) / 3);
  endfunction

  function automatic string unit_name(int unit);
    if (unit == UNIT_WEST_GATEWAY) return "west gateway";
    if (unit == UNIT_EAST_GATEWAY) return "east gateway";
    return $sformatf("tile %0d", unit);
  endfunction

  function automatic logic [15:0] tile_address(int tile, int word);
    return 16'((tile << 12) | (word << 2));
  endfunction

  function automatic logic [15:0] route_address(int tile, int tenant, int dst_x);
    return tile_address(tile, (tenant << 5) | dst_x);
  endfunction

  function automatic logic [15:0] tuple_address(int gateway, int entry, bit high_word);
    return 16'('h8000 + gateway * 'h800 + entry * 8 + (high_word ? 4 : 0));
  endfunction

  function automatic logic [15:0] gateway_count_address(int gateway, int tenant);
    return 16'('h9000 + gateway * 'h20 + tenant * 4);
  endfunction

  function automatic logic [15:0] entry_valid_address(int gateway, int word);
    return 16'('h9100 + gateway * 'h20 + word * 4);
  endfunction

  function automatic logic [15:0] drop_count_address(int unit, int tenant);
    if (unit == UNIT_WEST_GATEWAY) return gateway_count_address(GATEWAY_WEST, tenant);
    if (unit == UNIT_EAST_GATEWAY) return gateway_count_address(GATEWAY_EAST, tenant);
    return tile_address(unit, TILE_WORD_DROP_COUNT + tenant);
  endfunction

  function automatic int gateway_entry(int tenant, int dst_x);
    return (tenant << 5) | dst_x;
  endfunction

  // Build a gateway tuple
  function automatic logic [63:0] make_tuple(bit valid, int x_min, int x_max, int y_min, int y_max,
                                             logic [31:0] reserved_high = 32'h0);
    logic [63:0] word;
    word = '0;
    word[4:0] = 5'(x_min);
    word[12:8] = 5'(x_max);
    word[19:16] = 4'(y_min);
    word[27:24] = 4'(y_max);
    word[31] = valid;
    word[63:32] = reserved_high;
    return word;
  endfunction

  function automatic logic [7:0] make_entry(int code, int turn_mask);
    return 8'(turn_mask | code);
  endfunction

  class slice_model;

    // Configuration as the registers hold it
    logic [7:0] route_entry [NUM_TILES][NUM_TENANTS][32];
    logic [3:0] exit_mask [NUM_TILES][NUM_TENANTS];
    logic [3:0] slice_row [NUM_TILES];
    logic [15:0] drop_count [NUM_DROP_UNITS][NUM_TENANTS];
    logic [63:0] tuple [2][GATEWAY_ENTRIES];
    bit tuple_known [2][GATEWAY_ENTRIES];
    bit entry_valid [2][GATEWAY_ENTRIES];
    logic [31:0] staging [2];
    bit clock_enable;
    logic [10:0] clock_force;

    // Set while packets may still be on their way to a drop
    bit traffic_active;

    // Loop bounds kept in variables, so that simulators do not unroll the loops
    int tiles;
    int tenants;
    int entries;

    function new();
      tiles = NUM_TILES;
      tenants = NUM_TENANTS;
      entries = GATEWAY_ENTRIES;
      for (int gateway = 0; gateway < 2; gateway++) begin
        for (int entry = 0; entry < entries; entry++) begin
          tuple_known[gateway][entry] = 0;
          tuple[gateway][entry] = '0;
        end
      end
      core_reset();
    endfunction

    // Clear everything that rst_n clears; the SRAM words stay
    function void core_reset();
      for (int tile = 0; tile < tiles; tile++) begin
        for (int tenant = 0; tenant < tenants; tenant++) begin
          for (int dst_x = 0; dst_x < 32; dst_x++) route_entry[tile][tenant][dst_x] = '0;
          exit_mask[tile][tenant] = '0;
        end
        slice_row[tile] = '0;
      end
      for (int unit = 0; unit < tiles + 2; unit++) begin
        for (int tenant = 0; tenant < tenants; tenant++) drop_count[unit][tenant] = '0;
      end
      for (int gateway = 0; gateway < 2; gateway++) begin
        for (int entry = 0; entry < entries; entry++) entry_valid[gateway][entry] = 0;
        staging[gateway] = '0;
      end
      clock_enable = 1;
      clock_force = '0;
      traffic_active = 0;
    endfunction

    function bit gateway_pass(int gateway, int tenant, logic [4:0] dst_x, logic [3:0] dst_y);
      int entry;
      logic [63:0] word;
      entry = gateway_entry(tenant, dst_x);
      word = tuple[gateway][entry];
      if (!entry_valid[gateway][entry]) return 0;
      if (!word[31]) return 0;
      if (dst_x < word[4:0] || dst_x > word[12:8]) return 0;
      if (dst_y < word[19:16] || dst_y > word[27:24]) return 0;
      return 1;
    endfunction

    // Resolve one tile's route for a head; returns the output port or -1 for a drop
    function int tile_route(int tile, int input_port, int tenant, logic [4:0] dst_x, logic [3:0] dst_y);
      logic [7:0] entry;
      int code;
      int output_port;
      entry = route_entry[tile][tenant][dst_x];
      code = int'(entry[2:0]);
      if (code == 0 || code == 7) return -1;
      if (!entry[3 + input_port]) return -1;
      case (code)
        1: output_port = PORT_W;
        2: output_port = PORT_E;
        3: output_port = PORT_N;
        4: output_port = PORT_S;
        5: output_port = PORT_L;
        default: begin
          if (dst_y < slice_row[tile]) output_port = PORT_N;
          else if (dst_y > slice_row[tile]) output_port = PORT_S;
          else output_port = PORT_L;
        end
      endcase
      if (output_port == input_port) return -1;
      if (output_port != PORT_L && exit_mask[tile][tenant][output_port]) return -1;
      return output_port;
    endfunction

    // Follow a packet from the slice link it enters by to its exit or its drop
    function fate_t predict(int source_link, logic [FLIT_WIDTH-1:0] head);
      fate_t fate;
      int tenant;
      logic [4:0] dst_x;
      logic [3:0] dst_y;
      int tile;
      int input_port;
      int output_port;

      tenant = int'(head[69:67]);
      dst_x = head[4:0];
      dst_y = head[8:5];
      fate.dropped = 0;
      fate.exit_link = -1;
      fate.drop_unit = -1;
      fate.tiles_crossed = 0;
      fate.through_gateway = 0;

      // Enter through a gateway or straight into a tile
      if (source_link == LINK_WEST) begin
        fate.through_gateway = 1;
        if (!gateway_pass(GATEWAY_WEST, tenant, dst_x, dst_y)) begin
          fate.dropped = 1;
          fate.drop_unit = UNIT_WEST_GATEWAY;
          return fate;
        end
        tile = 0;
        input_port = PORT_W;
      end else if (source_link == LINK_EAST) begin
        fate.through_gateway = 1;
        if (!gateway_pass(GATEWAY_EAST, tenant, dst_x, dst_y)) begin
          fate.dropped = 1;
          fate.drop_unit = UNIT_EAST_GATEWAY;
          return fate;
        end
        tile = NUM_TILES - 1;
        input_port = PORT_E;
      end else begin
        tile = (source_link - 2) / 3;
        input_port = PORT_N + (source_link - 2) % 3;
      end

      // Walk the row; a reversal is a U-turn, so the walk ends within the slice
      for (int hop = 0; hop <= tiles; hop++) begin
        output_port = tile_route(tile, input_port, tenant, dst_x, dst_y);
        if (output_port < 0) begin
          fate.dropped = 1;
          fate.drop_unit = tile;
          return fate;
        end
        fate.tiles_crossed++;
        case (output_port)
          PORT_E: begin
            if (tile == NUM_TILES - 1) begin
              fate.exit_link = LINK_EAST;
              return fate;
            end
            tile++;
            input_port = PORT_W;
          end
          PORT_W: begin
            if (tile == 0) begin
              fate.exit_link = LINK_WEST;
              return fate;
            end
            tile--;
            input_port = PORT_E;
          end
          PORT_N: begin
            fate.exit_link = link_north(tile);
            return fate;
          end
          PORT_S: begin
            fate.exit_link = link_south(tile);
            return fate;
          end
          default: begin
            fate.exit_link = link_local(tile);
            return fate;
          end
        endcase
      end
      $fatal(1, "slice model: packet from %s did not settle", link_name(source_link));
      return fate;
    endfunction

    // Count one dropped packet at its unit
    function void count_drop(int unit, int tenant);
      if (drop_count[unit][tenant] != 16'hFFFF) drop_count[unit][tenant]++;
    endfunction

    // Classify a byte address
    function region_e region_of(logic [15:0] address);
      if (address[15] == 1'b0) return REGION_TILE;
      if (address[15:12] == 4'h8) return REGION_TUPLE;
      // Counter words of tenants beyond the count are reserved words of their region
      if (address[15:6] == 10'(16'h9000 >> 6)) begin
        return int'(address[4:2]) < NUM_TENANTS ? REGION_GATEWAY_COUNT : REGION_RESERVED;
      end
      if (address[15:6] == 10'(16'h9100 >> 6)) return REGION_ENTRY_VALID;
      if (address[15:2] == CLOCK_ENABLE_ADDRESS[15:2]) return REGION_CLOCK;
      if (address[15:2] == CLOCK_FORCE_ADDRESS[15:2]) return REGION_CLOCK;
      if (address[15:2] == CLOCK_STATUS_ADDRESS[15:2]) return REGION_CLOCK;
      return REGION_NONE;
    endfunction

    // Apply a register write and return the expected response
    function logic [1:0] register_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      region_e region;
      int tile;
      int word;
      int gateway;
      int entry;
      int tenant;

      // Check the strobes before the address, as the slave does
      if (strobe != 4'hF) return RESP_SLVERR;
      region = region_of(address);
      if (region == REGION_NONE) return RESP_DECERR;
      case (region)
        REGION_TILE: begin
          tile = int'(address[14:12]);
          word = int'(address[11:2]);
          if (word < 'h100) begin
            tenant = word >> 5;
            if (tenant < NUM_TENANTS) route_entry[tile][tenant][word & 31] = data[7:0];
          end else if (word >= TILE_WORD_EXIT_MASK && word < TILE_WORD_EXIT_MASK + NUM_TENANTS) begin
            exit_mask[tile][word - TILE_WORD_EXIT_MASK] = data[3:0];
          end else if (word == TILE_WORD_ROW) begin
            slice_row[tile] = data[3:0];
          end else if (word >= TILE_WORD_DROP_COUNT && word < TILE_WORD_DROP_COUNT + NUM_TENANTS) begin
            drop_count[tile][word - TILE_WORD_DROP_COUNT] = data[15:0];
          end
        end
        REGION_TUPLE: begin
          gateway = int'(address[11]);
          entry = int'(address[10:3]);
          if (address[2] == 1'b0) begin
            staging[gateway] = data;
          end else begin
            tuple[gateway][entry] = {data, staging[gateway]};
            tuple_known[gateway][entry] = 1;
            entry_valid[gateway][entry] = 1;
          end
        end
        REGION_GATEWAY_COUNT: begin
          gateway = (address >= 16'h9020) ? GATEWAY_EAST : GATEWAY_WEST;
          tenant = int'(address[4:2]);
          drop_count[UNIT_WEST_GATEWAY + gateway][tenant] = data[15:0];
        end
        REGION_CLOCK: begin
          if (address[15:2] == CLOCK_ENABLE_ADDRESS[15:2]) clock_enable = data[0];
          if (address[15:2] == CLOCK_FORCE_ADDRESS[15:2]) clock_force = data[10:0];
        end
        default: begin
        end
      endcase
      return RESP_OKAY;
    endfunction

    // Predict a register read: response, data and how far the data can be checked
    function logic [1:0] register_read(logic [15:0] address, output logic [31:0] data, output read_check_e check);
      region_e region;
      int tile;
      int word;
      int gateway;
      int entry;
      int tenant;

      data = '0;
      check = READ_EXACT;
      region = region_of(address);
      case (region)
        REGION_NONE: return RESP_DECERR;
        REGION_TILE: begin
          tile = int'(address[14:12]);
          word = int'(address[11:2]);
          if (word < 'h100) begin
            tenant = word >> 5;
            if (tenant < NUM_TENANTS) data[7:0] = route_entry[tile][tenant][word & 31];
          end else if (word >= TILE_WORD_EXIT_MASK && word < TILE_WORD_EXIT_MASK + NUM_TENANTS) begin
            data[3:0] = exit_mask[tile][word - TILE_WORD_EXIT_MASK];
          end else if (word == TILE_WORD_ROW) begin
            data[3:0] = slice_row[tile];
          end else if (word >= TILE_WORD_DROP_COUNT && word < TILE_WORD_DROP_COUNT + NUM_TENANTS) begin
            data[15:0] = drop_count[tile][word - TILE_WORD_DROP_COUNT];
            if (traffic_active) check = READ_AT_MOST;
          end
        end
        REGION_TUPLE: begin
          gateway = int'(address[11]);
          entry = int'(address[10:3]);
          data = address[2] ? tuple[gateway][entry][63:32] : tuple[gateway][entry][31:0];
          if (!tuple_known[gateway][entry]) check = READ_UNKNOWN;
        end
        REGION_GATEWAY_COUNT: begin
          gateway = (address >= 16'h9020) ? GATEWAY_EAST : GATEWAY_WEST;
          tenant = int'(address[4:2]);
          data[15:0] = drop_count[UNIT_WEST_GATEWAY + gateway][tenant];
          if (traffic_active) check = READ_AT_MOST;
        end
        REGION_ENTRY_VALID: begin
          gateway = (address[15:2] >= 14'(16'h9120 >> 2)) ? GATEWAY_EAST : GATEWAY_WEST;
          word = int'(address[4:2]);
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            data[bit_index] = entry_valid[gateway][32 * word + bit_index];
          end
        end
        REGION_CLOCK: begin
          if (address[15:2] == CLOCK_ENABLE_ADDRESS[15:2]) data[0] = clock_enable;
          if (address[15:2] == CLOCK_FORCE_ADDRESS[15:2]) data[10:0] = clock_force;
          if (address[15:2] == CLOCK_STATUS_ADDRESS[15:2]) data[10:0] = clock_force | {11{!clock_enable}};
        end
        default: begin
        end
      endcase
      return RESP_OKAY;
    endfunction

  endclass

endpackage
