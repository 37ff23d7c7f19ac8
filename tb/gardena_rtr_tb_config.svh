// Router testbench runs outside the sign-off list: config

  // Power up with PHASE at its reset value, so the slot counter runs free
  task automatic power_up_free();
    int waited;
    rst_n = 1'b0;
    #(ref_period * 5);
    rst_n = 1'b1;
    bench_log::note("pin reset released");
    waited = 0;
    while ((node.router_resets == 0 || node.router_training) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    wait_links_up(3000, "power-up");
  endtask

  // Start a core reset with a PLL write of divider 10
  task automatic divider_write();
    logic [47:0] commands [$];
    bench_log::note("PLL write of divider 10");
    commands = {write_command(ADDRESS_PLL, 32'd10)};
    config_commands_send(commands);
    node_drain(2000);
    reset_window_open(0);
  endtask

  // Replies on node_out_phit
  typedef struct {
    int address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] coord;
  } reply_expectation_t;

  bit reply_watch = 0;
  phit_t reply_phits [$];

  always @(negedge clk_out[0]) begin
    if (running && reply_watch && outputs_defined && is_packet_phit(tx[NODE])) begin
      reply_phits.push_back(tx[NODE]);
    end
  end

  function automatic string register_name(input int address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_COORD: return "COORD";
      default: return $sformatf("%h", address);
    endcase
  endfunction

  // Check each reply's head fields and that its tail CRC matches the head as sent
  function automatic void check_replies(input reply_expectation_t expected [$]);
    if (reply_phits.size() != 2 * expected.size()) begin
      bench_log::error($sformatf("%0d reply phits on node_out_phit, expected %0d", reply_phits.size(),
                                 2 * expected.size()));
      return;
    end
    foreach (expected[index]) begin
      payload_t head;
      payload_t tail;
      payload_t wanted;
      logic [31:0] crc;
      string what;
      head = payload_of(reply_phits[2*index]);
      tail = payload_of(reply_phits[2*index+1]);
      what = $sformatf("reply %0d, to the read of %s", index + 1, register_name(expected[index].address));
      if (kind_of(reply_phits[2*index]) != KIND_BODY || kind_of(reply_phits[2*index+1]) != KIND_TAIL) begin
        bench_log::error($sformatf("%s: phits of kinds %0d and %0d, expected a head and a tail", what,
                                   kind_of(reply_phits[2*index]), kind_of(reply_phits[2*index+1])));
        continue;
      end

      // Head fields
      if (head[31:0] !== expected[index].coord) begin
        bench_log::error($sformatf("%s: head carries COORD %h, expected %h as it stands when the read is applied",
                                   what, head[31:0], expected[index].coord));
      end
      wanted = '0;
      wanted[41:32] = 10'd2;
      wanted[42] = 1'b1;
      wanted[61:48] = 14'(expected[index].address);
      if ((head & ~{32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF}) !== wanted) begin
        bench_log::error($sformatf("%s: head %h, expected %h outside COORD and the data", what, head, wanted));
      end
      if (((head[95:64] ^ expected[index].data) & expected[index].mask) != 0) begin
        bench_log::error($sformatf("%s: data %h, expected %h under mask %h", what, head[95:64],
                                   expected[index].data, expected[index].mask));
      end

      // Tail CRC over the head as it arrived
      crc = crc_finish(crc_engine::feed(crc_engine::feed(CRC_PRESET, head, 16), tail, 12));
      if (tail[127:96] !== crc) begin
        bench_log::error($sformatf("%s: tail CRC %h, but the head as sent (%h) gives %h", what, tail[127:96],
                                   head, crc));
      end else begin
        bench_log::note($sformatf("%s: COORD %h, data %h, CRC %h matches", what, head[31:0], head[95:64], crc));
      end
      if (tail[95:0] != '0) begin
        bench_log::error($sformatf("%s: tail carries %h below its CRC", what, tail[95:0]));
      end
    end
  endfunction

  // Send one packet of reads and COORD writes, starting from COORD_BEFORE, and check its replies
  task automatic reply_packet(input logic [47:0] commands [$], input logic [31:0] coord_before);
    reply_expectation_t expected [$];
    logic [31:0] coord;
    int count;
    int waited;

    // Work out each reply from the commands in packet order
    coord = coord_before;
    foreach (commands[index]) begin
      reply_expectation_t item;
      item.address = int'(commands[index][45:32]);
      if (commands[index][46]) begin
        item.coord = coord;
        if (item.address == ADDRESS_COORD) begin
          item.data = coord;
          item.mask = '1;
        end else begin
          item.data = {12'h6A7, 16'h0, 4'(NUM_VC)};
          item.mask = 32'hFFF0_000F;
        end
        expected.push_back(item);
      end else if (item.address == ADDRESS_COORD) begin
        coord = commands[index][31:0];
      end
    end

    reply_phits = {};
    count = model.replies.size();
    config_commands_send(commands);
    node_drain(200);

    // Wait for every reply head, then for the last tail
    waited = 0;
    while (model.replies.size() < count + expected.size() && waited < 600) begin
      cycles(1);
      waited++;
    end
    cycles(8);
    check_replies(expected);
  endtask

  // Reads before and after a COORD write in one packet
  task automatic test_reply_coord();
    logic [47:0] commands [$];
    power_up_free();
    reply_watch = 1;

    bench_log::note("read COORD, write COORD 00030201, read COORD, from COORD 0");
    commands = {read_command(ADDRESS_COORD), write_command(ADDRESS_COORD, 32'h0003_0201),
                read_command(ADDRESS_COORD)};
    reply_packet(commands, 32'h0);

    bench_log::note("read ID, write COORD 04030201");
    commands = {read_command(ADDRESS_ID), write_command(ADDRESS_COORD, 32'h0403_0201)};
    reply_packet(commands, 32'h0003_0201);
    reply_watch = 0;
  endtask

  // Frame markers on node_out_phit against the links' markers
  // With no link traffic every link carries the marker in cycle M, so node_out_phit must carry it exactly then.
  bit marker_watch = 0;
  string marker_stage;
  int node_markers;

  always @(negedge clk_out[0]) begin
    if (running && marker_watch && outputs_defined && !is_training(tx[NODE])) begin
      int marked;
      int credited;
      marked = 0;
      credited = 0;
      for (int link = 0; link < LINKS; link++) begin
        if (credit_of(tx[link]) == CREDIT_MARKER) begin
          marked++;
        end else if (credit_of(tx[link]) != 3'd0) begin
          credited++;
        end
      end
      if (credit_of(tx[NODE]) == CREDIT_MARKER) begin
        node_markers++;
        if (marked + credited < LINKS) begin
          bench_log::error_of_kind({"node marker ", marker_stage}, $sformatf(
              "after %s: node_out_phit carries a frame marker while %0d of the eight links carry one", marker_stage,
              marked));
        end
      end else if (marked > 0 && credit_of(tx[NODE]) == 3'd0) begin
        bench_log::error_of_kind({"node no marker ", marker_stage}, $sformatf(
            "after %s: %0d links carry a frame marker, and node_out_phit has neither a marker nor a credit",
            marker_stage, marked));
      end
    end
  end

  // Watch FRAMES frames of 256 slots
  task automatic watch_markers(input int frames);
    cycles(frames * 256 + 40);
    bench_log::note($sformatf("after %s: %0d frame markers on node_out_phit", marker_stage, node_markers));
    if (node_markers < frames) begin
      bench_log::error($sformatf("after %s: %0d frame markers on node_out_phit in %0d frames", marker_stage,
                                 node_markers, frames));
    end
  endtask

  // Markers after power-up and after a core reset
  task automatic test_node_markers();
    node_markers = 0;
    marker_stage = "power-up";
    marker_watch = 1;
    power_up_free();
    watch_markers(2);

    node_markers = 0;
    marker_stage = "the core reset";
    divider_write();
    reset_window_close("the divider write");
    watch_markers(2);
    marker_watch = 0;
  endtask

  // Commit an empty schedule of FRAME slots, writing every word that it reads
  task automatic commit_frame(input int frame);
    logic [47:0] writes [$];
    logic [31:0] status;
    int waited;
    bench_log::note($sformatf("committing a frame of %0d slots", frame));
    writes = {};
    for (int word = 0; word < frame / 2; word++) begin
      for (int link = 0; link < LINKS; link++) begin
        writes.push_back(table_write(link, word, 16'h0000, 16'h0000));
      end
    end
    writes.push_back(write_command(ADDRESS_FRAME, 32'(frame - 1)));
    writes.push_back(write_command(ADDRESS_COMMIT, 32'd1));
    config_commands_send(writes);
    node_drain(2000);
    waited = 0;
    do begin
      cycles(40);
      read_register(ADDRESS_STATUS, status);
      waited++;
    end while (status[9] === 1'b1 && waited < 20);
    if (status[9] !== 1'b0 || status[8] !== 1'b1) begin
      bench_log::error($sformatf("commit of the %0d-slot frame did not complete, STATUS %h", frame, status));
    end
    model.apply_swap();
  endtask

  // Cycle of a router frame marker on xp, modulo the frame
  // Each wait ends a moment past the falling edge, so that the bench's cycle count has stepped.
  task automatic settle_cycle();
    @(negedge clk_out[0]);
    #0.01;
  endtask

  task automatic router_phase(input int frame, output int phase);
    phase = -1;
    for (int waited = 0; waited < 4 * frame; waited++) begin
      settle_cycle();
      if (credit_of(tx[0]) == CREDIT_MARKER) begin
        phase = int'(bench_log::cycle % frame);
        return;
      end
    end
    bench_log::error($sformatf("no frame marker on xp in %0d cycles", 4 * frame));
  endtask

  // Delays measured so far in one frame length, and the router's slot 0 against the start of a core reset
  bit delay_covered [16];
  int reset_to_slot_zero;

  // Core reset with each link's markers at a fixed phase, then every link's alignment
  // The first round of a frame length drives the markers at phases 0 to 7 and learns where slot 0 falls after the
  // start of the reset. Later rounds place the markers, as the reset starts, for the delays not yet measured.
  task automatic align_after_reset(input int frame, input bit first_round);
    int offsets [LINKS];
    int wanted [$];
    int reset_start;
    int phase;
    for (int link = 0; link < LINKS; link++) begin
      peers[link].frame_length = frame;
      peers[link].pending_frame = 0;
    end

    // Write the divider and note the first training idle on node_out_phit
    divider_write();
    reset_start = -1;
    for (int waited = 0; waited < 400 && reset_start < 0; waited++) begin
      settle_cycle();
      if (node.router_training) begin
        reset_start = int'(bench_log::cycle);
      end
    end
    if (reset_start < 0) begin
      bench_log::error("no training idles on node_out_phit within 400 cycles of the PLL write");
    end

    // Place the markers while the router is in reset
    for (int delay = 0; delay < frame; delay++) begin
      if (!delay_covered[delay]) begin
        wanted.push_back(delay);
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (first_round) begin
        offsets[link] = link;
      end else begin
        offsets[link] = ((reset_start + reset_to_slot_zero - 6 - wanted[link % wanted.size()]) % frame + frame) % frame;
      end
      peers[link].arrival_offset = offsets[link];
    end
    reset_window_close($sformatf("the divider write, frame %0d", frame));

    // A marker driven in cycle c is in the pin register in c + 1, so its delay is M - 5 - (c + 1) modulo F
    router_phase(frame, phase);
    reset_to_slot_zero = ((phase - reset_start) % frame + frame) % frame;
    for (int link = 0; link < LINKS; link++) begin
      model.link_delay[link] = ((phase - 6 - offsets[link]) % frame + frame) % frame;
    end
    bench_log::note($sformatf("frame %0d: markers driven at %p, router slot 0 at %0d, expected delays %p", frame,
                              offsets, phase, model.link_delay));
    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] data;
      int delay;
      delay = model.link_delay[link];
      delay_covered[delay] = 1;
      read_register('h0100 + 'h10 * link + (LOCAL_STATUS - 'h10), data);
      if (data[1:0] !== 2'b11 || data[7:4] !== 4'(delay)) begin
        bench_log::error($sformatf("frame %0d: %s STATUS %h after the core reset, expected up and aligned at delay %0d",
                                   frame, port_name(link), data[7:0], delay));
      end
    end
  endtask

  // Alignment after a core reset with a free-running phase, at frames of 16, 8 and 12 slots
  task automatic test_reset_align();
    int frames [3] = '{16, 8, 12};
    power_up_free();
    foreach (frames[index]) begin
      int missing;
      commit_frame(frames[index]);
      for (int delay = 0; delay < 16; delay++) begin
        delay_covered[delay] = 0;
      end
      missing = frames[index];
      for (int round = 0; round < 4 && missing > 0; round++) begin
        align_after_reset(frames[index], round == 0);
        missing = 0;
        for (int delay = 0; delay < frames[index]; delay++) begin
          missing += int'(!delay_covered[delay]);
        end
      end
      if (missing > 0) begin
        bench_log::error($sformatf("frame %0d: %0d of the %0d delays not reached in four resets", frames[index],
                                   missing, frames[index]));
      end
    end
  endtask

  // Node port shared by node-bound streams and a stream of configuration packets
  localparam int BESIDE_ALONE_FROM = 1000;
  localparam int BESIDE_CONFIG_FROM = 3000;
  localparam int BESIDE_FROM = 4000;
  localparam int BESIDE_TO = 7000;
  localparam real BESIDE_LEAST_RATE = 0.95;

  int beside_writes;

  // Table word pair for write N of the xp stream, to partition 0
  // Each pass over the 128 words moves every connection to another output and next-hop select, so that a word
  // left from an earlier pass sends its reserved phit elsewhere.
  function automatic logic [47:0] beside_write(input int count);
    int word;
    int pass;
    logic [15:0] entries [2];
    word = count % 128;
    pass = count / 128;
    for (int half = 0; half < 2; half++) begin
      int outputs [3];
      for (int connection = 0; connection < 3; connection++) begin
        outputs[connection] = 1 + (2 * word + half + pass + 3 * connection) % 8;
      end
      entries[half] = slot_entry(outputs[0], pass % 3, outputs[1], (pass + 1) % 3, outputs[2], (pass + 2) % 3, 0);
    end
    return table_write(0, word, entries[0], entries[1]);
  endfunction

  // Four-phit configuration packet of seven table writes, sent by the xp peer on channel 0
  function automatic rtr_packet beside_config_packet();
    logic [47:0] commands [$];
    rtr_packet packet;
    commands = {};
    repeat (7) begin
      commands.push_back(beside_write(beside_writes));
      beside_writes++;
    end
    packet = make_config_packet(next_id++, model.coord, commands);
    packet.source = 0;
    return packet;
  endfunction

  function automatic real rate(input int phits, input int length);
    return real'(phits) / real'(length);
  endfunction

  // yp and yn stream 3-phit packets to the node, and from cycle 3,000 xp streams configuration packets beside them
  // The decoder takes the configuration phits as fast as it applies their table writes, which are spaced two
  // cycles apart in one partition. The node output must give the node's packets the other cycles, so that in all
  // it moves about a phit a cycle. The decoder's share is counted from the xp channel 0 credits, which leave
  // within 4 cycles of each phit leaving the xp buffer for the decoder.
  task automatic test_config_beside_node();
    int alone_phits;
    int node_phits;
    int decoder_phits;
    int predicted;
    real alone_rate;
    real node_rate;
    real decoder_rate;
    bring_up(cut_coord, cut_ring, 0, 4);
    node.credit_delay = 1;
    beside_writes = 0;
    alone_phits = 0;
    node_phits = 0;
    decoder_phits = 0;

    // Stream to the node from yp and yn
    add_feed(2, 1, cut_coord, 3, 1);
    add_feed(3, 1, cut_coord, 3, 1);
    bench_log::note("yp and yn: 3-phit packets of class 1 on channel 1 to the node, each phit credited a cycle later");

    // Count the node output alone, then beside the configuration stream
    for (int cycle = 0; cycle < BESIDE_TO; cycle++) begin
      top_up();
      if (cycle == BESIDE_CONFIG_FROM) begin
        bench_log::note("xp: configuration packets of seven table writes each on channel 0, back to back");
      end

      // Keep the xp stream full
      // The decoder's credits for node channel 0 never pass the node, so its check counts them as a full window.
      if (cycle >= BESIDE_CONFIG_FROM) begin
        while (peers[0].queue[0].size() < 2) begin
          peers[0].send_packet(beside_config_packet());
        end
        node.config_sent = bench_log::cycle;
      end
      cycles(1);
      if (cycle >= BESIDE_ALONE_FROM && cycle < BESIDE_CONFIG_FROM) begin
        alone_phits += int'(is_packet_phit(tx[NODE]));
      end
      if (cycle >= BESIDE_FROM) begin
        node_phits += int'(is_packet_phit(tx[NODE]));
        decoder_phits += int'(!is_training(tx[0]) && credit_of(tx[0]) == 3'd1);
      end
    end

    // Report the node output's rates
    alone_rate = rate(alone_phits, BESIDE_CONFIG_FROM - BESIDE_ALONE_FROM);
    node_rate = rate(node_phits, BESIDE_TO - BESIDE_FROM);
    decoder_rate = rate(decoder_phits, BESIDE_TO - BESIDE_FROM);
    bench_log::note($sformatf("node output: %0d phits to the node in cycles %0d to %0d alone", alone_phits,
                              BESIDE_ALONE_FROM, BESIDE_CONFIG_FROM));
    bench_log::note($sformatf("node output: %0d phits to the decoder and %0d to the node in cycles %0d to %0d",
                              decoder_phits, node_phits, BESIDE_FROM, BESIDE_TO));
    $display("FIGURE node_alone_rate %0.3f", alone_rate);
    $display("FIGURE decoder_rate %0.3f", decoder_rate);
    $display("FIGURE node_rate %0.3f", node_rate);
    $display("FIGURE node_output_rate %0.3f", decoder_rate + node_rate);
    if (alone_rate < BESIDE_LEAST_RATE) begin
      bench_log::error($sformatf("node output: %0.3f phits a cycle from yp and yn alone, expected at least %0.2f",
                                 alone_rate, BESIDE_LEAST_RATE));
    end
    if (decoder_phits == 0) begin
      bench_log::error("node output: the decoder took no phit beside the node's packets");
    end
    if (decoder_rate + node_rate < BESIDE_LEAST_RATE) begin
      bench_log::error($sformatf("node output: %0.3f phits a cycle (decoder %0.3f, node %0.3f) beside the configuration stream, expected at least %0.2f",
                                 decoder_rate + node_rate, decoder_rate, node_rate, BESIDE_LEAST_RATE));
    end

    // Stop every stream and let it drain
    bench_log::note($sformatf("xp: %0d configuration packets started, %0d table writes",
                              beside_writes / 7 - peers[0].queue[0].size(),
                              beside_writes - 7 * peers[0].queue[0].size()));
    peers[0].discard_queue();
    stop_feeds(4000);

    // Commit a 16-slot frame over the last values of partition 0's words 0 to 7
    commit_short_frame(1);

    // Send a reserved phit in every slot of xp, which the model routes by those values
    predicted = model.reserved_predicted;
    for (int slot = 0; slot < 16; slot++) begin
      reserve(0, slot, slot % 3);
    end
    reserved_settle();
    if (model.reserved_predicted - predicted != 16) begin
      bench_log::error($sformatf("xp: %0d of 16 reserved phits expected to leave by the written words",
                                 model.reserved_predicted - predicted));
    end else begin
      bench_log::note("xp: 16 reserved phits sent by the last values of table words 0 to 7");
    end
  endtask

  // Dispatch
  task automatic run_config_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "reply_coord": test_reply_coord();
      "node_markers": test_node_markers();
      "reset_align": test_reset_align();
      "config_beside_node": test_config_beside_node();
      default: known = 1'b0;
    endcase
  endtask
