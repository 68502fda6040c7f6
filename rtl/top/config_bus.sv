// Configuration engine and strip

module config_bus
  import noc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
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

  // Tile requests, one strip stage per tile
  output logic [NUM_TILES-1:0]        tile_request_valid,
  output logic [NUM_TILES-1:0]        tile_request_write,
  output logic [NUM_TILES-1:0][9:0]   tile_request_address,
  output logic [NUM_TILES-1:0][31:0]  tile_request_wdata,
  input  logic [NUM_TILES-1:0]        tile_response_valid,
  input  logic [NUM_TILES-1:0][31:0]  tile_response_rdata,

  // Gateway register ports, west then east
  output logic [1:0]                  gateway_request_valid,
  output logic                        gateway_request_write,
  output logic [9:0]                  gateway_request_address,
  output logic [31:0]                 gateway_request_wdata,
  input  logic [1:0]                  gateway_response_valid,
  input  logic [1:0][31:0]            gateway_response_rdata,

  // Clock-gate control registers
  output logic                        control_request_valid,
  output logic                        control_request_write,
  output logic [1:0]                  control_request_word,
  output logic [NUM_TILES+2:0]        control_request_wdata,
  input  logic [31:0]                 control_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_TILE_WAIT,
    ENGINE_GATEWAY_WAIT,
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
  logic        gateway_east;
  logic [9:0]  gateway_address;

  logic [NUM_TILES-1:0]       stage_valid;
  logic [NUM_TILES-2:0][2:0]  stage_tile;
  logic [NUM_TILES-1:0]       strip_response_valid;
  logic [NUM_TILES-1:0][31:0] strip_response_rdata;

  // Decode the slice address map
  assign region_tile = !request_address[15];
  assign region_tuple = request_address[15:12] == 4'h8;
  assign region_counter = request_address[15:6] == 10'h240;
  assign region_valid_word = request_address[15:6] == 10'h244;
  assign region_control = (request_address[15:4] == 12'hA00) && (request_address[3:2] != 2'b11);

  // Select the gateway and its word address
  assign gateway_east = region_tuple ? request_address[11] : request_address[5];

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

  // Gate the engine and strip by their own activity
  assign engine_enable = request | (engine_state != ENGINE_IDLE) | (|stage_valid) | (|strip_response_valid) | (|gateway_request_valid) | !rst_n | clock_force;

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
            if (region_tile) begin
              engine_state <= ENGINE_TILE_WAIT;
            end else if (region_tuple || region_counter || region_valid_word) begin
              engine_state <= ENGINE_GATEWAY_WAIT;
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
        ENGINE_TILE_WAIT: begin
          if (strip_response_valid[0]) begin
            engine_state <= ENGINE_ACK;
            response_rdata <= request_write ? 32'd0 : strip_response_rdata[0];
          end
        end
        ENGINE_GATEWAY_WAIT: begin
          if (gateway_response_valid[gateway_east]) begin
            engine_state <= ENGINE_ACK;
            response_rdata <= request_write ? 32'd0 : gateway_response_rdata[gateway_east];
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

  // Issue a gateway request pulse
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      gateway_request_valid <= '0;
    end else begin
      gateway_request_valid[0] <= accept && (region_tuple || region_counter || region_valid_word) && !gateway_east;
      gateway_request_valid[1] <= accept && (region_tuple || region_counter || region_valid_word) && gateway_east;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (accept) begin
      gateway_request_write <= request_write;
      gateway_request_address <= gateway_address;
      gateway_request_wdata <= request_wdata;
    end
  end

  // Load the first strip stage
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      tile_request_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= accept && region_tile;
      tile_request_valid[0] <= accept && region_tile && (request_address[14:12] == 3'd0);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (accept && region_tile) begin
      stage_tile[0] <= request_address[14:12];
      tile_request_write[0] <= request_write;
      tile_request_address[0] <= request_address[11:2];
      tile_request_wdata[0] <= request_wdata;
    end
  end

  // Pass requests east, one stage per tile
  for (genvar k = 1; k < NUM_TILES; k++) begin : gen_request_stage
    logic pass_on;

    assign pass_on = stage_valid[k-1] && !tile_request_valid[k-1];

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
        tile_request_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= pass_on;
        tile_request_valid[k] <= pass_on && (stage_tile[k-1] == 3'(k));
      end
    end

    if (k < NUM_TILES - 1) begin : gen_tile_field
      always_ff @(posedge engine_clk) begin
        if (pass_on) begin
          stage_tile[k] <= stage_tile[k-1];
        end
      end
    end

    always_ff @(posedge engine_clk) begin
      if (pass_on) begin
        tile_request_write[k] <= tile_request_write[k-1];
        tile_request_address[k] <= tile_request_address[k-1];
        tile_request_wdata[k] <= tile_request_wdata[k-1];
      end
    end
  end

  // Pass responses west, merged by OR
  for (genvar k = 0; k < NUM_TILES; k++) begin : gen_response_stage
    logic        upstream_valid;
    logic [31:0] upstream_rdata;
    logic [31:0] own_rdata;

    if (k == NUM_TILES - 1) begin : gen_last
      assign upstream_valid = 1'b0;
      assign upstream_rdata = '0;
    end else begin : gen_inner
      assign upstream_valid = strip_response_valid[k+1];
      assign upstream_rdata = upstream_valid ? strip_response_rdata[k+1] : 32'd0;
    end

    assign own_rdata = tile_response_valid[k] ? tile_response_rdata[k] : 32'd0;

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        strip_response_valid[k] <= 1'b0;
      end else begin
        strip_response_valid[k] <= tile_response_valid[k] || upstream_valid;
      end
    end

    always_ff @(posedge engine_clk) begin
      if (tile_response_valid[k] || upstream_valid) begin
        strip_response_rdata[k] <= own_rdata | upstream_rdata;
      end
    end
  end

  // Check one tile request at a time and responses only while waiting for them
  one_tile_request: assert property (@(posedge clk) disable iff (!rst_n) (tile_request_valid & (tile_request_valid - 1'b1)) == '0);
  tile_response_expected: assert property (@(posedge clk) disable iff (!rst_n) !strip_response_valid[0] || (engine_state == ENGINE_TILE_WAIT));
  gateway_response_expected: assert property (@(posedge clk) disable iff (!rst_n) (gateway_response_valid == 2'b00) || (engine_state == ENGINE_GATEWAY_WAIT));

endmodule
