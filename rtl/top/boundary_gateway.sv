// Slice boundary gateway

module boundary_gateway
  import noc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Copies of rst_n from flops of their own, one for the arrival and SRAM arbitration logic and one for
  // the entry-valid flops, so that no reset net fans out to the whole gateway
  input  logic                   arrival_rst_n,
  input  logic                   entry_rst_n,

  input  logic                   clock_force,
  input  logic                   scan_en,

  // Link from the neighbour slice
  input  logic [FLIT_WIDTH-1:0]  in_flit,
  input  logic                   in_valid,
  output logic [NUM_TENANTS-1:0] in_credit,

  // Link toward the end tile
  output logic [FLIT_WIDTH-1:0]  out_flit,
  output logic                   out_valid,
  input  logic [NUM_TENANTS-1:0] out_credit,

  // Register access from the config engine
  input  logic                   register_request_valid,
  input  logic                   register_request_write,
  input  logic [9:0]             register_request_address,
  input  logic [31:0]            register_request_wdata,
  output logic                   register_response_valid,
  output logic [31:0]            register_response_rdata,

  // Tuple SRAM
  output logic                   sram_enable,
  output logic                   sram_write,
  output logic [7:0]             sram_address,
  output logic [63:0]            sram_wdata,
  input  logic [63:0]            sram_rdata
);

  localparam int T = NUM_TENANTS;
  localparam int SLOT_COUNT = SLOTS_PER_VC * NUM_TENANTS;
  localparam int ROUTE_WIDTH = 9;
  localparam int ENTRY_COUNT = 256;
  localparam logic [3:0] ACCESS_WAIT_LIMIT = 4'd8;

  logic reset_active;

  // Arrival
  logic [TENANT_WIDTH-1:0] arrival_tenant;
  logic                    arrival_legal;
  logic                    arrival_head;
  logic                    arrival_slot;
  logic [T-1:0]            arrival_select;
  logic [T-1:0]            write_slot;

  // SRAM arbitration
  logic forced_access;
  logic arrival_launch;
  logic arrival_defer;
  logic replay_launch;
  logic access_launch;

  // Pending lookup queue, oldest at index 0
  logic [SLOT_COUNT*TENANT_WIDTH-1:0] queue_vc;
  logic [SLOT_COUNT-1:0]              queue_slot;
  logic [SLOT_COUNT*TENANT_WIDTH-1:0] queue_vc_next;
  logic [SLOT_COUNT-1:0]              queue_slot_next;
  logic [3:0]                         queue_count;
  logic [3:0]                         queue_push_index;
  logic [TENANT_WIDTH-1:0]            replay_vc;
  logic                               replay_slot;
  logic [SLOT_COUNT*ROUTE_WIDTH-1:0]  replay_candidate;
  logic [SLOT_COUNT-1:0]              replay_head_candidate;
  logic [ROUTE_WIDTH-1:0]             replay_route;
  logic                               replay_head;

  // Lookup in flight, with one-hot selects of its tenant and column
  logic                    lookup_valid;
  logic [4:0]              lookup_dst_x;
  logic [3:0]              lookup_dst_y;
  logic                    lookup_slot;
  logic [T-1:0]            lookup_vc_select;
  logic [31:0]             lookup_x_select;
  logic [7:0]              lookup_entry_next;
  logic [3:0]              lookup_dst_y_next;
  logic                    lookup_slot_next;
  logic [T-1:0]            lookup_vc_select_next;
  logic [31:0]             lookup_x_select_next;
  logic                    lookup_entry_valid;
  logic                    lookup_pass;
  logic [4:0]              tuple_x_min;
  logic [4:0]              tuple_x_max;
  logic [3:0]              tuple_y_min;
  logic [3:0]              tuple_y_max;

  // Per-VC results. Each comes in two versions, for a passing and a failing lookup, from registered
  // values alone, and the lookup's verdict selects one late in the cycle.
  logic [T-1:0]            occupied;
  logic [T-1:0]            front_head;
  logic [T-1:0]            front_known;
  logic [T-1:0]            front_discard;
  logic [T-1:0]            discard_settled;
  logic [T-1:0]            discard_on_fail;
  logic [T-1:0]            eligible_on_pass;
  logic [T-1:0]            eligible_on_fail;
  logic [T-1:0]            credit_below_full;
  logic [T-1:0]            grant_on_pass;
  logic [T-1:0]            grant_on_fail;
  logic [T-1:0]            grant;
  logic [T-1:0]            leave;
  logic [T*FLIT_WIDTH-1:0] front_flits;
  logic [FLIT_WIDTH-1:0]   flit_on_pass;
  logic [FLIT_WIDTH-1:0]   flit_on_fail;
  logic [T-1:0]            arbiter_mask;
  logic [T-1:0]            mask_after_grant;
  logic [T*16-1:0]         count_candidate;

  // Register access
  logic         request_tuple;
  logic         request_counter;
  logic         request_valid_word;
  logic         request_uses_sram;
  logic         request_counter_write;
  logic [2:0]   request_index;
  logic         access_valid;
  logic         access_write;
  logic         access_half;
  logic [7:0]   access_entry;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wait;
  logic [31:0]  staging;
  logic         read_return;
  logic         read_half;
  logic [31:0]  immediate_rdata;

  // Entry-valid flops
  logic [ENTRY_COUNT-1:0] entry_valid;
  logic                   tuple_commit;
  logic                   commit_pending;
  logic [7:0]             commit_entry;

  // Gated clocks
  logic lookup_clk;
  logic lookup_enable;
  logic core_clk;
  logic core_enable;
  logic register_clk;
  logic register_enable;
  logic entry_clk;
  logic entry_enable;
  logic flit_clk;
  logic flit_enable;
  logic count_clk;
  logic count_enable;

  assign reset_active = !rst_n;

  // Decode the arriving flit
  assign arrival_tenant = flit_tenant(in_flit);
  assign arrival_legal = in_valid && arrival_rst_n && (arrival_tenant < TENANT_WIDTH'(T));
  assign arrival_head = arrival_legal && flit_starts_packet(in_flit);
  assign arrival_slot = |(arrival_select & write_slot);

  // Arbitrate the SRAM for this cycle
  assign forced_access = access_valid && (access_wait == ACCESS_WAIT_LIMIT);
  assign replay_launch = arrival_rst_n && !forced_access && (queue_count != 4'd0);
  assign arrival_launch = !forced_access && (queue_count == 4'd0) && arrival_head;
  assign arrival_defer = arrival_head && !arrival_launch;
  assign access_launch = arrival_rst_n && access_valid && !replay_launch && !arrival_launch;

  // Read the replayed head from its slot
  assign replay_vc = queue_vc[TENANT_WIDTH-1:0];
  assign replay_slot = queue_slot[0];

  always_comb begin
    replay_route = '0;
    for (int i = 0; i < SLOT_COUNT; i++) begin
      replay_route = replay_route | replay_candidate[i*ROUTE_WIDTH +: ROUTE_WIDTH];
    end
  end

  assign replay_head = |replay_head_candidate;

  // Form the lookup address
  always_comb begin
    if (arrival_launch) begin
      lookup_entry_next = {arrival_tenant, flit_dst_x(in_flit)};
      lookup_dst_y_next = flit_dst_y(in_flit);
      lookup_slot_next = arrival_slot;
    end else begin
      lookup_entry_next = {replay_vc, replay_route[4:0]};
      lookup_dst_y_next = replay_route[8:5];
      lookup_slot_next = replay_slot;
    end
  end

  // Decode the tenant and column once, for the entry-valid select in the next cycle
  always_comb begin
    for (int t = 0; t < T; t++) begin
      lookup_vc_select_next[t] = lookup_entry_next[7:5] == TENANT_WIDTH'(t);
    end
    for (int x = 0; x < 32; x++) begin
      lookup_x_select_next[x] = lookup_entry_next[4:0] == 5'(x);
    end
  end

  // Drive the SRAM
  assign sram_enable = arrival_launch | replay_launch | access_launch;
  assign sram_write = access_launch & access_write;
  assign sram_address = access_launch ? access_entry : lookup_entry_next;
  assign sram_wdata = {access_wdata, staging};

  // Gate arrival state by the pin valid and lookups in flight
  assign lookup_enable = in_valid | lookup_valid | (queue_count != 4'd0) | reset_active | clock_force;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // Register the lookup in flight
  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= arrival_launch | replay_launch;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (arrival_launch || replay_launch) begin
      lookup_dst_x <= lookup_entry_next[4:0];
      lookup_dst_y <= lookup_dst_y_next;
      lookup_slot <= lookup_slot_next;
      lookup_vc_select <= lookup_vc_select_next;
      lookup_x_select <= lookup_x_select_next;
    end
  end

  // Queue deferred heads behind older ones
  assign queue_push_index = queue_count - {3'd0, replay_launch};

  always_comb begin
    queue_vc_next = queue_vc;
    queue_slot_next = queue_slot;
    if (replay_launch) begin
      queue_vc_next = queue_vc >> TENANT_WIDTH;
      queue_slot_next = queue_slot >> 1;
    end
    for (int i = 0; i < SLOT_COUNT; i++) begin
      if (arrival_defer && (queue_push_index == 4'(i))) begin
        queue_vc_next[i*TENANT_WIDTH +: TENANT_WIDTH] = arrival_tenant;
        queue_slot_next[i] = arrival_slot;
      end
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_push_index + {3'd0, arrival_defer};
    end
  end

  always_ff @(posedge lookup_clk) begin
    queue_vc <= queue_vc_next;
    queue_slot <= queue_slot_next;
  end

  // Select the entry-valid flop by the registered one-hot selects, in parallel with the SRAM read
  always_comb begin
    lookup_entry_valid = 1'b0;
    for (int t = 0; t < T; t++) begin
      lookup_entry_valid = lookup_entry_valid | (lookup_vc_select[t] && ((entry_valid[32*t +: 32] & lookup_x_select) != '0));
    end
  end

  // Judge the tuple read in the previous cycle with four parallel comparisons
  assign tuple_x_min = sram_rdata[4:0];
  assign tuple_x_max = sram_rdata[12:8];
  assign tuple_y_min = sram_rdata[19:16];
  assign tuple_y_max = sram_rdata[27:24];

  assign lookup_pass = lookup_entry_valid && sram_rdata[31] && (lookup_dst_x >= tuple_x_min) && (lookup_dst_x <= tuple_x_max) && (lookup_dst_y >= tuple_y_min) && (lookup_dst_y <= tuple_y_max);

  // Gate the rest by registered occupancy and pulses
  assign core_enable = (|occupied) | (|credit_below_full) | out_valid | (|in_credit) | register_request_valid | reset_active | clock_force;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Open the drop counters only for a counter write or a VC that can discard this cycle
  assign count_enable = request_counter_write | (|discard_settled) | (|discard_on_fail) | reset_active | clock_force;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Decode register requests
  assign request_tuple = !register_request_address[9];
  assign request_counter = register_request_address[9:8] == 2'b10;
  assign request_valid_word = register_request_address[9:8] == 2'b11;
  assign request_index = register_request_address[2:0];
  assign request_uses_sram = request_tuple && (!register_request_write || register_request_address[0]);
  assign request_counter_write = register_request_valid && register_request_write && request_counter;

  // Skid buffer, verdicts, credits and drop counter of each VC
  for (genvar v = 0; v < T; v++) begin : gen_vc
    logic [SLOTS_PER_VC-1:0][FLIT_WIDTH-1:0] slot_flit;
    logic [1:0]            write_pointer;
    logic [1:0]            read_pointer;
    logic [1:0]            verdict_done;
    logic [1:0]            verdict_pass;
    logic [1:0]            lookup_target;
    logic [1:0]            credit_count;
    logic [15:0]           drop_count;
    logic                  drop_state;
    logic                  credit_return;
    logic                  front_slot;
    logic                  data_slot;
    logic [1:0]            front_type;
    logic                  front_tail;
    logic                  lookup_here;
    logic                  settled_pass;
    logic                  settled_fail;
    logic                  forward_settled;
    logic                  forward_on_pass;
    logic                  has_credit;

    assign arrival_select[v] = arrival_tenant == TENANT_WIDTH'(v);
    assign write_slot[v] = write_pointer[0];

    // Write arriving flits into their slots
    for (genvar s = 0; s < SLOTS_PER_VC; s++) begin : gen_slot
      logic                  slot_write;
      logic                  slot_clk;
      logic [FLIT_WIDTH-1:0] flit;

      assign slot_write = arrival_legal && arrival_select[v] && (write_pointer[0] == 1'(s));

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write | reset_active | clock_force),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (slot_write) begin
          flit <= in_flit;
        end
      end

      assign slot_flit[s] = flit;
      assign lookup_target[s] = lookup_valid && lookup_vc_select[v] && (lookup_slot == 1'(s));

      // Offer this slot's route to the replay
      assign replay_candidate[(SLOTS_PER_VC*v+s)*ROUTE_WIDTH +: ROUTE_WIDTH] = ((replay_vc == TENANT_WIDTH'(v)) && (replay_slot == 1'(s))) ? flit[ROUTE_WIDTH-1:0] : '0;
      assign replay_head_candidate[SLOTS_PER_VC*v+s] = (replay_vc == TENANT_WIDTH'(v)) && (replay_slot == 1'(s)) && flit_starts_packet(flit) && !verdict_done[s];
    end

    // Advance the write pointer
    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
      end else if (arrival_legal && arrival_select[v]) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end

    // Classify the front flit. A head is settled by its stored verdict, or by the lookup judged this cycle.
    assign front_slot = read_pointer[0];
    assign front_type = front_slot ? slot_flit[1][71:70] : slot_flit[0][71:70];
    assign occupied[v] = write_pointer != read_pointer;
    assign front_head[v] = front_type[0];
    assign front_tail = front_type[1];
    assign lookup_here = lookup_target[front_slot];
    assign front_known[v] = verdict_done[front_slot] || lookup_here;
    assign settled_pass = !lookup_here && verdict_done[front_slot] && verdict_pass[front_slot];
    assign settled_fail = !lookup_here && verdict_done[front_slot] && !verdict_pass[front_slot];
    assign forward_settled = occupied[v] && (front_head[v] ? settled_pass : !drop_state);
    assign forward_on_pass = occupied[v] && front_head[v] && lookup_here;
    assign has_credit = credit_count != 2'd0;
    assign eligible_on_pass[v] = (forward_settled || forward_on_pass) && has_credit;
    assign eligible_on_fail[v] = forward_settled && has_credit;
    assign discard_settled[v] = occupied[v] && (front_head[v] ? settled_fail : drop_state);
    assign discard_on_fail[v] = forward_on_pass;
    assign front_discard[v] = discard_settled[v] || (discard_on_fail[v] && !lookup_pass);
    assign credit_below_full[v] = credit_count != 2'd2;

    // Free the slot and return its credit
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_pointer <= 2'd0;
        verdict_done <= 2'b00;
        drop_state <= 1'b0;
        credit_return <= 1'b0;
      end else begin
        if (leave[v]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        for (int s = 0; s < SLOTS_PER_VC; s++) begin
          if (leave[v] && (front_slot == 1'(s))) begin
            verdict_done[s] <= 1'b0;
          end else if (lookup_target[s]) begin
            verdict_done[s] <= 1'b1;
          end
        end
        if (front_discard[v]) begin
          drop_state <= !front_tail;
        end
        credit_return <= leave[v];
      end
    end

    assign in_credit[v] = credit_return;

    // Copy the read slot for the flit multiplexer alone, so that its 72 loads stay off the verdict and
    // arbiter path, which uses read_pointer. The keep attribute stops synthesis from merging the two.
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        data_slot <= 1'b0;
      end else if (leave[v]) begin
        data_slot <= !data_slot;
      end
    end

    assign front_flits[v*FLIT_WIDTH +: FLIT_WIDTH] = data_slot ? slot_flit[1] : slot_flit[0];

    // Record verdicts in their slots
    always_ff @(posedge core_clk) begin
      for (int s = 0; s < SLOTS_PER_VC; s++) begin
        if (lookup_target[s]) begin
          verdict_pass[s] <= lookup_pass;
        end
      end
    end

    // Count credits toward the end tile
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit_count <= 2'd2;
      end else begin
        credit_count <= credit_count + {1'b0, out_credit[v]} - {1'b0, grant[v]};
      end
    end

    // Count dropped packets, a write wins
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        drop_count <= '0;
      end else if (request_counter_write && (request_index == 3'(v))) begin
        drop_count <= register_request_wdata[15:0];
      end else if (front_discard[v] && front_head[v] && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end

    assign count_candidate[v*16 +: 16] = (request_index == 3'(v)) ? drop_count : 16'd0;

    // Check credits toward the tile and from the neighbour
    slot_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(arrival_legal && arrival_select[v]) || (write_pointer != (read_pointer ^ 2'b10)));
    credit_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !grant[v] || (credit_count != 2'd0));
    credit_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !out_credit[v] || (credit_count != 2'd2) || grant[v]);

    // Check that a head leaves only with its verdict, and one flit at a time
    head_leaves_judged: assert property (@(posedge clk) disable iff (!rst_n) !(leave[v] && front_head[v]) || front_known[v]);
    one_exit_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(grant[v] && front_discard[v]));
    data_slot_follows: assert property (@(posedge clk) disable iff (!rst_n) data_slot == front_slot);
    lookup_not_settled: assert property (@(posedge clk) disable iff (!rst_n) !lookup_here || !verdict_done[front_slot]);
    verdict_into_occupied: assert property (@(posedge clk) disable iff (!rst_n) !(|lookup_target) || occupied[v]);
  end

  // Pick one VC, round robin from the VC after the last grant. The mask marks the VCs at or after that one,
  // and an empty mask starts from VC 0.
  function automatic logic [T-1:0] round_robin(input logic [T-1:0] request, input logic [T-1:0] mask);
    logic [T-1:0] masked;
    logic [T-1:0] candidates;
    logic [T-1:0] pick;
    logic         taken;

    masked = request & mask;
    candidates = (masked != '0) ? masked : request;
    pick = '0;
    taken = 1'b0;
    for (int v = 0; v < T; v++) begin
      if (candidates[v] && !taken) begin
        pick[v] = 1'b1;
        taken = 1'b1;
      end
    end
    return pick;
  endfunction

  assign grant_on_pass = round_robin(eligible_on_pass, arbiter_mask);
  assign grant_on_fail = round_robin(eligible_on_fail, arbiter_mask);
  assign grant = lookup_pass ? grant_on_pass : grant_on_fail;
  assign leave = grant | front_discard;

  // Select the granted flit for either verdict
  always_comb begin
    flit_on_pass = '0;
    flit_on_fail = '0;
    for (int v = 0; v < T; v++) begin
      flit_on_pass = flit_on_pass | (grant_on_pass[v] ? front_flits[v*FLIT_WIDTH +: FLIT_WIDTH] : '0);
      flit_on_fail = flit_on_fail | (grant_on_fail[v] ? front_flits[v*FLIT_WIDTH +: FLIT_WIDTH] : '0);
    end
  end

  // Mark the VCs after the granted one
  always_comb begin
    mask_after_grant = '0;
    for (int v = 1; v < T; v++) begin
      mask_after_grant[v] = mask_after_grant[v-1] | grant[v-1];
    end
  end

  // Register the forwarded flit and move the mask on a grant
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      arbiter_mask <= '0;
    end else begin
      out_valid <= |grant;
      if (|grant) begin
        arbiter_mask <= mask_after_grant;
      end
    end
  end

  // Open the flit register only while a VC can be granted, since grant itself waits for the SRAM's verdict
  assign flit_enable = (|eligible_on_pass) | clock_force;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_enable),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (|grant) begin
      out_flit <= lookup_pass ? flit_on_pass : flit_on_fail;
    end
  end

  // Read counters and entry-valid words at once
  always_comb begin
    immediate_rdata = '0;
    if (!register_request_write && request_counter) begin
      for (int v = 0; v < T; v++) begin
        immediate_rdata[15:0] = immediate_rdata[15:0] | count_candidate[v*16 +: 16];
      end
    end
    if (!register_request_write && request_valid_word) begin
      immediate_rdata = entry_valid[32*request_index +: 32];
    end
  end

  // Gate register state by pending accesses
  assign register_enable = register_request_valid | access_valid | read_return | register_response_valid | commit_pending | reset_active | clock_force;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Hold an SRAM access until it gets the SRAM
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_wait <= 4'd0;
      read_return <= 1'b0;
    end else begin
      if (register_request_valid && request_uses_sram) begin
        access_valid <= 1'b1;
        access_wait <= 4'd0;
      end else if (access_launch) begin
        access_valid <= 1'b0;
      end else if (access_valid) begin
        access_wait <= access_wait + 4'd1;
      end
      read_return <= access_launch && !access_write;
    end
  end

  always_ff @(posedge register_clk) begin
    if (register_request_valid && request_uses_sram) begin
      access_write <= register_request_write;
      access_half <= register_request_address[0];
      access_entry <= register_request_address[8:1];
      access_wdata <= register_request_wdata;
    end
    if (access_launch) begin
      read_half <= access_half;
    end
  end

  // Stage the low word of a tuple
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (register_request_valid && register_request_write && request_tuple && !register_request_address[0]) begin
      staging <= register_request_wdata;
    end
  end

  // Answer register accesses
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      register_response_valid <= 1'b0;
      register_response_rdata <= '0;
    end else begin
      register_response_valid <= (register_request_valid && !request_uses_sram) || tuple_commit || read_return;
      if (read_return) begin
        register_response_rdata <= read_half ? sram_rdata[63:32] : sram_rdata[31:0];
      end else if (register_request_valid) begin
        register_response_rdata <= immediate_rdata;
      end else begin
        register_response_rdata <= '0;
      end
    end
  end

  // Set the entry-valid flop in the cycle after a tuple commit, so that its 256 enables do not wait for this
  // cycle's SRAM arbitration. The first lookup that can follow a commit is judged a cycle later still.
  assign tuple_commit = access_launch && access_write;

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= tuple_commit;
    end
  end

  always_ff @(posedge register_clk) begin
    if (tuple_commit) begin
      commit_entry <= access_entry;
    end
  end

  assign entry_enable = commit_pending | !entry_rst_n | clock_force;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!entry_rst_n) begin
      entry_valid <= '0;
    end else if (commit_pending) begin
      entry_valid[commit_entry] <= 1'b1;
    end
  end

  // Check SRAM use: head lookups and register accesses only, one at a time, none in reset
  sram_use_reason: assert property (@(posedge clk) disable iff (!rst_n) !sram_enable || (arrival_launch && in_valid && flit_starts_packet(in_flit)) || (replay_launch && replay_head) || access_launch);
  sram_single_access: assert property (@(posedge clk) disable iff (!rst_n) !(arrival_launch && replay_launch) && !(arrival_launch && access_launch) && !(replay_launch && access_launch));
  sram_write_commit: assert property (@(posedge clk) disable iff (!rst_n) !sram_write || (access_launch && access_write));
  sram_idle_in_reset: assert property (@(posedge clk) rst_n || !sram_enable);

  // Check that the reset copies agree
  reset_copies_agree: assert property (@(posedge clk) (arrival_rst_n == rst_n) && (entry_rst_n == rst_n));

  // Check the register access wait bound and the single outstanding access
  access_wait_bound: assert property (@(posedge clk) disable iff (!rst_n) access_wait <= ACCESS_WAIT_LIMIT);
  register_one_outstanding: assert property (@(posedge clk) disable iff (!rst_n) !register_request_valid || (!access_valid && !read_return));

  // Check the pending queue bound
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 4'(SLOT_COUNT));
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !arrival_defer || (queue_push_index < 4'(SLOT_COUNT)));

endmodule
