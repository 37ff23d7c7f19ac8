// Node port peer model
package rtr_node_peer_pkg;

  import rtr_pkg::NUM_VC;
  import rtr_tb_pkg::*;
  import rtr_ref_model_pkg::*;

  // Reserved phit for one cycle
  class node_reserved_request;
    longint cycle;
    int link;
    int next;
    payload_t payload;
  endclass

  class rtr_node_peer;
    rtr_ref_model model;

    // Settings
    int drain_period;
    bit send_enable;
    bit router_training;
    int forced_phits;
    int router_resets;
    int credit_delay;
    bit check_shared_limit;
    bit [7:0] held_channels;

    // Transmit side
    int pool_occupancy [6];
    rtr_packet queue [8][$];
    rtr_packet current [8];
    int position [8];
    int last_vc;
    node_reserved_request reserved [$];
    int credits_due [$];
    int phits_sent;
    int stream_phits [6];
    credit_history credits_used;
    longint config_sent;

    // Receive side
    int own_occupancy [6];
    int buffer_order [$];
    int credits_received;
    longint step_count;
    int credit_line [$];
    int received_phits [6];
    int driven_credits [6];
    credit_history credits_driven;

    function new(input rtr_ref_model model);
      this.model = model;
      drain_period = 1;
      send_enable = 1;
      router_training = 0;
      forced_phits = 0;
      router_resets = 0;
      credit_delay = 0;
      check_shared_limit = 1;
      held_channels = '0;
      credits_used = new();
      credits_driven = new();
      config_sent = -CONFIG_CREDIT_SPAN - 1;
      phits_sent = 0;
      step_count = 0;
      last_vc = 0;
      for (int vc = 0; vc < 8; vc++) begin
        current[vc] = null;
        position[vc] = 0;
      end
      restart();
    endfunction

    // Forget everything the router forgets in a reset
    function void restart();
      for (int vc = 0; vc < 6; vc++) begin
        pool_occupancy[vc] = 0;
        own_occupancy[vc] = 0;
        stream_phits[vc] = 0;
        received_phits[vc] = 0;
        driven_credits[vc] = 0;
      end
      credits_used.clear();
      credits_driven.clear();
      buffer_order = {};
      credits_due = {};
      credit_line = {};
      credits_received = 0;
      for (int vc = 0; vc < 8; vc++) begin
        current[vc] = null;
      end
      if (model != null) begin
        model.link_training(NODE);
        model.stream_restart(NODE);
      end
    endfunction

    function void send_packet(input rtr_packet packet);
      queue[packet.source_vc].push_back(packet);
    endfunction

    // Forget packets not yet started
    function void discard_queue();
      for (int vc = 0; vc < 8; vc++) begin
        queue[vc] = {};
      end
      reserved = {};
    endfunction

    // Queue a reserved phit for an exact drive cycle
    function void send_reserved(input longint cycle, input int link, input int next, input payload_t payload);
      node_reserved_request request;
      request = new();
      request.cycle = cycle;
      request.link = link;
      request.next = next;
      request.payload = payload;
      reserved.push_back(request);
    endfunction

    function int queued_phits();
      int count;
      count = 0;
      for (int vc = 0; vc < 8; vc++) begin
        foreach (queue[vc][index]) begin
          count += queue[vc][index].length;
        end
        if (current[vc] != null) begin
          count += current[vc].length - position[vc];
        end
      end
      return count + reserved.size();
    endfunction

    function int router_outstanding();
      int count;
      count = 0;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        count += pool_occupancy[vc];
      end
      return count;
    endfunction

    // One cycle: take node_out_phit, give node_in_phit and node_in_next
    function phit_t step(input phit_t router_phit, output logic [1:0] next);
      phit_t outgoing;
      step_count++;
      receive(router_phit);

      // Free the oldest entry that is not held, its credit leaving credit_delay cycles later
      credit_line.push_back(-1);
      if ((step_count % drain_period) == 0) begin
        for (int index = 0; index < buffer_order.size(); index++) begin
          int vc;
          vc = buffer_order[index];
          if (!held_channels[vc]) begin
            buffer_order.delete(index);
            own_occupancy[vc]--;
            credit_line[credit_line.size() - 1] = vc;
            break;
          end
        end
      end
      while (credit_line.size() > credit_delay) begin
        int vc;
        vc = credit_line.pop_front();
        if (vc >= 0) begin
          credits_due.push_back(vc);
        end
      end

      outgoing = transmit(next);
      return outgoing;
    endfunction

    // Take one phit from the router
    function void receive(input phit_t phit);
      int credit;
      int vc;

      // Training idles while the router is in reset
      if (is_training(phit)) begin
        if (!router_training) begin
          router_training = 1;
          router_resets++;
          bench_log::note("node sees training idles");
          restart();
        end
        return;
      end
      if (router_training) begin
        router_training = 0;
        bench_log::note("node output carries ordinary idles again");
        restart();
        if (model != null) begin
          model.unsettled[NODE] = 0;
        end
      end

      credit = int'(credit_of(phit));
      if (credit != 0 && credit != int'(CREDIT_MARKER)) begin
        vc = credit - 1;
        credits_received++;
        if (vc >= NUM_VC || pool_occupancy[vc] == 0) begin
          bench_log::error($sformatf("node: credit for channel %0d with nothing outstanding", vc));
        end else begin
          pool_occupancy[vc]--;
          credits_used.add(vc, bench_log::cycle);
        end
      end
      if (is_packet_phit(phit)) begin
        vc = int'(select_of(phit));
        if (vc < NUM_VC) begin
          check_credit_rule(vc);
          received_phits[vc]++;
          own_occupancy[vc]++;
          buffer_order.push_back(vc);
        end
      end
    endfunction

    // Check the router's phit against the credit rule, as the link peer does
    // The decoder's credits for channel 0 reach the router's window without passing the node, so for
    // CONFIG_CREDIT_SPAN cycles after a configuration phit the check takes the window as full of them.
    function void check_credit_rule(input int vc);
      int occupancy [6];
      int credits;
      int allowance;
      longint sent;
      sent = bench_log::cycle;
      for (int channel = 0; channel < 6; channel++) begin
        occupancy[channel] = 0;
        if (channel < NUM_VC) begin
          occupancy[channel] = received_phits[channel] - driven_credits[channel];
        end
      end
      credits = credits_driven.count(vc, sent - NODE_LONG_WINDOW - NODE_CREDIT_PATH_SLACK, sent);
      if (vc == 0 && sent - config_sent <= CONFIG_CREDIT_SPAN) begin
        credits += NODE_LONG_WINDOW;
      end
      allowance = check_shared_limit ? node_allowance(credits) : NODE_ENTRIES;
      if (!may_send(occupancy, vc, NODE_ENTRIES, NODE_ENTRIES)) begin
        bench_log::error($sformatf("node: router sent on channel %0d without a credit (occupancy %0d)", vc,
                                   occupancy[vc]));
      end else if (!may_send(occupancy, vc, NODE_ENTRIES, allowance)) begin
        bench_log::error_of_kind("share node", $sformatf(
            "node: router sent on channel %0d while it held %0d entries, allowance at most %0d from %0d credits driven in the %0d cycles before",
            vc, occupancy[vc], allowance, credits, NODE_LONG_WINDOW + NODE_CREDIT_PATH_SLACK));
      end
    endfunction

    // Credit check for sending on VC
    function bit may_send_on(input int vc);
      return may_send(pool_occupancy, vc, NODE_ENTRIES,
                      node_allowance(credits_used.count(vc, bench_log::cycle - NODE_LONG_WINDOW + 1,
                                                        bench_log::cycle)));
    endfunction

    // Choose the next phit to send
    function phit_t transmit(output logic [1:0] next);
      logic [2:0] credit;
      longint cycle;
      cycle = bench_log::cycle;
      next = 2'd0;
      credit = 3'd0;
      if (credits_due.size() > 0) begin
        int vc;
        vc = credits_due.pop_front();
        driven_credits[vc]++;
        credits_driven.add(vc, cycle);
        credit = 3'(vc + 1);
      end

      // Reserved phit for this cycle
      foreach (reserved[index]) begin
        if (reserved[index].cycle == cycle && !router_training) begin
          node_reserved_request request;
          request = reserved[index];
          reserved.delete(index);
          next = 2'(request.next);
          if (model != null) begin
            model.node_reserved_sent(request.link, request.next, request.payload, cycle);
          end
          return make_phit(request.payload, KIND_RESERVED, 3'(request.link), credit);
        end
      end

      // Best-effort phit, or a forced one while the router is in reset
      if (send_enable && (!router_training || forced_phits > 0)) begin
        if (router_training) begin
          forced_phits--;
        end
        for (int turn = 1; turn <= NUM_VC; turn++) begin
          int vc;
          vc = (last_vc + turn) % NUM_VC;
          if (current[vc] == null && queue[vc].size() > 0 && may_send_on(vc)) begin
            current[vc] = queue[vc].pop_front();
            position[vc] = 0;
            if (model != null) begin
              model.packet_sent(current[vc], cycle);
            end
          end
          if (current[vc] != null && may_send_on(vc)) begin
            rtr_packet packet;
            logic [1:0] kind;
            packet = current[vc];
            kind = position[vc] == packet.length - 1 ? KIND_TAIL : KIND_BODY;
            last_vc = vc;
            if (packet.config_flag) begin
              config_sent = cycle;
            end
            pool_occupancy[vc]++;
            stream_phits[vc]++;
            phits_sent++;
            position[vc]++;
            if (position[vc] == packet.length) begin
              current[vc] = null;
            end
            return make_phit(packet.phits[position[vc]-1], kind, 3'(vc), credit);
          end
        end
      end

      return make_phit('0, KIND_IDLE, 3'd0, credit);
    endfunction

  endclass

endpackage
