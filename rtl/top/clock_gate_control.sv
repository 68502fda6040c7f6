// Slice clock-gate control

module clock_gate_control
  import noc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Register access from the config engine
  input  logic                 request_valid,
  input  logic                 request_write,
  input  logic [1:0]           request_word,
  input  logic [NUM_TILES+2:0] request_wdata,
  output logic [31:0]          read_data,

  // Force-on per unit
  output logic [NUM_TILES-1:0] tile_force,
  output logic                 west_gateway_force,
  output logic                 east_gateway_force,
  output logic                 config_force
);

  localparam int UNIT_COUNT = NUM_TILES + 3;

  logic                  control_clk;
  logic                  control_enable;
  logic                  global_enable;
  logic [UNIT_COUNT-1:0] force_on;
  logic [UNIT_COUNT-1:0] force_status;
  logic [UNIT_COUNT-1:0] effective_force;
  logic                  update_pending;

  // Open the gate for a write, the update after it, or reset
  assign control_enable = (request_valid & request_write) | update_pending | !rst_n | config_force;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Update global enable and force bits
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      global_enable <= 1'b1;
      force_on <= '0;
    end else if (request_valid && request_write) begin
      if (request_word == 2'd0) begin
        global_enable <= request_wdata[0];
      end
      if (request_word == 2'd1) begin
        force_on <= request_wdata;
      end
    end
  end

  // Combine force bits with the global enable
  assign force_status = force_on | {UNIT_COUNT{!global_enable}};

  // Register the effective force in the cycle after a write. The force outputs then come from flops, so
  // that their long nets along the strip start apart from the read data path.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      effective_force <= '0;
    end else begin
      update_pending <= request_valid && request_write;
      if (update_pending) begin
        effective_force <= force_status;
      end
    end
  end

  assign tile_force = effective_force[NUM_TILES-1:0];
  assign west_gateway_force = effective_force[NUM_TILES];
  assign east_gateway_force = effective_force[NUM_TILES+1];
  assign config_force = effective_force[NUM_TILES+2];

  // Select read data
  always_comb begin
    read_data = '0;
    case (request_word)
      2'd0: read_data[0] = global_enable;
      2'd1: read_data[UNIT_COUNT-1:0] = force_on;
      2'd2: read_data[UNIT_COUNT-1:0] = force_status;
      default: read_data = '0;
    endcase
  end

endmodule
