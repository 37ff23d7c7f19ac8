// Link peer model
package rtr_link_peer_pkg;

  import rtr_pkg::NUM_VC;
  import rtr_tb_pkg::*;
  import rtr_ref_model_pkg::*;

  typedef enum int {
    LINK_TRAIN,
    LINK_READY,
    LINK_UP
  } link_state_t;

  // Reserved phit waiting for its slot
  class reserved_request;
    int slot;
    int connection;
    payload_t payload;
  endclass

  class rtr_link_peer;
    int port;
    rtr_ref_model model;

    // Settings
    int latency_to_router;
    int latency_from_router;
    int arrival_offset;
    int frame_length;
    int drain_period;
    int drain_count;
    int minimum_training;
    bit check_totals;
    bit ignore_credits;
    bit send_enable;
    bit check_epoch_step;
    bit check_shared_limit;
    bit buffer_limits_only;
    bit [7:0] held_channels;
    int cut_after_head;
    int credit_delay;
    int credit_use_delay;

    // Faults to inject
    int lose_credits;
    int spurious_credits;
    int foreign_phits;
    int foreign_credits;
    int corrupt_totals;
    int stale_after_reset;

    // Physical layer pipes
    phit_t to_router [$];
    phit_t from_router [$];

    // Link state
    link_state_t state;
    int training_count;
    int ready_count;
    bit seen_training;
    bit seen_ready;
    int epoch;
    int echo;
    int router_epoch;
    bit router_idle_seen;
    int pending_frame;
    int sent_echo;
    longint echo_since;
    longint ready_since;
    bit stale_ready;
    int restart_echo;
    bit send_markers;
    int trainings;
    int router_trainings;
    longint step_count;

    // Router core reset as seen on the wire
    bit router_in_reset;
    bit epoch_step_due;
    int router_last_epoch;
    int epoch_before_reset;
    int epoch_steps_checked;

    // Stale idles of the training before a router core reset
    bit stale_active;
    int stale_left;
    int stale_epoch;
    int stale_echo;
    int stale_sent;

    // Transmit side
    int router_occupancy [6];
    int sent_phits [6];
    int returned_credits [6];
    rtr_packet queue [8][$];
    rtr_packet current [8];
    int position [8];
    int last_vc;
    reserved_request reserved [$];
    int credits_due [$];
    int phits_sent;
    int reserved_sent;
    longint cut_cycle;
    int credits_waiting [6];
    int waiting_vc [$];
    longint waiting_due [$];
    credit_history credits_used;
    longint send_cycles [8][$];
    int round_trip [6];

    // Receive side
    int own_occupancy [6];
    int buffer_order [$];
    int received_phits [6];
    int received_credits [6];
    int totals_checked;
    int total_mismatches;
    int overflow_errors;
    int markers_seen;
    int credit_line [$];
    int driven_credits [6];
    credit_history credits_driven;

    function new(input int port, input rtr_ref_model model);
      this.port = port;
      this.model = model;
      latency_to_router = PHY_LATENCY - 1;
      latency_from_router = PHY_LATENCY;
      arrival_offset = 0;
      frame_length = 256;
      pending_frame = 0;
      epoch = 0;
      echo = 0;
      sent_echo = -1;
      echo_since = 0;
      ready_since = -1;
      stale_ready = 0;
      send_markers = 1;
      router_idle_seen = 0;
      drain_period = 1;
      drain_count = 1;
      minimum_training = 8;
      check_totals = 1;
      ignore_credits = 0;
      send_enable = 1;
      lose_credits = 0;
      spurious_credits = 0;
      foreign_phits = 0;
      foreign_credits = 0;
      corrupt_totals = 0;
      check_epoch_step = 0;
      check_shared_limit = 1;
      buffer_limits_only = 0;
      held_channels = '0;
      cut_after_head = -1;
      credit_delay = 0;
      credit_use_delay = 0;
      credits_used = new();
      credits_driven = new();
      cut_cycle = -1;
      router_in_reset = 0;
      epoch_step_due = 0;
      router_last_epoch = 0;
      epoch_before_reset = 0;
      epoch_steps_checked = 0;
      stale_after_reset = 0;
      stale_active = 0;
      stale_left = 0;
      stale_sent = 0;
      trainings = 0;
      router_trainings = 0;
      step_count = 0;
      phits_sent = 0;
      reserved_sent = 0;
      totals_checked = 0;
      total_mismatches = 0;
      overflow_errors = 0;
      markers_seen = 0;
      last_vc = 0;
      for (int vc = 0; vc < 8; vc++) begin
        current[vc] = null;
        position[vc] = 0;
      end
      fill_pipes();
      restart();
    endfunction

    // Load the pipes with training idles
    function void fill_pipes();
      to_router = {};
      from_router = {};
      for (int index = 0; index < latency_to_router; index++) begin
        to_router.push_back(make_training(0, 0, 0, 3'd0));
      end
    endfunction

    // Clear all link state and start training
    function void restart();
      state = LINK_TRAIN;
      training_count = 0;
      ready_count = 0;
      seen_training = 0;
      seen_ready = 0;
      restart_echo = echo;
      epoch = (epoch + 1) % 16;
      trainings++;
      for (int vc = 0; vc < 6; vc++) begin
        router_occupancy[vc] = 0;
        sent_phits[vc] = 0;
        returned_credits[vc] = 0;
        own_occupancy[vc] = 0;
        received_phits[vc] = 0;
        received_credits[vc] = 0;
        credits_waiting[vc] = 0;
        driven_credits[vc] = 0;
        send_cycles[vc] = {};
        round_trip[vc] = 0;
      end
      buffer_order = {};
      credits_due = {};
      credit_line = {};
      waiting_vc = {};
      waiting_due = {};
      credits_used.clear();
      credits_driven.clear();
      for (int vc = 0; vc < 8; vc++) begin
        if (current[vc] != null) begin
          current[vc] = null;
        end
      end
      if (model != null) begin
        model.link_training(port);
        model.stream_restart(port);
      end
    endfunction

    // Reset this end of the link
    function void own_reset();
      bench_log::note($sformatf("%s peer resets its end of the link", port_name(port)));
      restart();
    endfunction

    // Change the PHY latency each way, keeping the phits already on the wire in order
    // A shorter pipe loses its newest phits and a longer one gets training idles behind them, which is why the
    // runs change it only as this end resets.
    function void set_latency(input int latency);
      latency_from_router = latency;
      latency_to_router = latency - 1;
      while (to_router.size() > latency_to_router) begin
        void'(to_router.pop_back());
      end
      while (to_router.size() < latency_to_router) begin
        to_router.push_back(make_training(0, epoch, echo, 3'd0));
      end
    endfunction

    // Drive cycle of a phit entering the transmit pipe now
    function longint drive_cycle();
      return bench_log::cycle + latency_to_router;
    endfunction

    function int slot_of(input longint cycle);
      longint offset;
      offset = (cycle - arrival_offset) % frame_length;
      if (offset < 0) begin
        offset += frame_length;
      end
      return int'(offset);
    endfunction

    function bit is_up();
      return state == LINK_UP;
    endfunction

    // Queue a best-effort packet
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

    // Queue a reserved phit for a slot
    function void send_reserved(input int slot, input int connection, input payload_t payload);
      reserved_request request;
      request = new();
      request.slot = slot;
      request.connection = connection;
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
        count += router_occupancy[vc];
      end
      return count;
    endfunction

    // One cycle: take the router's transmit phit, give the phit for its receive pin
    function phit_t step(input phit_t router_phit);
      phit_t outgoing;
      step_count++;

      // Receive after the physical layer delay
      from_router.push_back(router_phit);
      while (from_router.size() > latency_from_router) begin
        receive(from_router.pop_front());
      end
      use_credits();

      // Free the oldest entry that is not held, its credit leaving credit_delay cycles later
      // The peer frees in the first drain_count cycles of every drain_period.
      credit_line.push_back(-1);
      if (state == LINK_UP && (step_count % drain_period) < drain_count) begin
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

      // Transmit through the physical layer delay
      outgoing = transmit();
      note_credit(outgoing);
      to_router.push_back(outgoing);
      outgoing = to_router.pop_front();
      return outgoing;
    endfunction

    // Take the credits that have come through this end's own pipeline into the mirror and the window
    // A phit sent now reuses a credit from credit_use_delay cycles ago, as one the router sends at its largest
    // alignment delay reuses a credit that reached its pin register 27 cycles before.
    function void use_credits();
      while (waiting_due.size() > 0 && waiting_due[0] <= bench_log::cycle) begin
        int vc;
        vc = waiting_vc.pop_front();
        void'(waiting_due.pop_front());
        credits_waiting[vc]--;
        router_occupancy[vc]--;
        credits_used.add(vc, bench_log::cycle);
        if (send_cycles[vc].size() > 0) begin
          round_trip[vc] = int'(bench_log::cycle - send_cycles[vc].pop_front());
        end
      end
    endfunction

    // Count a credit for a present channel as it goes on the wire
    function void note_credit(input phit_t phit);
      int credit;
      credit = int'(credit_of(phit));
      if (is_training(phit) || credit == 0 || credit > NUM_VC) begin
        return;
      end
      driven_credits[credit - 1]++;
      credits_driven.add(credit - 1, drive_cycle());
    endfunction

    // Come up after an echoed second-stage idle
    function void come_up();
      if (state == LINK_READY && seen_ready && ready_count > 0) begin
        state = LINK_UP;
        if (model != null) begin
          model.unsettled[port] = 0;
        end
        bench_log::note($sformatf("%s link up", port_name(port)));
      end
    endfunction

    // Take one phit from the router
    function void receive(input phit_t phit);
      int credit;
      int vc;

      // Training idles: stage 0 flushes, stage 1 is ready
      if (is_training(phit)) begin
        check_training_idle(phit);
        follow_router_reset(phit);
        check_stale(phit);
        if (stage_of(phit) == 1'b0 && state == LINK_UP) begin
          router_trainings++;
          bench_log::note($sformatf("%s peer sees the router train (epoch %0d)", port_name(port), epoch_of(phit)));
          restart();
        end
        if (state == LINK_UP) begin
          return;
        end
        if (stage_of(phit) == 1'b1) begin
          check_router_ready(epoch_of(phit));
        end
        echo = epoch_of(phit);
        if (echo_of(phit) == epoch) begin
          seen_training = 1;
          if (stage_of(phit) == 1'b1) begin
            seen_ready = 1;
            come_up();
          end
        end
        return;
      end
      if (state != LINK_UP) begin
        check_stale(phit);
        check_router_up();
        return;
      end

      // Credit field
      credit = int'(credit_of(phit));
      if (credit == int'(CREDIT_MARKER)) begin
        markers_seen++;
      end else if (credit != 0) begin
        vc = credit - 1;
        if (vc >= NUM_VC) begin
          bench_log::error($sformatf("%s: credit for channel %0d", port_name(port), vc));
        end else begin
          received_credits[vc]++;
          if (router_occupancy[vc] == credits_waiting[vc]) begin
            bench_log::error($sformatf("%s: credit for channel %0d with nothing outstanding", port_name(port), vc));
          end else begin
            credits_waiting[vc]++;
            waiting_vc.push_back(vc);
            waiting_due.push_back(bench_log::cycle + credit_use_delay);
          end
        end
      end

      case (kind_of(phit))
        KIND_BODY, KIND_TAIL: begin
          vc = int'(select_of(phit));
          if (vc >= NUM_VC) begin
            return;
          end
          check_credit_rule(vc);
          received_phits[vc]++;
          own_occupancy[vc]++;
          buffer_order.push_back(vc);
        end
        KIND_IDLE: begin
          check_idle_totals(payload_of(phit));
        end
        default: ;
      endcase
    endfunction

    // Check the router's phit against the credit rule
    // The router can have counted only credits that were on its receive pin before it sent, so its count for a
    // channel is at least the phits that arrived here before this one minus those credits. With
    // check_shared_limit set, its windows hold at most the credits driven in each window and CREDIT_PATH_SLACK
    // cycles before the phit left its transmit register. The check can therefore only fail a phit that the
    // router should have held.
    function void check_credit_rule(input int vc);
      int occupancy [6];
      int short_credits;
      int long_credits;
      int allowance;
      longint sent;
      sent = bench_log::cycle - latency_from_router;
      for (int channel = 0; channel < 6; channel++) begin
        occupancy[channel] = 0;
        if (channel < NUM_VC) begin
          occupancy[channel] = received_phits[channel] - driven_credits[channel] +
                               credits_driven.count(channel, sent + 1, sent + 1000);
        end
      end
      short_credits = credits_driven.count(vc, sent - LINK_SHORT_WINDOW - CREDIT_PATH_SLACK, sent);
      long_credits = credits_driven.count(vc, sent - LINK_LONG_WINDOW - CREDIT_PATH_SLACK, sent);
      allowance = check_shared_limit ? link_allowance(short_credits, long_credits) : LINK_BUFFER;
      if (!may_send(occupancy, vc, LINK_BUFFER, LINK_BUFFER)) begin
        overflow_errors++;
        bench_log::error($sformatf("%s: router sent on channel %0d without a credit (occupancy %0d)",
                                   port_name(port), vc, occupancy[vc]));
      end else if (!may_send(occupancy, vc, LINK_BUFFER, allowance)) begin
        overflow_errors++;
        bench_log::error_of_kind($sformatf("share %0d", port), $sformatf(
            "%s: router sent on channel %0d in cycle %0d while it held %0d entries, allowance at most %0d from %0d and %0d credits driven in the %0d and %0d cycles before",
            port_name(port), vc, sent, occupancy[vc], allowance, short_credits, long_credits,
            LINK_SHORT_WINDOW + CREDIT_PATH_SLACK, LINK_LONG_WINDOW + CREDIT_PATH_SLACK));
      end
    endfunction

    // Credit check for sending on VC, by the rule or, with buffer_limits_only set, by the buffer limits alone
    // A credit counts in the windows from the cycle that it reaches the mirror.
    function bit may_send_on(input int vc);
      int allowance;
      allowance = LINK_BUFFER;
      if (!buffer_limits_only) begin
        allowance = link_allowance(
            credits_used.count(vc, bench_log::cycle - LINK_SHORT_WINDOW + 1, bench_log::cycle),
            credits_used.count(vc, bench_log::cycle - LINK_LONG_WINDOW + 1, bench_log::cycle));
      end
      return ignore_credits || may_send(router_occupancy, vc, LINK_BUFFER, allowance);
    endfunction

    // Check training idles
    function void check_training_idle(input phit_t phit);
      if ((payload_of(phit) & ~TRAINING_FIELDS) != '0) begin
        bench_log::error($sformatf("%s: training idle with payload %h", port_name(port), payload_of(phit)));
      end
      if (credit_of(phit) != 3'd0 && credit_of(phit) != CREDIT_MARKER) begin
        bench_log::error($sformatf("%s: training idle carries credit field %0d", port_name(port), credit_of(phit)));
      end
      if (stage_of(phit) == 1'b0) begin
        router_idle_seen = 0;
      end else begin
        if (router_idle_seen && epoch_of(phit) != router_epoch) begin
          bench_log::error($sformatf("%s: second-stage idles of epochs %0d and %0d in one training", port_name(port),
                                     router_epoch, epoch_of(phit)));
        end
        router_idle_seen = 1;
        router_epoch = epoch_of(phit);
      end
    endfunction

    // Follow the router through a core reset
    // Its idles carry an all-zero payload while the reset is asserted. The epoch is compared on the first
    // second-stage idle after the reset, the training the link comes up in. The stale idles start when
    // the reset is seen and run for stale_after_reset cycles after its end.
    function void follow_router_reset(input phit_t phit);
      if (payload_of(phit) == '0) begin
        if (!router_in_reset) begin
          router_in_reset = 1;
          epoch_before_reset = router_last_epoch;
          if (stale_after_reset > 0 && state == LINK_UP) begin
            stale_active = 1;
            stale_left = -1;
            stale_sent = 0;
            stale_epoch = epoch;
            stale_echo = router_last_epoch;
            sent_echo = -1;
            bench_log::note($sformatf("%s peer sends stale second-stage idles of epoch %0d echoing epoch %0d",
                                      port_name(port), stale_epoch, stale_echo));
          end
        end
        return;
      end
      if (router_in_reset) begin
        router_in_reset = 0;
        epoch_step_due = check_epoch_step;
        if (stale_active) begin
          stale_left = stale_after_reset;
        end
      end
      if (epoch_step_due && stage_of(phit) == 1'b1) begin
        epoch_step_due = 0;
        epoch_steps_checked++;
        if (epoch_of(phit) == epoch_before_reset) begin
          bench_log::error_of_kind($sformatf("epoch %0d", port), $sformatf(
              "%s: router trains in epoch %0d after its core reset, the same as before it", port_name(port),
              epoch_of(phit)));
        end
      end
      router_last_epoch = epoch_of(phit);
    endfunction

    // The router must stay in its first stage while only stale idles reach it
    function void check_stale(input phit_t phit);
      if (!stale_active || router_in_reset) begin
        return;
      end
      if (!is_training(phit)) begin
        bench_log::error_of_kind($sformatf("stale %0d", port), $sformatf(
            "%s: router came up in cycle %0d on stale idles echoing epoch %0d",
            port_name(port), bench_log::cycle - latency_from_router, stale_echo));
      end else if (stage_of(phit) == 1'b1) begin
        bench_log::error_of_kind($sformatf("stale %0d", port), $sformatf(
            "%s: router sent a second-stage idle of epoch %0d in cycle %0d on stale idles echoing epoch %0d",
            port_name(port), epoch_of(phit), bench_log::cycle - latency_from_router, stale_echo));
      end
    endfunction

    // Check the router's second stage
    function void check_router_ready(input int router_training_epoch);
      longint sent;
      sent = bench_log::cycle - latency_from_router;
      if (router_training_epoch != sent_echo || sent < echo_since + 2) begin
        bench_log::error_of_kind($sformatf("ready %0d", port), $sformatf(
            "%s: router sent a second-stage idle of epoch %0d in cycle %0d, before any idle echoing it could arrive",
            port_name(port), router_training_epoch, sent));
      end
    endfunction

    // Check the router coming up
    function void check_router_up();
      longint sent;
      sent = bench_log::cycle - latency_from_router;
      if (!router_idle_seen) begin
        bench_log::error_of_kind($sformatf("up %0d", port), $sformatf(
            "%s: router sent an ordinary phit in cycle %0d with no second-stage idle since its first-stage ones",
            port_name(port), sent));
      end else if (router_epoch != sent_echo || ready_since < 0 || sent < ready_since + 2) begin
        bench_log::error_of_kind($sformatf("up %0d", port), $sformatf(
            "%s: router came up in epoch %0d in cycle %0d, before a second-stage idle echoing it could arrive",
            port_name(port), router_epoch, sent));
      end
    endfunction

    // Send a training idle
    function phit_t training_idle(input bit stage, input longint cycle, input logic [2:0] credit);
      if (echo != sent_echo) begin
        sent_echo = echo;
        echo_since = cycle;
        ready_since = -1;
      end
      if (stage && ready_since < 0) begin
        ready_since = cycle;
      end
      return make_training(stage, epoch, echo, credit);
    endfunction

    // Compare the router's idle totals with what arrived here
    function void check_idle_totals(input payload_t payload);
      bit match;
      if (!check_totals) begin
        return;
      end
      if (!totals_crc_good(payload)) begin
        bench_log::error($sformatf("%s: idle with a bad totals CRC %h", port_name(port), payload));
        return;
      end
      match = 1;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (payload[16*vc +: 8] != 8'(received_phits[vc]) || payload[16*vc+8 +: 8] != 8'(received_credits[vc])) begin
          match = 0;
        end
      end
      totals_checked++;
      if (!match) begin
        total_mismatches++;
        bench_log::error($sformatf("%s: router idle totals %h, received here %s", port_name(port), payload[95:0],
                                   totals_text()));
      end
    endfunction

    function string totals_text();
      string text;
      text = "";
      for (int vc = NUM_VC - 1; vc >= 0; vc--) begin
        text = {text, $sformatf(" vc%0d %0d phits %0d credits", vc, received_phits[vc], received_credits[vc])};
      end
      return text;
    endfunction

    // Choose the next phit to send
    function phit_t transmit();
      logic [2:0] credit;
      longint cycle;
      int slot;
      cycle = drive_cycle();
      if (pending_frame > 0 && slot_of(cycle) == 0) begin
        frame_length = pending_frame;
        pending_frame = 0;
      end
      slot = slot_of(cycle);

      // Reset this end at the planned cut
      if (cut_cycle >= 0 && cycle >= cut_cycle) begin
        cut_cycle = -1;
        own_reset();
      end

      // Stale second-stage idles, as if sent before the router's reset
      if (stale_active && state != LINK_UP) begin
        if (stale_left > 0) begin
          stale_left--;
          stale_sent++;
        end
        if (stale_left == 0) begin
          stale_active = 0;
          bench_log::note($sformatf("%s peer trains normally after %0d stale idles past the router's reset",
                                    port_name(port), stale_sent));
        end
        return make_training(1, stale_epoch, stale_echo, slot == 0 && send_markers ? CREDIT_MARKER : 3'd0);
      end

      // Training idles
      if (state == LINK_TRAIN) begin
        training_count++;
        if (training_count >= minimum_training && seen_training) begin
          state = LINK_READY;
        end

        // Send stale second-stage idles
        if (stale_ready && training_count > 1 && echo == restart_echo) begin
          return training_idle(1, cycle, slot == 0 && send_markers ? CREDIT_MARKER : 3'd0);
        end
        return training_idle(0, cycle, slot == 0 && send_markers ? CREDIT_MARKER : 3'd0);
      end
      if (state == LINK_READY) begin
        ready_count++;
        come_up();
        return training_idle(1, cycle, slot == 0 && send_markers ? CREDIT_MARKER : 3'd0);
      end

      // Credit field
      credit = 3'd0;
      if (state == LINK_UP && credits_due.size() > 0) begin
        int vc;
        vc = credits_due.pop_front();
        returned_credits[vc]++;
        credit = 3'(vc + 1);
      end else if (slot == 0 && send_markers) begin
        credit = CREDIT_MARKER;
      end

      // Send phits and credits for absent channels
      if (state == LINK_UP && foreign_phits > 0) begin
        foreign_phits--;
        return make_phit({$urandom(), $urandom(), $urandom(), $urandom()}, KIND_BODY, 3'd7, credit);
      end
      if (state == LINK_UP && foreign_credits > 0 && credit == 3'd0 && NUM_VC < 6) begin
        foreign_credits--;
        return make_phit(make_totals(sent_phits, returned_credits), KIND_IDLE, 3'd0,
                         3'(NUM_VC + 1 + foreign_credits % (6 - NUM_VC)));
      end

      if (state == LINK_UP && send_enable) begin

        // Reserved phit for this slot
        foreach (reserved[index]) begin
          if (reserved[index].slot == slot) begin
            reserved_request request;
            request = reserved[index];
            reserved.delete(index);
            reserved_sent++;
            if (model != null) begin
              model.reserved_sent(port, slot, request.connection, request.payload, cycle);
            end
            return make_phit(request.payload, KIND_RESERVED, 3'(request.connection), credit);
          end
        end

        // Best-effort phit
        for (int turn = 1; turn <= NUM_VC; turn++) begin
          int vc;
          vc = (last_vc + turn) % NUM_VC;
          if (current[vc] == null && queue[vc].size() > 0 && may_send_on(vc)) begin
            current[vc] = queue[vc].pop_front();
            position[vc] = 0;
            if (model != null) begin
              model.packet_sent(current[vc], cycle);
            end
            if (cut_after_head >= 0) begin
              cut_cycle = cycle + cut_after_head;
              cut_after_head = -1;
            end
          end
          if (current[vc] != null && may_send_on(vc)) begin
            rtr_packet packet;
            logic [1:0] kind;
            packet = current[vc];
            kind = position[vc] == packet.length - 1 ? KIND_TAIL : KIND_BODY;
            last_vc = vc;
            router_occupancy[vc]++;
            sent_phits[vc]++;
            send_cycles[vc].push_back(bench_log::cycle);
            phits_sent++;
            position[vc]++;
            if (position[vc] == packet.length) begin
              current[vc] = null;
            end
            return make_phit(packet.phits[position[vc]-1], kind, 3'(vc), credit);
          end
        end
      end

      return make_idle(credit);
    endfunction

    // Idle with totals, with the injected faults
    function phit_t make_idle(input logic [2:0] credit);
      payload_t payload;
      if (lose_credits > 0 && credit != 3'd0 && credit != CREDIT_MARKER) begin
        lose_credits--;
        bench_log::note($sformatf("%s peer loses a credit for channel %0d on the line", port_name(port),
                                  int'(credit) - 1));
        payload = make_totals(sent_phits, returned_credits);
        return make_phit(payload, KIND_IDLE, 3'd0, 3'd0);
      end
      if (spurious_credits > 0 && credit == 3'd0) begin
        spurious_credits--;
        bench_log::note($sformatf("%s peer flips an idle credit field to channel 0", port_name(port)));
        payload = make_totals(sent_phits, returned_credits);
        return make_phit(payload, KIND_IDLE, 3'd0, 3'd1);
      end
      payload = make_totals(sent_phits, returned_credits);
      if (corrupt_totals > 0) begin
        corrupt_totals--;
        payload[0] = ~payload[0];
      end
      return make_phit(payload, KIND_IDLE, 3'd0, credit);
    endfunction

  endclass

endpackage
