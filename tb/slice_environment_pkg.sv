// Slice bench environment

package slice_environment_pkg;

  import noc_pkg::*;
  import bench_common_pkg::*;
  import slice_model_pkg::*;
  import link_agent_pkg::*;
  import slice_scoreboard_pkg::*;

  // The bench's checks live in a class so that simulators call them rather than copy them into every caller
  class slice_environment;
    slice_model model;
    slice_scoreboard scoreboard;
    link_source sources [];
    link_sink sinks [];
    int links;
    int tenants;

    function new();
      string name;
      links = NUM_LINKS;
      tenants = NUM_TENANTS;
      model = new();
      scoreboard = new(model);
      sources = new[links];
      sinks = new[links];
      for (int link = 0; link < links; link++) begin
        name = link_name(link);
        sources[link] = new(link, name);
        sinks[link] = new(link, name);
      end
    endfunction

    // Every flit delivered, every queue empty and every credit home
    function bit quiet();
      if (scoreboard.outstanding != 0) return 0;
      for (int link = 0; link < links; link++) begin
        if (sources[link].queued() != 0 || !sources[link].credits_full()) return 0;
        if (sinks[link].occupancy() != 0) return 0;
      end
      return 1;
    endfunction

    function string credit_summary();
      string text;
      text = "";
      for (int link = 0; link < links; link++) begin
        for (int tenant = 0; tenant < tenants; tenant++) begin
          if (sources[link].credit_count[tenant] != CREDITS_PER_VC) begin
            text = {text, $sformatf("; %s_in tenant %0d holds %0d credits", link_name(link), tenant,
                                    sources[link].credit_count[tenant])};
          end
        end
        if (sources[link].queued() != 0) begin
          text = {text, $sformatf("; %s_in has %0d flits queued", link_name(link), sources[link].queued())};
        end
        if (sinks[link].occupancy() != 0) begin
          text = {text, $sformatf("; %s_out sink holds %0d flits", link_name(link), sinks[link].occupancy())};
        end
      end
      return text;
    endfunction

    function void report_quiet(string what, int waited, int limit, int restless, bit report);
      if (waited > limit) begin
        bench_log::error($sformatf("%s: slice not quiet after %0d cycles: %s%s", what, limit, scoreboard.summary(),
                                   credit_summary()));
        return;
      end
      if (restless > 0) begin
        bench_log::error($sformatf("%s: activity after the slice went quiet: %s%s", what, scoreboard.summary(),
                                   credit_summary()));
      end
      model.traffic_active = 0;
      if (!report) return;
      bench_log::progress($sformatf("%s: quiet; %0d packets sent, %0d delivered, %0d dropped", what,
                                    scoreboard.sent_packets, scoreboard.delivered_packets,
                                    scoreboard.dropped_packets));
    endfunction

    // Apply a finished write to the model and check its response
    function void finish_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, axi_result_t result);
      logic [1:0] expected;
      if (!result.answered) begin
        bench_log::error($sformatf("register write %h: no response", address));
        return;
      end
      expected = model.register_write(address, data, strobe);
      if (result.resp !== expected) begin
        bench_log::error($sformatf("register write %h = %h strobe %h: response %b, expected %b", address, data,
                                   strobe, result.resp, expected));
      end
    endfunction

    // Check a finished read against the model
    function void finish_read(logic [15:0] address, axi_result_t result);
      logic [1:0] expected;
      logic [31:0] expected_data;
      read_check_e check;
      if (!result.answered) begin
        bench_log::error($sformatf("register read %h: no response", address));
        return;
      end
      expected = model.register_read(address, expected_data, check);
      if (result.resp !== expected) begin
        bench_log::error($sformatf("register read %h: response %b, expected %b", address, result.resp, expected));
        return;
      end
      if (expected == RESP_DECERR && result.data !== '0) begin
        bench_log::error($sformatf("register read %h: DECERR with data %h, expected 0", address, result.data));
      end
      if (check == READ_EXACT && result.data !== expected_data) begin
        bench_log::error($sformatf("register read %h: data %h, expected %h", address, result.data, expected_data));
      end
      if (check == READ_AT_MOST && (result.data > expected_data || $isunknown(result.data))) begin
        bench_log::error($sformatf("register read %h: counter %h above the %h dropped so far", address,
                                   result.data, expected_data));
      end
    endfunction

    // Check the response of a write that must be refused
    function void refused_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, axi_result_t result,
                                logic [1:0] expected);
      if (!result.answered || result.resp !== expected) begin
        bench_log::error($sformatf("register write %h strobe %h: response %b, expected %b", address, strobe,
                                   result.resp, expected));
      end
      void'(model.register_write(address, data, strobe));
    endfunction

    function void stop_flows();
      for (int link = 0; link < links; link++) sources[link].flow.enable = 0;
    endfunction

    function void set_flow(int link, logic [7:0] tenant_mask, int rate_percent, int min_length, int max_length,
                           int dst_x[$], int dst_y_min, int dst_y_max);
      traffic_flow flow;
      flow = new();
      flow.enable = tenant_mask != 0;
      flow.tenant_mask = tenant_mask;
      flow.rate_percent = rate_percent;
      flow.min_length = min_length;
      flow.max_length = max_length;
      flow.dst_x = dst_x;
      flow.dst_y_min = dst_y_min;
      flow.dst_y_max = dst_y_max;
      sources[link].flow = flow;
    endfunction

    // Queue a packet, after checking that the model gives it the fate the test intends; return that fate
    function fate_t push_packet(int link, int tenant, int length, int dst_x, int dst_y, int expect_drop = -1,
                                string what = "");
      flit_t flits[$];
      fate_t fate;
      build_packet(tenant, length, dst_x, dst_y, flits);
      fate = model.predict(link, flits[0]);
      if (expect_drop >= 0 && fate.dropped != expect_drop[0]) begin
        bench_log::error($sformatf("bench: case '%s' is %s in the model", what, fate.dropped ? "dropped" : "delivered"));
      end
      sources[link].push_packet(flits);
      model.traffic_active = 1;
      return fate;
    endfunction

    // Queue a packet that its source sends at a given edge, when it holds a credit
    function fate_t push_packet_at(int link, int tenant, int length, int dst_x, int dst_y, longint release_cycle,
                                   int expect_drop = -1, string what = "");
      flit_t flits[$];
      fate_t fate;
      build_packet(tenant, length, dst_x, dst_y, flits);
      fate = model.predict(link, flits[0]);
      if (expect_drop >= 0 && fate.dropped != expect_drop[0]) begin
        bench_log::error($sformatf("bench: case '%s' is %s in the model", what, fate.dropped ? "dropped" : "delivered"));
      end
      sources[link].push_packet_at(flits, release_cycle);
      model.traffic_active = 1;
      return fate;
    endfunction

    function longint credit_pulses(int link, int tenant);
      return sources[link].credit_pulses[tenant];
    endfunction
  endclass

endpackage
