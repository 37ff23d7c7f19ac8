// Router testbench runs

  // Settings of the runs
  localparam int COMMIT_LATENCY = 12;
  localparam int CONFLICT_FIRST_SLOT = 200;
  localparam int CONFLICT_SLOTS = 8;
  int yp_outputs [8] = '{0, 1, 3, 4, 5, 6, 7, 8};
  int divider_steps [2] = '{8, 10};

  // Reserved phit payloads carry their origin
  function automatic payload_t reserved_payload(input int link, input int slot);
    return {32'h5E5E_0000 | 32'(next_id++), 32'(link), 32'(slot), 32'(bench_log::cycle)};
  endfunction

  // First drive cycle after LEAD cycles in which a peer sends SLOT
  function automatic longint slot_drive_cycle(input int link, input int slot, input int lead);
    longint cycle;
    cycle = bench_log::cycle + peers[link].latency_to_router + lead;
    while (peers[link].slot_of(cycle) != slot) begin
      cycle++;
    end
    return cycle;
  endfunction

  // Send a reserved phit from a link peer in its next SLOT
  function automatic void reserve(input int link, input int slot, input int connection);
    peers[link].send_reserved(slot, connection, reserved_payload(link, slot));
  endfunction

  // Cycles until every queued reserved phit has been sent and has left
  task automatic reserved_settle();
    int waited;
    waited = 0;
    while (waited < 1200) begin
      int pending;
      pending = node.reserved.size();
      for (int link = 0; link < LINKS; link++) begin
        pending += peers[link].reserved.size();
      end
      if (pending == 0) begin
        break;
      end
      cycles(1);
      waited++;
    end
    cycles(peers[0].latency_to_router + 40);
  endtask

  // A packet's head has left the router once the model no longer waits for it at its output
  function automatic bit head_left(input rtr_packet packet);
    if (packet.out_port < 0) begin
      return 0;
    end
    foreach (model.expected[packet.out_port * 8 + packet.out_vc][position]) begin
      if (model.expected[packet.out_port * 8 + packet.out_vc][position] == packet) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Best-effort load: COUNT packets from each listed input to random outputs
  function automatic void random_traffic(input int sources [$], input int count, input int max_length);
    foreach (sources[index]) begin
      for (int packet_index = 0; packet_index < count; packet_index++) begin
        int out_port;
        int dest [4];
        int vc;
        do begin
          out_port = $urandom_range(0, PORTS - 1);
        end while (out_port == sources[index]);
        neighbour(out_port, dest);
        vc = $urandom_range(0, NUM_VC - 1);
        send(packet_to(sources[index], vc, dest, $urandom_range(2, max_length), $urandom_range(0, 7)));
      end
    end
  endfunction

  // Router about to reset: queued traffic, reserved phits in flight and the phase reference are dropped
  int trainings_before [LINKS];
  int epoch_checks_before [LINKS];

  function automatic void reset_window_open(input bit pin_reset, input longint reserved_until = 0);
    for (int link = 0; link < LINKS; link++) begin
      peers[link].discard_queue();
      trainings_before[link] = peers[link].trainings;
      epoch_checks_before[link] = peers[link].epoch_steps_checked;
      peers[link].check_epoch_step = !pin_reset;
    end
    node.discard_queue();
    model.forget_reserved(reserved_until);
    if (pin_reset) begin
      model.reset_configuration();
    end else begin
      model.reset_counters();
    end
    marker_check = 0;
    period_check = 0;
  endfunction

  // Every link trained again after a reset
  task automatic reset_window_close(input string what);
    int waited;
    waited = 0;
    while (waited < 3000) begin
      bit all_trained;
      all_trained = !node.router_training;
      for (int link = 0; link < LINKS; link++) begin
        all_trained &= peers[link].trainings > trainings_before[link];
      end
      if (all_trained) begin
        break;
      end
      cycles(1);
      waited++;
    end
    wait_links_up(4000, what);
    if (node.router_training) begin
      bench_log::error($sformatf("node output still carries training idles after %s", what));
    end
    period_check = 1;
    last_rise = 0.0;
  endtask

  // Node phits while node_out_phit still carries training idles: the router must ignore them
  task automatic access_during_reset(input string what);
    rtr_packet packet;
    int dest [4];
    int waited;
    waited = 0;
    while (!node.router_training && waited < 400) begin
      cycles(1);
      waited++;
    end
    dest = '{3, 3, 3, 3};
    packet = packet_to(NODE, 0, dest, 2, 0);
    node.forced_phits = 2;
    node.send_packet(packet);
    bench_log::note($sformatf("node drives a packet during %s", what));
  endtask

  // Traffic queued on every port goes out in the first cycle each port allows after a reset
  function automatic void queue_first_access();
    int dest [4];
    for (int port = 0; port < PORTS; port++) begin
      neighbour(port == NODE ? 0 : NODE, dest);
      send(packet_to(port, 0, dest, 4, 0));
    end
  endfunction

  // Read a partition counter and compare
  task automatic check_local(input int link, input int local_address, input int expected_value, input string what);
    logic [31:0] data;
    read_register('h0100 + 'h10 * link + (local_address - 'h10), data);
    if (data !== 32'(expected_value)) begin
      bench_log::error($sformatf("%s %s counter is %0d, expected %0d", port_name(link), what, data,
                                 expected_value));
    end else begin
      bench_log::note($sformatf("%s %s counter %0d as expected", port_name(link), what, data));
    end
  endtask

  task automatic check_local_at_least(input int link, input int local_address, input int minimum,
                                      input string what);
    logic [31:0] data;
    read_register('h0100 + 'h10 * link + (local_address - 'h10), data);
    if ($isunknown(data) || data < 32'(minimum)) begin
      bench_log::error($sformatf("%s %s counter is %0d, expected at least %0d", port_name(link), what, data,
                                 minimum));
    end else begin
      bench_log::note($sformatf("%s %s counter %0d", port_name(link), what, data));
    end
  endtask

  // Read several registers, seven to a packet
  task automatic read_together(input int addresses [$], input string what);
    logic [47:0] commands [$];
    int count;
    int waited;
    count = model.replies.size();
    commands = {};
    foreach (addresses[index]) begin
      commands.push_back(read_command(addresses[index]));
    end
    config_commands_send(commands);
    waited = 0;
    while (model.replies.size() < count + addresses.size() && waited < 1500) begin
      cycles(1);
      waited++;
    end
    if (model.replies.size() < count + addresses.size()) begin
      bench_log::error($sformatf("%s: %0d of %0d replies arrived", what, model.replies.size() - count,
                                 addresses.size()));
    end else begin
      bench_log::note($sformatf("%s: %0d replies in order", what, addresses.size()));
    end
  endtask

  // Entries that the router holds in a peer's buffer
  function automatic int peer_held(input int link);
    int held;
    held = 0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      held += peers[link].own_occupancy[vc];
    end
    return held;
  endfunction

  // Held peer buffer at the credit limit
  function automatic void check_filled(input int link, input int expected, input string what);
    int held;
    held = peer_held(link);
    if (held != expected) begin
      bench_log::error($sformatf("%s: router filled %0d entries of the peer, expected %0d (%p by channel)", what,
                                 held, expected, peers[link].own_occupancy));
    end else begin
      bench_log::note($sformatf("%s: router filled %0d entries of the peer", what, held));
    end
  endfunction

  // Cycle of every phit on each output channel while phit_watch is set
  // The array is sized to a power of two, as the model's queues are, so that Verilator pushes in place.
  bit phit_watch = 0;
  longint phit_cycles [128][$];

  always @(negedge clk_out[0]) begin
    #0.01;
    if (running && phit_watch) begin
      for (int port = 0; port < PORTS; port++) begin
        if (is_packet_phit(tx[port])) begin
          phit_cycles[port * 8 + int'(select_of(tx[port]))].push_back(bench_log::cycle);
        end
      end
    end
  end

  // Longest round trip of a link credit at the bench's PHY latency and the largest alignment delay
  // (specification, section "Input buffer and PHY latency")
  function automatic int link_round_trip(input int latency);
    return 51 + 2 * latency;
  endfunction

  // One channel carried LENGTH phits, and one a cycle once its ramp under the credit rule was over
  // A stream that starts on an idle channel sends its PRIVATE_ENTRIES phits, and its next phit reuses the first
  // one's credit, one round trip later. rule_ramp gives the cycles from the first phit after which a stream at
  // the longest round trip never idles, and the ramp is no longer at a shorter round trip.
  function automatic void check_started_stream(input int port, input int vc, input int length, input string what);
    int index;
    int start;
    int settled;
    int round_trip;
    int ramp;
    int ramp_phits;
    int gaps;
    int first_gap;
    int last_gap;
    longint first_wait;
    index = port * 8 + vc;
    start = PRIVATE_ENTRIES;
    round_trip = link_round_trip(PHY_LATENCY);
    rule_ramp(round_trip, ramp, ramp_phits);
    if (phit_cycles[index].size() != length) begin
      bench_log::error($sformatf("%s: %0d phits on channel %0d, expected %0d", what, phit_cycles[index].size(), vc,
                                 length));
      return;
    end

    // First credit
    first_wait = phit_cycles[index][start] - phit_cycles[index][0];
    if (first_wait > round_trip) begin
      bench_log::error($sformatf("%s: phit %0d left %0d cycles after the first on channel %0d, beyond the round trip of %0d",
                                 what, start, first_wait, vc, round_trip));
    end

    // One phit a cycle once the ramp is over
    settled = start + 1;
    while (settled < length && phit_cycles[index][settled] - phit_cycles[index][0] <= ramp) begin
      settled++;
    end
    if (settled >= length) begin
      bench_log::error($sformatf("%s: no phits on channel %0d after the ramp of %0d cycles", what, vc, ramp));
    end
    gaps = 0;
    first_gap = -1;
    last_gap = 0;
    for (int phit = 1; phit < length; phit++) begin
      if (phit_cycles[index][phit] != phit_cycles[index][phit - 1] + 1) begin
        last_gap = phit;
        if (phit >= settled) begin
          gaps++;
          first_gap = first_gap < 0 ? phit : first_gap;
        end
      end
    end
    if (gaps > 0) begin
      bench_log::error($sformatf("%s: %0d gaps on channel %0d after the ramp of %0d cycles, the first before phit %0d, %0d phits in %0d cycles",
                                 what, gaps, vc, ramp, first_gap, length,
                                 phit_cycles[index][length - 1] - phit_cycles[index][0] + 1));
    end else begin
      bench_log::note($sformatf("%s: phit %0d after %0d cycles, one a cycle from phit %0d, %0d cycles after the first, ramp %0d cycles, %0d phits in %0d cycles on channel %0d",
                                what, start, first_wait, last_gap, phit_cycles[index][last_gap] - phit_cycles[index][0],
                                ramp, length, phit_cycles[index][length - 1] - phit_cycles[index][0] + 1, vc));
    end
  endfunction

  // Check link alignment
  task automatic check_alignment();
    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] data;
      int delay;
      delay = model.link_delay[link] < 0 ? 0 : model.link_delay[link];
      read_register('h0100 + 'h10 * link + (LOCAL_STATUS - 'h10), data);
      if (data[0] !== 1'b1 || data[1] !== (model.link_delay[link] >= 0) || data[7:4] !== 4'(delay)) begin
        bench_log::error($sformatf("%s STATUS %h: expected up, aligned %0d, delay %0d", port_name(link), data[7:0],
                                   model.link_delay[link] >= 0, delay));
      end else begin
        bench_log::note($sformatf("%s aligned at delay %0d", port_name(link), delay));
      end
    end
  endtask

  // Schedule used by the reserved, alignment and reset runs
  function automatic void base_schedule(output logic [47:0] writes [$], input bit conflict_burst = 0);
    logic [15:0] entries [LINKS][256];
    writes = {};
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = 0; slot < 256; slot++) begin
        entries[link][slot] = 16'h0000;
      end
    end

    // Every link reaches a different output in its own slot
    for (int link = 0; link < LINKS; link++) begin
      int out_port;
      out_port = (link + 2) % PORTS;
      entries[link][16 + 8 * link] = slot_entry(out_port, link % 3, -1, 0, -1, 0, link);
      entries[link][17 + 8 * link] = slot_entry(-1, 0, NODE, 2, -1, 0, link);
    end

    // Shared slot: xn and yn both toward xp, xn also toward yp and the node
    entries[1][130] = slot_entry(0, 0, 2, 1, NODE, 2, 1);
    entries[3][130] = slot_entry(0, 2, -1, 0, -1, 0, 3);

    // Crossing connections in one slot
    entries[6][150] = slot_entry(5, 1, -1, 0, -1, 0, 6);
    entries[5][150] = slot_entry(6, 0, -1, 0, -1, 0, 5);

    // Reserved flag with every connection empty
    entries[4][170] = slot_entry(-1, 0, -1, 0, -1, 0, 4);

    // Burst of slots in which xn and yn both reach xp
    if (conflict_burst) begin
      for (int slot = CONFLICT_FIRST_SLOT; slot < CONFLICT_FIRST_SLOT + CONFLICT_SLOTS; slot++) begin
        entries[1][slot] = slot_entry(0, 0, -1, 0, -1, 0, 1);
        entries[3][slot] = slot_entry(0, 0, -1, 0, -1, 0, 3);
      end
    end

    // Write every word, because the tables hold arbitrary data after power-up
    // The words go to the links in turn, so the decoder never has to space two writes to one partition.
    for (int word = 0; word < 128; word++) begin
      for (int link = 0; link < LINKS; link++) begin
        writes.push_back(table_write(link, word, entries[link][2*word], entries[link][2*word+1]));
      end
    end
  endfunction

  // Reserved phits in every configured slot of the base schedule
  task automatic base_reserved_frame();
    for (int link = 0; link < LINKS; link++) begin
      reserve(link, 16 + 8 * link, 0);
      reserve(link, 17 + 8 * link, 1);
    end
    reserved_settle();
  endtask

  // Sustained permutation workload
  task automatic test_workload();
    int permutation [PORTS] = '{1, 0, 3, 2, 5, 4, 7, 8, 6};
    real start_ns;
    real window_ns;
    real gbps;
    bring_up(default_coord, default_ring, 0, 4);
    for (int port = 0; port < PORTS; port++) begin
      int dest [4];
      int vc;
      vc = port % (NUM_VC - 1);
      neighbour(permutation[port], dest);
      refill_template[port] = make_packet(0, port, vc, dest, 250, vc);
    end
    refill = 1;
    bench_log::note("workload: nine streams of 250-phit packets");
    cycles(600);
    measuring = 1;
    start_ns = $realtime;
    cycles(2000);
    measuring = 0;
    window_ns = $realtime - start_ns;
    gbps = payload_phits * 128.0 / window_ns;
    for (int port = 0; port < PORTS; port++) begin
      bench_log::note($sformatf("%s output carried %0d phits in the window", port_name(port), port_phits[port]));
    end
    $display("FIGURE payload_gbps %0.1f", gbps);
    if (gbps < 1150.0) begin
      bench_log::error($sformatf("payload rate %0.1f Gb/s below the 1150 Gb/s goal", gbps));
    end
  endtask

  // Shared slots, node connections, masking, unreserved slots, traffic before the first commit, and a pin reset
  // amid reserved conflicts
  task automatic test_reserved();
    logic [47:0] writes [$];
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    longint due;
    bring_up(default_coord, default_ring, 0, 4);

    // Traffic before any commit, with random shadow contents
    bench_log::note("best-effort and reserved traffic before the first commit");
    writes = {};
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 0; word < 128; word += 9) begin
        writes.push_back(table_write(link, word, 16'($urandom()), 16'($urandom())));
      end
    end
    config_commands_send(writes);
    random_traffic(links, 6, 40);
    for (int link = 0; link < LINKS; link++) begin
      reserve(link, 16 + 8 * link, 0);
    end
    reserved_settle();
    drain(3000);
    for (int link = 0; link < LINKS; link++) begin
      check_local(link, LOCAL_UNRESERVED_DROPS, model.unreserved_drops[link], "unreserved-slot drop");
    end

    // Commit the base schedule
    base_schedule(writes, 1);
    commit_schedule(writes);
    bench_log::note("schedule committed");

    // Shared slot, one connection a frame, under best-effort load toward the same outputs
    random_traffic(links, 4, 60);
    reserve(1, 130, 0);
    reserved_settle();
    reserve(3, 130, 0);
    reserved_settle();
    reserve(1, 130, 1);
    reserve(3, 130, 0);
    reserved_settle();
    reserve(1, 130, 2);
    reserve(6, 150, 0);
    reserve(5, 150, 0);
    reserved_settle();

    // Every configured slot, twice
    random_traffic(links, 4, 60);
    base_reserved_frame();
    base_reserved_frame();

    // Reserved phits inside channel 1 packets
    bench_log::note("reserved phits preempting packets on channel 1");
    begin
      int dest [4];
      neighbour(3, dest);
      send(packet_to(2, DATELINE, dest, 500, 0));
      send(packet_to(NODE, 1 % NUM_VC, dest, 500, 1));
      neighbour(6, dest);
      send(packet_to(7, DATELINE, dest, 500, 0));
      send(packet_to(NODE, 1 % NUM_VC, dest, 500, 1));
      cycles(20);
      reserve(1, 24, 0);
      reserve(4, 48, 0);
      reserved_settle();
      drain(3000);
    end

    // Unreserved slots, empty connections and selects 3 to 7 in reserved slots, under load
    // A select above 2 names no connection, so the phit is dropped and counted as for an empty one, whatever
    // the connections of its slot hold.
    random_traffic(links, 4, 60);
    reserve(0, 100, 0);
    reserve(3, 102, 0);
    reserve(4, 170, 0);
    reserve(4, 170, 2);
    reserve(2, 16 + 8 * 2, 1);
    reserve(0, 16, 3);
    reserve(6, 16 + 8 * 6, 4);
    reserve(5, 16 + 8 * 5, 5);
    reserve(1, 130, 6);
    reserve(7, 16 + 8 * 7, 7);
    reserved_settle();

    // Node connections with their next-hop select
    for (int link = 0; link < LINKS; link++) begin
      node.send_reserved(bench_log::cycle + 20 + 3 * link, link, link % 3, reserved_payload(NODE, link));
    end
    reserved_settle();

    // Node phit meeting a link phit at xp: the link wins
    due = slot_drive_cycle(1, 130, 4) + RX_TO_ALIGNED + model.link_delay[1] + RESERVED_TO_PIN;
    reserve(1, 130, 0);
    node.send_reserved(due - RESERVED_TO_PIN - NODE_TO_ALIGNED, 0, 1, reserved_payload(NODE, 0));
    reserved_settle();

    drain(3000);
    for (int link = 0; link < LINKS; link++) begin
      check_local(link, LOCAL_UNRESERVED_DROPS, model.unreserved_drops[link], "unreserved-slot drop");
    end
    check_conflicts("reserved traffic");
    pin_reset_in_conflicts();
  endtask

  // Read the reserved conflict counter and compare
  task automatic check_conflicts(input string what);
    logic [31:0] data;
    read_register(ADDRESS_RESERVED_CONFLICTS, data);
    if (data !== 32'(model.reserved_conflicts)) begin
      bench_log::error($sformatf("after %s: reserved conflict counter is %0d, expected %0d", what, data,
                                 model.reserved_conflicts));
    end else begin
      bench_log::note($sformatf("after %s: reserved conflict counter %0d as expected", what, data));
    end
  endtask

  // Pin reset in the middle of a burst of reserved conflicts at xp
  // xn and yn both send to xp in every slot of the burst, and rst_n falls between two conflicts. Phits due at the
  // pins before the reset reaches them still leave. The counter is core state, so it must read 0 afterwards.
  task automatic pin_reset_in_conflicts();
    longint first_due;
    longint reset_cycle;
    bench_log::note($sformatf("pin reset amid reserved conflicts at xp in slots %0d to %0d", CONFLICT_FIRST_SLOT,
                              CONFLICT_FIRST_SLOT + CONFLICT_SLOTS - 1));
    for (int slot = CONFLICT_FIRST_SLOT; slot < CONFLICT_FIRST_SLOT + CONFLICT_SLOTS; slot++) begin
      reserve(1, slot, 0);
      reserve(3, slot, 0);
    end

    // Let rst_n fall just after the falling edge of the cycle before the middle conflict is due at xp
    first_due = slot_drive_cycle(1, CONFLICT_FIRST_SLOT, 1) + RX_TO_ALIGNED + model.link_delay[1] + RESERVED_TO_PIN;
    reset_cycle = first_due + CONFLICT_SLOTS / 2 - 1;
    while (bench_log::cycle < reset_cycle) begin
      @(negedge clk_out[0]);
      #0.01;
    end
    bench_log::note($sformatf("%0d reserved conflicts predicted before the pin reset", model.reserved_conflicts));
    reset_window_open(1, reset_cycle + RESET_TO_PINS - 1);
    rst_n = 1'b0;
    #(ref_period * 5);
    rst_n = 1'b1;
    reset_window_close("the pin reset amid conflicts");
    check_conflicts("the pin reset amid conflicts");
  endtask

  // Interleaved channels, contention, and configuration credits on the node channel
  task automatic test_channels();
    logic [47:0] writes [$];
    int dest [4];
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    bring_up(default_coord, default_ring, 0, 4);

    // Two channels of one input to one output, interleaved phit by phit
    bench_log::note("interleaved channels from xn to xp");
    neighbour(0, dest);
    for (int index = 0; index < 6; index++) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        send(packet_to(1, vc, dest, 20 + 7 * vc + index, vc));
      end
    end
    neighbour(2, dest);
    for (int index = 0; index < 4; index++) begin
      send(packet_to(1, index % NUM_VC, dest, 9, 0));
    end
    drain(3000);

    // Race one node packet against a stream of xp packets at yn
    bench_log::note("one node packet against a stream of xp packets at yn");
    begin
      rtr_packet stream [$];
      rtr_packet single;
      int ahead;
      int waited;
      neighbour(3, dest);
      for (int index = 0; index < 6; index++) begin
        stream.push_back(packet_to(0, 0, dest, 40, 0));
        send(stream[index]);
      end
      cycles(PHY_LATENCY + 20);
      single = packet_to(NODE, 0, dest, 10, 0);
      send(single);
      waited = 0;
      while (!head_left(single) && waited < 600) begin
        cycles(1);
        waited++;
      end

      // Allow the xp packet that holds the channel and the one granted as the node's head arrives
      ahead = 0;
      foreach (stream[index]) begin
        ahead += int'(head_left(stream[index]));
      end
      if (ahead > 2) begin
        bench_log::error($sformatf("yn: %0d xp packets left ahead of the node packet that waited for the channel",
                                   ahead));
      end else begin
        bench_log::note($sformatf("yn: node packet left after %0d of the 6 xp packets", ahead));
      end
      drain(3000);
    end

    // Every input to every output on every channel
    bench_log::note("random traffic on all ports");
    random_traffic(links, 12, 50);
    drain(4000);

    // Several reads in one packet
    begin
      int addresses [$] = '{ADDRESS_ID, ADDRESS_COORD, ADDRESS_RING, ADDRESS_PHASE, ADDRESS_FRAME, ADDRESS_PLL,
                            ADDRESS_ID};
      read_together(addresses, "seven reads in one packet");
      addresses = '{ADDRESS_STATUS, ADDRESS_COORD};
      read_together(addresses, "two reads in one packet");
    end

    // Fill every link's peer on one channel while its credits come back
    // Each peer frees an entry every fourth cycle, so once the credits flow the channel's short and long windows
    // hold a quarter of their cycles in credits, and it may hold link_allowance of those. The router keeps the
    // channel at that allowance, taking one entry for each credit. The peers then stop freeing, the windows only
    // empty from then on, and the router is left holding that allowance. Each output is fed from the other link
    // of its dimension.
    bench_log::note("filling every link output on one channel, with a credit every fourth cycle");
    for (int link = 0; link < LINKS; link++) begin
      peers[link].drain_period = 4;
      neighbour(link, dest);
      send(packet_to(link ^ 1, 0, dest, 700, 0));
    end
    cycles(600);
    for (int link = 0; link < LINKS; link++) begin
      peers[link].drain_period = 1000000;
    end
    cycles(200);
    for (int link = 0; link < LINKS; link++) begin
      check_filled(link, link_allowance(LINK_SHORT_WINDOW / 4, LINK_LONG_WINDOW / 4),
                   $sformatf("%s output with a credit every fourth cycle", port_name(link)));
    end

    // Fill every link's peer on one channel to the whole shared part
    // Each peer frees two entries in every three cycles, fewer than the router can send, so the channel's count
    // rises while its allowance settles near 2 + 3 * 21 + 85 = 150. The shared part in use, the count less 2,
    // must then stop it at 128 - 2 NUM_VC, a count of 128 - 2 (NUM_VC - 1). The peers then stop freeing, and the
    // credits still on their way only replace entries. A channel at full rate would hold only its 84 or so phits
    // in flight, and stop short of the limit as its allowance fell.
    bench_log::note("filling every link output to the whole shared part, two credits in every three cycles");
    for (int link = 0; link < LINKS; link++) begin
      peers[link].drain_period = 3;
      peers[link].drain_count = 2;
    end
    cycles(500);

    // Stop freeing channel 0 and check the fill
    for (int link = 0; link < LINKS; link++) begin
      peers[link].held_channels[0] = 1;
    end
    cycles(200);
    for (int link = 0; link < LINKS; link++) begin
      check_filled(link, LINK_BUFFER - PRIVATE_ENTRIES * (NUM_VC - 1),
                   $sformatf("%s output with two credits in every three cycles", port_name(link)));
    end

    // Release the held channels
    for (int link = 0; link < LINKS; link++) begin
      peers[link].held_channels = '0;
      peers[link].drain_period = 1;
      peers[link].drain_count = 1;
    end
    drain(3000);

    // Resume the tp output on the credits of its last packet
    // The tp peer frees a packet on the dateline channel and then holds that channel. Two short packets follow
    // while the first packet's credits are still in the long window, so the router must send both. The pause
    // between them leaves the channel beyond its private entries for cycles with no phit and no credit. The tn
    // peer sends by the router's buffer limits alone, so only the tp output paces the first packet.
    bench_log::note("resuming the tp output on the credits of its last packet");
    begin
      int received;
      int waited;
      received = peers[6].received_phits[DATELINE];
      peers[7].buffer_limits_only = 1;
      neighbour(6, dest);
      send(packet_to(7, DATELINE, dest, 12, 0));
      waited = 0;
      while ((peers[6].received_phits[DATELINE] < received + 12 || peer_held(6) != 0) && waited < 400) begin
        cycles(1);
        waited++;
      end

      // Hold the channel and send the short packets with a pause
      peers[6].held_channels[DATELINE] = 1;
      send(packet_to(7, DATELINE, dest, 4, 0));
      cycles(20);
      send(packet_to(7, DATELINE, dest, 4, 0));
      waited = 0;
      while (peer_held(6) < 8 && waited < 100) begin
        cycles(1);
        waited++;
      end
      check_filled(6, 8, "tp output resumed on its last credits");
      peers[6].held_channels = '0;
      peers[7].buffer_limits_only = 0;
    end

    // Let every peer free its buffer and every channel's last credit age out of the rule's long window
    // A credit reaches the router's mirror within a PHY latency and 40 cycles of the pipelines after it is sent.
    for (int waited = 0; waited < 1000; waited++) begin
      int held;
      held = 0;
      for (int link = 0; link < LINKS; link++) begin
        held += peer_held(link);
      end
      if (held == 0) begin
        break;
      end
      cycles(1);
    end
    cycles(LINK_LONG_WINDOW + PHY_LATENCY + 40);

    // Fill the tp output and input buffers
    // The tp and zn peers free nothing, so every channel that the router sends on there gets its two private
    // entries and no more.
    bench_log::note("filling the tp output and the tp input buffer");
    begin
      int trainings;
      int waiting;
      trainings = peers[6].router_trainings;
      waiting = PRIVATE_ENTRIES;
      peers[6].drain_period = 1000000;
      peers[5].drain_period = 1000000;

      // Let the tp peer send by the router's buffer limits alone
      // Every channel of tp waits for zn channel 0, and a peer that keeps the credit rule would stop each of them
      // at the waiting channel's limit, short of the full input buffer that the router must take.
      peers[6].buffer_limits_only = 1;
      neighbour(6, dest);
      send(packet_to(0, 0, dest, 90, 0));
      send(packet_to(NODE, 0, dest, 40, 0));
      for (int vc = 1; vc < NUM_VC; vc++) begin
        send(packet_to(7, DATELINE, dest, 40, 0));
        send(packet_to(NODE, vc, dest, 20, vc));
      end
      neighbour(5, dest);
      for (int vc = 0; vc < NUM_VC; vc++) begin
        for (int index = 0; index < 3; index++) begin
          send(packet_to(6, vc, dest, 60, 0));
        end
      end
      cycles(700);

      // Credits for absent channels
      peers[6].foreign_credits = 2 * (6 - NUM_VC);
      cycles(100);

      // Check each fill
      check_filled(6, waiting * NUM_VC, "tp output");
      check_filled(5, waiting, "zn output");
      if (peers[6].router_outstanding() != LINK_BUFFER) begin
        bench_log::error($sformatf("tp input buffer holds %0d phits, expected %0d", peers[6].router_outstanding(),
                                   LINK_BUFFER));
      end else begin
        bench_log::note($sformatf("tp input buffer holds %0d phits", LINK_BUFFER));
      end
      if (peers[6].router_trainings != trainings) begin
        bench_log::error("tp trained while its input buffer filled within its credits");
      end
      peers[6].buffer_limits_only = 0;
      peers[6].drain_period = 1;
      peers[5].drain_period = 1;
      drain(4000);
    end

    // Fill every shadow table, then stream toward the node on its configuration channel
    bench_log::note("writing all eight shadow tables");
    writes = {};
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 0; word < 128; word++) begin
        writes.push_back(table_write(link, word, 16'($urandom()), 16'($urandom())));
      end
    end
    config_commands_send(writes);
    node_drain(3000);
    bench_log::note("streaming to the node on channel 0");
    neighbour(NODE, dest);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 5; index++) begin
        send(packet_to(link, 0, dest, 30, 0));
      end
    end
    drain(4000);
  endtask

  // Dateline channel at wrap links, one channel at full rate through a wrap link and the node port
  task automatic test_wrap();
    int coord [4] = '{0, 3, 1, 2};
    int dest [4];
    bring_up(coord, default_ring, 0, 4);

    // Long packets on one channel: xp to xn takes the x wrap link, node to yp the y wrap link
    bench_log::note("long packets through wrap links and the node port");
    neighbour(1, dest);
    send(packet_to(0, 0, dest, 1000, 0));
    neighbour(2, dest);
    send(packet_to(NODE, 1 % NUM_VC, dest, 1000, 1));
    neighbour(NODE, dest);
    send(packet_to(3, 0, dest, 1000, 0));
    phit_watch = 1;
    drain(4000);
    phit_watch = 0;
    check_started_stream(1, DATELINE, 1000, "xn wrap link");
    check_started_stream(2, DATELINE, 1000, "yp wrap link from the node");
    check_started_stream(NODE, 0, 1000, "node output");

    // Dateline channel kept within a dimension, left on a dimension change, classes clamped
    neighbour(1, dest);
    send(packet_to(0, DATELINE, dest, 12, 0));
    dest = '{3, 3, 1, 2};
    send(packet_to(0, DATELINE, dest, 12, 0));
    neighbour(4, dest);
    send(packet_to(2, DATELINE, dest, 12, 2));
    neighbour(0, dest);
    send(packet_to(1, DATELINE, dest, 12, 7));
    neighbour(3, dest);
    send(packet_to(2, DATELINE, dest, 12, 7));
    neighbour(NODE, dest);
    send(packet_to(1, DATELINE, dest, 12, 5));
    for (int vc = 0; vc < NUM_VC; vc++) begin
      neighbour(2, dest);
      send(packet_to(NODE, vc, dest, 8, vc));
      neighbour(1, dest);
      send(packet_to(6, vc, dest, 8, vc));
    end
    drain(3000);

    // Long packets queued on one channel
    bench_log::note("long packets queued on one input channel");
    neighbour(0, dest);
    send(packet_to(1, 0, dest, 520, 0));
    send(packet_to(1, 0, dest, 6, 0));
    send(packet_to(1, 0, dest, 530, 0));
    send(packet_to(1, 0, dest, 4, 0));
    for (int index = 0; index < 12; index++) begin
      send(packet_to(NODE, 0, dest, 8, 0));
    end
    drain(4000);

    // Large rings and coordinates, every wrap link
    begin
      int ring [4] = '{20, 30, 200, 40};
      int sweep_coord [4] = '{0, 20, 199, 17};
      int targets [$] = '{12, 5, 10, 11, 19, 8, 9,
                          256 + 2, 256 + 5, 256 + 4, 256 + 6, 256 + 28, 256 + 29, 256 + 21, 256 + 19, 256 + 0,
                          512 + 0, 512 + 150, 512 + 99, 512 + 98, 512 + 100, 512 + 198, 512 + 40,
                          768 + 30, 768 + 38, 768 + 0, 768 + 3, 768 + 16, 768 + 37, 768 + 24};
      route_sweep(sweep_coord, ring, targets);
    end
    begin
      int ring [4] = '{20, 30, 200, 40};
      int sweep_coord [4] = '{19, 0, 0, 39};
      int targets [$] = '{3, 8, 5, 9, 18, 10, 0,
                          256 + 25, 256 + 16, 256 + 15, 256 + 8, 256 + 29, 256 + 14,
                          512 + 150, 512 + 24, 512 + 100, 512 + 101, 512 + 199,
                          768 + 0, 768 + 20, 768 + 18, 768 + 19, 768 + 38};
      route_sweep(sweep_coord, ring, targets);
    end
    begin
      int ring [4] = '{255, 128, 33, 17};
      int sweep_coord [4] = '{240, 112, 32, 16};
      int targets [$] = '{0, 100, 110, 113, 254, 241,
                          256 + 0, 256 + 47, 256 + 48, 256 + 49, 256 + 127, 256 + 120,
                          512 + 0, 512 + 15, 512 + 16, 512 + 31,
                          768 + 0, 768 + 7, 768 + 8, 768 + 15};
      route_sweep(sweep_coord, ring, targets);
    end
    begin
      int ring [4] = '{1, 0, 9, 2};
      int sweep_coord [4] = '{3, 200, 8, 1};
      int targets [$] = '{7, 256 + 4, 512 + 0, 512 + 4, 512 + 3, 768 + 0};
      route_sweep(sweep_coord, ring, targets);
    end
    for (int round = 0; round < 2; round++) begin
      int ring [4];
      int sweep_coord [4];
      int targets [$];
      targets = {};
      for (int dimension = 0; dimension < 4; dimension++) begin
        ring[dimension] = $urandom_range(2, 255);
        sweep_coord[dimension] = $urandom_range(0, ring[dimension] - 1);
        for (int index = 0; index < 4; index++) begin
          targets.push_back(256 * dimension + $urandom_range(0, ring[dimension] - 1));
        end
      end
      route_sweep(sweep_coord, ring, targets);
    end
  endtask

  // Route short packets under new COORD and RING values. A target is 256 times its dimension plus the
  // destination coordinate.
  task automatic route_sweep(input int sweep_coord [4], input int ring [4], input int targets [$]);
    logic [47:0] commands [$];
    bench_log::note($sformatf("routing with COORD %p and RING %p", sweep_coord, ring));
    drain(3000);
    commands = {
      write_command(ADDRESS_COORD, {8'(sweep_coord[3]), 8'(sweep_coord[2]), 8'(sweep_coord[1]), 8'(sweep_coord[0])}),
      write_command(ADDRESS_RING, {8'(ring[3]), 8'(ring[2]), 8'(ring[1]), 8'(ring[0])})
    };
    config_commands_send(commands);
    node_drain(200);
    cycles(40);

    // Send from three inputs
    foreach (targets[index]) begin
      int dest [4];
      int out_port;
      int out_vc;
      int sources [3];
      dest = sweep_coord;
      dest[targets[index] / 256] = targets[index] % 256;
      model.route(NODE, 0, dest, 0, out_port, out_vc);
      if (out_port < LINKS) begin
        sources = '{NODE, out_port ^ 1, ((out_port / 2 + 1) % 4) * 2 + 1};
      end else begin
        sources = '{NODE, 0, 3};
      end
      foreach (sources[slot]) begin
        int vc;
        vc = sources[slot] == NODE ? $urandom_range(0, NUM_VC - 1) : DATELINE;
        send(packet_to(sources[slot], vc, dest, $urandom_range(2, 4), $urandom_range(0, 7)));
      end
    end
    drain(3000);
  endtask

  // Pin reset alone in mid-traffic
  task automatic test_pin_reset();
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    bring_up(default_coord, default_ring, 0, 4);
    random_traffic(links, 20, 60);
    cycles(300 + $urandom_range(0, 40));
    bench_log::note("pin reset in mid-traffic");
    reset_window_open(1);
    #($urandom_range(1, 9) * 1.0);
    rst_n = 1'b0;
    access_during_reset("the pin reset");
    #(ref_period * 5);
    rst_n = 1'b1;

    // After the reset the router is back at COORD 0: the first access goes to its own node port
    begin
      int dest [4] = '{0, 0, 0, 0};
      for (int port = 0; port < PORTS; port++) begin
        send(packet_to(port, 0, dest, 4, 0));
      end
    end
    reset_window_close("the pin reset");
    drain(3000);
    model.drop_cut();

    // Configuration is back at its reset values
    begin
      logic [31:0] data;
      read_register(ADDRESS_COORD, data);
      read_register(ADDRESS_PHASE, data);
      read_register(ADDRESS_STATUS, data);
      if (data[8] !== 1'b0) begin
        bench_log::error("schedule still valid after the pin reset");
      end
    end
    configure(default_coord, default_ring, 0, 4);
    random_traffic(links, 6, 40);
    drain(3000);
  endtask

  // Core reset alone through loss of lock, at random times under full load
  task automatic test_core_reset();
    logic [47:0] writes [$];
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    int offsets [LINKS];
    for (int link = 0; link < LINKS; link++) begin
      offsets[link] = $urandom_range(0, 6);
    end
    offsets[0] = 6;
    set_offsets(offsets, 0, 2);
    bring_up(default_coord, default_ring, 0, 2);
    check_alignment();
    base_schedule(writes);
    commit_schedule(writes);
    base_reserved_frame();

    for (int round = 0; round < 2; round++) begin
      random_traffic(links, 30, 120);
      cycles(200 + $urandom_range(0, 200));
      bench_log::note("loss of lock in mid-traffic");
      reset_window_open(0);

      // Hold stale second-stage idles on xn past the second reset
      // They echo the epoch of the training before the reset and last two frames past its end, longer
      // than the flush and the delay measurement, so only the epoch step keeps xn in its first stage.
      if (round == 1) begin
        peers[1].stale_after_reset = 2 * peers[1].frame_length + 64;
      end
      #($urandom_range(0, 9) * 0.1);
      gardena_pll_ctrl::force_unlock = 1'b1;
      access_during_reset("loss of lock");
      #(ref_period * $urandom_range(2, 12));
      gardena_pll_ctrl::force_unlock = 1'b0;
      queue_first_access();
      reset_window_close("loss of lock");
      marker_check = 1;
      drain(4000);
      model.drop_cut();

      // Check the epoch step and the stale idles
      for (int link = 0; link < LINKS; link++) begin
        if (peers[link].epoch_steps_checked == epoch_checks_before[link]) begin
          bench_log::error($sformatf("%s: no router epoch seen after the core reset", port_name(link)));
        end
      end
      if (round == 1) begin
        if (peers[1].stale_sent < peers[1].stale_after_reset) begin
          bench_log::error($sformatf("xn: %0d stale idles sent past the reset, expected %0d", peers[1].stale_sent,
                                     peers[1].stale_after_reset));
        end
        peers[1].stale_after_reset = 0;
      end

      // Configuration and schedule survive, and the phase is adopted again
      check_alignment();
      base_reserved_frame();
      check_local(1, LOCAL_FULL_DROPS, 0, "buffer-full drop");
    end
    begin
      logic [31:0] data;
      read_register(ADDRESS_COORD, data);
      read_register(ADDRESS_PHASE, data);
    end
  endtask

  // A link peer resets its own end in mid-packet
  task automatic test_link_reset();
    int dest [4];
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    int owed;
    bring_up(default_coord, default_ring, 0, 4);

    // Long packets into and out of xp
    neighbour(0, dest);
    send(packet_to(3, 0, dest, 400, 0));
    send(packet_to(NODE, 1, dest, 400, 1));
    neighbour(2, dest);
    send(packet_to(0, 0, dest, 400, 0));
    neighbour(NODE, dest);
    send(packet_to(0, 1, dest, 400, 1));
    cycles(150);
    bench_log::note("xp peer resets in mid-packet and sends stale second-stage idles until it sees the new epoch");
    peers[0].stale_ready = 1;
    peers[0].own_reset();

    // Traffic waits in the xp queue and goes out in the first cycle the link is up
    neighbour(4, dest);
    send(packet_to(0, 0, dest, 30, 0));
    wait_links_up(3000, "the xp peer reset");
    peers[0].stale_ready = 0;
    drain(3000);
    owed = peers[3].router_outstanding() + node.router_outstanding();
    if (owed != 0) begin
      bench_log::error($sformatf("%0d credits of the discarded packet phits never came back", owed));
    end
    model.drop_cut();
    check_local_at_least(0, LOCAL_RETRAINS, 1, "retrain");

    // Reset the xp peer while it streams to the node
    // The peer sends by the buffer limits alone, so its stream reaches the node output at once and the reset
    // leaves grants toward the node for phits that never come.
    bench_log::note("xp peer resets while it streams to the node");
    peers[0].buffer_limits_only = 1;
    neighbour(NODE, dest);
    send(packet_to(0, 0, dest, 400, 0));
    cycles(150);
    peers[0].own_reset();
    wait_links_up(3000, "the xp peer reset in the node stream");
    peers[0].buffer_limits_only = 0;
    drain(3000);
    model.drop_cut();

    // Fill the node output with the node reading nothing
    // The grants for the missing phits must have taken no credit, so the channel still fills the 4 entries that
    // the node port allows a channel without recent credits.
    bench_log::note("node stops reading, yp sends it a packet");
    node.held_channels = '1;
    send(packet_to(2, 0, dest, 20, 0));
    cycles(200);
    begin
      int held;
      held = 0;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        held += node.own_occupancy[vc];
      end
      if (held != node_allowance(0)) begin
        bench_log::error($sformatf("node output after the cut stream: router filled %0d entries, expected %0d (%p)",
                                   held, node_allowance(0), node.own_occupancy));
      end else begin
        bench_log::note($sformatf("node output after the cut stream: router filled %0d entries of the node", held));
      end
    end
    node.held_channels = '0;
    drain(3000);

    // Reset of a link that carries nothing, then traffic everywhere
    peers[5].own_reset();
    wait_links_up(3000, "the zn peer reset");
    random_traffic(links, 6, 40);
    drain(3000);
  endtask

  // Divider change with test_clk held low
  task automatic test_pll_divider();
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    logic [47:0] commands [$];
    bring_up(default_coord, default_ring, 0, 4);
    random_traffic(links, 4, 30);
    drain(2000);

    foreach (divider_steps[step]) begin
      int divider;
      divider = divider_steps[step];
      bench_log::note($sformatf("divider write %0d", divider));
      random_traffic(links, 6, 40);
      cycles(40);

      // Stop the clock and marker checks before the write, because the core reset can start as soon as the write
      // leaves the node's queue
      marker_check = 0;
      period_check = 0;
      commands = {write_command(ADDRESS_PLL, 32'(divider))};
      config_commands_send(commands);
      node_drain(2000);
      reset_window_open(0);
      access_during_reset("the divider change");
      queue_first_access();
      reset_window_close("the divider change");
      expected_core_period = ref_period / divider;
      last_rise = 0.0;
      period_check = 1;
      marker_check = 1;
      drain(3000);
      model.drop_cut();
      random_traffic(links, 6, 40);
      drain(3000);
      cycles(50);
    end
    if (test_clk !== 1'b0) begin
      bench_log::error("test_clk moved");
    end
  endtask


  // Alternate passing and failing configuration packets through every decoder entry
  // The decoder holds 12 + 3 NUM_VC phits, and a pair of packets of 2 and 3 phits moves its write position
  // by 5. Up to a NUM_VC of 5 that step is prime to the depth, so as many pairs as there are entries start a
  // packet of each verdict in every entry. The second round swaps the lengths. The replies of the passing
  // packets must arrive in order, and the reads of the failing packets must produce none.
  task automatic config_verdicts();
    int depth;
    logic [31:0] data;
    depth = 12 + 3 * NUM_VC;
    bench_log::note($sformatf("passing and failing configuration packets alternating through %0d decoder entries",
                              depth));
    for (int round = 0; round < 2; round++) begin
      int replies_before;
      int reads;
      int waited;
      replies_before = model.replies.size();
      reads = 0;

      // Queue the pairs, the passing packet first
      for (int pair = 0; pair < depth; pair++) begin
        for (int failing = 0; failing < 2; failing++) begin
          logic [47:0] commands [$];
          rtr_packet packet;
          commands = {};
          for (int command = 0; command < (failing == round ? 3 : 5); command++) begin
            commands.push_back(read_command(command % 2 == 0 ? ADDRESS_RING : ADDRESS_ID));
          end
          packet = make_config_packet(next_id++, model.coord, commands);
          if (failing) begin
            packet.seal(1);
          end else begin
            reads += commands.size();
          end
          node.send_packet(packet);
        end
      end

      // Wait for exactly the passing packets' replies
      waited = 0;
      while (model.replies.size() < replies_before + reads && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(40);
      if (model.replies.size() != replies_before + reads) begin
        bench_log::error($sformatf("alternating verdicts, round %0d: %0d replies, expected %0d", round,
                                   model.replies.size() - replies_before, reads));
      end else begin
        bench_log::note($sformatf("alternating verdicts, round %0d: %0d replies after %0d cycles", round, reads,
                                  waited));
      end
    end
    read_register(ADDRESS_CONFIG_CRC_ERRORS, data);
  endtask

  // Hold node channel 0 under seven reads, then time the replies that waited
  // Once the node stops crediting channel 0, the decoder stops at a read with two replies that have not
  // left, one of them possibly cut short by the credits after its head. The reply source moves one phit
  // every cycle like a partition, so whatever remains of those two replies must leave in consecutive
  // cycles once the credits return.
  task automatic replies_after_credit_stop();
    int addresses [$] = '{ADDRESS_ID, ADDRESS_COORD, ADDRESS_RING, ADDRESS_PHASE, ADDRESS_FRAME, ADDRESS_PLL,
                          ADDRESS_ID};
    logic [47:0] commands [$];
    longint first_phit;
    int phits;
    int tails;
    int count;
    int waited;
    bench_log::note("seven reads while the node holds channel 0");
    count = model.replies.size();
    commands = {};
    foreach (addresses[index]) begin
      commands.push_back(read_command(addresses[index]));
    end
    node.held_channels[0] = 1;
    node.send_packet(make_config_packet(next_id++, model.coord, commands));
    cycles(300);
    if (model.replies.size() - count >= addresses.size()) begin
      bench_log::error("every reply left while the node held channel 0");
    end

    // Count the waiting replies' phits up to the second tail
    node.held_channels[0] = 0;
    phits = 0;
    tails = 0;
    waited = 0;
    while (tails < 2 && waited < 200) begin
      cycles(1);
      waited++;
      if (is_packet_phit(tx[NODE]) && select_of(tx[NODE]) == 3'd0) begin
        if (phits == 0) begin
          first_phit = bench_log::cycle;
        end
        phits++;
        tails += int'(kind_of(tx[NODE]) == KIND_TAIL);
      end
    end
    if (tails < 2) begin
      bench_log::error("the waiting replies did not leave after the node's credits returned");
    end else if (bench_log::cycle - first_phit + 1 != phits) begin
      bench_log::error($sformatf("the %0d phits of the waiting replies took %0d cycles", phits,
                                 bench_log::cycle - first_phit + 1));
    end else begin
      bench_log::note($sformatf("the %0d phits of the waiting replies left in consecutive cycles", phits));
    end

    // Collect the remaining replies
    waited = 0;
    while (model.replies.size() - count < addresses.size() && waited < 400) begin
      cycles(1);
      waited++;
    end
  endtask

  // Corrupted configuration packets, CRC errors, lost and spurious credits, buffer overflow
  task automatic test_errors();
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    int dest [4];
    int flips;
    logic [31:0] data;
    bring_up(default_coord, default_ring, 0, 4);

    // Flip each payload bit of a configuration packet except the address, length and flag
    bench_log::note("configuration packets with one bit flipped");
    flips = 0;
    for (int phit = 0; phit < 2; phit++) begin
      for (int bit_index = (phit == 0 ? 43 : 0); bit_index < 128; bit_index++) begin
        logic [47:0] commands [$];
        rtr_packet packet;
        commands = {
          write_command(ADDRESS_COORD, 32'h0202_0202),
          write_command(ADDRESS_RING, 32'h0505_0505),
          write_command(ADDRESS_PHASE, 32'h0000_0A0F)
        };
        packet = make_config_packet(next_id++, model.coord, commands);
        packet.phits[phit][bit_index] = ~packet.phits[phit][bit_index];
        node.send_packet(packet);
        flips++;
      end
      node_drain(2000);
    end
    read_register(ADDRESS_COORD, data);
    read_register(ADDRESS_RING, data);
    read_register(ADDRESS_PHASE, data);
    read_register(ADDRESS_CONFIG_CRC_ERRORS, data);
    bench_log::note($sformatf("%0d corrupted configuration packets sent", flips));
    config_verdicts();
    replies_after_credit_stop();
    random_traffic(links, 3, 20);
    drain(2000);

    // Body bit errors: the packet leaves with an inverted CRC and is counted
    bench_log::note("packets with CRC errors");
    for (int link = 0; link < LINKS; link++) begin
      rtr_packet packet;
      neighbour((link + 3) % PORTS == link ? NODE : (link + 3) % PORTS, dest);
      packet = packet_to(link, link % NUM_VC, dest, 5 + link, link % NUM_VC);
      packet.phits[1 + link % 3][link * 9] ^= 1'b1;
      send(packet);
    end
    drain(2000);
    for (int link = 0; link < LINKS; link++) begin
      check_local(link, LOCAL_CRC_ERRORS, 1, "CRC error");
    end

    // Counter writes clear only their own counter
    begin
      logic [47:0] commands [$];
      int addresses [$];
      commands = {};
      for (int link = 0; link < LINKS; link++) begin
        for (int local_address = LOCAL_FULL_DROPS; local_address <= LOCAL_TOTAL_MISMATCHES; local_address++) begin
          commands.push_back(write_command('h0100 + 'h10 * link + (local_address - 'h10), 32'h0));
        end
      end
      write_registers(commands);
      commands = {};
      for (int link = 0; link < LINKS; link += 2) begin
        commands.push_back(write_command('h0100 + 'h10 * link, 32'h0));
      end
      write_registers(commands);
      for (int first = 0; first < LINKS; first += 4) begin
        addresses = {};
        for (int link = first; link < first + 4; link++) begin
          addresses.push_back('h0100 + 'h10 * link);
          addresses.push_back('h0100 + 'h10 * link + (LOCAL_UNRESERVED_DROPS - 'h10));
        end
        read_together(addresses, "counters after clearing writes");
      end
    end

    // Corrupted packets from the node
    // No partition checks them, so a link output carries a good regenerated CRC and the node output the CRC as sent.
    bench_log::note("corrupted packets from the node");
    for (int out_port = 0; out_port < PORTS; out_port += 4) begin
      rtr_packet packet;
      neighbour(out_port, dest);
      packet = packet_to(NODE, 1, dest, 6, 1);
      packet.phits[2][77] ^= 1'b1;
      send(packet);
      neighbour(out_port, dest);
      packet = packet_to(NODE, 0, dest, 3, 0);
      packet.phits[2][100] ^= 1'b1;
      send(packet);
    end
    drain(2000);

    // Corrupt length fields, then send whole packets behind them
    bench_log::note("packets with a corrupted length");
    for (int index = 0; index < 3; index++) begin
      rtr_packet packet;
      int source;
      int out_port;
      source = index == 2 ? 3 : 1;
      out_port = index == 2 ? NODE : 2;
      neighbour(out_port, dest);
      packet = packet_to(source, 0, dest, index == 1 ? 6 : 13, 0);
      packet.phits[0][35] ^= 1'b1;
      if (index != 1) begin
        packet.cut_length = int'(packet.phits[0][41:32]);
      end
      send(packet);
      send(packet_to(source, 0, dest, 7, 0));
    end
    drain(2000);

    // Length cut on every link
    neighbour(NODE, dest);
    for (int link = 0; link < LINKS; link++) begin
      rtr_packet packet;
      packet = packet_to(link, link % NUM_VC, dest, 13, link % NUM_VC);
      packet.phits[0][35] ^= 1'b1;
      packet.cut_length = int'(packet.phits[0][41:32]);
      send(packet);
      send(packet_to(link, link % NUM_VC, dest, 7, link % NUM_VC));
    end
    drain(2000);
    for (int link = 0; link < LINKS; link++) begin
      if (peers[link].router_outstanding() != 0) begin
        bench_log::error($sformatf("%s: %0d credits of the dropped phits never returned", port_name(link),
                                   peers[link].router_outstanding()));
      end
    end

    // Channels above NUM_VC on tp, ignored without a retrain
    bench_log::note("phits and credits for channels the router does not have");
    begin
      int trainings;
      trainings = peers[6].router_trainings;
      neighbour(1, dest);
      send(packet_to(6, 0, dest, 12, 0));
      peers[6].foreign_phits = 3;
      peers[6].foreign_credits = 3;
      cycles(300);
      if (peers[6].router_trainings != trainings) begin
        bench_log::error("tp trained after phits and credits for channels the router does not have");
      end
      drain(1000);
    end

    // Lost credit on yp and spurious credit on yn: idle totals disagree and the links train
    bench_log::note("lost and spurious credits");
    for (int index = 0; index < 6; index++) begin
      neighbour(2, dest);
      send(packet_to(NODE, index % NUM_VC, dest, 20, 0));
      neighbour(3, dest);
      send(packet_to(0, index % NUM_VC, dest, 20, 0));
    end
    cycles(60);
    peers[2].lose_credits = 1;
    peers[3].spurious_credits = 1;
    cycles(400);
    if (peers[2].router_trainings == 0) begin
      bench_log::error("yp did not train after a lost credit");
    end
    if (peers[3].router_trainings == 0) begin
      bench_log::error("yn did not train after a spurious credit");
    end
    wait_links_up(3000, "the credit errors");
    drain(3000);
    model.drop_cut();
    check_local_at_least(2, LOCAL_TOTAL_MISMATCHES, 1, "idle-total mismatch");
    check_local_at_least(3, LOCAL_TOTAL_MISMATCHES, 1, "idle-total mismatch");

    // Overrun zp and tp while zn and tn hold
    bench_log::note("zp and tp overrun their credits");
    for (int link = 4; link < LINKS; link += 2) begin
      peers[link + 1].drain_period = 1000000;
      neighbour(link + 1, dest);
      for (int index = 0; index < 3; index++) begin
        send(packet_to(link, 0, dest, 120, 0));
      end
      peers[link].ignore_credits = 1;
    end
    cycles(600);
    for (int link = 4; link < LINKS; link += 2) begin
      peers[link].ignore_credits = 0;
      peers[link + 1].drain_period = 1;
      if (peers[link].router_trainings == 0) begin
        bench_log::error($sformatf("%s did not train after overrunning the buffer", port_name(link)));
      end
    end
    wait_links_up(3000, "the overrun");
    drain(4000);
    model.drop_cut();
    check_local_at_least(4, LOCAL_FULL_DROPS, 1, "buffer-full drop");
    check_local_at_least(6, LOCAL_FULL_DROPS, 1, "buffer-full drop");
    random_traffic(links, 3, 20);
    drain(2000);
  endtask

  // Commit timing against the frame start, and writes held behind an armed commit
  task automatic test_commit();
    logic [47:0] writes [$];
    logic [47:0] second [$];
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    bring_up(default_coord, default_ring, 0, 4);
    base_schedule(writes);
    commit_schedule(writes);

    // Fill the other half too, since the commits below rewrite only yp
    write_tables(writes);

    // Full half for yp with a schedule of its own, committed close to frame starts
    for (int trial = 0; trial < 4; trial++) begin
      int lead;
      longint frame_start;
      logic [31:0] status;
      lead = 1 + trial * 6;
      writes = {};
      for (int word = 0; word < 128; word++) begin
        writes.push_back(table_write(2, word, slot_entry(yp_outputs[(word + trial) % 8], (word + trial) % 3, -1, 0,
                                                         -1, 0, 2), 16'h0000));
      end
      config_commands_send(writes);
      node_drain(2000);

      // Time the commit to reach the router LEAD cycles before a frame start
      frame_start = slot_drive_cycle(0, 0, 60) + RX_TO_ALIGNED + model.link_delay[0];
      cycles(int'(frame_start - bench_log::cycle) - lead - COMMIT_LATENCY);
      second = {write_command(ADDRESS_COMMIT, 32'd1)};
      config_commands_send(second);
      bench_log::note($sformatf("commit %0d cycles ahead of a frame start", lead));

      // Writes behind the armed commit go to the new shadow half
      second = {table_write(2, 3, slot_entry(NODE, 1, -1, 0, -1, 0, 2), 16'h0000)};
      config_commands_send(second);
      random_traffic(links, 3, 40);
      do begin
        cycles(40);
        read_register(ADDRESS_STATUS, status);
      end while (status[9] === 1'b1);
      model.apply_swap();

      read_register(ADDRESS_CONFIG_CRC_ERRORS, status);
      read_register(ADDRESS_CONFIG_HOLD_STALLS, status);
      bench_log::note($sformatf("commands that waited for the swap: %0d", status));

      // Whole new half in force, slot 6 included; odd slots unreserved
      for (int slot = 6; slot < 256; slot += 16) begin
        reserve(2, slot, 0);
      end
      reserve(2, 41, 0);
      reserved_settle();
    end

    // The held write becomes active at the next commit
    second = {write_command(ADDRESS_COMMIT, 32'd1)};
    config_commands_send(second);
    node_drain(200);
    begin
      logic [31:0] status;
      do begin
        cycles(40);
        read_register(ADDRESS_STATUS, status);
      end while (status[9]);
    end
    model.apply_swap();
    reserve(2, 6, 0);
    reserve(2, 8, 0);
    reserved_settle();

    // Commit a frame of 128 slots
    bench_log::note("frame length 128 committed");
    second = {
      table_write(2, 3, slot_entry(NODE, 1, -1, 0, -1, 0, 2), 16'h0000),
      table_write(2, 63, 16'h0000, slot_entry(5, 2, -1, 0, -1, 0, 2)),
      table_write(0, 35, slot_entry(7, 0, -1, 0, -1, 0, 0), 16'h0000),
      write_command(ADDRESS_FRAME, 32'd126),
      write_command(ADDRESS_COMMIT, 32'd1)
    };
    config_commands_send(second);
    node_drain(400);
    marker_check = 0;
    begin
      logic [31:0] status;
      int waited;
      waited = 0;
      do begin
        cycles(40);
        read_register(ADDRESS_STATUS, status);
        waited++;
      end while (status[9] && waited < 20);
      if (status[9]) begin
        bench_log::error("commit of the 128-slot frame did not complete");
      end
    end
    model.apply_swap();

    // Switch the peers at their next 256-slot frame start after the swap. A 128-slot frame divides it, so
    // their markers never contradict the router's new phase.
    for (int link = 0; link < LINKS; link++) begin
      peers[link].pending_frame = 128;
    end
    marker_frame = 128;
    marker_check = 1;
    begin
      logic [31:0] data;
      read_register(ADDRESS_FRAME, data);
    end
    cycles(256 + 2 * PHY_LATENCY);
    random_traffic(links, 2, 30);
    reserve(2, 6, 0);
    reserve(2, 6, 0);
    reserve(2, 127, 0);
    reserve(0, 70, 0);
    reserve(0, 70, 0);
    reserved_settle();
    drain(3000);
  endtask


  // Alignment of links ten cycles apart with the named link first or last
  task automatic test_align(input bit named_first);
    logic [47:0] writes [$];
    int offsets [LINKS];
    int named;
    int delay;
    int links [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    named = named_first ? 0 : 7;
    delay = named_first ? 10 : 0;
    named_from_plusarg(named);

    // Spread the links over 10 cycles in port order from the named link
    for (int link = 0; link < LINKS; link++) begin
      int step;
      step = (link - named + (named_first ? 8 : 7)) % 8;
      offsets[link] = named_first ? step * 10 / 7 : 10 - step * 10 / 7;
    end
    offsets[named] = named_first ? 0 : 10;
    set_offsets(offsets, named, delay);
    bench_log::note($sformatf("named link %s, delay %0d", port_name(named), delay));
    bring_up(default_coord, default_ring, named, delay);
    check_alignment();
    base_schedule(writes);
    commit_schedule(writes);
    random_traffic(links, 4, 40);
    base_reserved_frame();
    base_reserved_frame();
    drain(3000);
    for (int link = 0; link < LINKS; link++) begin
      check_local(link, LOCAL_UNALIGNED_DROPS, 0, "unaligned drop");
    end
    if (named_first) begin
      phase_from_tp(offsets);
    end else begin
      adoption_timeout();
    end
  endtask

  // Take the named link from +named=LINK
  function automatic void named_from_plusarg(inout int named);
    string name;
    if (!$value$plusargs("named=%s", name)) begin
      return;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (port_name(link) == name) begin
        named = link;
        return;
      end
    end
    bench_log::error($sformatf("+named=%s is not a link", name));
  endfunction

  // Name tp, 2 cycles behind the latest link unless +named moves the spread, then lose lock with tp named
  // tp comes up only after the retrain that adopts its phase, and the router's slot 0 stays where it was.
  task automatic phase_from_tp(input int offsets [LINKS]);
    int delay;
    delay = 10 - offsets[6];
    bench_log::note($sformatf("tp named, delay %0d", delay));
    marker_check = 0;
    set_offsets(offsets, 6, delay);
    configure(default_coord, default_ring, 6, delay);
    check_alignment();
    base_reserved_frame();

    bench_log::note("loss of lock with tp named");
    reset_window_open(0);
    gardena_pll_ctrl::force_unlock = 1'b1;
    #(ref_period * 4);
    gardena_pll_ctrl::force_unlock = 1'b0;
    reset_window_close("loss of lock with tp named");
    marker_check = 1;
    check_alignment();
    base_reserved_frame();
    drain(3000);
  endtask

  // Name a link that sends no markers: every link stays in training until the adoption gives up
  task automatic adoption_timeout();
    logic [47:0] commands [$];
    logic [31:0] data;
    bench_log::note("yn named while its peer sends no markers");
    peers[3].send_markers = 0;

    // Let the markers already on the yn wire arrive before the write, or the adoption can take one of them
    cycles(peers[3].latency_to_router + 2);
    commands = {write_command(ADDRESS_PHASE, 32'((2 << 8) | 8 | 3))};
    config_commands_send(commands);
    node_drain(200);
    marker_check = 0;
    cycles(1000);
    for (int link = 0; link < LINKS; link++) begin
      if (peers[link].is_up()) begin
        bench_log::error($sformatf("%s up while the adoption from yn is pending", port_name(link)));
      end
    end

    // Links come up against the free-running counter once the adoption gives up, yn once it sends markers
    for (int waited = 0; waited < 2000; waited++) begin
      bit others_up;
      others_up = 1;
      for (int link = 0; link < LINKS; link++) begin
        others_up &= link == 3 || peers[link].is_up();
      end
      if (others_up) begin
        bench_log::note("links up after the adoption gave up");
        break;
      end
      cycles(1);
    end
    peers[3].send_markers = 1;
    wait_links_up(1000, "the adoption time-out");
    model.adoption_timeouts++;
    read_register(ADDRESS_ADOPTION_TIMEOUTS, data);
  endtask

  // Dispatch
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "reserved": test_reserved();
      "channels": test_channels();
      "wrap": test_wrap();
      "pin_reset": test_pin_reset();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "pll_divider": test_pll_divider();
      "errors": test_errors();
      "commit": test_commit();
      "align_first": test_align(1);
      "align_last": test_align(0);
      default: begin
        bit known;
        run_cut_test(name, known);
        if (!known) begin
          run_config_test(name, known);
        end
        if (!known) begin
          bench_log::error($sformatf("unknown run %s", name));
        end
      end
    endcase
  endtask
