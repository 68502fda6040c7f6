// Router tile

module router_tile
  import noc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [FLIT_WIDTH-1:0]   west_in_flit,
  input  logic                    west_in_valid,
  output logic [NUM_TENANTS-1:0]  west_in_credit,
  output logic [FLIT_WIDTH-1:0]   west_out_flit,
  output logic                    west_out_valid,
  input  logic [NUM_TENANTS-1:0]  west_out_credit,

  input  logic [FLIT_WIDTH-1:0]   east_in_flit,
  input  logic                    east_in_valid,
  output logic [NUM_TENANTS-1:0]  east_in_credit,
  output logic [FLIT_WIDTH-1:0]   east_out_flit,
  output logic                    east_out_valid,
  input  logic [NUM_TENANTS-1:0]  east_out_credit,

  input  logic [FLIT_WIDTH-1:0]   north_in_flit,
  input  logic                    north_in_valid,
  output logic [NUM_TENANTS-1:0]  north_in_credit,
  output logic [FLIT_WIDTH-1:0]   north_out_flit,
  output logic                    north_out_valid,
  input  logic [NUM_TENANTS-1:0]  north_out_credit,

  input  logic [FLIT_WIDTH-1:0]   south_in_flit,
  input  logic                    south_in_valid,
  output logic [NUM_TENANTS-1:0]  south_in_credit,
  output logic [FLIT_WIDTH-1:0]   south_out_flit,
  output logic                    south_out_valid,
  input  logic [NUM_TENANTS-1:0]  south_out_credit,

  input  logic [FLIT_WIDTH-1:0]   local_in_flit,
  input  logic                    local_in_valid,
  output logic [NUM_TENANTS-1:0]  local_in_credit,
  output logic [FLIT_WIDTH-1:0]   local_out_flit,
  output logic                    local_out_valid,
  input  logic [NUM_TENANTS-1:0]  local_out_credit,

  input  logic                    cfg_req_valid,
  input  logic                    cfg_req_write,
  input  logic [9:0]              cfg_req_addr,
  input  logic [31:0]             cfg_req_wdata,
  output logic                    cfg_rsp_valid,
  output logic [15:0]             cfg_rsp_rdata,
  input  logic                    cfg_clock_force,

  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,
  input  logic                    scan_en
);

  localparam int T = NUM_TENANTS;
  localparam int P = NUM_PORTS;

  logic [FLIT_WIDTH-1:0]   in_flit [P];
  logic [P-1:0]            in_valid;
  logic [T-1:0]            in_credit [P];
  logic [FLIT_WIDTH-1:0]   out_flit [P];
  logic [P-1:0]            out_valid;
  logic [T-1:0]            out_credit [P];

  logic [P-1:0]            input_clk;
  logic [P-1:0]            output_clk;
  logic [P-1:0]            flit_clk;
  logic [P-1:0]            credit_pending;

  logic [4:0]              lookup_column [P];
  logic [T-1:0][3:0]       lookup_entry [P];

  logic [3:0]              exit_mask [T];
  logic [3:0]              slice_row;
  logic                    table_write;
  logic [7:0]              table_index;
  logic [7:0]              table_write_data;
  logic [7:0]              table_read_data;

  logic [T-1:0][P-1:0]     request_output [P];
  logic [T-1:0]            front_opens [P];
  logic [T-1:0]            front_closes [P];
  logic [FLIT_WIDTH-1:0]   picked_flit [P];
  logic [T-1:0]            vc_removed [P];
  logic [T-1:0]            head_dropped [P];
  logic [P-1:0]            input_occupied;

  logic [T-1:0]            pick [P];
  logic [T-1:0]            vc_grant [P];
  logic [P-1:0]            output_grant [P];
  logic [T-1:0]            output_send [P];
  logic [P-1:0]            output_requested;
  logic                    reset_active;
  logic                    gates_open;
  logic [FLIT_WIDTH-1:0]   crossbar_flit [P];
  logic [T-1:0]            credit_available [P];
  logic [P-1:0]            credit_low;

  // Gather the links by port index
  assign in_flit[PORT_W] = west_in_flit;
  assign in_valid[PORT_W] = west_in_valid;
  assign out_credit[PORT_W] = west_out_credit;
  assign west_in_credit = in_credit[PORT_W];
  assign west_out_flit = out_flit[PORT_W];
  assign west_out_valid = out_valid[PORT_W];

  assign in_flit[PORT_E] = east_in_flit;
  assign in_valid[PORT_E] = east_in_valid;
  assign out_credit[PORT_E] = east_out_credit;
  assign east_in_credit = in_credit[PORT_E];
  assign east_out_flit = out_flit[PORT_E];
  assign east_out_valid = out_valid[PORT_E];

  assign in_flit[PORT_N] = north_in_flit;
  assign in_valid[PORT_N] = north_in_valid;
  assign out_credit[PORT_N] = north_out_credit;
  assign north_in_credit = in_credit[PORT_N];
  assign north_out_flit = out_flit[PORT_N];
  assign north_out_valid = out_valid[PORT_N];

  assign in_flit[PORT_S] = south_in_flit;
  assign in_valid[PORT_S] = south_in_valid;
  assign out_credit[PORT_S] = south_out_credit;
  assign south_in_credit = in_credit[PORT_S];
  assign south_out_flit = out_flit[PORT_S];
  assign south_out_valid = out_valid[PORT_S];

  assign in_flit[PORT_L] = local_in_flit;
  assign in_valid[PORT_L] = local_in_valid;
  assign out_credit[PORT_L] = local_out_credit;
  assign local_in_credit = in_credit[PORT_L];
  assign local_out_flit = out_flit[PORT_L];
  assign local_out_valid = out_valid[PORT_L];

  // Tie off scan until insertion
  assign scan_out = '0;

  // Register the reset and the force bit for the clock gate enables.
  // Both reach the tile late in the cycle from its strip stage, while each gate needs its enable well before
  // its own clock, which leads its registers'. The gates therefore open one cycle after reset asserts and
  // close one cycle after it ends, which the minimum reset of four cycles covers.
  always_ff @(posedge clk) begin
    reset_active <= ~rst_n;
    gates_open <= ~rst_n | cfg_clock_force;
  end

  // Gate per-port state from registered occupancy, credits and pulses.
  // Each gate stays open while a pulse register behind it is set, so the pulse always gets
  // the edge that clears it.
  for (genvar p = 0; p < P; p++) begin : gen_port_gate
    assign credit_pending[p] = |in_credit[p];

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_occupied[p] | credit_pending[p] | gates_open),
      .test_enable (scan_en),
      .gated_clk   (input_clk[p])
    );

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_requested[p] | out_valid[p] | credit_low[p] | gates_open),
      .test_enable (scan_en),
      .gated_clk   (output_clk[p])
    );

    // Open the wide output register only in cycles that can load it
    clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (output_requested[p] | gates_open),
      .test_enable (scan_en),
      .gated_clk   (flit_clk[p])
    );
  end

  // Read the route table at each arriving flit's column
  always_comb begin
    for (int p = 0; p < P; p++) begin
      lookup_column[p] = flit_dst_x(in_flit[p]);
    end
  end

  route_table u_route_table (
    .clk           (clk),
    .reset_active  (reset_active),
    .scan_en       (scan_en),
    .lookup_column (lookup_column),
    .lookup_entry  (lookup_entry),
    .write_enable  (table_write),
    .access_index  (table_index),
    .write_data    (table_write_data),
    .read_data     (table_read_data)
  );

  // Input ports
  input_port #(
    .PORT_INDEX (PORT_W)
  ) u_west_input (
    .clk            (clk),
    .state_clk      (input_clk[PORT_W]),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .in_flit        (in_flit[PORT_W]),
    .in_valid       (in_valid[PORT_W]),
    .lookup_entry   (lookup_entry[PORT_W]),
    .exit_mask      (exit_mask),
    .slice_row      (slice_row),
    .pick           (pick[PORT_W]),
    .vc_grant       (vc_grant[PORT_W]),
    .request_output (request_output[PORT_W]),
    .front_opens    (front_opens[PORT_W]),
    .front_closes   (front_closes[PORT_W]),
    .picked_flit    (picked_flit[PORT_W]),
    .vc_removed     (vc_removed[PORT_W]),
    .head_dropped   (head_dropped[PORT_W]),
    .occupied       (input_occupied[PORT_W])
  );

  input_port #(
    .PORT_INDEX (PORT_E)
  ) u_east_input (
    .clk            (clk),
    .state_clk      (input_clk[PORT_E]),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .in_flit        (in_flit[PORT_E]),
    .in_valid       (in_valid[PORT_E]),
    .lookup_entry   (lookup_entry[PORT_E]),
    .exit_mask      (exit_mask),
    .slice_row      (slice_row),
    .pick           (pick[PORT_E]),
    .vc_grant       (vc_grant[PORT_E]),
    .request_output (request_output[PORT_E]),
    .front_opens    (front_opens[PORT_E]),
    .front_closes   (front_closes[PORT_E]),
    .picked_flit    (picked_flit[PORT_E]),
    .vc_removed     (vc_removed[PORT_E]),
    .head_dropped   (head_dropped[PORT_E]),
    .occupied       (input_occupied[PORT_E])
  );

  input_port #(
    .PORT_INDEX (PORT_N)
  ) u_north_input (
    .clk            (clk),
    .state_clk      (input_clk[PORT_N]),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .in_flit        (in_flit[PORT_N]),
    .in_valid       (in_valid[PORT_N]),
    .lookup_entry   (lookup_entry[PORT_N]),
    .exit_mask      (exit_mask),
    .slice_row      (slice_row),
    .pick           (pick[PORT_N]),
    .vc_grant       (vc_grant[PORT_N]),
    .request_output (request_output[PORT_N]),
    .front_opens    (front_opens[PORT_N]),
    .front_closes   (front_closes[PORT_N]),
    .picked_flit    (picked_flit[PORT_N]),
    .vc_removed     (vc_removed[PORT_N]),
    .head_dropped   (head_dropped[PORT_N]),
    .occupied       (input_occupied[PORT_N])
  );

  input_port #(
    .PORT_INDEX (PORT_S)
  ) u_south_input (
    .clk            (clk),
    .state_clk      (input_clk[PORT_S]),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .in_flit        (in_flit[PORT_S]),
    .in_valid       (in_valid[PORT_S]),
    .lookup_entry   (lookup_entry[PORT_S]),
    .exit_mask      (exit_mask),
    .slice_row      (slice_row),
    .pick           (pick[PORT_S]),
    .vc_grant       (vc_grant[PORT_S]),
    .request_output (request_output[PORT_S]),
    .front_opens    (front_opens[PORT_S]),
    .front_closes   (front_closes[PORT_S]),
    .picked_flit    (picked_flit[PORT_S]),
    .vc_removed     (vc_removed[PORT_S]),
    .head_dropped   (head_dropped[PORT_S]),
    .occupied       (input_occupied[PORT_S])
  );

  input_port #(
    .PORT_INDEX (PORT_L)
  ) u_local_input (
    .clk            (clk),
    .state_clk      (input_clk[PORT_L]),
    .rst_n          (rst_n),
    .gates_open     (gates_open),
    .reset_active   (reset_active),
    .scan_en        (scan_en),
    .in_flit        (in_flit[PORT_L]),
    .in_valid       (in_valid[PORT_L]),
    .lookup_entry   (lookup_entry[PORT_L]),
    .exit_mask      (exit_mask),
    .slice_row      (slice_row),
    .pick           (pick[PORT_L]),
    .vc_grant       (vc_grant[PORT_L]),
    .request_output (request_output[PORT_L]),
    .front_opens    (front_opens[PORT_L]),
    .front_closes   (front_closes[PORT_L]),
    .picked_flit    (picked_flit[PORT_L]),
    .vc_removed     (vc_removed[PORT_L]),
    .head_dropped   (head_dropped[PORT_L]),
    .occupied       (input_occupied[PORT_L])
  );

  // Allocate VCs and switch
  vc_switch_allocator u_allocator (
    .input_clk        (input_clk),
    .output_clk       (output_clk),
    .rst_n            (rst_n),
    .request_output   (request_output),
    .front_opens      (front_opens),
    .front_closes     (front_closes),
    .credit_available (credit_available),
    .pick             (pick),
    .vc_grant         (vc_grant),
    .output_grant     (output_grant),
    .output_send      (output_send),
    .output_requested (output_requested)
  );

  crossbar u_crossbar (
    .picked_flit   (picked_flit),
    .output_grant  (output_grant),
    .crossbar_flit (crossbar_flit)
  );

  // Output ports
  output_port u_west_output (
    .output_clk       (output_clk[PORT_W]),
    .flit_clk         (flit_clk[PORT_W]),
    .input_clk        (input_clk[PORT_W]),
    .rst_n            (rst_n),
    .crossbar_flit    (crossbar_flit[PORT_W]),
    .send             (output_send[PORT_W]),
    .credit_in        (out_credit[PORT_W]),
    .credit_available (credit_available[PORT_W]),
    .credit_low       (credit_low[PORT_W]),
    .out_flit         (out_flit[PORT_W]),
    .out_valid        (out_valid[PORT_W]),
    .vc_removed       (vc_removed[PORT_W]),
    .credit_return    (in_credit[PORT_W])
  );

  output_port u_east_output (
    .output_clk       (output_clk[PORT_E]),
    .flit_clk         (flit_clk[PORT_E]),
    .input_clk        (input_clk[PORT_E]),
    .rst_n            (rst_n),
    .crossbar_flit    (crossbar_flit[PORT_E]),
    .send             (output_send[PORT_E]),
    .credit_in        (out_credit[PORT_E]),
    .credit_available (credit_available[PORT_E]),
    .credit_low       (credit_low[PORT_E]),
    .out_flit         (out_flit[PORT_E]),
    .out_valid        (out_valid[PORT_E]),
    .vc_removed       (vc_removed[PORT_E]),
    .credit_return    (in_credit[PORT_E])
  );

  output_port u_north_output (
    .output_clk       (output_clk[PORT_N]),
    .flit_clk         (flit_clk[PORT_N]),
    .input_clk        (input_clk[PORT_N]),
    .rst_n            (rst_n),
    .crossbar_flit    (crossbar_flit[PORT_N]),
    .send             (output_send[PORT_N]),
    .credit_in        (out_credit[PORT_N]),
    .credit_available (credit_available[PORT_N]),
    .credit_low       (credit_low[PORT_N]),
    .out_flit         (out_flit[PORT_N]),
    .out_valid        (out_valid[PORT_N]),
    .vc_removed       (vc_removed[PORT_N]),
    .credit_return    (in_credit[PORT_N])
  );

  output_port u_south_output (
    .output_clk       (output_clk[PORT_S]),
    .flit_clk         (flit_clk[PORT_S]),
    .input_clk        (input_clk[PORT_S]),
    .rst_n            (rst_n),
    .crossbar_flit    (crossbar_flit[PORT_S]),
    .send             (output_send[PORT_S]),
    .credit_in        (out_credit[PORT_S]),
    .credit_available (credit_available[PORT_S]),
    .credit_low       (credit_low[PORT_S]),
    .out_flit         (out_flit[PORT_S]),
    .out_valid        (out_valid[PORT_S]),
    .vc_removed       (vc_removed[PORT_S]),
    .credit_return    (in_credit[PORT_S])
  );

  output_port u_local_output (
    .output_clk       (output_clk[PORT_L]),
    .flit_clk         (flit_clk[PORT_L]),
    .input_clk        (input_clk[PORT_L]),
    .rst_n            (rst_n),
    .crossbar_flit    (crossbar_flit[PORT_L]),
    .send             (output_send[PORT_L]),
    .credit_in        (out_credit[PORT_L]),
    .credit_available (credit_available[PORT_L]),
    .credit_low       (credit_low[PORT_L]),
    .out_flit         (out_flit[PORT_L]),
    .out_valid        (out_valid[PORT_L]),
    .vc_removed       (vc_removed[PORT_L]),
    .credit_return    (in_credit[PORT_L])
  );

  // Configuration registers and drop counters
  tile_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .gates_open       (gates_open),
    .scan_en          (scan_en),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .exit_mask        (exit_mask),
    .slice_row        (slice_row),
    .head_dropped     (head_dropped)
  );

endmodule
