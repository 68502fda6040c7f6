// Router input port

module input_port
  import noc_pkg::*;
#(
  parameter int PORT_INDEX = PORT_W
) (
  input  logic                                 clk,
  input  logic                                 state_clk,
  input  logic                                 rst_n,
  input  logic                                 gates_open,
  input  logic                                 reset_active,
  input  logic                                 scan_en,

  input  logic [FLIT_WIDTH-1:0]                in_flit,
  input  logic                                 in_valid,
  input  logic [NUM_TENANTS-1:0][3:0]          lookup_entry,

  input  logic [3:0]                           exit_mask [NUM_TENANTS],
  input  logic [3:0]                           slice_row,

  input  logic [NUM_TENANTS-1:0]               pick,
  input  logic [NUM_TENANTS-1:0]               vc_grant,
  output logic [NUM_TENANTS-1:0][NUM_PORTS-1:0] request_output,
  output logic [NUM_TENANTS-1:0]               front_opens,
  output logic [NUM_TENANTS-1:0]               front_closes,
  output logic [FLIT_WIDTH-1:0]                picked_flit,

  output logic [NUM_TENANTS-1:0]               vc_removed,
  output logic [NUM_TENANTS-1:0]               head_dropped,
  output logic                                 occupied
);

  localparam int T = NUM_TENANTS;
  localparam int S = SLOTS_PER_VC;

  logic [T-1:0]            arrival_vc;
  logic [T-1:0][S-1:0]     slot_write;
  logic [T-1:0][S-1:0]     slot_clk;
  logic                    arrival_clk;

  logic [FLIT_WIDTH-1:0]   slot_flit [T][S];
  logic [2:0]              slot_code [T][S];
  logic                    slot_turn [T][S];

  logic [1:0]              write_pointer [T];
  logic [1:0]              read_pointer [T];
  logic [T-1:0]            data_front;
  logic [T-1:0]            vc_occupied;
  logic [T-1:0]            dropping;
  logic [NUM_PORTS-1:0]    packet_output [T];

  logic [NUM_PORTS-1:0]    slot_forward [T][S];
  logic                    slot_head [T][S];
  logic [1:0]              slot_type [T][S];
  logic [FLIT_WIDTH-1:0]   front_flit [T];
  logic [NUM_PORTS-1:0]    front_forward [T];
  logic [T-1:0]            front_head;
  logic [T-1:0]            discard;

  // Decode the arriving tenant
  always_comb begin
    for (int v = 0; v < T; v++) begin
      arrival_vc[v] = in_valid & (flit_tenant(in_flit) == TENANT_WIDTH'(v));
    end
  end

  // Write the slot on valid and tenant alone
  for (genvar v = 0; v < T; v++) begin : gen_vc
    for (genvar s = 0; s < S; s++) begin : gen_slot
      logic [FLIT_WIDTH-1:0] flit;
      logic [2:0]            code;
      logic                  turn;

      assign slot_write[v][s] = arrival_vc[v] & (write_pointer[v][0] == 1'(s));

      // Clock the slot only when it is written. The gate is the write enable, so the slot
      // has no hold multiplexer and the force input does not open it.
      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[v][s] | reset_active),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[v][s])
      );

      always_ff @(posedge slot_clk[v][s]) begin
        flit <= in_flit;
        code <= lookup_entry[v][2:0];
        turn <= lookup_entry[v][3];
      end

      assign slot_flit[v][s] = flit;
      assign slot_code[v][s] = code;
      assign slot_turn[v][s] = turn;
    end
  end

  // Advance write pointers on the arrival gate
  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (in_valid | gates_open),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    for (int v = 0; v < T; v++) begin
      if (!rst_n) begin
        write_pointer[v] <= '0;
      end else if (arrival_vc[v]) begin
        write_pointer[v] <= write_pointer[v] + 2'd1;
      end
    end
  end

  // Resolve every slot from registered values
  always_comb begin
    for (int v = 0; v < T; v++) begin
      for (int s = 0; s < S; s++) begin
        logic [FLIT_WIDTH-1:0] flit;
        logic [3:0]            dst_y;
        logic [2:0]            code;
        logic                  is_y;
        logic [NUM_PORTS-1:0]  resolved;
        logic [NUM_PORTS-1:0]  permitted;

        flit = slot_flit[v][s];
        dst_y = flit_dst_y(flit);
        code = slot_code[v][s];
        is_y = (code == ROUTE_Y);

        // Pick N, S or L for a Y code by the slice row
        resolved[PORT_W] = (code == ROUTE_W);
        resolved[PORT_E] = (code == ROUTE_E);
        resolved[PORT_N] = (code == ROUTE_N) | (is_y & (dst_y < slice_row));
        resolved[PORT_S] = (code == ROUTE_S) | (is_y & (dst_y > slice_row));
        resolved[PORT_L] = (code == ROUTE_L) | (is_y & (dst_y == slice_row));

        // Remove U-turns and exits from the tenant's rectangle
        permitted = {NUM_PORTS{slot_turn[v][s]}};
        permitted[PORT_INDEX] = 1'b0;
        permitted[3:0] = permitted[3:0] & ~exit_mask[v];

        slot_forward[v][s] = resolved & permitted;
        slot_head[v][s] = flit_starts_packet(flit);
        slot_type[v][s] = flit_type(flit);
      end
    end
  end

  // Select the front slot of each VC
  always_comb begin
    for (int v = 0; v < T; v++) begin
      logic front;

      front = read_pointer[v][0];
      vc_occupied[v] = (write_pointer[v] != read_pointer[v]);
      front_forward[v] = slot_forward[v][front];
      front_head[v] = slot_head[v][front];
      front_opens[v] = (slot_type[v][front] == FLIT_HEAD);
      front_closes[v] = (slot_type[v][front] == FLIT_TAIL);
      front_flit[v] = slot_flit[v][data_front[v]];
    end
  end

  // Request an output, or discard a dropped packet's flit without allocation
  always_comb begin
    for (int v = 0; v < T; v++) begin
      logic head_drop;

      head_drop = ~|front_forward[v];
      discard[v] = vc_occupied[v] & (front_head[v] ? head_drop : dropping[v]);
      head_dropped[v] = vc_occupied[v] & front_head[v] & head_drop;

      if (!vc_occupied[v]) begin
        request_output[v] = '0;
      end else if (front_head[v]) begin
        request_output[v] = front_forward[v];
      end else if (dropping[v]) begin
        request_output[v] = '0;
      end else begin
        request_output[v] = packet_output[v];
      end
    end
  end

  assign vc_removed = discard | vc_grant;
  assign occupied = |vc_occupied;

  // Pre-select the flit of the arbiter's pick
  always_comb begin
    picked_flit = '0;
    for (int v = 0; v < T; v++) begin
      picked_flit = picked_flit | (front_flit[v] & {FLIT_WIDTH{pick[v]}});
    end
  end

  // Update read pointers and packet state
  always_ff @(posedge state_clk) begin
    for (int v = 0; v < T; v++) begin
      if (!rst_n) begin
        read_pointer[v] <= '0;
        data_front[v] <= 1'b0;
        dropping[v] <= 1'b0;
        packet_output[v] <= '0;
      end else begin
        // Keep a copy of the front slot bit for the 72-bit front multiplexer, so that the
        // read pointer drives only the control logic on the allocator path.
        if (vc_removed[v]) begin
          read_pointer[v] <= read_pointer[v] + 2'd1;
          data_front[v] <= ~data_front[v];
        end

        if (discard[v] & front_opens[v]) begin
          dropping[v] <= 1'b1;
        end else if (discard[v] & front_closes[v]) begin
          dropping[v] <= 1'b0;
        end

        // Load the packet output while the head waits, not on its grant, to keep the
        // allocator out of this path. Body flits reach the front only after their head leaves.
        if (vc_occupied[v] & front_opens[v]) begin
          packet_output[v] <= front_forward[v];
        end
      end
    end
  end

  // Check buffer invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int v = 0; v < T; v++) begin
        assert (!(arrival_vc[v] && (write_pointer[v] ^ read_pointer[v]) == 2'b10))
          else $error("input %0d: flit written into full VC %0d", PORT_INDEX, v);
        assert (!(discard[v] && vc_grant[v]))
          else $error("input %0d: VC %0d discarded and granted in one cycle", PORT_INDEX, v);
      end
    end
  end

endmodule
