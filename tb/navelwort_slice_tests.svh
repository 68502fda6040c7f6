// Slice testbench runs

  // Accesses taken by the slave whose response cfg_rst_n discarded
  longint lost_accesses = 0;

  bit test_started = 0;
  bit test_finished = 0;
  bit reset_cfg_done = 0;
  bit contention_done = 0;

  function automatic bit known_test(string name);
    string names[$];
    names = '{"workload", "two_tenant", "partial", "idle", "latency", "config", "drops", "reset_core", "reset_cfg",
              "reset_cfg_edge", "contention", "gateway_arbiter", "random"};
    foreach (names[index]) if (names[index] == name) return 1;
    return 0;
  endfunction

  // Packets sent one at a time by the directed runs
  typedef struct {
    string what;
    int    link;
    int    tenant;
    int    length;
    int    dst_x;
    int    dst_y;
    int    drop;
    int    exit_link;
  } packet_case_t;

  packet_case_t cases[$];

  function automatic void add_case(string what, int link, int tenant, int length, int dst_x, int dst_y, int drop,
                                   int exit_link = -1);
    packet_case_t entry;
    entry.what = what;
    entry.link = link;
    entry.tenant = tenant;
    entry.length = length;
    entry.dst_x = dst_x;
    entry.dst_y = dst_y;
    entry.drop = drop;
    entry.exit_link = exit_link;
    cases.push_back(entry);
  endfunction

  // Send each queued packet alone into a quiet slice; return the head latency of the last
  task automatic run_cases(int idle_cycles, output int latency);
    packet_case_t entry;
    fate_t fate;
    string what;
    latency = -1;
    while (cases.size() > 0) begin
      entry = cases.pop_front();
      what = $sformatf("%s_in, %s", link_name(entry.link), entry.what);
      scoreboard.clear_latency();
      wait_cycles(idle_cycles);
      fate = env.push_packet(entry.link, entry.tenant, entry.length, entry.dst_x, entry.dst_y, entry.drop, what);
      wait_quiet(what, 400);
      latency = scoreboard.last_latency[entry.link];
      check_case(what, entry, fate, latency);
    end
  endtask

  // An uncontended packet takes two cycles per tile and two more through a gateway
  function automatic void check_case(string what, packet_case_t entry, fate_t fate, int latency);
    int expected;
    if (entry.exit_link >= 0 && scoreboard.last_exit[entry.link] != entry.exit_link) begin
      bench_log::error($sformatf("%s: left by %s, expected %s", what,
                                 scoreboard.last_exit[entry.link] < 0 ? "nothing" :
                                 link_name(scoreboard.last_exit[entry.link]), link_name(entry.exit_link)));
    end
    if (fate.dropped) return;
    expected = HOP_CYCLES * fate.tiles_crossed + (fate.through_gateway ? HOP_CYCLES : 0);
    if (latency != expected) begin
      bench_log::error($sformatf("%s: head took %0d cycles across %0d tiles, expected %0d", what, latency,
                                 fate.tiles_crossed, expected));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Throughput runs

  // Full load: every input offered a flit each cycle, all tenants on every flow
  initial begin : run_workload
    int least_link;
    real least;
    real least_in;
    while (!(test_started && test_name == "workload")) @(posedge clk);
    configure_workload();
    // Spread full load over four tenants, as the specification defines it
    set_uniform_flows(100, FULL_LOAD_TENANTS);
    model.traffic_active = 1;
    bench_log::progress("full load over four tenants on all 26 slice inputs");
    wait_cycles(300);
    measure_window(1500);
    report_window("workload");

    // The row outputs inside the slice carry the flits of the end ports, so their rates equal those
    least = least_output_rate(least_link);
    least_in = least_input_rate(least_link);
    bench_log::progress($sformatf("least output rate %0.2f%%, least input rate %0.2f%% at %s_in", least, least_in,
                                  link_name(least_link)));
    bench_log::figure("router_output_pct", least);
    bench_log::figure("row_east_pct", window_rate(window_out[LINK_EAST]));
    bench_log::figure("row_west_pct", window_rate(window_out[LINK_WEST]));
    bench_log::figure("input_least_pct", least_in);
    bench_log::figure("workload_start_ns", window_start_ns);
    bench_log::figure("workload_end_ns", window_end_ns);
    wait_quiet("workload");
    test_finished = 1;
  end

  // Two tenants on every flow, a different pair on neighbouring flows
  initial begin : run_two_tenant
    logic [7:0] masks [NUM_LINKS];
    int least_link;
    real least;
    while (!(test_started && test_name == "two_tenant")) @(posedge clk);
    configure_workload();
    for (int link = 0; link < link_count; link++) masks[link] = 8'((1 << (link % T)) | (1 << ((link + 1) % T)));
    set_workload_flows(100, masks);
    model.traffic_active = 1;
    bench_log::progress("two tenants on every flow");
    wait_cycles(300);
    measure_window(1000);
    report_window("two_tenant");
    least = least_output_rate(least_link);
    bench_log::progress($sformatf("least output rate %0.2f%% at %s_out", least, link_name(least_link)));
    bench_log::figure("two_tenant_pct", least);
    wait_quiet("two_tenant");
    test_finished = 1;
  end

  // One tenant offered a flit in a quarter of the cycles on every input
  initial begin : run_partial
    int least_link;
    real least_in;
    while (!(test_started && test_name == "partial")) @(posedge clk);
    configure_workload();
    set_uniform_flows(25, 8'h01);

    // Trace the flits' crossings, which give the load of the tiles' row inputs
    scoreboard.crossings.delete();
    scoreboard.tracing = 1;
    model.traffic_active = 1;
    bench_log::progress("tenant 0 at 25% on all 26 slice inputs");
    wait_cycles(300);
    measure_window(1000);
    report_window("partial");
    least_in = least_input_rate(least_link);
    bench_log::progress($sformatf("least input rate %0.2f%% at %s_in", least_in, link_name(least_link)));
    bench_log::figure("partial_start_ns", window_start_ns);
    bench_log::figure("partial_end_ns", window_end_ns);
    wait_quiet("partial");
    scoreboard.tracing = 0;
    report_input_load("partial");
    test_finished = 1;
  end

  // Clock running, no traffic, register port idle
  initial begin : run_idle
    longint pulses_before;
    longint pulses_after;
    longint left;
    while (!(test_started && test_name == "idle")) @(posedge clk);
    configure_workload();
    wait_quiet("idle setup");
    pulses_before = total_credit_pulses();
    bench_log::progress("idle window");
    measure_window(1500);
    pulses_after = total_credit_pulses();
    left = 0;
    for (int link = 0; link < link_count; link++) left += window_out[link];
    if (left != 0) bench_log::error($sformatf("idle: %0d flits left the slice", left));
    if (pulses_after != pulses_before) bench_log::error($sformatf("idle: %0d credit pulses", pulses_after - pulses_before));
    bench_log::progress("idle: nothing left the slice");
    bench_log::figure("idle_start_ns", window_start_ns);
    bench_log::figure("idle_end_ns", window_end_ns);
    test_finished = 1;
  end

  function automatic longint total_credit_pulses();
    longint total;
    total = 0;
    for (int link = 0; link < link_count; link++) begin
      for (int tenant = 0; tenant < T; tenant++) total += env.credit_pulses(link, tenant);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Turn sweep

  // Rows that make a column's Y code pick N, S or L
  localparam int Y_NORTH = WORK_ROW - 2;
  localparam int Y_SOUTH = WORK_ROW + 2;

  typedef struct {
    int link;
    int dst_x;
    int dst_y;
  } sweep_packet_t;

  sweep_packet_t sweep_packets[$];

  function automatic void sweep_add(int link, int dst_x, int dst_y);
    sweep_packet_t entry;
    entry.link = link;
    entry.dst_x = dst_x;
    entry.dst_y = dst_y;
    sweep_packets.push_back(entry);
  endfunction

  // Column one or two tiles away, or the end column past the slice edge
  function automatic int column_toward(int tile, int step);
    if (tile + step < 0) return WEST_COLUMN;
    if (tile + step >= NUM_TILES) return EAST_COLUMN;
    return column(tile + step);
  endfunction

  // One pattern of the sweep: in every tile each packet takes its own output, so none waits for another.
  // Patterns 0 and 1 turn between the local links, 2 to 5 enter and leave the row, 6 and 7 cross tiles.
  function automatic void sweep_pattern(int pattern);
    sweep_packets.delete();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      case (pattern)
        0: begin
          sweep_add(link_north(tile), column(tile), Y_SOUTH);
          sweep_add(link_south(tile), column(tile), WORK_ROW);
          sweep_add(link_local(tile), column(tile), Y_NORTH);
        end
        1: begin
          sweep_add(link_north(tile), column(tile), WORK_ROW);
          sweep_add(link_south(tile), column(tile), Y_NORTH);
          sweep_add(link_local(tile), column(tile), Y_SOUTH);
        end
        2: begin
          sweep_add(link_local(tile), column_toward(tile, 1), Y_NORTH);
          sweep_add(link_north(tile), column_toward(tile, -1), Y_SOUTH);
          sweep_add(link_south(tile), column(tile), WORK_ROW);
        end
        3: begin
          sweep_add(link_local(tile), column_toward(tile, -1), Y_NORTH);
          sweep_add(link_north(tile), column_toward(tile, 1), Y_SOUTH);
          sweep_add(link_south(tile), column(tile), WORK_ROW);
        end
        4: begin
          sweep_add(link_south(tile), column_toward(tile, 1), WORK_ROW);
          sweep_add(link_north(tile), column_toward(tile, -1), Y_SOUTH);
          sweep_add(link_local(tile), column(tile), Y_NORTH);
        end
        5: begin
          sweep_add(link_south(tile), column_toward(tile, -1), WORK_ROW);
          sweep_add(link_north(tile), column_toward(tile, 1), Y_SOUTH);
          sweep_add(link_local(tile), column(tile), Y_NORTH);
        end
        default: begin
          if (tile % 2 == pattern % 2) begin
            sweep_add(link_local(tile), column_toward(tile, 2), WORK_ROW);
            sweep_add(link_north(tile), column_toward(tile, -2), Y_NORTH);
          end
        end
      endcase
    end

    // The gateways feed the end tiles' outputs that no tile uses in this pattern
    case (pattern)
      0, 1: begin
      end
      2: begin
        sweep_add(LINK_WEST, column(0), Y_NORTH);
        sweep_add(LINK_EAST, column(NUM_TILES - 1), Y_SOUTH);
      end
      3: begin
        sweep_add(LINK_WEST, column(0), Y_SOUTH);
        sweep_add(LINK_EAST, column(NUM_TILES - 1), Y_NORTH);
      end
      4: begin
        sweep_add(LINK_WEST, column(0), WORK_ROW);
        sweep_add(LINK_EAST, column(NUM_TILES - 1), Y_SOUTH);
      end
      5: begin
        sweep_add(LINK_WEST, column(0), Y_SOUTH);
        sweep_add(LINK_EAST, column(NUM_TILES - 1), WORK_ROW);
      end
      6: sweep_add(LINK_EAST, column(NUM_TILES - 2), Y_NORTH);
      default: sweep_add(LINK_WEST, column(1), WORK_ROW);
    endcase
  endfunction

  localparam int SWEEP_PATTERNS = 8;
  localparam int SWEEP_GAP = 6;

  // Send two-flit packets of every tenant on every turn of every tile into an idle slice, pattern by pattern.
  // Both flits of each packet must take exactly two cycles per tile and two through a gateway, so a lost credit,
  // an output VC left owned or a clock gate that misses an edge shows as a late flit or a stall. The patterns
  // come in a new order in each round, and each source starts the tenants at its own offset, so that the
  // arbiters meet a single request at every pointer position.
  task automatic turn_sweep(string what);
    int order[SWEEP_PATTERNS];
    int offset[NUM_LINKS][SWEEP_PATTERNS];
    int pattern;
    int swap;
    int position;
    int tenant;
    int expected;
    int errors_before;
    fate_t fates[$];
    errors_before = error_count;
    for (int link = 0; link < link_count; link++) begin
      for (pattern = 0; pattern < SWEEP_PATTERNS; pattern++) offset[link][pattern] = random_range(T - 1);
    end
    for (int round = 0; round < T; round++) begin
      for (pattern = 0; pattern < SWEEP_PATTERNS; pattern++) order[pattern] = pattern;
      for (int index = SWEEP_PATTERNS - 1; index > 0; index--) begin
        position = random_range(index);
        swap = order[index];
        order[index] = order[position];
        order[position] = swap;
      end
      for (int step = 0; step < SWEEP_PATTERNS; step++) begin
        pattern = order[step];
        sweep_pattern(pattern);
        scoreboard.clear_latency();
        wait_cycles(SWEEP_GAP);
        fates.delete();
        foreach (sweep_packets[index]) begin
          tenant = (round + offset[sweep_packets[index].link][pattern]) % T;
          fates.push_back(env.push_packet(sweep_packets[index].link, tenant, 2, sweep_packets[index].dst_x,
                                          sweep_packets[index].dst_y, 0, what));
        end
        wait_quiet(what, 200, 0);
        foreach (sweep_packets[index]) begin
          expected = HOP_CYCLES * fates[index].tiles_crossed + (fates[index].through_gateway ? HOP_CYCLES : 0);
          if (scoreboard.flit_latency_min[sweep_packets[index].link] != expected ||
              scoreboard.flit_latency_max[sweep_packets[index].link] != expected) begin
            bench_log::error($sformatf("%s: pattern %0d from %s to x%0d y%0d: flits took %0d to %0d cycles, %s %0d",
                                       what, pattern, link_name(sweep_packets[index].link),
                                       sweep_packets[index].dst_x, sweep_packets[index].dst_y,
                                       scoreboard.flit_latency_min[sweep_packets[index].link],
                                       scoreboard.flit_latency_max[sweep_packets[index].link], "expected", expected));
          end
        end
      end
    end
    if (error_count == errors_before) begin
      bench_log::progress($sformatf("%s: every turn of every tile for every tenant took two cycles a tile", what));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Latency

  // Single flits into an idle slice, each after a spell in which every clock gate can close
  initial begin : run_latency
    int latency;
    int hop_max;
    int row_east;
    int row_west;
    while (!(test_started && test_name == "latency")) @(posedge clk);
    configure_mesh(1);
    wait_quiet("latency setup");

    // Every turn first, while the allocators still hold their reset state
    turn_sweep("turn sweep after reset");

    // One hop, north to south, in every tile
    hop_max = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      add_case("north to south", link_north(tile), tile % T, 1, column(tile), WORK_ROW + 3, 0, link_south(tile));
      run_cases(40, latency);
      bench_log::progress($sformatf("tile %0d north to south: %0d cycles", tile, latency));
      if (latency != HOP_CYCLES) begin
        bench_log::error($sformatf("tile %0d hop takes %0d cycles, expected %0d", tile, latency, HOP_CYCLES));
      end
      if (latency > hop_max) hop_max = latency;
    end

    // The other turns of one tile
    add_case("local to north", link_local(4), 1, 1, column(4), WORK_ROW - 2, 0, link_north(4));
    run_cases(40, latency);
    if (latency != HOP_CYCLES) bench_log::error($sformatf("tile 4 local to north takes %0d cycles", latency));
    add_case("south to local", link_south(2), 2 % T, 1, column(2), WORK_ROW, 0, link_local(2));
    run_cases(40, latency);
    if (latency != HOP_CYCLES) bench_log::error($sformatf("tile 2 south to local takes %0d cycles", latency));

    // Whole row, both ways
    add_case("west to east", LINK_WEST, 1, 1, EAST_COLUMN, 3, 0, LINK_EAST);
    run_cases(40, row_east);
    bench_log::progress($sformatf("west to east: %0d cycles", row_east));
    add_case("east to west", LINK_EAST, 0, 1, WEST_COLUMN, 12, 0, LINK_WEST);
    run_cases(40, row_west);
    bench_log::progress($sformatf("east to west: %0d cycles", row_west));
    if (row_east != ROW_CYCLES) begin
      bench_log::error($sformatf("west to east takes %0d cycles, expected %0d", row_east, ROW_CYCLES));
    end
    if (row_west != ROW_CYCLES) begin
      bench_log::error($sformatf("east to west takes %0d cycles, expected %0d", row_west, ROW_CYCLES));
    end
    if (row_east > ROW_CYCLES_LIMIT) bench_log::error("west to east exceeds the specification's limit");
    bench_log::figure("hop_cycles", hop_max);
    bench_log::figure("row_latency_cycles", row_east);
    test_finished = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Register port

  // Reset values of the tiles' registers, both gateways and the clock gating registers
  function automatic void queue_reset_value_reads(int first_tile = 0);
    for (int tile = first_tile; tile < NUM_TILES; tile++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        read_register(tile_address(tile, TILE_WORD_EXIT_MASK + tenant));
        read_register(tile_address(tile, TILE_WORD_DROP_COUNT + tenant));
      end
      read_register(tile_address(tile, TILE_WORD_ROW));
      read_register(route_address(tile, 0, 0));
      read_register(route_address(tile, T - 1, 31));
      read_register(route_address(tile, random_range(T - 1), random_range(31)));
      read_register(route_address(tile, random_range(7, T), random_range(31)));
    end
    for (int gateway = 0; gateway < 2; gateway++) begin
      for (int word = 0; word < 8; word++) read_register(entry_valid_address(gateway, word));
      for (int tenant = 0; tenant < T; tenant++) read_register(gateway_count_address(gateway, tenant));
    end
    read_register(CLOCK_ENABLE_ADDRESS);
    read_register(CLOCK_FORCE_ADDRESS);
    read_register(CLOCK_STATUS_ADDRESS);
  endfunction

  // A write and a read waiting together: the one not served last goes first, the write after reset
  task automatic race_write_read(int round, bit write_first);
    axi_result_t write_result;
    axi_result_t read_result;
    logic [15:0] write_address;
    logic [15:0] read_address;
    logic [31:0] data;
    write_address = route_address(0, 1, 20 + round);
    read_address = route_address(1, 1, 20 + round);
    data = random_word();
    fork
      axi_access(1, write_address, data, 4'hF, write_result, 1);
      axi_access(0, read_address, '0, '0, read_result, 1);
    join
    env.finish_write(write_address, data, 4'hF, write_result);
    env.finish_read(read_address, read_result);
    if ((write_result.accept_cycle < read_result.accept_cycle) != write_first) begin
      bench_log::error($sformatf("AXI: %s taken first (write at %0d, read at %0d), expected the %s",
                                 write_result.accept_cycle < read_result.accept_cycle ? "write" : "read",
                                 write_result.accept_cycle, read_result.accept_cycle,
                                 write_first ? "write" : "read"));
    end
  endtask

  task automatic config_arbitration();
    for (int round = 0; round < 3; round++) begin
      race_write_read(round, round != 1);
      if (round == 0) write_register(route_address(2, 1, 21), random_word());
      if (round == 1) read_register(route_address(2, 1, 21));
      run_registers();
    end
    bench_log::progress("a write and a read waiting together alternate, the write first after reset");
  endtask

  // Write and read back tile words in every tile: both ends of the table with all bits set, some random entries,
  // every register and reserved words one address bit away from a register. All words of a tile are written
  // before any is read, so that a write reaching a second word shows.
  function automatic bit tile_register_word(int word);
    if (word >= TILE_WORD_EXIT_MASK && word < TILE_WORD_EXIT_MASK + T) return 1;
    if (word >= TILE_WORD_DROP_COUNT && word < TILE_WORD_DROP_COUNT + T) return 1;
    return word == TILE_WORD_ROW;
  endfunction

  function automatic int reserved_neighbour();
    int registers[$];
    int word;
    for (int tenant = 0; tenant < T; tenant++) begin
      registers.push_back(TILE_WORD_EXIT_MASK + tenant);
      registers.push_back(TILE_WORD_DROP_COUNT + tenant);
    end
    registers.push_back(TILE_WORD_ROW);
    do word = registers[random_range(registers.size() - 1)] ^ (1 << random_range(9));
    while (word < 'h100 || tile_register_word(word));
    return word;
  endfunction

  task automatic config_tile_words();
    longint start;
    int words[$];
    start = cycle;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      write_register(tile_address(tile, 0), 32'hFFFF_FFFF);
      write_register(tile_address(tile, T * 32 - 1), 32'hFFFF_FFFF);
      read_register(tile_address(tile, 0));
      read_register(tile_address(tile, T * 32 - 1));
    end
    run_registers();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      words = '{0, T * 32 - 1, random_range(T * 32 - 1), random_range(T * 32 - 1), random_range(255, T * 32)};
      for (int tenant = 0; tenant < T; tenant++) begin
        words.push_back(TILE_WORD_EXIT_MASK + tenant);
        words.push_back(TILE_WORD_DROP_COUNT + tenant);
      end
      words.push_back(TILE_WORD_ROW);
      for (int sample = 0; sample < 3; sample++) words.push_back(reserved_neighbour());
      foreach (words[index]) write_register(tile_address(tile, words[index]), random_word());
      foreach (words[index]) read_register(tile_address(tile, words[index]));
    end
    run_registers();
    bench_log::progress($sformatf("tile words written and read back in %0d cycles", cycle - start));
  endtask

  // Write every route entry of one tile with a value of its own, then read them all back, so that an entry that
  // answers for another index or follows writes meant for another shows. The low bytes are distinct and nonzero.
  task automatic config_full_table(int tile);
    longint start;
    start = cycle;
    for (int index = 0; index < T * 32; index++) begin
      write_register(tile_address(tile, index), {24'(random_word() >> 8), 8'(index + 96)});
    end
    for (int index = 0; index < T * 32; index++) read_register(tile_address(tile, index));
    run_registers();
    bench_log::progress($sformatf("every route entry of tile %0d written and read back in %0d cycles", tile,
                                  cycle - start));
  endtask

  // Write tuples of both gateways through the staging register and read both words back
  task automatic config_tuples();
    int entry;
    longint start;
    start = cycle;

    // A high word with no low word since reset commits the reset staging value
    for (int gateway = 0; gateway < 2; gateway++) begin
      write_register(tuple_address(gateway, 255, 1), random_word());
      read_register(tuple_address(gateway, 255, 0));
    end

    // Entries spread over every tenant and column
    for (int gateway = 0; gateway < 2; gateway++) begin
      for (int sample = 0; sample < 8; sample++) begin
        entry = (sample * 37 + gateway * 5) % 256;
        write_register(tuple_address(gateway, entry, 0), random_word());
        write_register(tuple_address(gateway, entry, 1), random_word());
      end
      for (int word = 0; word < 8; word++) read_register(entry_valid_address(gateway, word));
      for (int sample = 0; sample < 8; sample++) begin
        entry = (sample * 37 + gateway * 5) % 256;
        read_register(tuple_address(gateway, entry, 0));
        read_register(tuple_address(gateway, entry, 1));
      end
    end
    run_registers();
    bench_log::progress($sformatf("tuples written and read back in %0d cycles", cycle - start));
  endtask

  // Staging register outcomes
  task automatic config_staging();
    for (int gateway = 0; gateway < 2; gateway++) begin

      // Two low writes, then the high word: the second low word is committed
      write_register(tuple_address(gateway, 10, 0), 32'h1111_0001);
      write_register(tuple_address(gateway, 10, 0), 32'h2222_0002);
      write_register(tuple_address(gateway, 10, 1), 32'h3333_0003);
      read_register(tuple_address(gateway, 10, 0));
      read_register(tuple_address(gateway, 10, 1));

      // Low word for one entry, high word for another: the other entry takes the staged word
      write_register(tuple_address(gateway, 11, 0), 32'h4444_0004);
      write_register(tuple_address(gateway, 12, 1), 32'h5555_0005);
      read_register(tuple_address(gateway, 11, 0));
      read_register(tuple_address(gateway, 12, 0));
      read_register(tuple_address(gateway, 12, 1));

      // A refused low write leaves the staging register alone
      write_register(tuple_address(gateway, 13, 0), 32'h6666_0006);
      refuse_write(tuple_address(gateway, 13, 0), 32'h7777_0007, 4'b0011, RESP_SLVERR);
      write_register(tuple_address(gateway, 13, 1), 32'h8888_0008);
      read_register(tuple_address(gateway, 13, 0));

      // Reads between the two halves leave the staging register alone
      write_register(tuple_address(gateway, 14, 0), 32'h9999_0009);
      read_register(tuple_address(gateway, 3, 0));
      read_register(tuple_address(gateway, 3, 1));
      write_register(tuple_address(gateway, 14, 1), 32'hAAAA_000A);
      read_register(tuple_address(gateway, 14, 0));
    end
    run_registers();
    bench_log::progress("staging register outcomes match");
  endtask

  task automatic config_clock_registers();
    write_register(CLOCK_FORCE_ADDRESS, 32'hFFFF_F5A5);
    read_register(CLOCK_FORCE_ADDRESS);
    read_register(CLOCK_STATUS_ADDRESS);
    write_register(CLOCK_ENABLE_ADDRESS, 32'hFFFF_FFFE);
    read_register(CLOCK_ENABLE_ADDRESS);
    read_register(CLOCK_STATUS_ADDRESS);
    write_register(CLOCK_STATUS_ADDRESS, 32'h0);
    read_register(CLOCK_STATUS_ADDRESS);
    write_register(CLOCK_FORCE_ADDRESS, 32'h0000_0300);
    read_register(CLOCK_STATUS_ADDRESS);
    write_register(CLOCK_ENABLE_ADDRESS, 32'h1);
    read_register(CLOCK_STATUS_ADDRESS);
    write_register(CLOCK_FORCE_ADDRESS, 32'h0);
    read_register(CLOCK_STATUS_ADDRESS);
    run_registers();
    bench_log::progress("clock gating registers written and read back");
  endtask

  // Partial strobes answer SLVERR and change nothing; addresses in no region answer DECERR
  task automatic config_errors();
    logic [15:0] addresses[$];
    logic [3:0] strobes[$];
    addresses = '{route_address(2, 1, 9), tile_address(5, TILE_WORD_EXIT_MASK), tile_address(7, TILE_WORD_ROW),
                  tile_address(1, TILE_WORD_DROP_COUNT), tuple_address(GATEWAY_WEST, 20, 0),
                  tuple_address(GATEWAY_EAST, 21, 1), gateway_count_address(GATEWAY_EAST, 1),
                  CLOCK_ENABLE_ADDRESS, CLOCK_FORCE_ADDRESS};
    strobes = '{4'h0, 4'h7, 4'hE};
    foreach (addresses[index]) begin
      foreach (strobes[choice]) refuse_write(addresses[index], random_word(), strobes[choice], RESP_SLVERR);
      read_register(addresses[index]);
    end
    write_register(tuple_address(GATEWAY_WEST, 21, 1), 32'h1234_5678);
    read_register(tuple_address(GATEWAY_WEST, 21, 0));
    run_registers();
    bench_log::progress("partial strobes answered SLVERR with no effect");

    // Unmapped addresses, the gaps between the decoded regions among them. Their partial-strobe writes are
    // answered SLVERR, because the slave checks the strobes before it decodes the address.
    addresses = '{16'hB000, 16'hC000, 16'hD124, 16'hE001, 16'hFFFC, 16'h9040, 16'h90FC, 16'h9140, 16'h9FFC,
                  16'hA00C, 16'hAFFC};
    foreach (addresses[index]) begin
      read_register(addresses[index]);
      write_register(addresses[index], random_word());
      write_register(addresses[index], random_word(), strobes[index % strobes.size()]);
    end
    run_registers();
    bench_log::progress("unmapped addresses answered DECERR, and SLVERR with partial strobes");

    // Reserved counter words of tenants beyond the count read 0 and ignore writes
    addresses = '{gateway_count_address(GATEWAY_WEST, T), gateway_count_address(GATEWAY_WEST, 7),
                  gateway_count_address(GATEWAY_EAST, T), gateway_count_address(GATEWAY_EAST, 7)};
    foreach (addresses[index]) begin
      write_register(addresses[index], 32'h0000_FFFF);
      write_register(addresses[index], random_word(), strobes[index % strobes.size()]);
      read_register(addresses[index]);
    end
    run_registers();
    bench_log::progress("reserved counter words read 0 and ignore writes");

    // Address bits 1:0 are ignored
    write_register(route_address(3, 2, 17) | 16'h3, 32'h0000_00C9);
    read_register(route_address(3, 2, 17) | 16'h1);
    read_register(route_address(3, 2, 17));
    run_registers();
    bench_log::progress("byte offsets ignored");
  endtask

  // Review R3: tuple writes and reads while both gateways look up a head every cycle
  task automatic config_gateway_traffic();
    int tenant;
    int gateway;
    int entry;
    set_row(0, WORK_ROW);
    set_row(NUM_TILES - 1, WORK_ROW);
    for (tenant = 0; tenant < T; tenant++) begin
      set_exit_mask(0, tenant, 0);
      set_route(0, tenant, column(0), CODE_Y, TURN_ALL);
      set_route(NUM_TILES - 1, tenant, column(NUM_TILES - 1), CODE_Y, TURN_ALL);
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, column(0)), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, column(0) + 1), make_tuple(0, 0, 31, 0, 15));
      set_tuple(GATEWAY_EAST, gateway_entry(tenant, column(NUM_TILES - 1)), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_EAST, gateway_entry(tenant, column(NUM_TILES - 1) - 1), make_tuple(1, 0, 31, 6, 15));
    end
    run_registers();
    set_flow(LINK_WEST, ALL_TENANTS, 100, 1, 1, '{column(0), column(0), column(0), column(0) + 1}, WORK_ROW, WORK_ROW);
    set_flow(LINK_EAST, ALL_TENANTS, 100, 1, 1, '{column(7), column(7), column(7), column(7) - 1}, WORK_ROW, WORK_ROW);
    model.traffic_active = 1;
    bench_log::progress("single-flit heads every cycle at both gateways, with tuple accesses");
    wait_cycles(50);

    // Rewrite the tuples in use with their own values, write unused ones, read both kinds
    for (int access = 0; access < 32; access++) begin
      gateway = random_range(1);
      tenant = random_range(T - 1);
      case (access % 4)
        0: begin
          entry = gateway_entry(tenant, gateway == 0 ? column(0) + (access / 4) % 2 : column(7) - (access / 4) % 2);
          set_tuple(gateway, entry, model.tuple[gateway][entry]);
        end
        1: set_tuple(gateway, gateway_entry(tenant, random_range(31, 16)), {random_word(), random_word()});
        2: read_register(tuple_address(gateway, gateway_entry(tenant, random_range(31, 16)), random_range(1)));
        default: read_register(entry_valid_address(gateway, random_range(7)));
      endcase
      run_registers();
    end
    wait_quiet("gateway accesses under traffic");
  endtask

  // Review case: register accesses that keep forcing the SRAM must not starve a displaced head
  task automatic config_displaced_head(int gateway, output int latency);
    bit heads_done;
    int link;
    int tile;
    link = gateway == GATEWAY_WEST ? LINK_WEST : LINK_EAST;
    tile = gateway == GATEWAY_WEST ? 0 : NUM_TILES - 1;
    set_flow(link, ALL_TENANTS & ~8'h01, 100, 1, 1, '{column(tile)}, WORK_ROW, WORK_ROW);
    model.traffic_active = 1;
    scoreboard.clear_latency();
    heads_done = 0;
    bench_log::progress($sformatf("tenants 1 and up fill the %s link while tuple reads force the SRAM",
                                  link_name(link)));
    fork
      begin
        while (!heads_done) begin
          read_register(tuple_address(gateway, gateway_entry(random_range(T - 1), random_range(31, 16)),
                                      random_range(1)));
          run_registers();
        end
      end
      begin
        for (int head = 0; head < 16; head++) begin
          wait_cycles(23 + head % 7);
          void'(env.push_packet(link, 0, 1, column(tile), WORK_ROW - 1, 0, "displaced head"));
        end
        wait_cycles(60);
        heads_done = 1;
      end
    join
    wait_quiet("displaced heads");
    latency = scoreboard.head_latency(link, 0);
    bench_log::progress($sformatf("tenant 0 heads took at most %0d cycles from %s_in to north[%0d]_out", latency,
                                  link_name(link), tile));
    if (latency > DISPLACED_HEAD_BOUND) begin
      bench_log::error($sformatf("a tenant 0 head took %0d cycles behind forced SRAM accesses, bound %0d", latency,
                                 DISPLACED_HEAD_BOUND));
    end
  endtask

  initial begin : run_config
    int west_latency;
    int east_latency;
    while (!(test_started && test_name == "config")) @(posedge clk);
    config_arbitration();

    // Every tile's reset values are read after a reset in mid-traffic by reset_core
    queue_reset_value_reads(NUM_TILES - 1);
    run_registers();
    bench_log::progress("reset values read");
    config_tile_words();
    config_full_table(3);
    config_tuples();
    config_staging();
    config_clock_registers();
    config_errors();
    config_gateway_traffic();
    config_displaced_head(GATEWAY_WEST, west_latency);
    config_displaced_head(GATEWAY_EAST, east_latency);
    bench_log::figure("displaced_head_cycles", west_latency > east_latency ? west_latency : east_latency);
    check_unit_counters('{UNIT_WEST_GATEWAY, UNIT_EAST_GATEWAY});
    test_finished = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Drops

  // Count the credit pulses a lone dropped packet returns to an idle input
  task automatic idle_drop_pulses(string what, int link, int tenant, int length, int dst_x, int dst_y);
    longint pulses_before;
    longint returned;
    int latency;
    pulses_before = env.credit_pulses(link, tenant);
    add_case(what, link, tenant, length, dst_x, dst_y, 1);
    run_cases(100, latency);
    wait_cycles(60);
    returned = env.credit_pulses(link, tenant) - pulses_before;
    if (returned != length) begin
      bench_log::error($sformatf("%s: %0d credit pulses for %0d dropped flits", what, returned, length));
    end
  endtask

  // A counter write among increments: the counter ends between the bounds that the write's window allows
  longint drop_history [longint];

  task automatic write_during_drops(string what, int unit, int link, int tenant, int dst_x, int dst_y);
    axi_result_t result;
    axi_result_t read_result;
    bit writing;
    for (int packet = 0; packet < 80; packet++) push_packet(link, tenant, 1 + packet % 2, dst_x, dst_y);
    model.traffic_active = 1;
    drop_history.delete();
    writing = 1;
    fork
      begin
        while (writing) begin
          @(posedge clk);
          drop_history[cycle] = model.drop_count[unit][tenant];
        end
      end
      begin
        wait_cycles(30);
        axi_access(1, drop_count_address(unit, tenant), 32'h0000_1000, 4'hF, result);
        wait_cycles(4);
        writing = 0;
      end
    join
    wait_quiet(what, 2000);
    axi_access(0, drop_count_address(unit, tenant), '0, '0, read_result);
    check_counter_window(what, unit, tenant, result, read_result);
  endtask

  function automatic void check_counter_window(string what, int unit, int tenant, axi_result_t result,
                                               axi_result_t read_result);
    longint first_count;
    longint last_count;
    longint low;
    longint high;
    if (!result.answered || result.resp !== RESP_OKAY) begin
      bench_log::error($sformatf("%s: write response %b", what, result.resp));
    end
    first_count = drop_history.exists(result.accept_cycle - 4) ? drop_history[result.accept_cycle - 4] : 0;
    last_count = drop_history.exists(result.response_cycle) ? drop_history[result.response_cycle] : 0;
    low = 'h1000 + model.drop_count[unit][tenant] - last_count;
    high = 'h1000 + model.drop_count[unit][tenant] - first_count;
    if (read_result.data < low || read_result.data > high) begin
      bench_log::error($sformatf("%s: counter %h after a write of 1000 among drops, expected %h to %h", what,
                                 read_result.data, low, high));
    end
    if (last_count == first_count) bench_log::error($sformatf("bench: %s saw no drop during the write", what));
    bench_log::progress($sformatf("%s: %s counter %h within %h to %h", what, unit_name(unit), read_result.data, low, high));
    model.drop_count[unit][tenant] = read_result.data[15:0];
  endfunction

  // Drops on all five inputs of a tile in one cycle. From a preset of 0xFFFB they reach the top exactly and
  // saturate there, and from a random preset they add five. Half the tiles are measured in each pass, and their
  // neighbours forward columns along the row that the measured tiles do not route.
  localparam int DROP_LOCAL_COLUMN = 1;

  task automatic simultaneous_drops();
    int parity;
    int east_column;
    int west_column;
    int units[$];
    longint release_cycle;

    // Each parity of neighbours forwards its own pair of columns
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        set_route(tile, tenant, 4 - 2 * (tile % 2), CODE_E, TURN_ALL);
        set_route(tile, tenant, 5 - 2 * (tile % 2), CODE_W, TURN_ALL);
      end
    end
    for (int tenant = 0; tenant < T; tenant++) begin
      for (parity = 0; parity < 2; parity++) begin
        set_tuple(GATEWAY_WEST, gateway_entry(tenant, 2 + 2 * parity), make_tuple(1, 0, 31, 0, 15));
        set_tuple(GATEWAY_EAST, gateway_entry(tenant, 3 + 2 * parity), make_tuple(1, 0, 31, 0, 15));
      end
    end

    for (int pass = 0; pass < 4; pass++) begin
      parity = pass % 2;
      east_column = 2 + 2 * parity;
      west_column = 3 + 2 * parity;
      units.delete();
      for (int tile = parity; tile < NUM_TILES; tile += 2) begin
        units.push_back(tile);
        for (int tenant = 0; tenant < T; tenant++) begin
          write_register(drop_count_address(tile, tenant), pass < 2 ? 32'h0000_FFFB : 32'(random_range(16'hFF00)));
        end
      end
      run_registers();

      // Start the neighbours two cycles early, so that all five heads reach the measured tile in one cycle
      for (int tenant = 0; tenant < T; tenant++) begin
        release_cycle = cycle + 4;
        foreach (units[index]) begin
          simultaneous_drop(units[index] - 1, link_north(units[index] - 1), LINK_WEST, tenant, east_column,
                            release_cycle);
          simultaneous_drop(units[index] + 1, link_south(units[index] + 1), LINK_EAST, tenant, west_column,
                            release_cycle);
          simultaneous_drop(0, link_north(units[index]), 0, tenant, DROP_LOCAL_COLUMN, release_cycle + HOP_CYCLES);
          simultaneous_drop(0, link_south(units[index]), 0, tenant, DROP_LOCAL_COLUMN, release_cycle + HOP_CYCLES);
          simultaneous_drop(0, link_local(units[index]), 0, tenant, DROP_LOCAL_COLUMN, release_cycle + HOP_CYCLES);
        end
        wait_quiet("simultaneous drops", 100, 0);
      end
      check_unit_counters(units);
    end
    bench_log::progress("five drops in one cycle counted in every tile, saturating at the top");
  endtask

  // Queue one packet of the measurement; a neighbour beyond the row is the gateway at that end
  function automatic void simultaneous_drop(int tile, int link, int gateway_link, int tenant, int dst_x,
                                            longint release_cycle);
    if (tile < 0 || tile >= NUM_TILES) link = gateway_link;
    void'(env.push_packet_at(link, tenant, 1, dst_x, random_range(15), release_cycle, -1, "simultaneous drop"));
  endfunction

  // Send a head to every column of every tenant on the outer inputs of every tile and through both gateways
  // while the tables and entry-valid bits still hold their reset values, so every packet must be dropped where
  // it enters. An entry that missed the reset routes its packet somewhere.
  task automatic clear_table_sweep();
    int links[$];
    links = '{LINK_WEST, LINK_EAST};
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      links.push_back(link_north(tile));
      links.push_back(link_south(tile));
      links.push_back(link_local(tile));
    end
    for (int dst_x = 0; dst_x < 32; dst_x++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        foreach (links[index]) begin
          void'(env.push_packet(links[index], tenant, 1, dst_x, random_range(15), 1, "clear table"));
        end
      end
    end
    wait_quiet("every column of a clear table dropped", 2000);
  endtask

  initial begin : run_drops
    int tile;
    int tenant;
    int latency;
    while (!(test_started && test_name == "drops")) @(posedge clk);
    clear_table_sweep();
    simultaneous_drops();
    tile = 3;

    // Tables: tile 3 holds one entry per drop rule
    for (int row_tile = 0; row_tile < NUM_TILES; row_tile++) set_row(row_tile, WORK_ROW);
    for (tenant = 0; tenant < T; tenant++) begin
      set_route(tile, tenant, 21, 7, TURN_ALL);
      set_route(tile, tenant, 22, CODE_S, TURN_ALL & ~TURN_N);
      set_route(tile, tenant, 23, CODE_N, TURN_ALL);
      set_route(tile, tenant, 24, CODE_L, TURN_ALL);
      set_route(tile, tenant, 25, CODE_S, TURN_ALL);
      set_route(tile, tenant, 26, CODE_E, TURN_ALL);
      set_route(tile + 1, tenant, 26, CODE_W, TURN_ALL);
      set_route(tile, tenant, 28, CODE_E, TURN_ALL & ~TURN_E);
      set_exit_mask(tile, tenant, tenant == 1 ? (1 << PORT_S) | (1 << PORT_E) : 0);
      set_route(tile, tenant, column(tile), CODE_Y, TURN_ALL);
      set_route(2, tenant, column(2), CODE_Y, TURN_ALL);
      set_route(0, tenant, 20, CODE_L, TURN_ALL);
      set_route(NUM_TILES - 1, tenant, 20, CODE_L, TURN_ALL);
    end
    run_registers();

    // Tile rules, single and multi-flit packets
    add_case("invalid code 0", link_north(tile), 0, 1, 20, 3, 1);
    add_case("invalid code 0, four flits", link_local(tile), 2, 4, 20, 3, 1);
    add_case("invalid code 7", link_south(tile), 0, 1, 21, 3, 1);
    add_case("invalid code 7, three flits", link_north(tile), 1, 3, 21, 9, 1);
    add_case("turn bit clear", link_north(tile), 0, 2, 22, 3, 1);
    add_case("turn bit set", link_local(tile), 0, 2, 22, 3, 0, link_south(tile));
    add_case("U-turn N to N", link_north(tile), 2, 1, 23, 3, 1);
    add_case("S to N", link_south(tile), 2, 1, 23, 3, 0, link_north(tile));
    add_case("U-turn L to L", link_local(tile), 0, 5, 24, 3, 1);
    add_case("N to L", link_north(tile), 0, 1, 24, 3, 0, link_local(tile));
    add_case("exit mask S", link_north(tile), 1, 3, 25, 3, 1);
    add_case("exit mask clear", link_north(tile), 0, 3, 25, 3, 0, link_south(tile));
    add_case("exit mask E", link_local(tile), 1, 1, 28, 3, 1);
    add_case("Y to N from N", link_north(tile), 0, 1, column(tile), WORK_ROW - 1, 1);
    add_case("Y to S from S", link_south(tile), 2, 2, column(tile), WORK_ROW + 1, 1);
    add_case("Y to L from L", link_local(tile), 0, 6, column(tile), WORK_ROW, 1);
    add_case("Y to S from N", link_north(tile), 0, 1, column(tile), 15, 0, link_south(tile));
    add_case("U-turn W to W in the next tile", link_local(tile), 2, 3, 26, 3, 1);
    run_cases(4, latency);
    bench_log::progress("tile drop rules checked");
    check_unit_counters('{tile, tile + 1});

    // Gateway rules at both ends
    for (int gateway = 0; gateway < 2; gateway++) begin
      for (tenant = 0; tenant < 3; tenant++) begin
        set_tuple(gateway, gateway_entry(tenant, 17), make_tuple(0, 0, 31, 0, 15));
        set_tuple(gateway, gateway_entry(tenant, 18), make_tuple(1, 19, 31, 0, 15));
        set_tuple(gateway, gateway_entry(tenant, 19), make_tuple(1, 0, 18, 0, 15));
        set_tuple(gateway, gateway_entry(tenant, 20), make_tuple(1, 0, 31, 6, 15));
        set_tuple(gateway, gateway_entry(tenant, 27), make_tuple(1, 0, 31, 0, 4));
      end
    end
    run_registers();
    for (int gateway = 0; gateway < 2; gateway++) begin
      int link;
      link = gateway == 0 ? LINK_WEST : LINK_EAST;
      add_case("entry never written since reset", link, 0, 1, 16, 3, 1);
      add_case("entry never written, four flits", link, T - 1, 4, 16, 3, 1);
      add_case("tuple valid bit 0", link, 1, 2, 17, 8, 1);
      add_case("dst_x below x_min", link, 2, 1, 18, 8, 1);
      add_case("dst_x above x_max", link, 0, 3, 19, 8, 1);
      add_case("dst_y below y_min", link, 1, 1, 20, 5, 1);
      add_case("dst_y above y_max", link, 2, 2, 27, 5, 1);
      add_case("inside the rectangle", link, 0, 3, 20, 7, 0, gateway == 0 ? link_local(0) : link_local(7));
    end
    run_cases(4, latency);
    bench_log::progress("gateway drop rules checked at both ends");
    check_unit_counters('{UNIT_WEST_GATEWAY, UNIT_EAST_GATEWAY});

    // Review R4: valid and dropped packets alternate on one tenant at full rate
    for (int packet = 0; packet < 40; packet++) begin
      push_packet(link_north(2), 1, 1 + packet % 3, packet % 2 ? 20 : column(2), 9);
      push_packet(LINK_WEST, 2 % T, 1 + packet % 3, packet % 2 ? 18 : 20, 7);
      push_packet(LINK_EAST, 0, 1 + (packet + 1) % 3, packet % 2 ? 19 : 20, 7);
    end
    wait_quiet("alternating valid and dropped packets", 4000);

    // Flits of tenants beyond the count are ignored on every kind of input
    for (int flit = 0; flit < 12; flit++) begin
      flit_t junk;
      junk = junk_flit();
      junk[69:67] = 3'(random_range(7, T));
      sources[link_north(3)].illegal.push_back(junk);
      junk[71:70] = 2'(flit);
      sources[link_local(5)].illegal.push_back(junk);
      sources[LINK_WEST].illegal.push_back(junk);
      sources[LINK_EAST].illegal.push_back(junk);
    end
    push_packet(link_north(3), 0, 6, column(tile), 15);
    push_packet(LINK_WEST, 0, 5, 20, 7);
    wait_quiet("flits of unknown tenants", 1000);
    bench_log::progress("flits of unknown tenants ignored");
    check_unit_counters('{2, UNIT_WEST_GATEWAY, UNIT_EAST_GATEWAY});

    // Saturation from a preset near the top
    write_register(drop_count_address(tile, 2 % T), 32'hABCD_FFFD);
    write_register(drop_count_address(UNIT_WEST_GATEWAY, T - 1), 32'h0000_FFFE);
    write_register(drop_count_address(UNIT_EAST_GATEWAY, 1), 32'h0000_FFFC);

    // Start the counters of the next step from low counts, so that its drops move them
    write_register(drop_count_address(tile, 0), 32'h0);
    write_register(drop_count_address(UNIT_WEST_GATEWAY, 1), 32'h0);
    run_registers();
    for (int packet = 0; packet < 6; packet++) begin
      push_packet(link_north(tile), 2 % T, 1 + packet % 2, 21, 3);
      push_packet(LINK_WEST, T - 1, 1 + packet % 3, 16, 3);
      push_packet(LINK_EAST, 1, 1, 17, 3);
    end
    wait_quiet("drops into saturation", 1000);
    check_unit_counters('{tile, UNIT_WEST_GATEWAY, UNIT_EAST_GATEWAY});

    // A write among increments
    write_during_drops("tile counter written during drops", tile, link_north(tile), 0, 21, 3);
    write_during_drops("gateway counter written during drops", UNIT_WEST_GATEWAY, LINK_WEST, 1, 16, 3);

    // Review case: a drop in an idle tile returns a one-cycle credit pulse
    idle_drop_pulses("drop in an idle tile", link_local(5), 1, 1, 20, 5);
    idle_drop_pulses("multi-flit drop in an idle tile", link_north(6), 0, 3, 20, 5);
    idle_drop_pulses("drop at an idle west gateway", LINK_WEST, 1, 1, 16, 5);
    idle_drop_pulses("drop at an idle east gateway", LINK_EAST, 2 % T, 2, 16, 5);
    bench_log::progress("drops in idle units return exactly one credit pulse per flit");
    check_drop_counters();
    test_finished = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Two tenants keep the table writes short
  localparam logic [7:0] RESET_TENANTS = 8'h03;

  // Exit masks and drop counters of the tenants outside the traffic, the last route entry of each tile, and the
  // clock gating registers
  task automatic set_registers_off_reset();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        if (RESET_TENANTS[tenant]) continue;
        set_exit_mask(tile, tenant, random_range(15, 1));
        write_register(drop_count_address(tile, tenant), random_range(16'hFFFF, 1));
      end
    end
    for (int tile = 0; tile < NUM_TILES; tile++) set_route(tile, T - 1, 31, random_range(7, 1), TURN_ALL);
    for (int tenant = 0; tenant < T; tenant++) begin
      if (RESET_TENANTS[tenant]) continue;
      write_register(drop_count_address(UNIT_WEST_GATEWAY, tenant), random_range(16'hFFFF, 1));
      write_register(drop_count_address(UNIT_EAST_GATEWAY, tenant), random_range(16'hFFFF, 1));
    end
    write_register(CLOCK_FORCE_ADDRESS, random_range(16'h7FF, 1));
    write_register(CLOCK_ENABLE_ADDRESS, 32'h0);
    run_registers();
  endtask

  // Review case: rst_n while packets are open. Before the reset, the head of a packet of each reset tenant holds
  // every output that the workload routes use, and the head of a dropped packet of one more tenant leaves every
  // outer input and both gateways dropping. After it, other inputs use those outputs and that tenant's packets
  // are routed, so an output VC still owned or a VC still dropping stalls or loses flits.
  localparam int DROPPED_TENANT = 2;

  function automatic void open_head(int link, int tenant, int dst_x, int dst_y);
    flit_t flits[$];
    build_packet(tenant, 3, dst_x, dst_y, flits);
    sources[link].push_packet('{flits[0]});
    model.traffic_active = 1;
  endfunction

  task automatic open_packet_reset();
    logic [7:0] tenants;

    // Leave a head on every route, then reset
    for (int tenant = 0; tenant < T; tenant++) begin
      if (!RESET_TENANTS[tenant] && tenant != DROPPED_TENANT) continue;
      open_head(LINK_WEST, tenant, EAST_COLUMN, WORK_ROW);
      open_head(LINK_EAST, tenant, WEST_COLUMN, WORK_ROW);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        open_head(link_north(tile), tenant, column(tile), WORK_ROW + 1);
        open_head(link_south(tile), tenant, column(tile), WORK_ROW);
        open_head(link_local(tile), tenant, column(tile), WORK_ROW - 1);
      end
    end
    wait_quiet("open packets", 200);
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    wait_core_running();

    // Route the dropped tenant too, and cross the routes: each output is now used by another input
    tenants = RESET_TENANTS | 8'(1 << DROPPED_TENANT);
    configure_workload(tenants);
    for (int tenant = 0; tenant < T; tenant++) begin
      if (!tenants[tenant]) continue;
      push_packet(LINK_WEST, tenant, 3, EAST_COLUMN, WORK_ROW);
      push_packet(LINK_EAST, tenant, 3, WEST_COLUMN, WORK_ROW);
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        push_packet(link_local(tile), tenant, 3, column(tile), WORK_ROW + 1);
        push_packet(link_north(tile), tenant, 3, column(tile), WORK_ROW);
        push_packet(link_south(tile), tenant, 3, column(tile), WORK_ROW - 1);
        push_packet(link_local(tile), tenant, 2, EAST_COLUMN, WORK_ROW);
        push_packet(link_north(tile), tenant, 2, WEST_COLUMN, WORK_ROW);
      end
    end
    wait_quiet("packets after a reset with packets open", 1000);
  endtask

  initial begin : run_reset_core
    axi_result_t in_flight;
    axi_result_t during_reset;
    axi_result_t after_reset;
    longint accepted_before;
    longint release_cycle;
    bit in_flight_done;
    bit during_done;
    bit after_done;
    while (!(test_started && test_name == "reset_core")) @(posedge clk);

    // Leave a value other than the reset value in every register the traffic does not use
    set_registers_off_reset();
    configure_workload(RESET_TENANTS);
    set_uniform_flows(60, RESET_TENANTS);
    model.traffic_active = 1;
    wait_cycles(300);

    // Assert rst_n while traffic flows and a slow read is in the core
    junk_in_reset = 1;
    accepted_before = u_axi.accepted_reads;
    in_flight_done = 0;
    fork
      begin
        axi_access(0, drop_count_address(NUM_TILES - 1, 0), '0, '0, in_flight);
        in_flight_done = 1;
      end
    join_none
    while (u_axi.accepted_reads == accepted_before) @(posedge clk);
    rst_n <= 1'b0;
    bench_log::progress("rst_n asserted during traffic and a register read");

    // Offer a write while the core is in reset; it must wait
    during_done = 0;
    wait_cycles(8);
    fork
      begin
        axi_access(1, route_address(2, 0, 7), 32'h0000_003C, 4'hF, during_reset);
        during_done = 1;
      end
    join_none
    wait_cycles(24);
    rst_n <= 1'b1;
    @(posedge clk);
    release_cycle = cycle;

    // A read in the first cycle after the reset
    after_done = 0;
    fork
      begin
        axi_access(0, tile_address(3, TILE_WORD_ROW), '0, '0, after_reset);
        after_done = 1;
      end
    join_none
    while (!(in_flight_done && during_done && after_done)) @(posedge clk);
    check_reset_accesses(in_flight, during_reset, after_reset, release_cycle);
    read_register(route_address(2, 0, 7));
    run_registers();

    // Traffic resumed at once; the cleared tables and entry-valid bits drop every packet
    wait_cycles(200);
    wait_quiet("traffic after rst_n");
    check_drop_counters();
    junk_in_reset = 0;
    queue_reset_value_reads();
    run_registers();
    bench_log::progress("every register read back at its reset value");

    // The staging register is cleared too
    write_register(tuple_address(GATEWAY_WEST, 40, 1), 32'h1234_5678);
    read_register(tuple_address(GATEWAY_WEST, 40, 0));
    run_registers();

    // Tables again, then a reset at full load and a write in the first cycle after it
    configure_workload(RESET_TENANTS);
    set_uniform_flows(100, RESET_TENANTS);
    model.traffic_active = 1;
    wait_cycles(200);
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;

    // Tile 5 never routes column 9 in this traffic, so the write may meet it
    write_register(route_address(5, 1, 9), 32'h0000_0077);
    read_register(route_address(5, 1, 9));
    run_registers();
    wait_quiet("traffic through the second rst_n");
    configure_workload(RESET_TENANTS);
    set_uniform_flows(100, RESET_TENANTS);
    model.traffic_active = 1;
    wait_cycles(300);
    wait_quiet("traffic after the second rst_n");
    open_packet_reset();
    reset_at_take(0);
    reset_at_take(1);
    check_drop_counters();
    bench_log::progress($sformatf("%0d core reset edges seen", reset_edges));
    test_finished = 1;
  end

  // Assert rst_n in the edge at which the slave raises its ready, so that the core reset reaches the slave in the
  // cycle after it takes the access and before it passes the access on. The access must be answered SLVERR.
  task automatic reset_at_take(bit write);
    axi_result_t result;
    bit done;
    logic [15:0] address;
    string kind;
    kind = "read";
    if (write) kind = "write";
    address = write ? route_address(4, 1, 30) : tile_address(4, TILE_WORD_ROW);

    // Give the read a value other than the reset value, so that a normal completion shows
    write_register(tile_address(4, TILE_WORD_ROW), WORK_ROW);
    run_registers();
    done = 0;
    fork
      begin
        axi_access(write, address, 32'h0000_0055, 4'hF, result);
        done = 1;
      end
    join_none
    if (write) @(posedge s_axi_awready);
    else @(posedge s_axi_arready);
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    while (!done) @(posedge clk);
    wait_core_running();
    if (!result.answered || result.resp !== RESP_SLVERR || result.data !== '0) begin
      bench_log::error($sformatf("%s taken as rst_n was asserted: response %b data %h, expected SLVERR 0", kind,
                                 result.resp, result.data));
    end

    // Read the target back at its reset value
    read_register(address);
    run_registers();
    bench_log::progress($sformatf("%s taken as rst_n was asserted answered SLVERR", kind));
  endtask

  function automatic void check_reset_accesses(axi_result_t in_flight, axi_result_t during_reset,
                                               axi_result_t after_reset, longint release_cycle);
    if (!in_flight.answered || in_flight.resp !== RESP_SLVERR) begin
      bench_log::error($sformatf("read in flight at rst_n: response %b, expected SLVERR", in_flight.resp));
    end
    if (!during_reset.answered || during_reset.resp !== RESP_OKAY) begin
      bench_log::error($sformatf("write offered during rst_n: response %b, expected OKAY", during_reset.resp));
    end
    if (during_reset.accept_cycle < release_cycle) begin
      bench_log::error($sformatf("write offered during rst_n taken at cycle %0d, before the reset ended at %0d",
                                 during_reset.accept_cycle, release_cycle));
    end
    if (!after_reset.answered || after_reset.resp !== RESP_OKAY || after_reset.data !== '0) begin
      bench_log::error($sformatf("read after rst_n: response %b data %h, expected OKAY 0", after_reset.resp,
                                 after_reset.data));
    end
    void'(model.register_write(route_address(2, 0, 7), 32'h0000_003C, 4'hF));
    bench_log::progress($sformatf("in-flight read answered SLVERR, waiting write taken %0d cycles after the reset",
                                  during_reset.accept_cycle - release_cycle));
  endfunction

  // Assert cfg_rst_n once the slave has taken the next access, and wait for the master to drop it
  task automatic reset_config_after_accept(bit write, logic [15:0] address, logic [31:0] data);
    axi_result_t result;
    longint taken_before;
    bit done;
    taken_before = u_axi.accepted_writes + u_axi.accepted_reads;
    done = 0;
    fork
      begin
        axi_access(write, address, data, 4'hF, result);
        done = 1;
      end
    join_none
    while (u_axi.accepted_writes + u_axi.accepted_reads == taken_before) @(posedge clk);
    drive_cfg_reset(1'b0);
    while (!done) @(posedge clk);
    if (result.answered) begin
      bench_log::error($sformatf("bench: access to %h answered before cfg_rst_n took effect", address));
    end else begin
      lost_accesses++;
    end
    if (write) void'(model.register_write(address, data, 4'hF));
    wait_cycles(4);
    drive_cfg_reset(1'b1);
  endtask

  initial begin : run_reset_cfg
    bit done;
    axi_result_t held;
    while (!(test_started && test_name == "reset_cfg")) @(posedge clk);

    configure_workload(RESET_TENANTS);
    set_uniform_flows(70, RESET_TENANTS);
    model.traffic_active = 1;
    wait_cycles(200);

    // cfg_rst_n alone with the port idle: traffic goes on
    drive_cfg_reset(1'b0);
    wait_cycles(6);
    drive_cfg_reset(1'b1);
    wait_cycles(100);
    bench_log::progress("cfg_rst_n pulse during traffic");

    // A write handed to the core completes there; an access in the first cycle after sees it
    reset_config_after_accept(1, route_address(NUM_TILES - 1, 1, 7), 32'h0000_00A5);
    read_register(route_address(NUM_TILES - 1, 1, 7));
    run_registers();
    bench_log::progress("write cut by cfg_rst_n completed in the core");

    // A read cut by cfg_rst_n must not answer the next read
    write_register(route_address(6, 0, 7), 32'h0000_003B);
    run_registers();
    reset_config_after_accept(0, tile_address(NUM_TILES - 1, TILE_WORD_ROW), 0);
    read_register(route_address(6, 0, 7));
    run_registers();
    reset_config_after_accept(1, tile_address(0, TILE_WORD_ROW), WORK_ROW);
    read_register(tile_address(0, TILE_WORD_ROW));
    run_registers();
    bench_log::progress("no stale response after cfg_rst_n");

    // cfg_rst_n while a response waits for RREADY
    u_axi.hold_ready = 1;
    done = 0;
    fork
      begin
        axi_access(0, tile_address(4, TILE_WORD_ROW), '0, '0, held);
        done = 1;
      end
    join_none
    while (s_axi_rvalid !== 1'b1) @(posedge clk);
    wait_cycles(3);
    drive_cfg_reset(1'b0);
    while (!done) @(posedge clk);
    lost_accesses++;
    u_axi.hold_ready = 0;
    wait_cycles(2);
    drive_cfg_reset(1'b1);
    read_register(route_address(6, 0, 7));
    write_register(route_address(6, 0, 8), 32'h0000_0044);
    read_register(route_address(6, 0, 8));
    run_registers();
    bench_log::progress("response discarded by cfg_rst_n, next accesses answered in order");
    wait_quiet("traffic through cfg_rst_n");
    check_drop_counters();
    reset_cfg_done = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Register port resets at the edge

  // Every edge case uses tile 4, halfway along the strip
  localparam int EDGE_TILE = 4;
  localparam int EDGE_ROW = 6;

  // Wait for the next cfg_clk edge, then half a clk period, where the port's pins have settled
  task automatic after_port_edge();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  function automatic bit handshake_pending(bit write);
    if (write) return s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    return s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
  endfunction

  function automatic bit response_valid(bit write);
    if (write) return s_axi_bvalid === 1'b1;
    return s_axi_rvalid === 1'b1;
  endfunction

  function automatic longint accesses_taken();
    return u_axi.accepted_writes + u_axi.accepted_reads;
  endfunction

  // Assert cfg_rst_n after edge 0, at the falling clk edge where the caller stands, and hold it for the given number
  // of cfg_clk edges. Every edge that samples it low must leave the port with no ready and no response valid.
  task automatic hold_port_reset(string what, int low_edges);
    cfg_rst_n <= 1'b0;
    for (int port_edge = 1; port_edge <= low_edges; port_edge++) begin
      after_port_edge();
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
        bench_log::error($sformatf("%s: after cfg_clk edge %0d with cfg_rst_n low: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   what, port_edge, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                   s_axi_rvalid));
      end
    end
    cfg_rst_n <= 1'b1;
  endtask

  // Case A: a response waits for its ready when cfg_rst_n is asserted. It must fall at edge 1, and a write still
  // completes in the core.
  task automatic edge_waiting_response(bit write);
    axi_result_t result;
    bit done;
    logic [15:0] address;
    logic [31:0] data;
    string what;
    what = write ? "case A write" : "case A read";
    address = write ? route_address(EDGE_TILE, 1, 21) : tile_address(EDGE_TILE, TILE_WORD_ROW);
    data = 32'h0000_0066;

    // Run the access with BREADY and RREADY held low
    u_axi.hold_ready = 1;
    done = 0;
    fork
      begin
        axi_access(write, address, data, 4'hF, result);
        done = 1;
      end
    join_none
    do after_port_edge(); while (!response_valid(write));
    after_port_edge();
    hold_port_reset(what, 3);
    u_axi.hold_ready = 0;
    while (!done) @(posedge clk);
    if (result.answered) bench_log::error($sformatf("bench: %s answered although BREADY and RREADY were low", what));
    lost_accesses++;

    // Read the target in the first cycle after the reset
    if (write) void'(model.register_write(address, data, 4'hF));
    read_register(address);
    run_registers();
    bench_log::progress($sformatf("%s: reset with the response waiting", what));
  endtask

  // Count the cfg_clk edges from an access's handshake to the edge that raises its response valid
  task automatic measure_answer(bit write, logic [15:0] address, logic [31:0] data, output int answer_edges);
    axi_result_t result;
    bit done;
    int port_edge;
    int taken_edge;
    done = 0;
    fork
      begin
        axi_access(write, address, data, 4'hF, result);
        done = 1;
      end
    join_none
    port_edge = 0;
    taken_edge = -1;
    answer_edges = -1;
    while (answer_edges < 0 && port_edge < 200) begin
      after_port_edge();
      port_edge++;
      if (taken_edge >= 0 && response_valid(write)) answer_edges = port_edge - taken_edge;
      if (taken_edge < 0 && handshake_pending(write)) taken_edge = port_edge + 1;
    end
    if (answer_edges < 0) bench_log::error($sformatf("bench: no answer to the access of %h within 200 edges", address));
    while (!done) @(posedge clk);
    if (write) env.finish_write(address, data, 4'hF, result);
    else env.finish_read(address, result);
  endtask

  // Case B: cfg_rst_n is asserted so that the engine's answer arrives at the given edge, edge 1 being the case
  // itself. The response must never rise, and a write still completes in the core.
  task automatic edge_answer(bit write, int answer_edge);
    axi_result_t result;
    bit done;
    int answer_edges;
    int port_edge;
    int taken_edge;
    logic [15:0] address;
    logic [31:0] data;
    string kind;
    string what;
    kind = "read";
    if (write) kind = "write";
    what = $sformatf("case B %s, answer at edge %0d", kind, answer_edge);
    address = write ? route_address(EDGE_TILE, 1, 23) : tile_address(EDGE_TILE, TILE_WORD_ROW);
    data = 32'h0000_0040 + 32'(answer_edge);

    // Time the same access without a reset
    measure_answer(write, address, data, answer_edges);
    data += 32'h10;

    // Assert cfg_rst_n after edge 0, which lies answer_edge edges before the answer
    u_axi.hold_ready = 1;
    done = 0;
    fork
      begin
        axi_access(write, address, data, 4'hF, result);
        done = 1;
      end
    join_none
    port_edge = 0;
    taken_edge = -1;
    while (taken_edge < 0 || port_edge < taken_edge + answer_edges - answer_edge) begin
      after_port_edge();
      port_edge++;
      if (taken_edge < 0 && handshake_pending(write)) taken_edge = port_edge + 1;
    end
    hold_port_reset(what, 3);
    u_axi.hold_ready = 0;
    while (!done) @(posedge clk);
    if (result.answered) bench_log::error($sformatf("bench: %s answered although BREADY and RREADY were low", what));
    lost_accesses++;
    if (write) void'(model.register_write(address, data, 4'hF));
    read_register(address);
    run_registers();
    bench_log::progress($sformatf("%s: answer %0d cfg_clk edges after the handshake", what, answer_edges));
  endtask

  // Case C: a master on the same reset presents an access after edge 0, in the cycle in which cfg_rst_n is
  // asserted, and drops it at edge 1. The slave must not take it, and the core must not see it.
  task automatic edge_offered(bit write);
    axi_result_t result;
    bit done;
    longint taken_before;
    logic [15:0] address;
    string what;
    what = write ? "case C write" : "case C read";
    address = write ? route_address(EDGE_TILE, 1, 24) : tile_address(EDGE_TILE, TILE_WORD_ROW);
    taken_before = accesses_taken();

    // Hand the access to the master before edge 0, so that it presents it after that edge
    after_port_edge();
    done = 0;
    fork
      begin
        axi_access(write, address, 32'h0000_0077, 4'hF, result);
        done = 1;
      end
    join_none
    after_port_edge();
    if (write ? !(s_axi_awvalid && s_axi_wvalid) : !s_axi_arvalid) begin
      bench_log::error($sformatf("bench: %s not presented after edge 0", what));
    end
    hold_port_reset(what, 2);
    while (!done) @(posedge clk);
    if (result.answered || accesses_taken() != taken_before) begin
      bench_log::error($sformatf("%s: taken although the master dropped it at the first reset edge", what));
    end

    // The write must have had no effect
    read_register(address);
    run_registers();
    bench_log::progress($sformatf("%s: offered as cfg_rst_n was asserted", what));
  endtask

  // Case D: the slave raises its readies at edge 0 for a write that the master, reset with it, withdraws before
  // edge 1. No handshake takes place, so the row must keep its value.
  task automatic edge_withdrawn();
    axi_result_t result;
    longint taken_before;
    logic [15:0] address;
    address = tile_address(EDGE_TILE, TILE_WORD_ROW);
    taken_before = accesses_taken();

    // Present the write for edge 0 straight on the pins
    after_port_edge();
    if ({s_axi_awready, s_axi_wready} !== 2'b00) bench_log::error("bench: case D: readies high before edge 0");
    u_axi.present_write(address, 32'h0000_000D);
    after_port_edge();
    if ({s_axi_awready, s_axi_wready} !== 2'b11) bench_log::error("bench: case D: readies not raised at edge 0");

    // Withdraw it in the cycle in which cfg_rst_n is asserted
    u_axi.withdraw();
    hold_port_reset("case D", 2);
    if (accesses_taken() != taken_before) bench_log::error("bench: case D: the monitor saw a handshake");
    axi_access(0, address, '0, '0, result);
    if (!result.answered || result.resp !== RESP_OKAY || result.data !== 32'(EDGE_ROW)) begin
      bench_log::error($sformatf("case D: row of tile %0d reads %h (response %b) after a write without a handshake, expected %h",
                                 EDGE_TILE, result.data, result.resp, EDGE_ROW));
    end
    bench_log::progress("case D: row read back after the withdrawn write");
  endtask

  // rst_n reaches the root register at edge R, the edge at which the slave takes a write. The readies must be low
  // from edge R+2 on, which the bench checks at every clk edge, and the write is answered SLVERR.
  task automatic edge_core_reset();
    axi_result_t result;
    bit done;
    logic [15:0] address;
    address = route_address(EDGE_TILE, 1, 25);

    // Present the write for the next cfg_clk edge but one, and assert rst_n before that edge
    after_port_edge();
    done = 0;
    fork
      begin
        axi_access(1, address, 32'h0000_0055, 4'hF, result);
        done = 1;
      end
    join_none
    after_port_edge();
    @(negedge clk);
    rst_n <= 1'b0;
    after_port_edge();
    if ({s_axi_awready, s_axi_wready} !== 2'b11) bench_log::error("bench: rst_n case: write not taken at edge R");
    wait_cycles(6);
    rst_n <= 1'b1;
    while (!done) @(posedge clk);
    wait_core_running();
    if (!result.answered || result.resp !== RESP_SLVERR) begin
      bench_log::error($sformatf("write taken at edge R of rst_n: response %b, expected SLVERR", result.resp));
    end
    read_register(address);
    run_registers();
    bench_log::progress($sformatf("rst_n at the take edge: write answered %b", result.resp));
  endtask

  // Run after reset_cfg in the same run, or alone
  initial begin : run_reset_cfg_edge
    while (!(test_started && (test_name == "reset_cfg_edge" || (test_name == "reset_cfg" && reset_cfg_done)))) @(posedge clk);
    set_row(EDGE_TILE, EDGE_ROW);
    run_registers();
    edge_waiting_response(1);
    edge_waiting_response(0);
    for (int answer_edge = 0; answer_edge <= 2; answer_edge++) begin
      edge_answer(1, answer_edge);
      edge_answer(0, answer_edge);
    end
    edge_offered(1);
    edge_offered(0);
    edge_withdrawn();
    edge_core_reset();
    test_finished = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Contention

  // Review R1: a packet waits for credit while the next packet of its tenant heads elsewhere
  typedef struct {
    string what;
    int    link;
    int    tenant;
    int    starved_link;
    int    first_y;
    int    second_y;
    int    dst_x;
    int    second_x;
    int    second_length;
    int    leading;
  } starve_case_t;

  // A tenant of -1 runs the case on every tenant at once, each on its own VC. A case of seven flits moves the slot
  // of each VC by one, so that the same case run twice puts the waiting head in each slot once.
  task automatic starved_tail(starve_case_t entry);
    int tenants[$];
    if (entry.tenant < 0) for (int tenant = 0; tenant < T; tenant++) tenants.push_back(tenant);
    else tenants.push_back(entry.tenant);
    foreach (tenants[index]) begin
      for (int single = 0; single < entry.leading; single++) begin
        push_packet(entry.link, tenants[index], 1, entry.dst_x, entry.first_y);
      end
      push_packet(entry.link, tenants[index], 2, entry.dst_x, entry.first_y);
      push_packet(entry.link, tenants[index], entry.second_length, entry.second_x, entry.second_y);
      set_sink_hold(entry.starved_link, tenants[index], 1);
    end
    model.traffic_active = 1;
    wait_cycles(80);
    if (sinks[entry.starved_link].occupancy() != CREDITS_PER_VC * tenants.size()) begin
      bench_log::error($sformatf("%s: %0d flits held at %s_out, expected %0d", entry.what,
                                 sinks[entry.starved_link].occupancy(), link_name(entry.starved_link),
                                 CREDITS_PER_VC * tenants.size()));
    end
    foreach (tenants[index]) set_sink_hold(entry.starved_link, tenants[index], 0);
    wait_quiet(entry.what, 400);
  endtask

  // Round-robin fairness: every input of a tile streams single flits of every tenant to one output at once, so
  // that the output arbiter gives each input a quarter and each input arbiter gives each tenant a fifth
  localparam int FAIR_RAMP = 40;
  localparam int FAIR_WINDOW = 160;
  localparam int OWNERSHIP_CYCLES = 100;
  localparam real FAIR_SHARE_MIN = 20.0;
  localparam real FAIR_TENANT_MIN = 12.0;
  localparam real FAIR_BUSY_MIN = 95.0;

  // Route each column of the mesh in the tiles within two of it: W or E toward the column, Y in it. With
  // full_row set, the end columns are routed in every tile, so that packets cross the whole row.
  task automatic configure_mesh(bit full_row = 0);
    longint start;
    int code;
    start = cycle;
    for (int tile = 0; tile < NUM_TILES; tile++) set_row(tile, WORK_ROW);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        for (int target = tile - 2; target <= tile + 2; target++) begin
          if (target < 0 || target >= NUM_TILES) continue;
          code = target < tile ? CODE_W : (target > tile ? CODE_E : CODE_Y);
          set_route(tile, tenant, column(target), code, TURN_ALL);
        end
        if (tile < 2 || full_row) set_route(tile, tenant, WEST_COLUMN, CODE_W, TURN_ALL);
        if (tile >= NUM_TILES - 2 || full_row) set_route(tile, tenant, EAST_COLUMN, CODE_E, TURN_ALL);
      end
    end
    for (int tenant = 0; tenant < T; tenant++) begin
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, column(0)), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, column(1)), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_EAST, gateway_entry(tenant, column(NUM_TILES - 1)), make_tuple(1, 0, 31, 0, 15));
      set_tuple(GATEWAY_EAST, gateway_entry(tenant, column(NUM_TILES - 2)), make_tuple(1, 0, 31, 0, 15));
      if (full_row) begin
        set_tuple(GATEWAY_WEST, gateway_entry(tenant, EAST_COLUMN), make_tuple(1, 0, 31, 0, 15));
        set_tuple(GATEWAY_EAST, gateway_entry(tenant, WEST_COLUMN), make_tuple(1, 0, 31, 0, 15));
      end
    end
    run_registers();
    bench_log::progress($sformatf("mesh tables written in %0d cycles", cycle - start));
  endtask

  // Destination that leaves a tile by one output, and the slice link it then leaves by
  function automatic int fair_exit(int tile, int output_port, output int dst_x, output int dst_y_min,
                                   output int dst_y_max);
    dst_y_min = WORK_ROW;
    dst_y_max = WORK_ROW;
    dst_x = column(tile);
    case (output_port)
      PORT_N: begin
        dst_y_min = 0;
        dst_y_max = WORK_ROW - 1;
        return link_north(tile);
      end
      PORT_S: begin
        dst_y_min = WORK_ROW + 1;
        dst_y_max = 15;
        return link_south(tile);
      end
      PORT_W: begin
        if (tile == 0) begin
          dst_x = WEST_COLUMN;
          return LINK_WEST;
        end
        dst_x = column(tile - 1);
        return link_local(tile - 1);
      end
      PORT_E: begin
        if (tile == NUM_TILES - 1) begin
          dst_x = EAST_COLUMN;
          return LINK_EAST;
        end
        dst_x = column(tile + 1);
        return link_local(tile + 1);
      end
      default: return link_local(tile);
    endcase
  endfunction

  // Slice inputs that reach one input of a tile: its own link, or the three of the neighbour or a gateway
  function automatic void contender_links(int tile, int input_port, ref int links[$]);
    int neighbour;
    links.delete();
    case (input_port)
      PORT_N: links.push_back(link_north(tile));
      PORT_S: links.push_back(link_south(tile));
      PORT_L: links.push_back(link_local(tile));
      default: begin
        neighbour = input_port == PORT_W ? tile - 1 : tile + 1;
        if (neighbour < 0) links.push_back(LINK_WEST);
        else if (neighbour >= NUM_TILES) links.push_back(LINK_EAST);
        else links = '{link_north(neighbour), link_south(neighbour), link_local(neighbour)};
      end
    endcase
  endfunction

  // Measure each input's share of one output in each tile of a group
  task automatic fairness_phase(int group[$], int output_port);
    string port_names[NUM_PORTS] = '{"W", "E", "N", "S", "L"};
    int links[$];
    int dst_x;
    int dst_y_min;
    int dst_y_max;
    int exit_link;
    longint start;
    longint counts[NUM_PORTS];
    longint tenant_counts[NUM_PORTS][T];
    longint total;
    real share;
    real tenant_share;
    string text;

    // Start the neighbours two cycles early, so that every input's first head reaches the tile in one cycle
    start = cycle + 4;
    foreach (group[index]) begin
      exit_link = fair_exit(group[index], output_port, dst_x, dst_y_min, dst_y_max);
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        if (input_port == output_port) continue;
        contender_links(group[index], input_port, links);
        foreach (links[position]) begin
          set_flow(links[position], ALL_TENANTS, 100, 1, 1, '{dst_x}, dst_y_min, dst_y_max);
          sources[links[position]].flow.start_cycle = start + (input_port <= PORT_E ? 0 : HOP_CYCLES);
        end
      end
    end
    model.traffic_active = 1;
    while (cycle < start + FAIR_RAMP) @(posedge clk);
    scoreboard.clear_shares();
    scoreboard.counting = 1;
    wait_cycles(FAIR_WINDOW);
    scoreboard.counting = 0;

    // Go on with packets of several flits, so that the inputs also contend for ownership of the output VCs
    for (int link = 0; link < link_count; link++) begin
      sources[link].flow.min_length = 2;
      sources[link].flow.max_length = 5;
    end
    wait_cycles(OWNERSHIP_CYCLES);
    stop_flows();

    // Every input that always has a flit gets a quarter of the output under round robin
    foreach (group[index]) begin
      exit_link = fair_exit(group[index], output_port, dst_x, dst_y_min, dst_y_max);
      total = 0;
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        counts[input_port] = 0;
        if (input_port == output_port) continue;
        contender_links(group[index], input_port, links);
        foreach (links[position]) begin
          for (int tenant = 0; tenant < T; tenant++) begin
            if (position == 0) tenant_counts[input_port][tenant] = 0;
            tenant_counts[input_port][tenant] += scoreboard.delivered_share(exit_link, links[position], tenant);
            counts[input_port] += scoreboard.delivered_share(exit_link, links[position], tenant);
          end
        end
        total += counts[input_port];
      end
      // Check each input's share of the output and each tenant's share of the input
      text = "";
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        if (input_port == output_port) continue;
        tenant_share = 100.0;
        for (int tenant = 0; tenant < T; tenant++) begin
          if (counts[input_port] == 0) continue;
          share = 100.0 * real'(tenant_counts[input_port][tenant]) / real'(counts[input_port]);
          if (share < tenant_share) tenant_share = share;
        end
        share = total == 0 ? 0.0 : 100.0 * real'(counts[input_port]) / real'(total);
        text = {text, $sformatf(" %s %0.1f%% (least tenant %0.1f%%)", port_names[input_port], share, tenant_share)};
        if (tenant_share < FAIR_TENANT_MIN) begin
          bench_log::error($sformatf("tile %0d output %s: a tenant got %0.1f%% of the flits of input %s, %s",
                                     group[index], port_names[output_port], tenant_share, port_names[input_port],
                                     "expected about 20%"));
        end
        if (share < FAIR_SHARE_MIN) begin
          bench_log::error($sformatf("tile %0d output %s: input %s got %0.1f%% of %0d flits, expected about 25%%",
                                     group[index], port_names[output_port], port_names[input_port], share, total));
        end
      end
      share = 100.0 * real'(total) / real'(FAIR_WINDOW);
      if (share < FAIR_BUSY_MIN) begin
        bench_log::error($sformatf("tile %0d output %s busy %0.1f%% with four inputs waiting", group[index],
                                   port_names[output_port], share));
      end
      bench_log::progress($sformatf("tile %0d output %s: busy %0.1f%%, shares%s", group[index],
                                    port_names[output_port], share, text));
    end
    wait_quiet($sformatf("four inputs to output %s", port_names[output_port]), 2000);
  endtask

  task automatic fairness_all();
    int groups[3][$];
    groups[0] = '{0, 3, 6};
    groups[1] = '{1, 4, 7};
    groups[2] = '{2, 5};
    configure_mesh();
    for (int output_port = NUM_PORTS - 1; output_port >= 0; output_port--) begin
      for (int group = 0; group < 3; group++) fairness_phase(groups[group], output_port);
    end
  endtask

  initial begin : run_contention
    int tenant;
    real east_pct;
    longint start;
    starve_case_t starve_cases[$];
    while (!(test_started && test_name == "contention")) @(posedge clk);
    fairness_all();
    turn_sweep("turn sweep after contention");

    for (int tile = 0; tile < NUM_TILES; tile++) set_row(tile, WORK_ROW);
    for (tenant = 0; tenant < T; tenant++) begin
      set_route(3, tenant, column(3), CODE_Y, TURN_ALL);
      set_route(6, tenant, column(6), CODE_Y, TURN_ALL);
      set_route(0, tenant, column(0), CODE_Y, TURN_ALL);
      set_tuple(GATEWAY_WEST, gateway_entry(tenant, column(0)), make_tuple(1, 0, 31, 0, 15));
    end
    run_registers();

    // Review R1 in a tile and at the west gateway
    starve_cases = '{
      '{"R1 north to local starved, next to south", link_north(3), 0, link_local(3), WORK_ROW, WORK_ROW + 4,
        column(3), column(3), 3, 1},
      '{"R1 north to south starved, next to local", link_north(3), 1, link_south(3), WORK_ROW + 2, WORK_ROW,
        column(3), column(3), 1, 1},
      '{"R1 local to north starved, next to south", link_local(6), 2 % T, link_north(6), WORK_ROW - 3, WORK_ROW + 3,
        column(6), column(6), 4, 1},
      '{"R1 at the gateway, next packet dropped", LINK_WEST, 1, link_north(0), WORK_ROW - 1, WORK_ROW, column(0),
        16, 2, 1},
      '{"R1 at the gateway, dropped heads waiting behind held ones", LINK_WEST, -1, link_north(0), WORK_ROW - 1,
        WORK_ROW, column(0), 16, 2, 3},
      '{"R1 at the gateway, dropped heads waiting in the other slot", LINK_WEST, -1, link_north(0), WORK_ROW - 1,
        WORK_ROW, column(0), 16, 2, 3},
      '{"R1 at the gateway, next to south", LINK_WEST, 0, link_local(0), WORK_ROW, WORK_ROW + 2, column(0),
        column(0), 3, 1},
      '{"R1 at the east gateway, next packet dropped", LINK_EAST, 3, link_north(7), WORK_ROW - 1, WORK_ROW,
        column(7), 16, 2, 1},
      '{"R1 at the east gateway, dropped heads waiting behind held ones", LINK_EAST, -1, link_north(7),
        WORK_ROW - 1, WORK_ROW, column(7), 16, 2, 3},
      '{"R1 at the east gateway, dropped heads waiting in the other slot", LINK_EAST, -1, link_north(7),
        WORK_ROW - 1, WORK_ROW, column(7), 16, 2, 3},
      '{"R1 at the east gateway, next to south", LINK_EAST, 4, link_local(7), WORK_ROW, WORK_ROW + 2, column(7),
        column(7), 3, 1}};
    foreach (starve_cases[index]) starved_tail(starve_cases[index]);
    bench_log::progress("review R1 cases delivered every packet by its own route");
    check_drop_counters();

    // Two owners of output E of tile 7: tenant 0 from L, tenant 1 from W, each holding the other's next head
    for (tenant = 0; tenant < 2; tenant++) begin
      set_route(6, tenant, EAST_COLUMN, CODE_E, TURN_ALL & ~TURN_E);
      set_route(7, tenant, EAST_COLUMN, CODE_E, TURN_ALL & ~TURN_E);
    end
    run_registers();
    push_packet(link_local(7), 0, 64, EAST_COLUMN, 2);
    push_packet(link_local(6), 1, 64, EAST_COLUMN, 2);
    wait_cycles(12);
    push_packet(link_local(6), 0, 4, EAST_COLUMN, 3);
    push_packet(link_local(7), 1, 4, EAST_COLUMN, 3);
    start = cycle;
    while (link_out_valid[LINK_EAST] !== 1'b1 && cycle - start < 200) @(posedge clk);
    wait_cycles(10);
    east_busy_cycles = 0;
    east_idle_cycles = 0;
    east_window_open = 1;
    while (!(link_out_valid[LINK_EAST] === 1'b1 && link_out_flit[LINK_EAST][71:70] == FLIT_TAIL) &&
           cycle - start < 2000) begin
      @(posedge clk);
    end
    east_window_open = 0;
    east_pct = east_busy_cycles + east_idle_cycles == 0 ? 0.0 :
               100.0 * real'(east_busy_cycles) / real'(east_busy_cycles + east_idle_cycles);
    bench_log::progress($sformatf("east output busy %0d of %0d cycles while both owners stream", east_busy_cycles,
                                  east_busy_cycles + east_idle_cycles));
    bench_log::figure("contention_east_pct", east_pct);
    if (east_busy_cycles + east_idle_cycles < 40 || east_pct < 95.0) begin
      bench_log::error($sformatf("output E of tile 7 busy only %0.1f%% while both owners had flits", east_pct));
    end
    wait_quiet("two owners of one output", 2000);
    check_drop_counters();
    contention_done = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Gateway VC arbiter

  // Row that turns the heads held in an end tile south, into the exit mask
  localparam int RELEASE_ROW = 0;
  localparam int EXIT_SOUTH = 1 << PORT_S;

  localparam int ARBITER_FILL_LIMIT = 200;
  localparam int ARBITER_BURST_LIMIT = 300;

  // Tenants and cycles of the flits that leave by the watched link
  int burst_tenants[$];
  longint burst_cycles[$];

  function automatic int end_tile_of(int gateway);
    return gateway == GATEWAY_WEST ? 0 : NUM_TILES - 1;
  endfunction

  function automatic int next_tile_of(int gateway);
    return gateway == GATEWAY_WEST ? 1 : NUM_TILES - 2;
  endfunction

  // Route each end tile's own column by the row and the next column on to the neighbour's local link. The exit
  // masks drop whatever an end tile turns south.
  task automatic configure_gateway_ends();
    int end_tile;
    int next_tile;
    for (int gateway = 0; gateway < 2; gateway++) begin
      end_tile = end_tile_of(gateway);
      next_tile = next_tile_of(gateway);
      set_row(end_tile, WORK_ROW);
      set_row(next_tile, WORK_ROW);
      for (int tenant = 0; tenant < T; tenant++) begin
        set_route(end_tile, tenant, column(end_tile), CODE_Y, TURN_ALL);
        set_route(end_tile, tenant, column(next_tile), gateway == GATEWAY_WEST ? CODE_E : CODE_W, TURN_ALL);
        set_route(next_tile, tenant, column(next_tile), CODE_Y, TURN_ALL);
        set_exit_mask(end_tile, tenant, EXIT_SOUTH);
        set_tuple(gateway, gateway_entry(tenant, column(end_tile)), make_tuple(1, 0, 31, 0, 15));
        set_tuple(gateway, gateway_entry(tenant, column(next_tile)), make_tuple(1, 0, 31, 0, 15));
      end
    end
    run_registers();
  endtask

  // Wait until a source has sent every queued flit, then let the slice settle
  task automatic wait_sent(int link, string what);
    int waited;
    waited = 0;
    while (sources[link].queued() > 0 && waited < ARBITER_FILL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (sources[link].queued() > 0) begin
      bench_log::error($sformatf("%s: %s_in still holds %0d flits after %0d cycles", what, link_name(link),
                                 sources[link].queued(), ARBITER_FILL_LIMIT));
    end
    wait_cycles(16);
  endtask

  // Collect the next flits to leave by one link
  task automatic watch_exit(int link, int count);
    int waited;
    burst_tenants.delete();
    burst_cycles.delete();
    waited = 0;
    while (burst_tenants.size() < count && waited < ARBITER_BURST_LIMIT) begin
      @(posedge clk);
      waited++;
      if (link_out_valid[link] === 1'b1) begin
        burst_tenants.push_back(int'(link_out_flit[link][69:67]));
        burst_cycles.push_back(cycle);
      end
    end
  endtask

  function automatic string tenant_list(int tenants[$]);
    string text;
    text = "";
    foreach (tenants[index]) text = {text, $sformatf(" %0d", tenants[index])};
    return text;
  endfunction

  // Two heads of every tenant wait in the end tile for the held north link, and two flits of every tenant wait in
  // the gateway without credit, the last grant having gone to last_tenant. One row write drops the held heads of
  // every VC in the same cycles, so every VC of the gateway becomes eligible at once. The tiles behind it forward
  // one flit a cycle without contention, so the neighbour's local link shows the grant order.
  task automatic gateway_round(int gateway, int last_tenant);
    string what;
    int link;
    int end_tile;
    int next_tile;
    int held_link;
    int shown_link;
    int burst;
    int expected_tenant;
    int dropped;
    int number;
    logic [15:0] address;
    longint span;

    link = gateway == GATEWAY_WEST ? LINK_WEST : LINK_EAST;
    end_tile = end_tile_of(gateway);
    next_tile = next_tile_of(gateway);
    held_link = link_north(end_tile);
    shown_link = link_local(next_tile);
    burst = CREDITS_PER_VC * T;
    what = $sformatf("%s gateway, last grant to tenant %0d", gateway == GATEWAY_WEST ? "west" : "east",
                     last_tenant);

    // Hold the end tile's north link
    for (int tenant = 0; tenant < T; tenant++) set_sink_hold(held_link, tenant, 1);

    // Send four heads of every tenant north, those of last_tenant after the rest
    for (int tenant = 0; tenant < T; tenant++) begin
      if (tenant != last_tenant) repeat (4) push_packet(link, tenant, 1, column(end_tile), WORK_ROW - 1);
    end
    wait_sent(link, what);
    repeat (4) push_packet(link, last_tenant, 1, column(end_tile), WORK_ROW - 1);
    wait_sent(link, what);
    if (sinks[held_link].occupancy() != CREDITS_PER_VC * T) begin
      bench_log::error($sformatf("%s: %0d flits held at %s_out, expected %0d", what,
                                 sinks[held_link].occupancy(), link_name(held_link), CREDITS_PER_VC * T));
    end

    // Fill both gateway slots of every VC with flits for the neighbour's local link
    for (int tenant = 0; tenant < T; tenant++) begin
      repeat (CREDITS_PER_VC) push_packet(link, tenant, 1, column(next_tile), WORK_ROW);
    end
    wait_sent(link, what);
    for (int tenant = 0; tenant < T; tenant++) begin
      if (sources[link].credit_count[tenant] != 0) begin
        bench_log::error($sformatf("%s: %s_in holds %0d credits of tenant %0d, expected the gateway full", what,
                                   link_name(link), sources[link].credit_count[tenant], tenant));
      end
    end
    bench_log::progress($sformatf("%s: end tile and gateway full", what));

    // Turn the held heads south, and watch the neighbour's local link while the write goes through
    address = tile_address(end_tile, TILE_WORD_ROW);
    number = u_axi.submit(1, address, 32'(RELEASE_ROW), 4'hF);
    watch_exit(shown_link, burst);
    while (!u_axi.done(number)) @(posedge cfg_clk);
    env.finish_write(address, 32'(RELEASE_ROW), 4'hF, u_axi.take(number));

    // Check round-robin order from the VC after the last grant
    if (burst_tenants.size() != burst) begin
      bench_log::error($sformatf("%s: %0d of %0d flits left by %s_out within %0d cycles (order%s)", what,
                                 burst_tenants.size(), burst, link_name(shown_link), ARBITER_BURST_LIMIT,
                                 tenant_list(burst_tenants)));
    end
    expected_tenant = (last_tenant + 1) % T;
    foreach (burst_tenants[index]) begin
      if (burst_tenants[index] != expected_tenant) begin
        bench_log::error($sformatf("%s: flit %0d of the burst at %s_out is of tenant %0d, expected %0d %s (order%s)",
                                   what, index, link_name(shown_link), burst_tenants[index], expected_tenant,
                                   "by round robin", tenant_list(burst_tenants)));
        break;
      end
      expected_tenant = (expected_tenant + 1) % T;
    end

    // Check for a gap, since some VC stays eligible until the burst ends
    if (burst_tenants.size() == burst) begin
      span = burst_cycles[burst - 1] - burst_cycles[0] + 1;
      if (span != burst) begin
        bench_log::error($sformatf("%s: the burst of %0d flits took %0d cycles at %s_out", what, burst, span,
                                   link_name(shown_link)));
      end
      bench_log::progress($sformatf("%s: tenants%s left by %s_out in %0d cycles", what,
                                    tenant_list(burst_tenants), link_name(shown_link), span));
    end

    // Count the held heads as dropped in the end tile, then release the north link
    dropped = 0;
    for (int tenant = 0; tenant < T; tenant++) dropped += scoreboard.drop_owed(held_link, link, tenant, end_tile);
    if (dropped != CREDITS_PER_VC * T) begin
      bench_log::error($sformatf("%s: %0d heads owed to %s_out, expected %0d", what, dropped, link_name(held_link),
                                 CREDITS_PER_VC * T));
    end
    for (int tenant = 0; tenant < T; tenant++) set_sink_hold(held_link, tenant, 0);
    set_row(end_tile, WORK_ROW);
    run_registers();
    wait_quiet(what, 400);
  endtask

  // Run after contention in the same run, or alone
  initial begin : run_gateway_arbiter
    while (!(test_started && (test_name == "gateway_arbiter" || (test_name == "contention" && contention_done)))) begin
      @(posedge clk);
    end
    configure_gateway_ends();
    bench_log::progress("gateway end tables written");
    gateway_round(GATEWAY_WEST, T / 2);
    gateway_round(GATEWAY_WEST, T - 1);
    gateway_round(GATEWAY_EAST, 0);
    gateway_round(GATEWAY_EAST, T - 2);
    check_unit_counters('{end_tile_of(GATEWAY_WEST), end_tile_of(GATEWAY_EAST)});
    bench_log::progress("end tiles counted every held head as dropped");
    test_finished = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Random

  int active_x[$];

  // Columns left clear in the tables, to which a few packets go all the same
  int probe_x[$];

  // Rows of the random tables, and the destination rows of random packets around them
  localparam int RANDOM_ROW_MIN = 3;
  localparam int RANDOM_ROW_MAX = 7;
  localparam int RANDOM_Y_MIN = 2;
  localparam int RANDOM_Y_MAX = 8;
  localparam int RANDOM_EPOCH_CYCLES = 1500;

  function automatic bit x_active(int dst_x);
    foreach (active_x[index]) if (active_x[index] == dst_x) return 1;
    foreach (probe_x[index]) if (probe_x[index] == dst_x) return 1;
    return 0;
  endfunction

  // Any code, invalid ones included, with most turn bits set; a code of -1 is drawn
  function automatic logic [7:0] random_entry(int code = -1);
    int choice;
    int turn_mask;
    choice = code < 0 ? random_range(99) : 100;
    if (choice < 22) code = CODE_W;
    else if (choice < 44) code = CODE_E;
    else if (choice < 56) code = CODE_N;
    else if (choice < 68) code = CODE_S;
    else if (choice < 78) code = CODE_L;
    else if (choice < 92) code = CODE_Y;
    else if (choice < 96) code = 0;
    else if (choice < 100) code = 7;
    turn_mask = 0;
    for (int port = 0; port < NUM_PORTS; port++) if (random_range(99) < 88) turn_mask |= 1 << (3 + port);
    return make_entry(code, turn_mask);
  endfunction

  function automatic int random_exit_mask();
    int choice;
    choice = random_range(99);
    if (choice < 65) return 0;
    if (choice < 95) return 1 << random_range(3);
    return random_range(15);
  endfunction

  // A rectangle that usually holds the column and some of the rows in use
  function automatic logic [63:0] random_tuple(int dst_x);
    int x_low;
    int x_high;
    int y_low;
    if (random_range(99) < 85) begin
      x_low = random_range(dst_x);
      x_high = random_range(31, dst_x);
    end else begin
      x_low = random_range(31);
      x_high = random_range(31, x_low);
    end
    y_low = random_range(RANDOM_Y_MIN + 2);
    return make_tuple(random_range(99) < 92, x_low, x_high, y_low, random_range(15, y_low + 2), random_word());
  endfunction

  // Half the columns, odd ones for an odd seed, so that the two random runs fill every table entry between them.
  // An unused neighbour column reads as invalid, which exposes a wrong bit of a table read column, and packets to
  // a few unused columns show an entry that a write or the reset missed.
  function automatic void choose_columns();
    int dst_x;
    active_x.delete();
    probe_x.delete();
    for (dst_x = seed % 2; dst_x < 32; dst_x += 2) active_x.push_back(dst_x);
    while (probe_x.size() < 4) begin
      dst_x = random_range(31);
      if (!x_active(dst_x)) probe_x.push_back(dst_x);
    end
  endfunction

  // Give each tenant of each tile every code once over the columns in use, in random order. The other columns
  // often follow the tenant's row direction for the column, so that packets cross several tiles and the row
  // inputs read the table at every column too.
  function automatic void shuffle_codes(int tenant, ref int codes[$]);
    int position;
    int swap;
    codes = '{CODE_W, CODE_E, CODE_N, CODE_S, CODE_L, CODE_Y, 0, 7};
    while (codes.size() < active_x.size()) codes.push_back(-1);
    for (int index = codes.size() - 1; index > 0; index--) begin
      position = random_range(index);
      swap = codes[index];
      codes[index] = codes[position];
      codes[position] = swap;
    end
    foreach (codes[index]) begin
      if (codes[index] >= 0) continue;
      if (random_range(99) < 50) codes[index] = row_direction[tenant][active_x[index]];
      else codes[index] = int'(random_entry()) & 7;
    end
  endfunction

  int row_direction [T][32];

  // New tables for an epoch, written while the slice is quiet
  function automatic void randomize_tables();
    int mask;
    int codes[$];
    choose_columns();
    for (int tenant = 0; tenant < T; tenant++) begin
      for (int dst_x = 0; dst_x < 32; dst_x++) row_direction[tenant][dst_x] = random_range(1) ? CODE_E : CODE_W;
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      set_row(tile, random_range(RANDOM_ROW_MAX, RANDOM_ROW_MIN));
      for (int tenant = 0; tenant < T; tenant++) begin
        mask = random_exit_mask();
        if (mask != 0) set_exit_mask(tile, tenant, mask);
        shuffle_codes(tenant, codes);
        foreach (active_x[index]) begin
          write_register(route_address(tile, tenant, active_x[index]), 32'(random_entry(codes[index])));
        end
      end
    end
    for (int gateway = 0; gateway < 2; gateway++) begin
      for (int tenant = 0; tenant < T; tenant++) begin
        foreach (active_x[index]) begin
          if (random_range(99) < 20) begin
            set_tuple(gateway, gateway_entry(tenant, active_x[index]), random_tuple(active_x[index]));
          end
        end
      end
    end
    for (int preset = 0; preset < 3; preset++) begin
      write_register(drop_count_address(random_range(NUM_DROP_UNITS - 1), random_range(T - 1)),
                     random_range(1) ? random_range(16'hFFFF, 16'hFFF0) : random_word());
    end
  endfunction

  // Queue one register access that leaves every route in use as it is
  function automatic void random_access();
    int tile;
    int tenant;
    int gateway;
    int dst_x;
    int entry;
    tile = random_range(NUM_TILES - 1);
    tenant = random_range(T - 1);
    gateway = random_range(1);
    do dst_x = random_range(31); while (x_active(dst_x));
    case (random_range(14))
      0, 12, 13, 14: read_register(route_address(tile, tenant, random_range(31)) | 16'(random_range(3)));
      1: write_register(route_address(tile, tenant, dst_x), random_word());
      2: begin
        dst_x = active_x[random_range(active_x.size() - 1)];
        write_register(route_address(tile, tenant, dst_x), 32'(model.route_entry[tile][tenant][dst_x]));
      end
      3: set_tuple(gateway, gateway_entry(tenant, dst_x), {random_word(), random_word()});
      4: begin
        entry = gateway_entry(tenant, active_x[random_range(active_x.size() - 1)]);
        if (model.entry_valid[gateway][entry]) set_tuple(gateway, entry, model.tuple[gateway][entry]);
      end
      5: read_register(tuple_address(gateway, random_range(255), random_range(1)));
      6: read_register(entry_valid_address(gateway, random_range(7)));
      7: read_register(drop_count_address(random_range(NUM_DROP_UNITS - 1), tenant));
      8: read_register(tile_address(tile, random_range(1) ? TILE_WORD_ROW : TILE_WORD_EXIT_MASK + tenant));
      9: write_register(random_range(1) ? CLOCK_ENABLE_ADDRESS : CLOCK_FORCE_ADDRESS, random_word());
      10: refuse_write(route_address(tile, tenant, random_range(31)), random_word(), 4'(random_range(14)),
                       RESP_SLVERR);
      default: begin
        if (random_range(1)) read_register(16'(random_range(16'hFFFF, 16'hB000)));
        else write_register(16'(random_range(16'hFFFF, 16'hB000)), random_word());
      end
    endcase
  endfunction

  // Random flows on most inputs, and sinks that delay and withhold their credits
  function automatic void randomize_flows();
    logic [7:0] tenant_mask;
    stop_flows();
    for (int link = 0; link < link_count; link++) begin
      if (random_range(99) < 90) begin
        if (random_range(99) < 60) tenant_mask = ALL_TENANTS;
        else do tenant_mask = 8'(random_range(ALL_TENANTS, 1)); while ($countones(tenant_mask) < 2);
        set_flow(link, tenant_mask, random_range(99) < 50 ? 100 : random_range(99, 30), 1, random_range(6, 2),
                 {active_x, probe_x}, RANDOM_Y_MIN, RANDOM_Y_MAX);
        sources[link].flow.in_turn = 1;
        foreach (sources[link].flow.next_column[tenant]) sources[link].flow.next_column[tenant] = random_range(31);
      end
      if (random_range(99) < 20) begin
        for (int flit = 0; flit < 3; flit++) begin
          flit_t junk;
          junk = junk_flit();
          junk[69:67] = 3'(random_range(7, T));
          sources[link].illegal.push_back(junk);
        end
      end
      sinks[link].delay_percent = random_range(2) == 0 ? 0 : random_range(50);
      sinks[link].delay_max = random_range(6, 1);
      sinks[link].stall_permille = random_range(2) == 0 ? 0 : random_range(20, 2);
      sinks[link].stall_max = random_range(60, 10);
    end
  endfunction

  // Change part of the tables between epochs
  function automatic void perturb_tables();
    int tile;
    int tenant;
    int dst_x;
    for (int change = 0; change < 40; change++) begin
      tile = random_range(NUM_TILES - 1);
      tenant = random_range(T - 1);
      dst_x = active_x[random_range(active_x.size() - 1)];
      write_register(route_address(tile, tenant, dst_x), 32'(random_entry()));
    end
    for (int change = 0; change < 4; change++) begin
      set_row(random_range(NUM_TILES - 1), random_range(RANDOM_ROW_MAX, RANDOM_ROW_MIN));
      set_exit_mask(random_range(NUM_TILES - 1), random_range(T - 1), random_exit_mask());
      dst_x = active_x[random_range(active_x.size() - 1)];
      set_tuple(random_range(1), gateway_entry(random_range(T - 1), dst_x), random_tuple(dst_x));
    end
  endfunction

  initial begin : run_random
    bit traffic_done;
    int accesses;
    while (!(test_started && test_name == "random")) @(posedge clk);
    for (int epoch = 0; epoch < 2; epoch++) begin
      u_axi.valid_skew_max = 0;
      u_axi.ready_delay_max = 0;
      if (epoch == 0) randomize_tables();
      else perturb_tables();
      run_registers();
      randomize_flows();
      junk_when_idle = random_range(1);
      u_axi.valid_skew_max = random_range(3);
      u_axi.ready_delay_max = random_range(4);
      model.traffic_active = 1;
      bench_log::progress($sformatf("random epoch %0d: columns %p", epoch, active_x));
      traffic_done = 0;
      accesses = 0;
      fork
        begin
          while (!traffic_done) begin
            random_access();
            run_registers();
            accesses++;
          end
        end
        begin
          wait_cycles(RANDOM_EPOCH_CYCLES);
          traffic_done = 1;
        end
      join
      wait_quiet($sformatf("random epoch %0d (%0d register accesses)", epoch, accesses), 20000);
      for (int link = 0; link < link_count; link++) begin
        sinks[link].delay_percent = 0;
        sinks[link].stall_permille = 0;
      end
      junk_when_idle = 0;
    end
    check_drop_counters();
    test_finished = 1;
  end
