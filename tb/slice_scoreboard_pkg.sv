// Slice scoreboard

package slice_scoreboard_pkg;

  import noc_pkg::*;
  import bench_common_pkg::*;
  import slice_model_pkg::*;
  import link_agent_pkg::*;

  typedef struct {
    flit_t  flit;
    longint wire_cycle;
    int     tiles;
    bit     through_gateway;
  } expected_flit_t;

  // One flit's way through the tiles, as seen at the slice's pins. The exit cycle is -1 for a dropped flit.
  typedef struct {
    longint wire_cycle;
    longint exit_cycle;
    int     tiles;
    bit     through_gateway;
  } crossing_t;

  typedef expected_flit_t expected_queue_t[$];

  class slice_scoreboard;
    slice_model model;

    // Loop bounds kept in variables, so that simulators do not unroll the loops
    int links;
    int tenants;

    // Flits owed to each exit link, by tenant and by the link they entered on
    expected_queue_t expected [];
    int current_source [];

    // Packets in progress on each source link
    fate_t packet_fate [];
    bit packet_open [];

    int outstanding;
    longint sent_packets;
    longint delivered_flits;
    longint delivered_packets;
    longint dropped_packets;
    longint dropped_flits;
    longint last_progress;

    // Flits delivered by exit, source and tenant while counting is set
    bit counting;
    longint share [];

    // Crossings recorded while tracing is set
    bit tracing;
    crossing_t crossings[$];

    // Head latency from source pins to exit pins
    int max_latency [];
    int last_latency [];
    int last_exit [];

    // Least and greatest latency of any flit from each source
    int flit_latency_min [];
    int flit_latency_max [];

    function new(slice_model model);
      this.model = model;
      links = NUM_LINKS;
      tenants = NUM_TENANTS;
      expected = new[links * tenants * links];
      current_source = new[links * tenants];
      packet_fate = new[links * tenants];
      packet_open = new[links * tenants];
      max_latency = new[links * tenants];
      last_latency = new[links];
      last_exit = new[links];
      flit_latency_min = new[links];
      flit_latency_max = new[links];
      share = new[links * links * tenants];
      counting = 0;
      tracing = 0;
      sent_packets = 0;
      delivered_flits = 0;
      delivered_packets = 0;
      dropped_packets = 0;
      dropped_flits = 0;
      last_progress = 0;
      flush();
      clear_latency();
      clear_shares();
    endfunction

    function void clear_shares();
      for (int index = 0; index < share.size(); index++) share[index] = 0;
    endfunction

    function longint delivered_share(int exit_link, int source, int tenant);
      return share[(exit_link * links + source) * tenants + tenant];
    endfunction

    function int queue_index(int exit_link, int tenant, int source);
      return (exit_link * tenants + tenant) * links + source;
    endfunction

    // Forget everything in flight, as a core reset does
    function void flush();
      for (int index = 0; index < expected.size(); index++) expected[index].delete();
      for (int index = 0; index < current_source.size(); index++) begin
        current_source[index] = -1;
        packet_open[index] = 0;
      end
      outstanding = 0;
    endfunction

    function void clear_latency();
      for (int index = 0; index < max_latency.size(); index++) max_latency[index] = 0;
      for (int link = 0; link < links; link++) begin
        last_latency[link] = -1;
        last_exit[link] = -1;
        flit_latency_min[link] = -1;
        flit_latency_max[link] = -1;
      end
    endfunction

    function int head_latency(int link, int tenant);
      return max_latency[link * tenants + tenant];
    endfunction

    // Record a flit that a source put on a slice input
    function void sent(int link, flit_t flit, longint wire_cycle);
      int tenant;
      int stream;
      fate_t fate;
      expected_flit_t entry;
      tenant = int'(flit[69:67]);
      if (tenant >= tenants) return;
      stream = link * tenants + tenant;
      if (flit_starts_packet(flit)) begin
        if (packet_open[stream]) begin
          bench_log::error($sformatf("bench: %s sent a head inside an open packet", link_name(link)));
        end
        fate = model.predict(link, flit);
        packet_fate[stream] = fate;
        sent_packets++;
        if (fate.dropped) begin
          model.count_drop(fate.drop_unit, tenant);
          dropped_packets++;
        end
      end else begin
        if (!packet_open[stream]) begin
          bench_log::error($sformatf("bench: %s sent %s with no open packet", link_name(link), flit_text(flit)));
        end
        fate = packet_fate[stream];
      end
      packet_open[stream] = !flit_ends_packet(flit);
      if (fate.dropped) begin
        dropped_flits++;

        // Trace a flit that a tile drops up to the input of that tile
        if (tracing && fate.drop_unit < NUM_TILES) begin
          trace(wire_cycle, -1, fate.tiles_crossed + 1, fate.through_gateway);
        end
        return;
      end
      entry.flit = flit;
      entry.wire_cycle = wire_cycle;
      entry.tiles = fate.tiles_crossed;
      entry.through_gateway = fate.through_gateway;
      expected[queue_index(fate.exit_link, tenant, link)].push_back(entry);
      outstanding++;
    endfunction

    function string fronts(int link, int tenant);
      string text;
      int index;
      text = "";
      for (int source = 0; source < links; source++) begin
        index = queue_index(link, tenant, source);
        if (expected[index].size() > 0) begin
          text = {text, $sformatf(" [from %s: %s]", link_name(source), flit_text(expected[index][0].flit))};
        end
      end
      if (text == "") text = " none";
      return text;
    endfunction

    // Check a flit that left the slice
    function void delivered(int link, flit_t flit, longint now);
      int tenant;
      int source;
      int latency;
      int index;
      expected_flit_t entry;
      tenant = int'(flit[69:67]);
      if (tenant >= tenants) return;
      source = current_source[link * tenants + tenant];

      // Match a head against the next packet owed from each source
      if (source < 0) begin
        for (int candidate = 0; candidate < links; candidate++) begin
          index = queue_index(link, tenant, candidate);
          if (expected[index].size() > 0 && expected[index][0].flit === flit) begin
            source = candidate;
            break;
          end
        end
        if (source < 0) begin
          for (int candidate = 0; candidate < links; candidate++) begin
            index = queue_index(link, tenant, candidate);
            for (int position = 0; position < expected[index].size(); position++) begin
              if (expected[index][position].flit === flit) begin
                bench_log::error($sformatf("%s_out: %s from %s arrived out of order, %0d flits early",
                                      link_name(link), flit_text(flit), link_name(candidate), position));
                return;
              end
            end
          end
          bench_log::error($sformatf("%s_out: unexpected %s; next owed:%s",
                                link_name(link), flit_text(flit), fronts(link, tenant)));
          return;
        end
        if (!flit_starts_packet(flit)) begin
          bench_log::error($sformatf("%s_out: %s outside a packet", link_name(link), flit_text(flit)));
        end
      end else begin
        index = queue_index(link, tenant, source);
        if (expected[index].size() == 0 || expected[index][0].flit !== flit) begin
          bench_log::error($sformatf("%s_out: seen %s, expected %s (packet from %s)", link_name(link), flit_text(flit),
                                expected[index].size() > 0 ? flit_text(expected[index][0].flit) : "nothing",
                                link_name(source)));
          return;
        end
      end

      index = queue_index(link, tenant, source);
      entry = expected[index].pop_front();
      outstanding--;
      delivered_flits++;
      if (counting) share[(link * links + source) * tenants + tenant]++;
      if (tracing) trace(entry.wire_cycle, now, entry.tiles, entry.through_gateway);
      latency = int'(now - entry.wire_cycle);
      if (flit_latency_min[source] < 0 || latency < flit_latency_min[source]) flit_latency_min[source] = latency;
      if (latency > flit_latency_max[source]) flit_latency_max[source] = latency;
      last_progress = now;
      if (flit_starts_packet(flit)) begin
        if (latency > max_latency[source * tenants + tenant]) max_latency[source * tenants + tenant] = latency;
        last_latency[source] = latency;
        last_exit[source] = link;
      end
      if (flit_ends_packet(flit)) begin
        delivered_packets++;
        current_source[link * tenants + tenant] = -1;
      end else begin
        current_source[link * tenants + tenant] = source;
      end
    endfunction

    // Turn the flits owed to one exit from one source into drops at a unit. A register write can drop heads that
    // wait inside the slice, which the model judged when they were sent.
    function int drop_owed(int exit_link, int source, int tenant, int unit);
      expected_flit_t entry;
      int index;
      int count;
      index = queue_index(exit_link, tenant, source);
      count = 0;
      while (expected[index].size() > 0) begin
        entry = expected[index].pop_front();
        outstanding--;
        dropped_flits++;
        count++;
        if (flit_starts_packet(entry.flit)) begin
          dropped_packets++;
          model.count_drop(unit, tenant);
        end
      end
      return count;
    endfunction

    // Record one flit's crossing
    function void trace(longint wire_cycle, longint exit_cycle, int tiles, bit through_gateway);
      crossing_t crossing;
      crossing.wire_cycle = wire_cycle;
      crossing.exit_cycle = exit_cycle;
      crossing.tiles = tiles;
      crossing.through_gateway = through_gateway;
      crossings.push_back(crossing);
    endfunction

    // Count the traced flits that reach a tile input over a row link inside the slice (the end tiles' inputs from
    // the gateways and the links between tiles) in cycles first to last. These inputs are not at the pins, so each
    // arrival is bounded by one hop of hop_cycles per tile after the flit's entry and before its exit. An arrival
    // whose bounds cross an edge of the window is placed at its earliest cycle and counted as unsure.
    function void count_row_arrivals(int hop_cycles, longint first, longint last, output longint placed,
                                      output longint unsure);
      crossing_t crossing;
      bit dropped;
      longint earliest;
      longint latest;
      placed = 0;
      unsure = 0;
      foreach (crossings[index]) begin
        crossing = crossings[index];
        dropped = crossing.exit_cycle < 0;

        // Skip the first tile of a flit that entered at a column or local pin
        for (int hop = crossing.through_gateway ? 0 : 1; hop < crossing.tiles; hop++) begin
          earliest = crossing.wire_cycle + hop_cycles * (hop + crossing.through_gateway);
          latest = crossing.exit_cycle - hop_cycles * (crossing.tiles - hop);
          if (!dropped && latest < earliest) begin
            bench_log::error($sformatf("a flit crossed %0d tiles%s in %0d cycles, under %0d cycles a hop", crossing.tiles,
                                       crossing.through_gateway ? " and a gateway" : "",
                                       crossing.exit_cycle - crossing.wire_cycle, hop_cycles));
            return;
          end
          if (!dropped && earliest >= first && latest <= last) begin
            placed++;
          end else if ((dropped || latest >= first) && earliest <= last) begin
            unsure++;
            if (earliest >= first) placed++;
          end
        end
      end
    endfunction

    // Describe what is still owed
    function string summary();
      string text;
      int shown;
      int index;
      text = $sformatf("%0d flits owed", outstanding);
      shown = 0;
      for (int exit_link = 0; exit_link < links; exit_link++) begin
        for (int tenant = 0; tenant < tenants; tenant++) begin
          for (int source = 0; source < links; source++) begin
            index = queue_index(exit_link, tenant, source);
            if (expected[index].size() > 0 && shown < 6) begin
              text = {text, $sformatf("; %0d to %s tenant %0d from %s, first %s", expected[index].size(),
                                      link_name(exit_link), tenant, link_name(source),
                                      flit_text(expected[index][0].flit))};
              shown++;
            end
          end
        end
      end
      return text;
    endfunction
  endclass

endpackage
