// Router testbench runs outside the sign-off list: cuts

  // Torus position of the cut runs, away from every wrap link
  int cut_coord [4] = '{2, 2, 2, 2};
  int cut_ring [4] = '{8, 8, 8, 8};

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

  // Commit a 16-slot frame with every slot unreserved, so that a training finds its marker within 16 cycles
  task automatic commit_short_frame();
    logic [47:0] writes [$];
    logic [31:0] status;
    int waited;
    writes = {};
    for (int word = 0; word < 8; word++) begin
      for (int link = 0; link < LINKS; link++) begin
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
  // The yp PHY follows the credit rule, so the waiting channel holds at most 2 + WAITING_SHARED entries and the
  // moving one keeps the other 118, more than its credit round trip at the alignment delay of 4. The link then
  // idles only while no credit of the moving channel is back: once at the start, once when the second packet
  // takes the node channel, and for the last phit's way to the node, each within one round trip (51 + 2 L).
  task automatic test_waiting_channel();
    rtr_packet packets [$];
    longint first;
    longint took;
    int round_trip;
    int bound;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    round_trip = 51 + 2 * peers[2].latency_from_router;
    bound = 600 + 3 * round_trip;
    stream_watch = 1;
    for (int vc = 0; vc < 2; vc++) begin
      packets.push_back(packet_to(2, vc, cut_coord, 300, 0));
      send(packets[vc]);
    end
    bench_log::note($sformatf("yp: 300-phit packets on channels 0 and 1 for node channel 0, bound %0d cycles",
                              bound));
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
  // While the dateline channel gets no credit it may take 2 + WAITING_SHARED entries, so channel 0 loses at
  // most that many cycles to it and waits at most one round trip (51 + 2 L) for its own first credit.
  task automatic test_waiting_output();
    rtr_packet blocked [$];
    rtr_packet moving [$];
    int dest [4];
    int round_trip;
    int bound;
    longint took;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    peers[0].held_channel = DATELINE;
    round_trip = 51 + 2 * peers[0].latency_from_router;
    bound = 300 + round_trip + PRIVATE_ENTRIES + WAITING_SHARED;
    dest = cut_coord;
    dest[0] = 3;

    // The dateline packet from xn stays on its channel, and the node packet takes channel 0
    blocked = {packet_to(1, DATELINE, dest, 300, 0)};
    moving = {packet_to(NODE, 0, dest, 300, 0)};
    stream_watch = 1;
    send(blocked[0]);
    send(moving[0]);
    bench_log::note($sformatf("xp: channel %0d held, 300 phits on channel 0, bound %0d cycles", DATELINE, bound));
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
    peers[0].held_channel = -1;
    wait_delivered(blocked, 1000, "xp after the release", done);
  endtask

  // A stream of 1,000-phit packets from zn to node channel 0, with each credit one cycle after its phit
  // The first 200 phits cover the start of the zn link's credit loop, and from then on node_out_phit must
  // carry one phit every cycle.
  task automatic test_node_stream();
    rtr_packet packets [$];
    int passed;
    int waited;
    bit done;
    bring_up(cut_coord, cut_ring, 0, 4);
    node.credit_delay = 1;
    for (int index = 0; index < 2; index++) begin
      packets.push_back(packet_to(5, 0, cut_coord, 1000, 0));
      send(packets[index]);
    end
    waited = 0;
    while (!(model.receiving[NODE * 8] == packets[0] && model.receive_index[NODE * 8] >= 200) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 1000) begin
      bench_log::error("node output: the stream from zn did not start");
      return;
    end
    passed = model.receive_index[NODE * 8];
    stream_watch = 1;
    bench_log::note($sformatf("node output: %0d phits of the stream passed, measuring the rest", passed));
    wait_delivered(packets, 3000, "zn to the node", done);
    stream_watch = 0;
    if (done) begin
      check_stream(NODE, 0, 2000 - passed, $sformatf("node output at NUM_VC %0d", NUM_VC));
    end
  endtask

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
      default: known = 1'b0;
    endcase
  endtask
