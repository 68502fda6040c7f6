// Configuration engine and strip

module config_bus
  import noc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUM_TILES-1:0]        stage_rst_n,
  input  logic                        clock_force,
  input  logic                        scan_en,

  // Handshake with the register port
  input  logic                        request,
  input  logic                        request_write,
  input  logic [15:2]                 request_address,
  input  logic [31:0]                 request_wdata,
  output logic                        request_ack,
  output logic [31:0]                 response_rdata,
  output logic [1:0]                  response_code,
  output logic                        engine_idle,

  // Tile requests, one strip stage per tile. The last stage also drives the east gateway.
  output logic [NUM_TILES-1:0]        tile_request_valid,
  output logic [NUM_TILES-1:0]        tile_request_write,
  output logic [NUM_TILES-1:0][9:0]   tile_request_address,
  output logic [NUM_TILES-1:0][31:0]  tile_request_wdata,
  input  logic [NUM_TILES-1:0]        tile_response_valid,
  input  logic [NUM_TILES-1:0][15:0]  tile_response_rdata,

  // West gateway register port, beside the engine
  output logic                        west_request_valid,
  output logic                        west_request_write,
  output logic [9:0]                  west_request_address,
  output logic [31:0]                 west_request_wdata,
  input  logic                        west_response_valid,
  input  logic [31:0]                 west_response_rdata,

  // East gateway register port, through the strip
  output logic                        east_request_valid,
  input  logic                        east_response_valid,
  input  logic [31:0]                 east_response_rdata,

  // Clock-gate control registers
  output logic                        control_request_valid,
  output logic                        control_request_write,
  output logic [1:0]                  control_request_word,
  output logic [NUM_TILES+2:0]        control_request_wdata,
  input  logic [31:0]                 control_read_data,

  // Force-on bits from the control, registered in the strip stage beside each destination
  input  logic [NUM_TILES-1:0]        tile_force,
  input  logic                        east_gateway_force,
  output logic [NUM_TILES-1:0]        tile_clock_force,
  output logic                        east_gateway_clock_force
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [3:0] TARGET_EAST = 4'(NUM_TILES);
  localparam int MIDWAY = NUM_TILES / 2 - 1;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_STRIP_WAIT,
    ENGINE_WEST_WAIT,
    ENGINE_ACK
  } engine_state_t;

  engine_state_t engine_state;

  logic        engine_clk;
  logic        engine_enable;
  logic        accept;
  logic        region_tile;
  logic        region_tuple;
  logic        region_counter;
  logic        region_valid_word;
  logic        region_control;
  logic        region_gateway;
  logic        gateway_east;
  logic        strip_access;
  logic        west_access;
  logic [9:0]  gateway_address;

  // Strip stages. A request carries its target: tile 0 to 7, or 8 for the east gateway.
  logic [NUM_TILES-2:0]       stage_valid;
  logic [NUM_TILES-2:0][3:0]  stage_target;
  logic [NUM_TILES-1:0]       strip_response_valid;
  logic [NUM_TILES-1:0][31:0] strip_response_rdata;

  // Force bits of the east half, registered once midway along the strip
  logic                        midway_config_force;
  logic [NUM_TILES-1:MIDWAY+1] midway_tile_force;
  logic                        midway_east_force;

  // Decode the slice address map
  assign region_tile = !request_address[15];
  assign region_tuple = request_address[15:12] == 4'h8;
  assign region_counter = request_address[15:6] == 10'h240;
  assign region_valid_word = request_address[15:6] == 10'h244;
  assign region_control = (request_address[15:4] == 12'hA00) && (request_address[3:2] != 2'b11);
  assign region_gateway = region_tuple || region_counter || region_valid_word;

  // Select the gateway and its word address
  assign gateway_east = region_tuple ? request_address[11] : request_address[5];
  assign strip_access = region_tile || (region_gateway && gateway_east);
  assign west_access = region_gateway && !gateway_east;

  always_comb begin
    if (region_tuple) begin
      gateway_address = {1'b0, request_address[10:2]};
    end else if (region_valid_word) begin
      gateway_address = {2'b11, 5'd0, request_address[4:2]};
    end else begin
      gateway_address = {2'b10, 5'd0, request_address[4:2]};
    end
  end

  // Take a new request once
  assign accept = (engine_state == ENGINE_IDLE) && request;

  assign request_ack = engine_state == ENGINE_ACK;
  assign engine_idle = engine_state == ENGINE_IDLE;

  // Gate the engine by its own state. The strip stages have gates of their own.
  assign engine_enable = request | (engine_state != ENGINE_IDLE) | west_request_valid | !rst_n | clock_force;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Step the engine
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      response_rdata <= '0;
      response_code <= RESPONSE_OKAY;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (accept) begin
            response_code <= RESPONSE_OKAY;
            if (strip_access) begin
              engine_state <= ENGINE_STRIP_WAIT;
            end else if (west_access) begin
              engine_state <= ENGINE_WEST_WAIT;
            end else if (region_control) begin
              engine_state <= ENGINE_ACK;
              response_rdata <= request_write ? 32'd0 : control_read_data;
            end else begin
              engine_state <= ENGINE_ACK;
              response_rdata <= '0;
              response_code <= RESPONSE_DECERR;
            end
          end
        end
        ENGINE_STRIP_WAIT: begin
          if (strip_response_valid[0]) begin
            engine_state <= ENGINE_ACK;
            response_rdata <= request_write ? 32'd0 : strip_response_rdata[0];
          end
        end
        ENGINE_WEST_WAIT: begin
          if (west_response_valid) begin
            engine_state <= ENGINE_ACK;
            response_rdata <= request_write ? 32'd0 : west_response_rdata;
          end
        end
        default: begin
          if (!request) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the clock-gate control in the accept cycle
  assign control_request_valid = accept && region_control;
  assign control_request_write = request_write;
  assign control_request_word = request_address[3:2];
  assign control_request_wdata = request_wdata[NUM_TILES+2:0];

  // Issue a west gateway request pulse
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      west_request_valid <= 1'b0;
    end else begin
      west_request_valid <= accept && west_access;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (accept && west_access) begin
      west_request_write <= request_write;
      west_request_address <= gateway_address;
      west_request_wdata <= request_wdata;
    end
  end

  // One register stage per tile: requests pass east until their target, responses pass west merged by OR
  for (genvar k = 0; k < NUM_TILES; k++) begin : gen_stage
    logic        stage_clk;
    logic        stage_enable;
    logic        pass_in;
    logic [3:0]  target_in;
    logic        write_in;
    logic [9:0]  address_in;
    logic [31:0] wdata_in;
    logic        upstream_valid;
    logic [31:0] upstream_rdata;
    logic [31:0] own_rdata;
    logic        response_in;
    logic        valid;
    logic        tile_hit;
    logic        write;
    logic [9:0]  address;
    logic [31:0] wdata;
    logic        return_valid;
    logic [31:0] return_rdata;
    logic        force_copy;
    logic        tile_force_copy;

    // Take the request from the engine or from the stage to the west
    if (k == 0) begin : gen_first
      assign pass_in = accept && strip_access;
      assign target_in = region_tile ? {1'b0, request_address[14:12]} : TARGET_EAST;
      assign write_in = request_write;
      assign address_in = region_tile ? request_address[11:2] : gateway_address;
      assign wdata_in = request_wdata;
    end else begin : gen_next
      assign pass_in = stage_valid[k-1] && !tile_request_valid[k-1];
      assign target_in = stage_target[k-1];
      assign write_in = tile_request_write[k-1];
      assign address_in = tile_request_address[k-1];
      assign wdata_in = tile_request_wdata[k-1];
    end

    // Take the response from the stage to the east, or from the east gateway at the last stage
    if (k == NUM_TILES - 1) begin : gen_last
      assign upstream_valid = east_response_valid;
      assign upstream_rdata = east_response_valid ? east_response_rdata : 32'd0;
    end else begin : gen_inner
      assign upstream_valid = strip_response_valid[k+1];
      assign upstream_rdata = upstream_valid ? strip_response_rdata[k+1] : 32'd0;
    end

    assign own_rdata = tile_response_valid[k] ? {16'd0, tile_response_rdata[k]} : 32'd0;
    assign response_in = tile_response_valid[k] || upstream_valid;

    // Gate the stage by what enters it and by its own pulses, so that every pulse gets the edge that clears it
    assign stage_enable = pass_in | valid | response_in | return_valid | !stage_rst_n[k] | force_copy;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // Pass requests east
    always_ff @(posedge stage_clk) begin
      if (!stage_rst_n[k]) begin
        valid <= 1'b0;
        tile_hit <= 1'b0;
      end else begin
        valid <= pass_in;
        tile_hit <= pass_in && (target_in == 4'(k));
      end
    end

    always_ff @(posedge stage_clk) begin
      if (pass_in) begin
        write <= write_in;
        address <= address_in;
        wdata <= wdata_in;
      end
    end

    assign tile_request_valid[k] = tile_hit;
    assign tile_request_write[k] = write;
    assign tile_request_address[k] = address;
    assign tile_request_wdata[k] = wdata;

    // Keep the target for the stages further east
    if (k < NUM_TILES - 1) begin : gen_target
      logic [3:0] target;

      always_ff @(posedge stage_clk) begin
        if (pass_in) begin
          target <= target_in;
        end
      end

      assign stage_valid[k] = valid;
      assign stage_target[k] = target;
    end

    // Hand the east gateway its requests from the last stage
    if (k == NUM_TILES - 1) begin : gen_east_request
      logic east_hit;

      always_ff @(posedge stage_clk) begin
        if (!stage_rst_n[k]) begin
          east_hit <= 1'b0;
        end else begin
          east_hit <= pass_in && (target_in == TARGET_EAST);
        end
      end

      assign east_request_valid = east_hit;
    end

    // Pass responses west
    always_ff @(posedge stage_clk) begin
      if (!stage_rst_n[k]) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= response_in;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (response_in) begin
        return_rdata <= own_rdata | upstream_rdata;
      end
    end

    assign strip_response_valid[k] = return_valid;
    assign strip_response_rdata[k] = return_rdata;

    // Register the force bits beside their destinations, the east half's from their midway copies, so that
    // no force net spans more than half the row. They change power only, so two cycles of latency are
    // harmless, and these flops stay ungated so that a change always reaches them.
    if (k <= MIDWAY) begin : gen_force_near
      always_ff @(posedge clk) begin
        if (!stage_rst_n[k]) begin
          force_copy <= 1'b0;
          tile_force_copy <= 1'b0;
        end else begin
          force_copy <= clock_force;
          tile_force_copy <= tile_force[k];
        end
      end
    end else begin : gen_force_far
      always_ff @(posedge clk) begin
        if (!stage_rst_n[k]) begin
          force_copy <= 1'b0;
          tile_force_copy <= 1'b0;
        end else begin
          force_copy <= midway_config_force;
          tile_force_copy <= midway_tile_force[k];
        end
      end
    end

    assign tile_clock_force[k] = tile_force_copy;

    if (k == MIDWAY) begin : gen_midway_force
      always_ff @(posedge clk) begin
        if (!stage_rst_n[k]) begin
          midway_config_force <= 1'b0;
          midway_tile_force <= '0;
          midway_east_force <= 1'b0;
        end else begin
          midway_config_force <= clock_force;
          midway_tile_force <= tile_force[NUM_TILES-1:MIDWAY+1];
          midway_east_force <= east_gateway_force;
        end
      end
    end

    if (k == NUM_TILES - 1) begin : gen_east_force
      logic east_force_copy;

      always_ff @(posedge clk) begin
        if (!stage_rst_n[k]) begin
          east_force_copy <= 1'b0;
        end else begin
          east_force_copy <= midway_east_force;
        end
      end

      assign east_gateway_clock_force = east_force_copy;
    end
  end

  // Check one tile request at a time and responses only while waiting for them
  one_tile_request: assert property (@(posedge clk) disable iff (!rst_n) (tile_request_valid & (tile_request_valid - 1'b1)) == '0);
  strip_response_expected: assert property (@(posedge clk) disable iff (!rst_n) !strip_response_valid[0] || (engine_state == ENGINE_STRIP_WAIT));
  west_response_expected: assert property (@(posedge clk) disable iff (!rst_n) !west_response_valid || (engine_state == ENGINE_WEST_WAIT));
  east_response_expected: assert property (@(posedge clk) disable iff (!rst_n) !east_response_valid || (engine_state == ENGINE_STRIP_WAIT));

endmodule
