// Link sources and sinks

package link_agent_pkg;

  import noc_pkg::*;
  import bench_common_pkg::*;

  typedef logic [FLIT_WIDTH-1:0] flit_t;

  localparam int CREDITS_PER_VC = SLOTS_PER_VC;

  // Edges from a credit pulse driven by a receiver to the first flit that can use it at the receiver, and from a
  // flit driven by a sender to its credit; both follow from the four-cycle credit loop
  localparam int CREDIT_LOOP_EDGES = 3;

  function automatic flit_t make_flit(logic [1:0] kind, int tenant, logic [2:0] traffic_class, logic [63:0] data);
    return {kind, 3'(tenant), traffic_class, data};
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  // Build a packet of the given length toward (dst_x, dst_y)
  function automatic void build_packet(int tenant, int length, int dst_x, int dst_y, ref flit_t flits[$]);
    logic [63:0] data;
    logic [2:0] traffic_class;
    traffic_class = 3'(random_range(7));
    data = random_data();
    data[4:0] = 5'(dst_x);
    data[8:5] = 4'(dst_y);
    flits.push_back(make_flit(length == 1 ? FLIT_SINGLE : FLIT_HEAD, tenant, traffic_class, data));
    for (int index = 1; index < length; index++) begin
      flits.push_back(make_flit(index == length - 1 ? FLIT_TAIL : FLIT_BODY, tenant, traffic_class, random_data()));
    end
  endfunction

  function automatic string flit_text(flit_t flit);
    string kinds[4] = '{"body", "head", "tail", "single"};
    return $sformatf("%s t%0d x%0d y%0d %h", kinds[flit[71:70]], flit[69:67], flit[4:0], flit[8:5], flit);
  endfunction

  // Traffic that a source generates on its own
  class traffic_flow;
    bit enable;
    bit [7:0] tenant_mask;
    int rate_percent;
    int min_length;
    int max_length;
    int dst_x[$];
    int dst_y_min;
    int dst_y_max;
    longint start_cycle;

    // With in_turn set, each tenant visits the columns in turn from a random start, rather than at random
    bit in_turn;
    int next_column [NUM_TENANTS];

    function new();
      enable = 0;
      start_cycle = 0;
      in_turn = 0;
      foreach (next_column[tenant]) next_column[tenant] = 0;
      tenant_mask = '0;
      rate_percent = 100;
      min_length = 1;
      max_length = 1;
      dst_y_min = 0;
      dst_y_max = 15;
    endfunction

    function int pick_tenant();
      int choices[$];
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        if (tenant_mask[tenant]) choices.push_back(tenant);
      end
      return choices[random_range(choices.size() - 1)];
    endfunction

    function void next_packet(int tenant, ref flit_t flits[$]);
      int length;
      int column;
      length = random_range(max_length, min_length);
      if (in_turn) begin
        column = dst_x[next_column[tenant] % dst_x.size()];
        next_column[tenant]++;
      end else begin
        column = dst_x[random_range(dst_x.size() - 1)];
      end
      build_packet(tenant, length, column, random_range(dst_y_max, dst_y_min), flits);
    endfunction
  endclass

  // Upstream neighbour of one slice input: per-VC queues and credit counters
  class link_source;
    int link;
    string name;
    traffic_flow flow;
    flit_t vc_queue [][$];
    flit_t trickle [$];
    flit_t illegal [$];
    flit_t timed [$];
    longint timed_release [$];
    int credit_count [NUM_TENANTS];
    int round_robin;
    longint credit_pulses [NUM_TENANTS];
    longint sent_edge [][$];

    // Flit held in the neighbour's output register, which keeps the last flit while valid is low
    flit_t held_flit;

    // Arrays of queues are dynamic: Verilator 5.046 loses the contents of a fixed array's queue element on push
    function new(int link, string name);
      this.link = link;
      this.name = name;
      flow = new();
      vc_queue = new[NUM_TENANTS];
      sent_edge = new[NUM_TENANTS];
      foreach (credit_pulses[tenant]) credit_pulses[tenant] = 0;
      held_flit = '0;
      reset();
    endfunction

    function void reset();
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        vc_queue[tenant].delete();
        sent_edge[tenant].delete();
        credit_count[tenant] = CREDITS_PER_VC;
      end
      trickle.delete();
      illegal.delete();
      timed.delete();
      timed_release.delete();
      round_robin = 0;
    endfunction

    function void push_packet(flit_t flits[$]);
      int tenant;
      for (int index = 0; index < flits.size(); index++) begin
        tenant = int'(flits[index][69:67]);
        vc_queue[tenant].push_back(flits[index]);
      end
    endfunction

    // Queue a packet that the source may send from a given edge on
    function void push_packet_at(flit_t flits[$], longint release_cycle);
      foreach (flits[index]) begin
        timed.push_back(flits[index]);
        timed_release.push_back(release_cycle);
      end
    endfunction

    function int queued();
      int total;
      total = trickle.size() + illegal.size() + timed.size();
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) total += vc_queue[tenant].size();
      return total;
    endfunction

    function bit credits_full();
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        if (credit_count[tenant] != CREDITS_PER_VC) return 0;
      end
      return 1;
    endfunction

    // Refill the queues from the flow
    function void generate_traffic();
      flit_t flits[$];
      flit_t flit;
      int tenant;

      // Release packets that were queued for this edge
      while (timed.size() > 0 && timed_release[0] <= cycle) begin
        flit = timed.pop_front();
        void'(timed_release.pop_front());
        tenant = int'(flit[69:67]);
        vc_queue[tenant].push_back(flit);
      end

      // Finish a packet begun at a partial rate once the flow stops
      if (!flow.enable) begin
        while (trickle.size() > 0) begin
          flit = trickle.pop_front();
          tenant = int'(flit[69:67]);
          vc_queue[tenant].push_back(flit);
        end
        return;
      end
      if (cycle < flow.start_cycle) return;
      if (flow.rate_percent >= 100) begin
        for (tenant = 0; tenant < NUM_TENANTS; tenant++) begin
          if (!flow.tenant_mask[tenant]) continue;
          while (vc_queue[tenant].size() < 4) begin
            flits.delete();
            flow.next_packet(tenant, flits);
            push_packet(flits);
          end
        end
        return;
      end
      if (random_range(99) >= flow.rate_percent) return;
      if (trickle.size() == 0) flow.next_packet(flow.pick_tenant(), trickle);
      flit = trickle.pop_front();
      tenant = int'(flit[69:67]);
      vc_queue[tenant].push_back(flit);
    endfunction

    // Pick this cycle's flit from the counters held before the edge, then add the returned credits. Without a flit
    // to send, return the held one.
    function bit step(logic [NUM_TENANTS-1:0] credit, output flit_t flit);
      bit sending;
      int tenant;
      sending = 0;
      flit = held_flit;
      for (int offset = 0; offset < NUM_TENANTS; offset++) begin
        tenant = (round_robin + offset) % NUM_TENANTS;
        if (credit_count[tenant] > 0 && vc_queue[tenant].size() > 0) begin
          flit = vc_queue[tenant].pop_front();
          credit_count[tenant]--;
          sent_edge[tenant].push_back(cycle);
          round_robin = (tenant + 1) % NUM_TENANTS;
          sending = 1;
          break;
        end
      end
      if (!sending && illegal.size() > 0) begin
        flit = illegal.pop_front();
        sending = 1;
      end
      held_flit = flit;

      for (tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        if (credit[tenant]) begin
          credit_pulses[tenant]++;
          credit_count[tenant]++;
          if (credit_count[tenant] > CREDITS_PER_VC) begin
            bench_log::error($sformatf("%s_in_credit[%0d]: credit returned with no flit outstanding (count %0d)",
                                  name, tenant, credit_count[tenant]));
          end

          // Check the credit loop: a flit driven at edge e returns its credit at edge e+3 at the earliest
          if (sent_edge[tenant].size() > 0) begin
            if (cycle - sent_edge[tenant][0] < CREDIT_LOOP_EDGES) begin
              bench_log::error($sformatf("%s_in_credit[%0d]: credit %0d cycles after its flit, expected at least %0d",
                                         name, tenant, cycle - sent_edge[tenant][0], CREDIT_LOOP_EDGES));
            end
            void'(sent_edge[tenant].pop_front());
          end
        end
      end
      return sending;
    endfunction
  endclass

  // Downstream neighbour of one slice output: two slots per VC, credit returned like a tile
  class link_sink;
    int link;
    string name;
    longint ready_cycle [][$];
    bit hold [NUM_TENANTS];
    longint stall_until [NUM_TENANTS];
    int delay_percent;
    int delay_max;
    int stall_permille;
    int stall_max;
    bit in_packet [NUM_TENANTS];
    int sender_credit [NUM_TENANTS];
    longint credit_usable [][$];

    function new(int link, string name);
      this.link = link;
      this.name = name;
      ready_cycle = new[NUM_TENANTS];
      credit_usable = new[NUM_TENANTS];
      delay_percent = 0;
      delay_max = 0;
      stall_permille = 0;
      stall_max = 1;
      reset();
    endfunction

    function void reset();
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        ready_cycle[tenant].delete();
        hold[tenant] = 0;
        stall_until[tenant] = 0;
        in_packet[tenant] = 0;
        sender_credit[tenant] = CREDITS_PER_VC;
        credit_usable[tenant].delete();
      end
    endfunction

    function int occupancy();
      int total;
      total = 0;
      for (int tenant = 0; tenant < NUM_TENANTS; tenant++) total += ready_cycle[tenant].size();
      return total;
    endfunction

    // Release slots that are due, then take this cycle's flit
    function logic [NUM_TENANTS-1:0] step(longint now, logic valid, flit_t flit);
      logic [NUM_TENANTS-1:0] credit;
      int tenant;
      int extra;
      credit = '0;

      // Give the sender back the credits that have reached its counter
      for (tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        while (credit_usable[tenant].size() > 0 && credit_usable[tenant][0] <= now) begin
          void'(credit_usable[tenant].pop_front());
          sender_credit[tenant]++;
        end
      end

      // Withhold the credits of one VC for a while, now and then
      if (stall_permille > 0 && random_range(999) < stall_permille) begin
        stall_until[random_range(NUM_TENANTS - 1)] = now + random_range(stall_max, 1);
      end
      for (tenant = 0; tenant < NUM_TENANTS; tenant++) begin
        if (!hold[tenant] && now >= stall_until[tenant] && ready_cycle[tenant].size() > 0 &&
            ready_cycle[tenant][0] <= now) begin
          void'(ready_cycle[tenant].pop_front());
          credit[tenant] = 1'b1;
          credit_usable[tenant].push_back(now + CREDIT_LOOP_EDGES);
        end
      end
      if (valid !== 1'b1) begin
        if (valid !== 1'b0) bench_log::error($sformatf("%s_out_valid is %b", name, valid));
        return credit;
      end

      tenant = int'(flit[69:67]);
      if (^flit === 1'bx) bench_log::error($sformatf("%s_out_flit has unknown bits: %h", name, flit));
      if (tenant >= NUM_TENANTS) begin
        bench_log::error($sformatf("%s_out: flit of tenant %0d, beyond the tenant count", name, tenant));
        return credit;
      end

      // Check wormhole order on the link
      if (flit_starts_packet(flit) && in_packet[tenant]) begin
        bench_log::error($sformatf("%s_out: %s starts a packet inside another of tenant %0d", name, flit_text(flit), tenant));
      end
      if (!flit_starts_packet(flit) && !in_packet[tenant]) begin
        bench_log::error($sformatf("%s_out: %s with no open packet of tenant %0d", name, flit_text(flit), tenant));
      end
      in_packet[tenant] = !flit_ends_packet(flit);

      // Check that the sender held a credit for this flit
      if (sender_credit[tenant] == 0) begin
        bench_log::error($sformatf("%s_out: %s sent with no credit of tenant %0d (%0d slots held)", name,
                                   flit_text(flit), tenant, ready_cycle[tenant].size()));
      end else begin
        sender_credit[tenant]--;
      end

      extra = 0;
      if (delay_percent > 0 && random_range(99) < delay_percent) extra = random_range(delay_max, 1);
      ready_cycle[tenant].push_back(now + 1 + extra);
      return credit;
    endfunction
  endclass

endpackage
