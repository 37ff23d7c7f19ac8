// Router reference model and scoreboard
package rtr_ref_model_pkg;

  import rtr_pkg::NUM_VC;
  import rtr_tb_pkg::*;

  // Node port entries in each direction, as built in the RTL that the bench runs against
  localparam int NODE_ENTRIES = rtr_pkg::NODE_POOL;

  // Port that a partition presents for a configuration packet routed to the node output
  localparam int DECODER_PORT = 9;

  // Slack on the credit windows when a receiver checks the router as sender
  // On a link it covers the router's 7 cycles from grant to transmit pin and a credit's 5 + d cycles from the
  // receive pin to the mirror at alignment delay d, 27 in all at the largest delay. At the node it covers the
  // same 7 cycles and the node pin and spine input registers, 9 in all.
  localparam int CREDIT_PATH_SLACK = 32;
  localparam int NODE_CREDIT_PATH_SLACK = 12;

  // Cycles after a configuration phit in which the decoder may still return node-output credits
  // This covers the decoder's queue, its spacing of table writes and a commit's wait for the frame end, but
  // not a divider write held for the sequencer.
  localparam int CONFIG_CREDIT_SPAN = 1024;

  // Reserved phit in flight
  class reserved_expectation;
    payload_t payload;
    int in_port;
    int out_port;
    logic [2:0] select;
    int slot;
    longint drive_cycle;
    longint aligned_cycle;
    longint due_cycle;
    int alternative_port;
    logic [2:0] alternative_select;
  endclass

  // Credit owed for one phit seen at an output
  class credit_check;
    int source;
    int vc;
    int count;
    longint deadline;
    int packet_id;
  endclass

  // Reply captured from the node output
  class reply_record;
    int address;
    logic [31:0] data;
  endclass

  class rtr_ref_model;

    // Routing registers
    int coord [4];
    int ring [4];

    // Phase and schedule
    int phase_link;
    bit phase_enable;
    int phase_delay;
    int frame_shadow;
    int frame_active;
    logic [15:0] tables [LINKS][2][256];
    int active_half;
    bit schedule_valid;
    bit commit_pending;
    logic [47:0] held_writes [$];
    int divider;

    // Inputs whose packets the router must drop
    bit unsettled [SOURCES];

    // Expected counters
    int crc_errors [LINKS];
    int unreserved_drops [LINKS];
    int unaligned_drops [LINKS];
    int reserved_conflicts;
    int config_crc_failures;
    int node_drops;
    int adoption_timeouts;

    // Alignment of each link: delay in cycles, or -1 when outside the buffer
    int link_delay [LINKS];

    // Best-effort expectations per output and channel; the queue arrays are sized to a power of two
    // because Verilator pushes into a fresh copy when it cannot prove an index in range
    rtr_packet expected [128][$];
    rtr_packet receiving [PORTS*8];
    int receive_index [PORTS*8];
    bit receive_unmatched [PORTS*8];
    logic [31:0] receive_crc [PORTS*8];

    // Streams and credits seen at the router pins
    int stream_count [SOURCES*8];
    int pin_credits [PORTS*8];
    credit_check credit_checks [$];

    // Reserved expectations per output
    reserved_expectation reserved [16][$];
    int reserved_seen;
    int reserved_predicted;

    // Replies
    reply_record replies [$];

    // Statistics
    int packets_predicted;
    int packets_delivered;
    int packets_cut;
    int packets_turned_back;
    int phits_delivered;

    function new();
      reset_configuration();
      for (int index = 0; index < PORTS * 8; index++) begin
        receiving[index] = null;
        receive_unmatched[index] = 0;
        pin_credits[index] = 0;
        receive_crc[index] = CRC_PRESET;
      end
      for (int index = 0; index < SOURCES * 8; index++) begin
        stream_count[index] = 0;
      end
      for (int index = 0; index < SOURCES; index++) begin
        unsettled[index] = 0;
      end
      packets_predicted = 0;
      packets_delivered = 0;
      packets_cut = 0;
      packets_turned_back = 0;
      phits_delivered = 0;
      reserved_seen = 0;
      reserved_predicted = 0;
    endfunction

    // Configuration state after a pin reset
    function void reset_configuration();
      coord = '{0, 0, 0, 0};
      ring = '{0, 0, 0, 0};
      phase_link = 0;
      phase_enable = 0;
      phase_delay = 0;
      frame_shadow = 255;
      frame_active = 255;
      active_half = 0;
      schedule_valid = 0;
      commit_pending = 0;
      held_writes = {};
      divider = 10;
      reset_counters();
      for (int link = 0; link < LINKS; link++) begin
        link_delay[link] = 0;
        for (int slot = 0; slot < 256; slot++) begin
          tables[link][0][slot] = 'x;
          tables[link][1][slot] = 'x;
        end
      end
    endfunction

    // Core reset: counters, a pending commit and held writes are lost
    function void reset_counters();
      reserved_conflicts = 0;
      config_crc_failures = 0;
      node_drops = 0;
      adoption_timeouts = 0;
      commit_pending = 0;
      held_writes = {};
      for (int link = 0; link < LINKS; link++) begin
        crc_errors[link] = 0;
        unreserved_drops[link] = 0;
        unaligned_drops[link] = 0;
      end
    endfunction

    // Dimension-ordered route with dateline channel
    function void route(input int in_port, input int in_vc, input int dest [4], input int traffic_class,
                        output int out_port, output int out_vc);
      int plain_vc;
      int plus;
      int minus;
      bit wrap;
      plain_vc = traffic_class > NUM_VC - 2 ? NUM_VC - 2 : traffic_class;
      for (int dimension = 0; dimension < 4; dimension++) begin
        if (ring[dimension] >= 2 && dest[dimension] != coord[dimension]) begin
          plus = (dest[dimension] - coord[dimension] + ring[dimension]) % ring[dimension];
          minus = ring[dimension] - plus;
          if (plus <= minus) begin
            out_port = 2 * dimension;
            wrap = coord[dimension] == ring[dimension] - 1;
          end else begin
            out_port = 2 * dimension + 1;
            wrap = coord[dimension] == 0;
          end
          if (wrap || (in_vc == DATELINE && in_port < LINKS && in_port / 2 == dimension)) begin
            out_vc = DATELINE;
          end else begin
            out_vc = plain_vc;
          end
          return;
        end
      end
      out_port = NODE;
      out_vc = plain_vc;
    endfunction

    // Port that a partition presents for a head's route
    function int presented_port(input int out_port, input bit config_flag);
      return out_port == NODE && config_flag ? DECODER_PORT : out_port;
    endfunction

    function bit addressed_here(input rtr_packet packet);
      for (int dimension = 0; dimension < 4; dimension++) begin
        if (ring[dimension] >= 2 && packet.dest[dimension] != coord[dimension]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Predict a best-effort packet whose head the sender has just put on the wire
    function void packet_sent(input rtr_packet packet, input longint cycle);
      int stream;
      stream = packet.source * 8 + packet.source_vc;
      packet.first_index = stream_count[stream];
      stream_count[stream] += packet.length;
      packet.send_cycle = cycle;
      if (unsettled[packet.source]) begin
        packet.must_vanish = 1;
      end
      packet.input_bad = !packet.crc_good();
      if (packet.config_flag && addressed_here(packet)) begin
        if (packet.input_bad && packet.source < LINKS) begin
          crc_errors[packet.source]++;
        end
        apply_config_packet(packet);
        return;
      end
      if (packet.input_bad && packet.source < LINKS) begin
        crc_errors[packet.source]++;
      end
      route(packet.source, packet.source_vc, packet.dest, packet.traffic_class, packet.out_port, packet.out_vc);

      // Discard a packet routed back out of its own link
      if (packet.out_port == packet.source && packet.source < LINKS) begin
        packets_turned_back++;
        return;
      end
      expected[packet.out_port * 8 + packet.out_vc].push_back(packet);
      packets_predicted++;
    endfunction

    // Account for a stream reset when a link trains
    function void stream_restart(input int source);
      for (int vc = 0; vc < 8; vc++) begin
        stream_count[source * 8 + vc] = 0;
      end
    endfunction

    // Mark every packet that touches a training link as possibly cut
    function void link_training(input int link);
      for (int index = 0; index < PORTS * 8; index++) begin
        foreach (expected[index][position]) begin
          if (expected[index][position].source == link || index / 8 == link) begin
            expected[index][position].may_cut = 1;
          end
          if (expected[index][position].source == link) begin
            expected[index][position].source_cut = 1;
          end
        end
        if (receiving[index] != null && (receiving[index].source == link || index / 8 == link)) begin
          receiving[index].may_cut = 1;
        end
        if (receiving[index] != null && receiving[index].source == link) begin
          receiving[index].source_cut = 1;
        end
      end
      for (int position = credit_checks.size() - 1; position >= 0; position--) begin
        if (credit_checks[position].source == link) begin
          credit_checks.delete(position);
        end
      end
    endfunction

    // Close what an output link had half received when it trained
    function void output_restart(input int link);
      for (int vc = 0; vc < 8; vc++) begin
        int index;
        index = link * 8 + vc;
        if (receiving[index] != null) begin
          if (!receiving[index].may_cut) begin
            bench_log::error($sformatf("%s vc %0d: packet %0d cut without a training event", port_name(link), vc,
                                       receiving[index].id));
          end
          packets_cut++;
          receiving[index] = null;
        end
        receive_unmatched[index] = 0;
        receive_crc[index] = CRC_PRESET;
        pin_credits[index] = 0;
      end
    endfunction

    // Count a credit seen in a router output's credit field
    function void pin_credit(input int port, input int vc);
      pin_credits[port * 8 + vc]++;
    endfunction

    // Check that every credit owed by now has come back
    function void check_credits(input longint cycle);
      for (int position = credit_checks.size() - 1; position >= 0; position--) begin
        credit_check check;
        check = credit_checks[position];
        if (check.deadline <= cycle) begin
          assert (pin_credits[check.source * 8 + check.vc] >= check.count)
          else bench_log::error($sformatf(
              "credit late: %s vc %0d phit %0d of the stream (packet %0d) left the buffer but only %0d credits by cycle %0d",
              port_name(check.source), check.vc, check.count, check.packet_id, pin_credits[check.source * 8 + check.vc],
              check.deadline));
          credit_checks.delete(position);
        end
      end
    endfunction

    // Take one best-effort phit at a router output pin
    function void observe_packet_phit(input int port, input phit_t phit, input longint cycle);
      int vc;
      int index;
      rtr_packet packet;
      payload_t payload;
      vc = select_of(phit);
      payload = payload_of(phit);
      if (vc >= NUM_VC) begin
        bench_log::error($sformatf("%s: best-effort phit on channel %0d", port_name(port), vc));
        return;
      end
      index = port * 8 + vc;
      phits_delivered++;

      // Start of a packet
      if (receiving[index] == null && !receive_unmatched[index]) begin
        packet = match_head(port, vc, payload);
        receive_crc[index] = CRC_PRESET;
        if (packet == null) begin
          receive_unmatched[index] = 1;
        end else begin
          receiving[index] = packet;
          receive_index[index] = 0;
        end
      end
      if (kind_of(phit) == KIND_TAIL) begin
        receive_crc[index] = crc_finish(crc_engine::feed(receive_crc[index], payload, 12));
      end else begin
        receive_crc[index] = crc_engine::feed(receive_crc[index], payload, 16);
      end

      // Phit inside an unexpected packet
      if (receive_unmatched[index]) begin
        if (kind_of(phit) == KIND_TAIL) begin
          receive_unmatched[index] = 0;
        end
        return;
      end

      packet = receiving[index];
      compare_phit(port, vc, packet, receive_index[index], phit, index, cycle);
      receive_index[index]++;
      if (kind_of(phit) == KIND_TAIL || receive_index[index] > packet.length) begin
        receiving[index] = null;
      end
    endfunction

    // Find the expectation that a head phit starts
    function rtr_packet match_head(input int port, input int vc, input payload_t payload);
      int index;
      int found;
      rtr_packet packet;
      index = port * 8 + vc;
      found = -1;
      foreach (expected[index][position]) begin
        if (head_matches(expected[index][position], payload)) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        report_unexpected(port, vc, payload);
        return null;
      end
      packet = expected[index][found];
      if (packet.must_vanish) begin
        bench_log::error($sformatf("%s vc %0d: packet %0d from %s was sent while the router was in reset and still left",
                                   port_name(port), vc, packet.id, port_name(packet.source)));
      end

      // Earlier packets of the same stream must have left first
      for (int position = found - 1; position >= 0; position--) begin
        rtr_packet earlier;
        earlier = expected[index][position];
        if (earlier.source == packet.source && earlier.source_vc == packet.source_vc) begin
          if (!earlier.may_cut) begin
            bench_log::error($sformatf("%s vc %0d: packet %0d from %s left before packet %0d of the same channel",
                                       port_name(port), vc, packet.id, port_name(packet.source), earlier.id));
          end else begin
            packets_cut++;
          end
          expected[index].delete(position);
          found--;
        end
      end
      expected[index].delete(found);
      return packet;
    endfunction

    function bit head_matches(input rtr_packet packet, input payload_t payload);
      if (packet.reply) begin
        return payload[42] && payload[61:48] == packet.phits[0][61:48] && payload[41:32] == 10'd2;
      end
      return payload == packet.phits[0];
    endfunction

    function void report_unexpected(input int port, input int vc, input payload_t payload);
      string where;
      where = "";
      for (int index = 0; index < PORTS * 8; index++) begin
        foreach (expected[index][position]) begin
          if (!expected[index][position].reply && expected[index][position].phits[0] == payload) begin
            where = $sformatf(" (packet %0d, expected on %s vc %0d)", expected[index][position].id,
                              port_name(index / 8), index % 8);
          end
        end
      end
      bench_log::error($sformatf("%s vc %0d: unexpected packet, head %h%s", port_name(port), vc, payload, where));
    endfunction

    // Compare one phit of a matched packet
    function void compare_phit(input int port, input int vc, input rtr_packet packet, input int position,
                               input phit_t phit, input int index, input longint cycle);
      payload_t payload;
      payload_t wanted;
      logic [31:0] good_crc;
      logic [31:0] state;
      payload = payload_of(phit);

      // Credit owed at the input, unless its link trained
      if (!packet.source_cut && packet.source <= NODE) begin
        credit_check check;
        check = new();
        check.source = packet.source;
        check.vc = packet.source_vc;
        check.count = packet.first_index + position + 1;
        check.deadline = cycle;
        check.packet_id = packet.id;
        credit_checks.push_back(check);
      end

      if (packet.reply) begin
        compare_reply(packet, position, phit, index);
        return;
      end

      // Expected tail
      wanted = packet.phits[packet.length - 1];
      if (port != NODE) begin
        good_crc = packet.crc_of_content();
        wanted[127:96] = packet.input_bad && packet.source < LINKS ? ~good_crc : good_crc;
      end

      // Packet cut to its head length
      if (packet.cut_length > 0 && position == packet.cut_length - 1) begin
        wanted = packet.phits[position];
        if (port != NODE) begin
          wanted[127:96] = ~receive_crc[index];
        end
        if (kind_of(phit) != KIND_TAIL || payload != wanted) begin
          bench_log::error($sformatf("%s vc %0d: packet %0d of %0d phits with head length %0d ends %s %h, expected a tail %h",
                                     port_name(port), vc, packet.id, packet.length, packet.cut_length,
                                     kind_of(phit) == KIND_TAIL ? "in a tail" : "in a body phit", payload, wanted));
        end else begin
          bench_log::note($sformatf("%s vc %0d: packet %0d cut to its head length %0d by a bad tail", port_name(port),
                                    vc, packet.id, packet.cut_length));
        end
        packets_delivered++;
        return;
      end

      // Close tail after an input trained
      if (kind_of(phit) == KIND_TAIL && (position < packet.length - 1 || (packet.may_cut && payload != wanted))) begin
        state = receive_crc[index];
        if (!packet.may_cut) begin
          bench_log::error($sformatf("%s vc %0d: packet %0d ends after %0d of %0d phits", port_name(port), vc,
                                     packet.id, position + 1, packet.length));
        end else if (port == NODE && payload != '0) begin
          bench_log::error($sformatf("node vc %0d: cut packet %0d closes after %0d phits with payload %h, not zero",
                                     vc, packet.id, position + 1, payload));
        end else if (port != NODE && payload[127:96] != ~state) begin
          bench_log::error($sformatf("%s vc %0d: cut packet %0d closes after %0d phits with CRC %h, expected the inverted %h",
                                     port_name(port), vc, packet.id, position + 1, payload[127:96], ~state));
        end else begin
          packets_cut++;
          bench_log::note($sformatf("%s vc %0d: packet %0d from %s closed by a bad tail after %0d of %0d phits",
                                    port_name(port), vc, packet.id, port_name(packet.source), position + 1,
                                    packet.length));
        end
        return;
      end
      if (position >= packet.length) begin
        bench_log::error($sformatf("%s vc %0d: packet %0d longer than %0d phits", port_name(port), vc, packet.id,
                                   packet.length));
        return;
      end

      if (position == packet.length - 1) begin
        if (kind_of(phit) != KIND_TAIL) begin
          bench_log::error($sformatf("%s vc %0d: packet %0d phit %0d should be its tail", port_name(port), vc,
                                     packet.id, position));
          return;
        end
        if (payload != wanted) begin
          bench_log::error($sformatf("%s vc %0d: packet %0d tail %h, expected %h%s", port_name(port), vc, packet.id,
                                     payload, wanted, packet.input_bad ? " (bad packet)" : ""));
        end
        packets_delivered++;
        return;
      end
      wanted = packet.phits[position];
      if (payload != wanted) begin
        bench_log::error($sformatf("%s vc %0d: packet %0d phit %0d is %h, expected %h", port_name(port), vc,
                                   packet.id, position, payload, wanted));
      end
    endfunction

    // Compare a configuration reply
    function void compare_reply(input rtr_packet packet, input int position, input phit_t phit, input int index);
      payload_t payload;
      reply_record record;
      logic [31:0] state;
      payload = payload_of(phit);
      if (position == 0) begin
        payload_t wanted;
        wanted = '0;
        wanted[31:0] = packet.phits[0][31:0];
        wanted[41:32] = 10'd2;
        wanted[42] = 1'b1;
        wanted[61:48] = packet.phits[0][61:48];
        if ((payload & ~{32'h0, 32'hFFFF_FFFF, 64'h0}) != wanted) begin
          bench_log::error($sformatf("reply to %h: head %h, expected %h outside the data field",
                                     packet.phits[0][61:48], payload, wanted));
        end
        if (((payload[95:64] ^ packet.phits[0][95:64]) & packet.reply_mask) != 0) begin
          bench_log::error($sformatf("reply to %h: data %h, expected %h under mask %h", payload[61:48],
                                     payload[95:64], packet.phits[0][95:64], packet.reply_mask));
        end
        record = new();
        record.address = int'(payload[61:48]);
        record.data = payload[95:64];
        replies.push_back(record);
        return;
      end
      if (kind_of(phit) != KIND_TAIL) begin
        bench_log::error("reply longer than two phits");
        return;
      end
      if (payload[95:0] != 96'h0) begin
        bench_log::error($sformatf("reply tail carries data %h", payload[95:0]));
      end
      state = receive_crc[index];
      if (payload[127:96] != state) begin
        bench_log::error($sformatf("reply with CRC %h, expected %h", payload[127:96], state));
      end
      packets_delivered++;
    endfunction

    // Expect a reply to a read command
    function void expect_reply(input int address, input logic [31:0] head_coord, input logic [31:0] data,
                               input logic [31:0] mask);
      rtr_packet packet;
      payload_t word;
      packet = new();
      packet.id = -1;
      packet.reply = 1;
      packet.reply_mask = mask;
      packet.source = CONFIG_SOURCE;
      packet.source_vc = 0;
      packet.length = 2;
      packet.out_port = NODE;
      packet.out_vc = 0;
      word = '0;
      word[31:0] = head_coord;
      word[61:48] = 14'(address);
      word[95:64] = data;
      packet.phits.push_back(word);
      packet.phits.push_back('0);
      expected[NODE * 8].push_back(packet);
    endfunction

    // Apply a configuration packet that reached the decoder
    function void apply_config_packet(input rtr_packet packet);
      logic [47:0] commands [$];
      if (packet.input_bad) begin
        config_crc_failures++;
        return;
      end
      config_commands(packet, commands);
      foreach (commands[index]) begin
        if (commands[index][47]) begin
          if (held_writes.size() > 0 && holding_packet) begin
            held_writes.push_back(commands[index]);
          end else begin
            apply_command(commands[index]);
          end
        end
      end
      holding_packet = 0;
    endfunction

    bit holding_packet;

    function void apply_command(input logic [47:0] command);
      int address;
      logic [31:0] data;
      address = int'(command[45:32]);
      data = command[31:0];
      if (command[46]) begin
        predict_read(address);
        return;
      end
      if (commit_pending && (address >= ADDRESS_TABLE || address == ADDRESS_FRAME || address == ADDRESS_COMMIT)) begin
        held_writes.push_back(command);
        holding_packet = 1;
        return;
      end
      case (address)
        ADDRESS_COORD: coord = '{int'(data[7:0]), int'(data[15:8]), int'(data[23:16]), int'(data[31:24])};
        ADDRESS_RING: ring = '{int'(data[7:0]), int'(data[15:8]), int'(data[23:16]), int'(data[31:24])};
        ADDRESS_PHASE: begin
          phase_link = int'(data[2:0]);
          phase_enable = data[3];
          phase_delay = int'(data[11:8]);
        end
        ADDRESS_FRAME: frame_shadow = int'(data[7:0]) | 1;
        ADDRESS_COMMIT: commit_pending = 1;
        ADDRESS_PLL: divider = int'(data[5:0]);
        default: begin
          if (address >= ADDRESS_TABLE) begin
            int link;
            int word;
            link = (address >> 7) & 7;
            word = address & 127;
            tables[link][1-active_half][2*word] = data[15:0];
            tables[link][1-active_half][2*word+1] = data[31:16];
          end else if (address >= 'h0100 && address < 'h0180) begin
            int link;
            int local_address;
            link = (address - 'h0100) >> 4;
            local_address = address & 'hF;
            case (local_address + 'h10)
              LOCAL_CRC_ERRORS: crc_errors[link] = 0;
              LOCAL_UNRESERVED_DROPS: unreserved_drops[link] = 0;
              LOCAL_UNALIGNED_DROPS: unaligned_drops[link] = 0;
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    // Known register contents for a read
    function void predict_read(input int address);
      logic [31:0] data;
      logic [31:0] mask;
      data = '0;
      mask = '0;
      case (address)
        ADDRESS_ID: begin
          data = {12'h6A7, 16'h0, 4'(NUM_VC)};
          mask = 32'hFFF0_000F;
        end
        ADDRESS_COORD: begin
          data = {8'(coord[3]), 8'(coord[2]), 8'(coord[1]), 8'(coord[0])};
          mask = '1;
        end
        ADDRESS_RING: begin
          data = {8'(ring[3]), 8'(ring[2]), 8'(ring[1]), 8'(ring[0])};
          mask = '1;
        end
        ADDRESS_PHASE: begin
          data = 32'((phase_delay << 8) | (phase_enable << 3) | phase_link);
          mask = 32'h0F0F;
        end
        ADDRESS_FRAME: begin
          data = 32'((frame_active << 8) | frame_shadow);
          mask = 32'hFFFF;
        end
        ADDRESS_PLL: begin
          data = 32'(divider);
          mask = 32'h3F;
        end
        // Runs read STATUS only with every link up and the PLL locked
        ADDRESS_STATUS: begin
          data = 32'h4FF;
          mask = 32'h4FF;
        end
        ADDRESS_NODE_RESERVED_DROPS: begin
          data = 32'(node_drops);
          mask = '1;
        end
        ADDRESS_CONFIG_CRC_ERRORS: begin
          data = 32'(config_crc_failures);
          mask = '1;
        end
        ADDRESS_ADOPTION_TIMEOUTS: begin
          data = 32'(adoption_timeouts);
          mask = '1;
        end
        ADDRESS_RESERVED_CONFLICTS: begin
          data = 32'(reserved_conflicts);
          mask = '1;
        end
        default: begin
          if (address >= 'h0100 && address < 'h0180 && (address & 'hF) <= 3) begin
            int link;
            link = (address - 'h0100) >> 4;
            mask = '1;
            case (address & 'hF)
              0: data = 32'(crc_errors[link]);
              2: data = 32'(unreserved_drops[link]);
              3: data = 32'(unaligned_drops[link]);
              default: mask = '0;
            endcase
          end
        end
      endcase
      expect_reply(address, {8'(coord[3]), 8'(coord[2]), 8'(coord[1]), 8'(coord[0])}, data, mask);
    endfunction

    // Swap the schedule halves as the router does at the frame start after a commit
    function void apply_swap();
      logic [47:0] writes [$];
      if (!commit_pending) begin
        return;
      end
      active_half = 1 - active_half;
      frame_active = frame_shadow;
      schedule_valid = 1;
      commit_pending = 0;
      writes = held_writes;
      held_writes = {};
      foreach (writes[index]) begin
        apply_command(writes[index]);
      end
    endfunction

    // Output port for a connection code on a link
    function int output_of(input int link, input int code);
      return code >= link ? code + 1 : code;
    endfunction

    // Predict a reserved phit sent into a link in a slot
    function void reserved_sent(input int link, input int slot, input int connection, input payload_t payload,
                                input longint drive_cycle);
      logic [15:0] entry;
      logic [4:0] field;
      reserved_expectation item;
      entry = tables[link][active_half][slot];
      if (unsettled[link]) begin
        return;
      end
      if (link_delay[link] < 0) begin
        unaligned_drops[link]++;
        return;
      end
      if (!schedule_valid || connection > 2 || $isunknown(entry) || !entry[15]) begin
        unreserved_drops[link]++;
        return;
      end
      field = entry[5*connection +: 5];
      if (field[4:3] == 2'd3) begin
        unreserved_drops[link]++;
        return;
      end
      item = new();
      item.payload = payload;
      item.in_port = link;
      item.out_port = output_of(link, int'(field[2:0]));
      item.select = {1'b0, field[4:3]};
      item.slot = slot;
      item.drive_cycle = drive_cycle;
      item.aligned_cycle = drive_cycle + RX_TO_ALIGNED + link_delay[link];
      item.due_cycle = item.aligned_cycle + RESERVED_TO_PIN + (item.out_port == NODE ? NODE_OUT_EXTRA : 0);
      item.alternative_port = -1;
      add_reserved(item);
    endfunction

    // Predict a reserved phit from the node
    function void node_reserved_sent(input int link, input int next, input payload_t payload,
                                     input longint drive_cycle);
      reserved_expectation item;
      if (unsettled[NODE]) begin
        return;
      end
      if (!schedule_valid) begin
        node_drops++;
        return;
      end
      item = new();
      item.payload = payload;
      item.in_port = NODE;
      item.out_port = link;
      item.select = 3'(next);
      item.slot = -1;
      item.drive_cycle = drive_cycle;
      item.aligned_cycle = drive_cycle + NODE_TO_ALIGNED;
      item.due_cycle = item.aligned_cycle + RESERVED_TO_PIN;
      item.alternative_port = -1;
      add_reserved(item);
    endfunction

    // Lower-numbered input wins an output in one cycle
    function void add_reserved(input reserved_expectation item);
      foreach (reserved[item.out_port][position]) begin
        reserved_expectation other;
        other = reserved[item.out_port][position];
        if (other.due_cycle == item.due_cycle) begin
          reserved_conflicts++;
          if (other.in_port < item.in_port) begin
            return;
          end
          reserved[item.out_port].delete(position);
          break;
        end
      end
      reserved[item.out_port].push_back(item);
      reserved_predicted++;
    endfunction

    // Take a reserved phit at a router output pin
    function void observe_reserved(input int port, input phit_t phit, input longint cycle);
      payload_t payload;
      reserved_expectation item;
      int found;
      payload = payload_of(phit);
      reserved_seen++;
      found = -1;
      foreach (reserved[port][position]) begin
        if (reserved[port][position].payload == payload) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        string where;
        where = "";
        for (int other = 0; other < PORTS; other++) begin
          foreach (reserved[other][position]) begin
            if (reserved[other][position].payload == payload) begin
              where = $sformatf(" (expected on %s)", port_name(other));
            end
          end
        end
        bench_log::error($sformatf("%s: unexpected reserved phit %h%s", port_name(port), payload, where));
        return;
      end
      item = reserved[port][found];
      reserved[port].delete(found);
      if (select_of(phit) != item.select) begin
        bench_log::error($sformatf("%s: reserved phit from %s slot %0d has select %0d, expected %0d", port_name(port),
                                   port_name(item.in_port), item.slot, select_of(phit), item.select));
      end
      if (cycle != item.due_cycle) begin
        bench_log::error($sformatf("%s: reserved phit from %s slot %0d left in cycle %0d, expected %0d",
                                   port_name(port), port_name(item.in_port), item.slot, cycle, item.due_cycle));
      end

      // Requirement bound from alignment to transmit pin
      assert (cycle - item.aligned_cycle <= RESERVED_BOUND)
      else bench_log::error($sformatf("%s: reserved phit from %s took %0d cycles from alignment to pin, bound %0d",
                                      port_name(port), port_name(item.in_port), cycle - item.aligned_cycle,
                                      RESERVED_BOUND));
    endfunction

    // Report reserved phits that never came out
    function void check_reserved_lost(input longint cycle);
      for (int port = 0; port < PORTS; port++) begin
        for (int position = reserved[port].size() - 1; position >= 0; position--) begin
          if (reserved[port][position].due_cycle + 2 < cycle) begin
            bench_log::error($sformatf("%s: reserved phit from %s slot %0d due in cycle %0d never left",
                                       port_name(port), port_name(reserved[port][position].in_port),
                                       reserved[port][position].slot, reserved[port][position].due_cycle));
            reserved[port].delete(position);
          end
        end
      end
    endfunction

    // Drop reserved expectations that a reset or retraining may cancel
    // Phits due at the pins up to cycle keep_until still leave, because the reset reaches the pins after them.
    function void forget_reserved(input longint keep_until = 0);
      for (int port = 0; port < PORTS; port++) begin
        for (int position = reserved[port].size() - 1; position >= 0; position--) begin
          if (reserved[port][position].due_cycle > keep_until) begin
            reserved[port].delete(position);
          end
        end
      end
    endfunction

    // Count what is still owed
    function int outstanding(input bit report);
      int count;
      count = 0;
      for (int index = 0; index < PORTS * 8; index++) begin
        foreach (expected[index][position]) begin
          if (!expected[index][position].may_cut && !expected[index][position].must_vanish) begin
            count++;
            if (report) begin
              bench_log::error($sformatf("%s vc %0d: packet %0d from %s never arrived", port_name(index / 8),
                                         index % 8, expected[index][position].id,
                                         port_name(expected[index][position].source)));
            end
          end
        end
      end
      return count;
    endfunction

    // Unfinished packets
    function void check_unfinished();
      for (int index = 0; index < PORTS * 8; index++) begin
        if (receiving[index] != null) begin
          bench_log::error($sformatf("%s vc %0d: packet %0d from %s stopped after %0d of %0d phits with no tail",
                                     port_name(index / 8), index % 8, receiving[index].id,
                                     port_name(receiving[index].source), receive_index[index],
                                     receiving[index].length));
        end
      end
    endfunction

    // Forget packets that may have been cut
    function void drop_cut();
      for (int index = 0; index < PORTS * 8; index++) begin
        for (int position = expected[index].size() - 1; position >= 0; position--) begin
          if (expected[index][position].may_cut || expected[index][position].must_vanish) begin
            expected[index].delete(position);
            packets_cut++;
          end
        end
      end
    endfunction

  endclass

endpackage
