// Router testbench runs outside the sign-off list: cuts

  // Torus position of the cut runs, away from every wrap link
  int cut_coord [4] = '{2, 2, 2, 2};
  int cut_ring [4] = '{8, 8, 8, 8};

  // Node port round trip with a node that returns each credit in the cycle after its phit
  localparam int NODE_ROUND_TRIP = 11;

  // Read packet's tail and way in, nine replies at a round trip and two phits each, read-back's tail and way in
  localparam int CONFIG_BEHIND_READ_BOUND = 3 + NODE_ROUND_TRIP + 9 * (NODE_ROUND_TRIP + 2) + 3 + NODE_ROUND_TRIP;

  // Give every link the same PHY latency
  function automatic void set_link_latency(input int latency);
    for (int link = 0; link < LINKS; link++) begin
      peers[link].set_latency(latency);
    end
  endfunction

  // A packet has left its output through its last phit
  function automatic bit delivered(input rtr_packet packet);
    return head_left(packet) && model.receiving[packet.out_port * 8 + packet.out_vc] != packet;
  endfunction

  // Wait for packets to leave, and report each one that does not
  task automatic wait_delivered(input rtr_packet packets [$], input int limit, input string what, output bit done);
    int waited;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      cycles(1);
      waited++;
      done = 1;
      foreach (packets[index]) begin
        done &= delivered(packets[index]);
      end
    end
    foreach (packets[index]) begin
      if (!delivered(packets[index])) begin
        int out_port;
        int out_vc;
        model.route(packets[index].source, packets[index].source_vc, packets[index].dest,
                    packets[index].traffic_class, out_port, out_vc);
        bench_log::error($sformatf("%s: %0d-phit packet %0d from %s vc %0d not delivered on %s vc %0d within %0d cycles",
                                   what, packets[index].length, packets[index].id, port_name(packets[index].source),
                                   packets[index].source_vc, port_name(out_port), out_vc, limit));
      end
    end
  endtask

  // Wait for a peer to train a given number of times
  task automatic wait_trainings(input int link, input int count, input int limit);
    int waited;
    waited = 0;
    while (peers[link].trainings < count && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Commit a 16-slot frame, so that a training finds its marker within 16 cycles
  // Every slot is unreserved on the links from FIRST_LINK on. The links below keep the words that the run wrote.
  task automatic commit_short_frame(input int first_link = 0);
    logic [47:0] writes [$];
    logic [31:0] status;
    int waited;
    writes = {};
    for (int word = 0; word < 8; word++) begin
      for (int link = first_link; link < LINKS; link++) begin
        writes.push_back(table_write(link, word, 16'h0000, 16'h0000));
      end
    end
    writes.push_back(write_command(ADDRESS_FRAME, 32'd15));
    writes.push_back(write_command(ADDRESS_COMMIT, 32'd1));
    config_commands_send(writes);
    node_drain(400);
    marker_check = 0;
    waited = 0;
    do begin
      cycles(40);
      read_register(ADDRESS_STATUS, status);
      waited++;
    end while (status[9] && waited < 20);
    if (status[9] || !status[8]) begin
      bench_log::error($sformatf("commit of the 16-slot frame did not complete, STATUS %h", status));
    end
    model.apply_swap();

    // Switch the peers at their next 256-slot frame start, which is also a 16-slot one
    for (int link = 0; link < LINKS; link++) begin
      peers[link].pending_frame = 16;
    end
    marker_frame = 16;
    marker_check = 1;
    cycles(256 + 2 * peers[0].latency_from_router);
    bench_log::note("16-slot frame in force");
  endtask

  // Cut node-bound packets at the yn input, then send from the node to the node after each cut
  // The yn PHY starts training 1 to 25 cycles after it drives the head, so the cut falls before, during and
  // after the node output's grants of the packet. A packet that has lost phits must close with a bad tail
  // or not start at all, and every later packet, the configuration read included, must still be delivered.
  task automatic test_input_cuts();
    int lengths [3] = '{2, 3, 5};
    int dest [4];
    logic [31:0] data;
    set_link_latency(1);
    bring_up(default_coord, default_ring, 0, 4);
    commit_short_frame();
    neighbour(NODE, dest);

    for (int cut = 0; cut < 75; cut++) begin
      rtr_packet packet;
      rtr_packet check [$];
      int trainings;
      int after;
      bit done;
      after = cut / 3 + 1;
      packet = packet_to(3, 0, dest, lengths[cut % 3], 0);
      bench_log::note($sformatf("cut %0d: %0d-phit packet %0d from yn, training %0d cycles after its head", cut + 1,
                                packet.length, packet.id, after));

      // Cut at the input
      trainings = peers[3].trainings;
      peers[3].cut_after_head = after;
      send(packet);
      wait_trainings(3, trainings + 1, 200);
      if (peers[3].trainings == trainings) begin
        bench_log::error($sformatf("cut %0d: the yn peer never sent its head", cut + 1));
        break;
      end

      // Node to node on channel 0
      check = {packet_to(NODE, 0, dest, 3, 0)};
      send(check[0]);
      wait_links_up(600, $sformatf("cut %0d", cut + 1));
      wait_delivered(check, 200, $sformatf("after cut %0d", cut + 1), done);
      if (!done) begin
        break;
      end
    end

    // yn and the configuration decoder after the cuts
    begin
      rtr_packet check [$];
      bit done;
      check = {packet_to(3, 0, dest, 3, 0)};
      send(check[0]);
      wait_delivered(check, 200, "after the last cut", done);
    end
    read_register(ADDRESS_ID, data);
  endtask

  // Cut a packet at its output and then at its input, and send the next packet through the same channels
  // The xn PHY starts training once a few phits of a 60-phit packet from xp have left on xn, and the xp PHY 3
  // cycles later. The rounds run xn from 1 to 12 cycles of latency with xp at 1 and then the other way round,
  // so either link's training can reach the router first. Both PHYs take on the next round's latency as they
  // reset.
  task automatic test_cut_twice();
    int dest [4];
    int xn_latency [$];
    int xp_latency [$];
    for (int latency = 1; latency <= 12; latency++) begin
      xn_latency.push_back(latency);
      xp_latency.push_back(1);
    end
    for (int latency = 2; latency <= 12; latency++) begin
      xn_latency.push_back(1);
      xp_latency.push_back(latency);
    end
    set_link_latency(1);
    bring_up(cut_coord, cut_ring, 0, 4);
    commit_short_frame();
    dest = cut_coord;
    dest[0] = 1;

    for (int round = 0; round < xn_latency.size(); round++) begin
      int index;
      rtr_packet long_packet;
      rtr_packet check [$];
      string what;
      int next;
      int waited;
      bit done;
      what = $sformatf("xn latency %0d, xp latency %0d", xn_latency[round], xp_latency[round]);
      index = 1 * 8;
      next = round + 1 < xn_latency.size() ? round + 1 : round;
      long_packet = packet_to(0, 0, dest, 60, 0);
      send(long_packet);

      // Wait for three phits on xn
      waited = 0;
      while (!(model.receiving[index] == long_packet && model.receive_index[index] >= 3) && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (waited >= 300) begin
        bench_log::error($sformatf("%s: packet %0d from xp did not start on xn", what, long_packet.id));
        break;
      end
      bench_log::note($sformatf("%s: xn and xp PHYs train after %0d phits of packet %0d on xn", what,
                                model.receive_index[index], long_packet.id));

      // Train the output link, then the input link
      peers[1].own_reset();
      peers[1].set_latency(xn_latency[next]);
      cycles(3);
      peers[0].own_reset();
      peers[0].set_latency(xp_latency[next]);
      wait_links_up(800, $sformatf("the cuts at %s", what));

      // Next packet on the same channels
      check = {packet_to(0, 0, dest, 8, 0)};
      send(check[0]);
      wait_delivered(check, 200, what, done);
    end
  endtask

  // Heads routed back out of their own link, one on each link, each followed by a packet for the node
  // The first packet is discarded through its tail with its credits returned, and the second is delivered.
  task automatic test_turn_back();
    rtr_packet followers [$];
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    for (int link = 0; link < LINKS; link++) begin
      int dest [4];
      dest = cut_coord;
      dest[link / 2] = link % 2 == 0 ? cut_coord[link / 2] + 1 : cut_coord[link / 2] - 1;
      send(packet_to(link, 0, dest, 3, 0));
      followers.push_back(packet_to(link, 0, cut_coord, 3, 0));
      send(followers[link]);
    end
    bench_log::note("eight packets routed back out of their links, each with a packet for the node behind it");
    wait_delivered(followers, 300, "behind a packet routed back out of its link", done);

    // Credits of the discarded packets
    cycles(40);
    for (int link = 0; link < LINKS; link++) begin
      if (peers[link].router_outstanding() != 0) begin
        bench_log::error($sformatf("%s: %0d credits not returned after the packet routed back out of it",
                                   port_name(link), peers[link].router_outstanding()));
      end
    end
    if (model.packets_turned_back != LINKS) begin
      bench_log::error($sformatf("model predicted %0d packets routed back, expected %0d", model.packets_turned_back,
                                 LINKS));
    end
    bench_log::note($sformatf("%0d packets routed back and discarded", model.packets_turned_back));
  endtask

  // Two long packets from yp for node channel 0, one on each channel, so one of them waits
  // The yp PHY follows the credit rule, so the waiting channel, whose packet has not moved, holds its 2 private
  // entries and the moving one keeps the other 126, more than its credit round trip at the alignment delay of 4.
  // Each packet's 300 phits take at most the rule's ramp at the longest round trip (51 + 2 L), the second
  // packet's counted from the first one's last phit, because its own first phits already wait in the buffer.
  // One more round trip covers the second packet taking the node channel and the last phit's way to the node.
  task automatic test_waiting_channel();
    rtr_packet packets [$];
    longint first;
    longint took;
    int round_trip;
    int packet_cycles;
    int bound;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    round_trip = link_round_trip(peers[2].latency_from_router);
    packet_cycles = ramp_cycles(round_trip, 300);
    bound = 2 * packet_cycles + round_trip;
    stream_watch = 1;
    for (int vc = 0; vc < 2; vc++) begin
      packets.push_back(packet_to(2, vc, cut_coord, 300, 0));
      send(packets[vc]);
    end
    bench_log::note($sformatf("yp: 300-phit packets on channels 0 and 1 for node channel 0, ramp of one packet %0d cycles at a round trip of %0d, bound %0d cycles",
                              packet_cycles, round_trip, bound));
    wait_delivered(packets, bound + 50, "yp to the node", done);
    stream_watch = 0;
    if (done) begin
      first = packets[0].send_cycle < packets[1].send_cycle ? packets[0].send_cycle : packets[1].send_cycle;
      took = stream_last[NODE * 8] - first + 1;
      if (took > bound) begin
        bench_log::error($sformatf("yp to the node: 600 phits took %0d cycles from the first head, bound %0d", took,
                                   bound));
      end else begin
        bench_log::note($sformatf("yp to the node: 600 phits in %0d cycles from the first head, bound %0d", took,
                                  bound));
      end
    end
  endtask

  // The router sends two long packets on xp while the xp peer holds every entry of the dateline channel
  // Channel 0 starts on an idle channel, so its 300 phits take at most the rule's ramp at the longest round
  // trip (51 + 2 L). The bound adds the 10 cycles that the dateline channel may take from it.
  task automatic test_waiting_output();
    rtr_packet blocked [$];
    rtr_packet moving [$];
    int dest [4];
    int round_trip;
    int packet_cycles;
    int bound;
    longint took;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    peers[0].held_channels[DATELINE] = 1;
    round_trip = link_round_trip(peers[0].latency_from_router);
    packet_cycles = ramp_cycles(round_trip, 300);
    bound = packet_cycles + 10;
    dest = cut_coord;
    dest[0] = 3;

    // The dateline packet from xn stays on its channel, and the node packet takes channel 0
    blocked = {packet_to(1, DATELINE, dest, 300, 0)};
    moving = {packet_to(NODE, 0, dest, 300, 0)};
    stream_watch = 1;
    send(blocked[0]);
    send(moving[0]);
    bench_log::note($sformatf("xp: channel %0d held, 300 phits on channel 0, ramp %0d cycles at a round trip of %0d, bound %0d cycles",
                              DATELINE, packet_cycles, round_trip, bound));
    wait_delivered(moving, bound + 100, "xp with its dateline channel held", done);
    stream_watch = 0;
    if (done) begin
      took = stream_last[0] - stream_first[0] + 1;
      if (took > bound) begin
        bench_log::error($sformatf("xp channel 0: 300 phits took %0d cycles with channel %0d held, bound %0d", took,
                                   DATELINE, bound));
      end else begin
        bench_log::note($sformatf("xp channel 0: 300 phits in %0d cycles with channel %0d held, bound %0d", took,
                                  DATELINE, bound));
      end
    end
    bench_log::note($sformatf("xp peer holds %0d entries of channel %0d", peers[0].own_occupancy[DATELINE],
                              DATELINE));

    // Release the held channel
    peers[0].held_channels = '0;
    wait_delivered(blocked, 1000, "xp after the release", done);
  endtask

  // A stream of 1,000-phit packets from zn to node channel 0, with each credit one cycle after its phit
  // The zn link's ramp under the credit rule is over once its first phits have passed, at most as many as
  // rule_ramp gives for the longest link round trip, and from then on node_out_phit must carry one phit every
  // cycle.
  task automatic test_node_stream();
    rtr_packet packets [$];
    int ramp;
    int ramp_phits;
    int passed;
    int waited;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    node.credit_delay = 1;
    rule_ramp(link_round_trip(peers[5].latency_from_router), ramp, ramp_phits);
    for (int index = 0; index < 2; index++) begin
      packets.push_back(packet_to(5, 0, cut_coord, 1000, 0));
      send(packets[index]);
    end
    waited = 0;
    while (!(model.receiving[NODE * 8] == packets[0] && model.receive_index[NODE * 8] >= ramp_phits) &&
           waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      bench_log::error("node output: the stream from zn did not start");
      return;
    end
    passed = model.receive_index[NODE * 8];
    stream_watch = 1;
    bench_log::note($sformatf("node output: %0d phits of the stream passed in the zn link's ramp, measuring the rest",
                              passed));
    wait_delivered(packets, 3000, "zn to the node", done);
    stream_watch = 0;
    if (done) begin
      check_stream(NODE, 0, 2000 - passed, $sformatf("node output at NUM_VC %0d", NUM_VC));
    end
  endtask

  // A write packet on node channel 0 close behind a read packet of seven reads
  // The write packet's head follows the read packet's by 9 cycles, so it waits in the decoder while the reads
  // still need node-output credits on channel 0 for their replies. The node returns each credit in the cycle
  // after its phit. The replies must come in order, and a later read-back must find the write applied.
  task automatic test_config_behind_read();
    int addresses [7] = '{'h0130, ADDRESS_STATUS, ADDRESS_COORD, ADDRESS_ID, ADDRESS_COORD, ADDRESS_ID,
                          ADDRESS_COORD};
    logic [31:0] coord_value;
    logic [31:0] ring_value;
    logic [47:0] commands [$];
    rtr_packet read_packet;
    rtr_packet write_packet;
    longint start;
    longint deadline;
    longint read_tail;
    longint write_tail;
    longint replies_done;
    int replies_before;
    int phits_before;
    int bound;
    bring_up(cut_coord, cut_ring, 0, 4);
    node.credit_delay = 1;
    coord_value = {8'(cut_coord[3]), 8'(cut_coord[2]), 8'(cut_coord[1]), 8'(cut_coord[0])};
    ring_value = {8'(cut_ring[3]), 8'(cut_ring[2]), 8'(cut_ring[1]), 8'(cut_ring[0])};
    bound = CONFIG_BEHIND_READ_BOUND;

    // Build both packets
    commands = {};
    foreach (addresses[index]) begin
      commands.push_back(read_command(addresses[index]));
    end
    read_packet = make_config_packet(next_id++, model.coord, commands);
    commands = {write_command(ADDRESS_COORD, coord_value), write_command(ADDRESS_RING, ring_value)};
    write_packet = make_config_packet(next_id++, model.coord, commands);

    // Let every credit window at the node port empty
    cycles(64);
    replies_before = model.replies.size();
    phits_before = node.received_phits[0];

    // Drive the read packet and note the cycle of its head
    node.send_packet(read_packet);
    for (int waited = 0; waited < 20 && read_packet.send_cycle == 0; waited++) begin
      settle_cycle();
    end
    if (read_packet.send_cycle == 0) begin
      bench_log::error("node: the read packet did not start within 20 cycles");
      return;
    end
    start = read_packet.send_cycle;
    deadline = start + bound;

    // Queue the write packet for the node to drive 9 cycles after the read packet's head
    read_tail = -1;
    while (bench_log::cycle < start + 8) begin
      settle_cycle();
      if (read_tail < 0 && node.current[0] != read_packet) begin
        read_tail = bench_log::cycle;
      end
    end
    node.send_packet(write_packet);

    // Wait for both tails to leave the node and for every phit of the seven replies
    write_tail = -1;
    replies_done = -1;
    while (bench_log::cycle < deadline && (write_tail < 0 || replies_done < 0)) begin
      settle_cycle();
      if (read_tail < 0 && node.current[0] != read_packet) begin
        read_tail = bench_log::cycle;
      end
      if (write_tail < 0 && write_packet.send_cycle != 0 && node.current[0] != write_packet) begin
        write_tail = bench_log::cycle;
      end
      if (replies_done < 0 && node.received_phits[0] >= phits_before + 14) begin
        replies_done = bench_log::cycle;
      end
    end
    bench_log::note($sformatf("node: read packet from cycle c = %0d to c + %0d, write packet from c + %0d to c + %0d",
                              start, read_tail - start, write_packet.send_cycle - start, write_tail - start));
    if (replies_done < 0) begin
      bench_log::error($sformatf("node output: %0d of 7 replies to the read packet within %0d cycles of its head, with a write packet behind it",
                                 model.replies.size() - replies_before, bound));
      return;
    end

    // Check the order of the replies, whose data the model checks
    for (int index = 0; index < 7; index++) begin
      reply_record reply;
      reply = model.replies[replies_before + index];
      if (reply.address != addresses[index]) begin
        bench_log::error($sformatf("reply %0d is to a read of %h, expected %h", index + 1, reply.address,
                                   addresses[index]));
      end else begin
        bench_log::note($sformatf("reply %0d to the read of %h: data %h", index + 1, reply.address, reply.data));
      end
    end
    bench_log::note($sformatf("node output: 7 replies whole by c + %0d", replies_done - start));

    // Let the write packet leave the injection pool, then read COORD and RING back
    while (bench_log::cycle < deadline && node.router_outstanding() > 0) begin
      settle_cycle();
    end
    replies_before = model.replies.size();
    phits_before = node.received_phits[0];
    commands = {read_command(ADDRESS_COORD), read_command(ADDRESS_RING)};
    config_commands_send(commands);
    while (bench_log::cycle < deadline && node.received_phits[0] < phits_before + 4) begin
      settle_cycle();
    end
    if (node.received_phits[0] < phits_before + 4) begin
      bench_log::error($sformatf("node output: %0d of 2 replies to the read-back within %0d cycles of the read packet's head",
                                 model.replies.size() - replies_before, bound));
      return;
    end
    if (model.replies[replies_before].data !== coord_value ||
        model.replies[replies_before + 1].data !== ring_value) begin
      bench_log::error($sformatf("read-back after the write packet: COORD %h and RING %h, expected %h and %h",
                                 model.replies[replies_before].data, model.replies[replies_before + 1].data,
                                 coord_value, ring_value));
    end else begin
      bench_log::note($sformatf("read-back after the write packet: COORD %h, RING %h, whole by c + %0d, bound %0d",
                                coord_value, ring_value, bench_log::cycle - start, bound));
    end
  endtask

  // Senders that the credit runs keep busy
  typedef struct {
    int port;
    int vc;
    int dest [4];
    int length;
    int traffic_class;
  } feed_t;

  feed_t feeds [$];

  // Add a channel to keep busy
  function automatic void add_feed(input int port, input int vc, input int dest [4], input int length,
                                   input int traffic_class);
    feed_t feed;
    feed.port = port;
    feed.vc = vc;
    feed.dest = dest;
    feed.length = length;
    feed.traffic_class = traffic_class;
    feeds.push_back(feed);
  endfunction

  // Keep two packets waiting behind the one in progress on every fed channel
  function automatic void top_up();
    foreach (feeds[index]) begin
      feed_t feed;
      int waiting;
      feed = feeds[index];
      waiting = feed.port < LINKS ? peers[feed.port].queue[feed.vc].size() : node.queue[feed.vc].size();
      for (int count = waiting; count < 2; count++) begin
        send(packet_to(feed.port, feed.vc, feed.dest, feed.length, feed.traffic_class));
      end
    end
  endfunction

  // Stop feeding, forget the packets not yet started, and let the rest drain
  task automatic stop_feeds(input int limit);
    foreach (feeds[index]) begin
      if (feeds[index].port < LINKS) begin
        peers[feeds[index].port].discard_queue();
      end else begin
        node.discard_queue();
      end
    end
    feeds = {};
    drain(limit);
  endtask

  // Run fed for LENGTH cycles, counting the phits on each output channel of PORT
  task automatic feed_and_count(input int length, input int port, output int phits [8]);
    for (int vc = 0; vc < 8; vc++) begin
      phits[vc] = 0;
    end
    repeat (length) begin
      top_up();
      cycles(1);
      if (is_packet_phit(tx[port])) begin
        phits[select_of(tx[port])]++;
      end
    end
  endtask

  // A channel must carry one phit a cycle over a window
  // A packet head may cost a cycle, so the figure may fall short by one for each head that the window can hold.
  function automatic void check_rate(input string what, input int phits, input int length, input int packet_length);
    int least;
    least = length - length / packet_length - 1;
    if (phits < least) begin
      bench_log::error($sformatf("%s: %0d phits in %0d cycles (%0.3f a cycle), expected at least %0d", what, phits,
                                 length, real'(phits) / length, least));
    end else begin
      bench_log::note($sformatf("%s: %0d phits in %0d cycles, at least %0d expected", what, phits, length, least));
    end
  endfunction

  // Run fed until two channels of PORT share it at half a phit a cycle each, from cycle EARLIEST of the run on
  // A window of 200 cycles must give both channels half its cycles but one, which a head may cost.
  task automatic wait_sharing(input int port, input int vc_a, input int vc_b, input int earliest, input string what);
    int window;
    int phits [8];
    int waited;
    bit shared;
    window = 200;
    waited = 0;
    shared = 0;
    while (!shared && waited < earliest + 3000) begin
      feed_and_count(window, port, phits);
      waited += window;
      shared = waited >= earliest && phits[vc_a] >= window / 2 - 1 && phits[vc_b] >= window / 2 - 1;
      bench_log::note($sformatf("%s: channels %0d and %0d carried %0d and %0d phits in cycles %0d to %0d", what,
                                vc_a, vc_b, phits[vc_a], phits[vc_b], waited - window, waited));
    end
    if (!shared) begin
      bench_log::error($sformatf("%s: channels %0d and %0d never shared the port at half a phit a cycle each in %0d cycles",
                                 what, vc_a, vc_b, waited));
    end
  endtask

  // A link input took every phit that its peer sent without a drop or a retrain
  task automatic check_took_all(input int link, input int trainings);
    if (peers[link].router_trainings != trainings) begin
      bench_log::error($sformatf("%s trained %0d times while its peer sent within its credits", port_name(link),
                                 peers[link].router_trainings - trainings));
    end
    check_local(link, LOCAL_FULL_DROPS, 0, "buffer-full drop");
  endtask

  // Peers at the largest delays, every link but the named tn at alignment delay 15
  // Each peer returns a credit 24 cycles after the phit reaches it and reuses a credit 27 cycles after it
  // arrives, as the router does at the largest alignment delay, so every round trip is 51 + 2 L cycles.
  task automatic bring_up_largest(input int latency);
    set_link_latency(latency);
    for (int link = 0; link < LINKS; link++) begin
      peers[link].credit_delay = 24;
      peers[link].credit_use_delay = 27;
      peers[link].arrival_offset = link == 7 ? 5 : 0;
    end
    bring_up(cut_coord, cut_ring, 7, 10);
    check_alignment();
    bench_log::note($sformatf("largest delays: PHY latency %0d, round trip %0d cycles", latency,
                              link_round_trip(latency)));
  endtask

  // Take the PHY latency of a run from +latency=CYCLES
  function automatic void latency_from_plusarg(inout int latency);
    void'($value$plusargs("latency=%d", latency));
  endfunction

  // The yp PHY streams to the node on channel 0 beside packets that moved and then wait for zn
  // zn reads nothing, so the router lets each waiting packet's two private phits out on zn and no more. Its yp
  // channel then has had two credits, which let it hold at most link_allowance(2, 2) = 10 entries of the yp
  // buffer, and channel 0 keeps the rest. That covers its round trip of 51 + 2 L at L = 33 with one waiting
  // channel and at L = 13 with five. The router must take every phit, keep channel 0 at one phit a cycle to the
  // node, and hold each waiting channel to its private entries of the zn peer's buffer.
  task automatic test_moved_then_waits();
    int latency;
    int dest [4];
    int limit;
    int most [6];
    int node_phits;
    int trainings;
    latency = NUM_VC == 2 ? 33 : 13;
    latency_from_plusarg(latency);
    bring_up_largest(latency);
    trainings = peers[2].router_trainings;
    peers[5].drain_period = 1000000;
    node.credit_delay = 1;
    limit = link_allowance(PRIVATE_ENTRIES, PRIVATE_ENTRIES);

    // Channel 0 to the node, the others toward zn on a channel each
    neighbour(5, dest);
    add_feed(2, 0, cut_coord, 1000, 0);
    for (int vc = 1; vc < NUM_VC; vc++) begin
      add_feed(2, vc, dest, 300, vc - 1);
    end
    bench_log::note($sformatf("yp: channel 0 to the node, channels 1 to %0d toward zn, which reads nothing",
                              NUM_VC - 1));

    // Let the waiting channels move and stop, then measure channel 0 at the node
    for (int vc = 0; vc < 6; vc++) begin
      most[vc] = 0;
    end
    for (int cycle = 0; cycle < 1500; cycle++) begin
      top_up();
      cycles(1);
      for (int vc = 1; vc < NUM_VC; vc++) begin
        most[vc] = peers[2].router_occupancy[vc] > most[vc] ? peers[2].router_occupancy[vc] : most[vc];
      end
    end
    bench_log::note($sformatf("yp channel 0 round trip %0d cycles, measuring the node output in cycles 1500 to 4500",
                              peers[2].round_trip[0]));
    node_phits = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      top_up();
      cycles(1);
      if (is_packet_phit(tx[NODE]) && select_of(tx[NODE]) == 3'd0) begin
        node_phits++;
      end
      for (int vc = 1; vc < NUM_VC; vc++) begin
        most[vc] = peers[2].router_occupancy[vc] > most[vc] ? peers[2].router_occupancy[vc] : most[vc];
      end
    end
    for (int vc = 1; vc < NUM_VC; vc++) begin
      int held;
      held = peers[2].sent_phits[vc] - peers[2].received_credits[vc];
      if (most[vc] > limit) begin
        bench_log::error($sformatf("yp channel %0d held up to %0d entries, beyond %0d", vc, most[vc], limit));
      end else begin
        bench_log::note($sformatf("yp channel %0d holds %0d entries (%0d at most), zn got %0d of its phits", vc, held,
                                  most[vc], peers[2].sent_phits[vc] - held));
      end
    end
    check_filled(5, PRIVATE_ENTRIES * (NUM_VC - 1), "zn output beside the stream");
    check_rate("node channel 0 beside the waiting channels", node_phits, 3000, 1000);

    // Release zn
    peers[5].drain_period = 1;
    stop_feeds(6000);
    check_took_all(2, trainings);
  endtask

  // The router streams on zp channel 0 and the dateline channel, and the zp PHY then stops reading the latter
  // Once the two share zp at half a phit a cycle, the dateline channel's credits stop. It keeps sending only
  // while its windows allow, and channel 0 must then get every cycle of zp.
  task automatic test_stopped_stream();
    int latency;
    int dest [4];
    int phits [8];
    latency = 12;
    latency_from_plusarg(latency);
    peers[4].set_latency(latency);
    bring_up(cut_coord, cut_ring, 0, 4);
    neighbour(4, dest);
    add_feed(1, 0, dest, 1000, 0);
    add_feed(5, DATELINE, dest, 1000, 0);
    bench_log::note($sformatf("zp at PHY latency %0d: channel 0 from xn, channel %0d from zn", latency, DATELINE));

    // Share zp, then stop reading the dateline channel
    wait_sharing(4, 0, DATELINE, 800, "zp");
    peers[4].held_channels[DATELINE] = 1;
    bench_log::note($sformatf("zp PHY stops reading channel %0d", DATELINE));

    // Measure channel 0 from 400 cycles after the stop
    feed_and_count(400, 4, phits);
    feed_and_count(1000, 4, phits);
    bench_log::note($sformatf("zp peer holds %0d entries of channel %0d", peers[4].own_occupancy[DATELINE],
                              DATELINE));
    check_rate("zp channel 0 from 400 cycles after the stop", phits[0], 1000, 1000);

    // Release the dateline channel
    peers[4].held_channels = '0;
    stop_feeds(4000);
  endtask

  // The node port both ways with a waiting channel beside a stream
  // From the node, channel 1 waits for zn, whose PHY reads nothing, while channel 0 streams to zp. To the node,
  // channels 0 and 1 share the port until the node stops reading channel 1. That channel then holds at most 9
  // entries of the node's buffer (specification, section "Input buffer and PHY latency"), and channel 0 must
  // keep one phit a cycle. Every class maps to node channel 0 at NUM_VC 2, so that half runs from NUM_VC 3 on.
  task automatic test_node_waiting();
    int dest [4];
    int phits [8];
    bring_up(cut_coord, cut_ring, 0, 4);
    node.credit_delay = 1;

    // Node to the router
    peers[5].drain_period = 1000000;
    neighbour(5, dest);
    add_feed(NODE, 1, dest, 300, 0);
    neighbour(4, dest);
    add_feed(NODE, 0, dest, 1000, 0);
    bench_log::note("node: channel 1 toward zn, which reads nothing, channel 0 to zp");
    feed_and_count(800, 4, phits);
    feed_and_count(1000, 4, phits);
    bench_log::note($sformatf("node channel 1 holds %0d entries of the injection pool", node.pool_occupancy[1]));
    if (node.pool_occupancy[1] > node_allowance(PRIVATE_ENTRIES)) begin
      bench_log::error($sformatf("node channel 1 holds %0d entries of the injection pool, beyond %0d",
                                 node.pool_occupancy[1], node_allowance(PRIVATE_ENTRIES)));
    end
    check_filled(5, PRIVATE_ENTRIES, "zn output beside the node stream");
    check_rate("zp channel 0 from the node in cycles 800 to 1800", phits[0], 1000, 1000);
    peers[5].drain_period = 1;
    stop_feeds(4000);
    if (NUM_VC < 3) begin
      bench_log::note("router to the node: every class takes node channel 0 at NUM_VC 2, so that half is not run");
      return;
    end

    // Router to the node
    add_feed(3, 0, cut_coord, 1000, 0);
    add_feed(1, 1, cut_coord, 1000, 1);
    bench_log::note("node: channel 0 from yn, channel 1 from xn");
    wait_sharing(NODE, 0, 1, 800, "node output");
    node.held_channels[1] = 1;
    bench_log::note("node stops reading channel 1");
    feed_and_count(400, NODE, phits);
    feed_and_count(1000, NODE, phits);
    bench_log::note($sformatf("node holds %0d entries of channel 1", node.own_occupancy[1]));
    if (node.own_occupancy[1] > 9) begin
      bench_log::error($sformatf("node channel 1 stopped after half a phit a cycle holds %0d entries, beyond 9",
                                 node.own_occupancy[1]));
    end
    check_rate("node channel 0 from 400 cycles after the stop", phits[0], 1000, 1000);
    node.held_channels = '0;
    stop_feeds(4000);
  endtask

  // Packets that never moved beside one that streams, at the largest delays and PHY latency
  // The waiting channels hold their private entries only, so the moving one keeps 128 - 2 (NUM_VC - 1)
  // entries, which covers its round trip of 51 + 2 L at L = 37 (NUM_VC 2) or 33 (NUM_VC 6).
  //
  // The first half has the yp peer send one 1,000-phit packet on every channel, all for node channel 0. The
  // peer's own rule keeps the waiting channels small, so this half shows that the router takes every phit
  // without a drop or a retrain and returns each credit in time for the stream to reach one phit a cycle. The
  // stream's ramp is the peer's and the node output's, so it is reported against the rule's ramp of one stream
  // but not bounded by it.
  //
  // The second half turns it round. The router sends one packet on every xp channel and the xp peer reads only
  // channel 0, so the router's rule must keep the other channels to their private entries, and channel 0 must
  // run at one phit a cycle once the rule's ramp of one stream is over.
  task automatic test_never_moved();
    rtr_packet packets [$];
    rtr_packet waiting [$];
    int latency;
    int round_trip;
    int ramp;
    int ramp_phits;
    int trainings;
    int first_vc;
    int sent_before [6];

    // The array is sized to a power of two, as the model's queues are, so that Verilator pushes in place.
    longint drive_cycles [8][$];
    int dest [4];
    bit done;
    latency = NUM_VC == 2 ? 37 : NUM_VC == 6 ? 33 : 35;
    latency_from_plusarg(latency);
    bring_up_largest(latency);
    node.credit_delay = 1;
    round_trip = link_round_trip(latency);
    rule_ramp(round_trip, ramp, ramp_phits);
    trainings = peers[2].router_trainings;

    // Router as the receiver: yp to node channel 0
    // Let the last configuration reply leave the node output before its phits are timed.
    cycles(40);
    for (int vc = 0; vc < 8; vc++) begin
      phit_cycles[NODE * 8 + vc] = {};
    end
    for (int vc = 0; vc < NUM_VC; vc++) begin
      packets.push_back(packet_to(2, vc, cut_coord, 1000, 0));
      send(packets[vc]);
      sent_before[vc] = peers[2].sent_phits[vc];
    end
    bench_log::note($sformatf("yp: a 1,000-phit packet on each of %0d channels for node channel 0, ramp %0d cycles",
                              NUM_VC, ramp));
    phit_watch = 1;
    for (int waited = 0; waited < 8000 && phit_cycles[NODE * 8].size() < 1000; waited++) begin
      cycles(1);
      #0.02;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (peers[2].sent_phits[vc] != sent_before[vc]) begin
          drive_cycles[vc].push_back(bench_log::cycle);
          sent_before[vc] = peers[2].sent_phits[vc];
        end
      end
    end
    phit_watch = 0;
    first_vc = -1;
    foreach (packets[index]) begin
      if (first_vc < 0 && delivered(packets[index])) begin
        first_vc = index;
      end
    end
    if (first_vc < 0) begin
      bench_log::error($sformatf("node channel 0: %0d phits of the first packet in 8000 cycles",
                                 phit_cycles[NODE * 8].size()));
    end else begin
      bench_log::note($sformatf("yp channel %0d moved first, round trip %0d cycles", first_vc,
                                peers[2].round_trip[first_vc]));
      check_settled(drive_cycles[first_vc], round_trip, ramp, $sformatf("yp link, channel %0d", first_vc));
      check_settled(phit_cycles[NODE * 8], round_trip, ramp, "node channel 0, first packet");
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (vc != first_vc && drive_cycles[vc].size() > PRIVATE_ENTRIES) begin
          bench_log::error($sformatf("yp channel %0d sent %0d phits while its packet waited", vc,
                                     drive_cycles[vc].size()));
        end
      end
    end
    wait_delivered(packets, 20000, "yp to the node", done);
    check_took_all(2, trainings);

    // Router as the sender: every xp channel from its own input, with only channel 0 read
    neighbour(0, dest);
    packets = {packet_to(2, 0, dest, 1000, 0)};
    waiting = {packet_to(1, DATELINE, dest, 300, 0)};
    for (int vc = 1; vc < DATELINE; vc++) begin
      waiting.push_back(packet_to(3 + vc, 0, dest, 300, vc));
    end
    for (int vc = 1; vc < NUM_VC; vc++) begin
      peers[0].held_channels[vc] = 1;
    end
    phit_cycles[0] = {};
    phit_watch = 1;
    foreach (waiting[index]) begin
      send(waiting[index]);
    end
    cycles(50);
    send(packets[0]);
    bench_log::note($sformatf("xp: channels 1 to %0d held by the xp PHY, a 1,000-phit packet on channel 0 from yp",
                              NUM_VC - 1));
    for (int waited = 0; waited < 8000 && phit_cycles[0].size() < 1000; waited++) begin
      cycles(1);
    end
    phit_watch = 0;
    for (int vc = 1; vc < NUM_VC; vc++) begin
      if (peers[0].own_occupancy[vc] != PRIVATE_ENTRIES) begin
        bench_log::error($sformatf("xp: router filled %0d entries of waiting channel %0d, expected %0d",
                                   peers[0].own_occupancy[vc], vc, PRIVATE_ENTRIES));
      end else begin
        bench_log::note($sformatf("xp: router filled %0d entries of waiting channel %0d", PRIVATE_ENTRIES, vc));
      end
    end
    if (phit_cycles[0].size() < 1000) begin
      bench_log::error($sformatf("xp channel 0: %0d phits of the packet in 8000 cycles", phit_cycles[0].size()));
    end else begin
      check_after_ramp(phit_cycles[0], ramp, "xp channel 0");
    end
    peers[0].held_channels = '0;
    wait_delivered(packets, 4000, "yp to xp", done);
    wait_delivered(waiting, 4000, "to xp after the release", done);
  endtask

  // Cycles must follow one another once they have for a round trip and a long window
  // From then on both of the sender's windows hold a full stream's credits, so the rule can no longer stop
  // it, and every later gap is the receiver's.
  function automatic void check_settled(input longint phit_cycle [$], input int round_trip, input int ramp,
                                        input string what);
    int run;
    int settled;
    int gaps;
    settled = -1;
    run = 1;
    for (int phit = 1; phit < phit_cycle.size() && settled < 0; phit++) begin
      run = phit_cycle[phit] == phit_cycle[phit - 1] + 1 ? run + 1 : 1;
      if (run > round_trip + LINK_LONG_WINDOW) begin
        settled = phit - run + 1;
      end
    end
    if (settled < 0) begin
      bench_log::error($sformatf("%s: never %0d phits in a row in %0d phits", what, round_trip + LINK_LONG_WINDOW + 1,
                                 phit_cycle.size()));
      return;
    end
    gaps = 0;
    for (int phit = settled + 1; phit < phit_cycle.size(); phit++) begin
      gaps += phit_cycle[phit] != phit_cycle[phit - 1] + 1;
    end
    if (gaps > 0) begin
      bench_log::error($sformatf("%s: %0d gaps after phit %0d, from which it had run one phit a cycle for %0d cycles",
                                 what, gaps, settled, round_trip + LINK_LONG_WINDOW));
    end else begin
      bench_log::note($sformatf("%s: one phit a cycle from phit %0d, %0d cycles after the first, to the last of %0d (the rule's ramp of one stream is %0d cycles)",
                                what, settled, phit_cycle[settled] - phit_cycle[0], phit_cycle.size(), ramp));
    end
  endfunction

  // Cycles must follow one another from RAMP cycles after the first on
  function automatic void check_after_ramp(input longint phit_cycle [$], input int ramp, input string what);
    int settled;
    int gaps;
    int first_gap;
    int last_gap;
    settled = 1;
    while (settled < phit_cycle.size() && phit_cycle[settled] - phit_cycle[0] <= ramp) begin
      settled++;
    end
    gaps = 0;
    first_gap = -1;
    last_gap = 0;
    for (int phit = 1; phit < phit_cycle.size(); phit++) begin
      if (phit_cycle[phit] != phit_cycle[phit - 1] + 1) begin
        last_gap = phit;
        if (phit >= settled) begin
          gaps++;
          first_gap = first_gap < 0 ? phit : first_gap;
        end
      end
    end
    if (settled >= phit_cycle.size() - 100) begin
      bench_log::error($sformatf("%s: only %0d of %0d phits after the ramp of %0d cycles", what,
                                 phit_cycle.size() - settled, phit_cycle.size(), ramp));
    end else if (gaps > 0) begin
      bench_log::error($sformatf("%s: %0d gaps after the ramp of %0d cycles, the first before phit %0d, %0d phits in %0d cycles",
                                 what, gaps, ramp, first_gap, phit_cycle.size(),
                                 phit_cycle[phit_cycle.size() - 1] - phit_cycle[0] + 1));
    end else begin
      bench_log::note($sformatf("%s: one phit a cycle from phit %0d, %0d cycles after the first, ramp %0d cycles, %0d phits in %0d cycles",
                                what, last_gap, phit_cycle[last_gap] - phit_cycle[0], ramp, phit_cycle.size(),
                                phit_cycle[phit_cycle.size() - 1] - phit_cycle[0] + 1));
    end
  endfunction

  // Dispatch
  task automatic run_cut_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "input_cuts": test_input_cuts();
      "cut_twice": test_cut_twice();
      "turn_back": test_turn_back();
      "waiting_channel": test_waiting_channel();
      "waiting_output": test_waiting_output();
      "node_stream": test_node_stream();
      "config_behind_read": test_config_behind_read();
      "moved_then_waits": test_moved_then_waits();
      "stopped_stream": test_stopped_stream();
      "node_waiting": test_node_waiting();
      "never_moved": test_never_moved();
      default: known = 1'b0;
    endcase
  endtask
