// Router top-level testbench
`timescale 1ns / 1ps
module gardena_rtr_tb;

  import rtr_pkg::NUM_VC;
  import rtr_tb_pkg::*;
  import rtr_ref_model_pkg::*;
  import rtr_link_peer_pkg::*;
  import rtr_node_peer_pkg::*;

  // Clocks, reset and test pins
  real ref_period;
  logic ref_clk;
  logic test_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Ports by number: links 0..7, node 8
  phit_t rx [PORTS];
  phit_t tx [PORTS];
  logic [1:0] node_next;
  logic clk_out [PORTS];

  gardena_rtr dut (
    .link_xp_rx_phit(rx[0]),
    .link_xn_rx_phit(rx[1]),
    .link_yp_rx_phit(rx[2]),
    .link_yn_rx_phit(rx[3]),
    .link_zp_rx_phit(rx[4]),
    .link_zn_rx_phit(rx[5]),
    .link_tp_rx_phit(rx[6]),
    .link_tn_rx_phit(rx[7]),
    .link_xp_tx_phit(tx[0]),
    .link_xn_tx_phit(tx[1]),
    .link_yp_tx_phit(tx[2]),
    .link_yn_tx_phit(tx[3]),
    .link_zp_tx_phit(tx[4]),
    .link_zn_tx_phit(tx[5]),
    .link_tp_tx_phit(tx[6]),
    .link_tn_tx_phit(tx[7]),
    .node_in_phit(rx[8]),
    .node_in_next(node_next),
    .node_out_phit(tx[8]),
    .ref_clk(ref_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_out_xp(clk_out[0]),
    .clk_out_xn(clk_out[1]),
    .clk_out_yp(clk_out[2]),
    .clk_out_yn(clk_out[3]),
    .clk_out_zp(clk_out[4]),
    .clk_out_zn(clk_out[5]),
    .clk_out_tp(clk_out[6]),
    .clk_out_tn(clk_out[7]),
    .clk_out_node(clk_out[8])
  );

  // Models
  rtr_ref_model model;
  rtr_link_peer peers [LINKS];
  rtr_node_peer node;
  string test_name;
  int seed;
  int next_id;

  // Pin reset progress, in core clock edges since rst_n fell
  int reset_edges = 0;
  bit outputs_defined = 0;

  // Monitor state
  bit running;
  bit pin_training [PORTS];
  longint training_seen [PORTS];
  bit marker_check;
  longint marker_base;
  int marker_frame;
  int markers_checked;
  int training_markers;

  // Single-channel rate
  bit stream_watch;
  longint stream_first [PORTS*8];
  longint stream_last [PORTS*8];
  longint stream_phits [PORTS*8];

  // Workload measurement
  bit measuring;
  longint payload_phits;
  longint port_phits [PORTS];
  bit refill;
  rtr_packet refill_template [PORTS];

  // Reference clock
  initial begin
    ref_period = 10.0;
    void'($value$plusargs("period_ns=%f", ref_period));
    ref_clk = 1'b0;
    forever begin
      #(ref_period / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // Forwarded clock checks
  longint clock_edges [PORTS];
  realtime last_rise;
  real expected_core_period;
  bit period_check;
  int period_errors;

  for (genvar port = 0; port < PORTS; port++) begin : g_clock_edges
    initial clock_edges[port] = 0;
    always @(posedge clk_out[port]) clock_edges[port]++;
  end

  always @(posedge clk_out[0]) begin
    realtime now;
    now = $realtime;
    for (int port = 1; port < PORTS; port++) begin
      if (clk_out[port] !== 1'b1) begin
        bench_log::error($sformatf("clk_out_%s is low when clk_out_xp rises", port_name(port)));
      end
    end
    if (period_check && last_rise > 0.0) begin
      if (now - last_rise < expected_core_period * 0.99 || now - last_rise > expected_core_period * 1.01) begin
        period_errors++;
        if (period_errors < 4) begin
          bench_log::error($sformatf("core clock period %0.3f ns, expected %0.3f ns", now - last_rise,
                                     expected_core_period));
        end
      end
    end
    last_rise = now;
  end

  // Count core clock edges in the pin reset
  // The outputs are undefined after power-up until the reset reaches them, so they are judged only from then on.
  always @(negedge rst_n) begin
    reset_edges = 0;
  end

  always @(posedge clk_out[0]) begin
    if (!rst_n && reset_edges < RESET_TO_PINS) begin
      reset_edges++;
      if (reset_edges == RESET_TO_PINS && !outputs_defined) begin
        outputs_defined = 1;
        bench_log::note("pin reset reached the outputs");
      end
    end
  end

  // Stand in the reset value for an output that the reset has not reached
  function automatic phit_t reset_value();
    return make_phit('0, KIND_IDLE, SELECT_TRAINING, 3'd0);
  endfunction

  // Check for training idles once the pin reset has reached the outputs, with an all-zero payload on links
  function automatic void check_reset_output(input int port, input phit_t phit);
    if (!is_training(phit) || (port < LINKS && payload_of(phit) != '0)) begin
      bench_log::error_of_kind($sformatf("reset %0d", port), $sformatf(
          "%s: %s %0d core clock edges into the pin reset, expected %s", port_name(port), phit_text(phit),
          reset_edges, port < LINKS ? "a first-stage training idle with an all-zero payload" : "a training idle"));
    end
  endfunction

  // Trace of the pins for debugging
  longint trace_from;
  longint trace_to;
  int trace_port;

  function automatic string phit_text(input phit_t phit);
    return $sformatf("k%0d s%0d c%0d %h", kind_of(phit), select_of(phit), credit_of(phit), payload_of(phit));
  endfunction

  // Check frame markers, training idles included
  function automatic void check_marker(input int port, input phit_t phit);
    longint phase;
    if (!marker_check) begin
      return;
    end
    phase = (bench_log::cycle - marker_base) % marker_frame;
    if (credit_of(phit) == CREDIT_MARKER) begin
      markers_checked++;
      if (is_training(phit)) begin
        training_markers++;
      end
      assert (phase == 0)
      else bench_log::error_of_kind($sformatf("marker %0d", port), $sformatf(
          "%s: frame marker %0d cycles after the expected slot-0 position%s", port_name(port), phase,
          is_training(phit) ? " in a training idle" : ""));
    end else if (phase == 0 && credit_of(phit) == 3'd0) begin
      bench_log::error_of_kind($sformatf("no marker %0d", port), $sformatf(
          "%s: no frame marker and no credit in slot 0%s", port_name(port),
          is_training(phit) ? " of a training idle" : ""));
    end
  endfunction

  // Watch one router output
  function automatic void monitor(input int port, input phit_t phit);
    int credit;
    begin
      if (is_training(phit)) begin
        if (!pin_training[port]) begin
          pin_training[port] = 1;
          training_seen[port] = bench_log::cycle;
          model.unsettled[port] = 1;
          model.link_training(port);
          model.output_restart(port);
        end
        check_marker(port, phit);
        return;
      end
      pin_training[port] = 0;
    end

    // Credit field
    credit = int'(credit_of(phit));
    check_marker(port, phit);
    if (credit != 0 && credit != int'(CREDIT_MARKER)) begin
      model.pin_credit(port, credit - 1);
    end

    if (stream_watch && is_packet_phit(phit)) begin
      int index;
      index = port * 8 + int'(select_of(phit));
      if (stream_phits[index] == 0) begin
        stream_first[index] = bench_log::cycle;
      end
      stream_last[index] = bench_log::cycle;
      stream_phits[index]++;
    end

    case (kind_of(phit))
      KIND_BODY, KIND_TAIL: model.observe_packet_phit(port, phit, bench_log::cycle);
      KIND_RESERVED: model.observe_reserved(port, phit, bench_log::cycle);
      default: ;
    endcase
    if (measuring && kind_of(phit) != KIND_IDLE) begin
      payload_phits++;
      port_phits[port]++;
    end
  endfunction

  // Step the peers once a core cycle, half a cycle away from the router's edges
  always @(negedge clk_out[0]) begin
    phit_t next_rx [PORTS];
    phit_t seen [PORTS];
    logic [1:0] select;
    if (running) begin
      bench_log::cycle++;
      for (int port = 0; port < PORTS; port++) begin
        if (clk_out[port] !== 1'b0) begin
          bench_log::error($sformatf("clk_out_%s is high when clk_out_xp falls", port_name(port)));
        end
        if (bench_log::cycle >= trace_from && bench_log::cycle <= trace_to && (trace_port < 0 || trace_port == port)) begin
          $display("[%0d] %s tx %s | rx %s", bench_log::cycle, port_name(port), phit_text(tx[port]), phit_text(rx[port]));
        end
        seen[port] = outputs_defined ? tx[port] : reset_value();
        if (!rst_n && reset_edges >= RESET_TO_PINS) begin
          check_reset_output(port, tx[port]);
        end
        monitor(port, seen[port]);
      end
      model.check_credits(bench_log::cycle);
      model.check_reserved_lost(bench_log::cycle);
      for (int link = 0; link < LINKS; link++) begin
        next_rx[link] = peers[link].step(seen[link]);
      end
      next_rx[NODE] = node.step(seen[NODE], select);
      for (int port = 0; port < PORTS; port++) begin
        rx[port] <= next_rx[port];
      end
      node_next <= select;
      if (refill) begin
        refill_queues();
      end
    end
  end

  // Keep the workload queues full
  function automatic void refill_queues();
    for (int port = 0; port < PORTS; port++) begin
      rtr_packet packet;
      rtr_packet template_packet;
      template_packet = refill_template[port];
      if (template_packet == null) begin
        continue;
      end
      if ((port < LINKS ? peers[port].queued_phits() : node.queued_phits()) < 2 * template_packet.length) begin
        packet = make_packet(next_id++, port, template_packet.source_vc, template_packet.dest, template_packet.length,
                             template_packet.traffic_class);
        if (port < LINKS) begin
          peers[port].send_packet(packet);
        end else begin
          node.send_packet(packet);
        end
      end
    end
  endfunction

  // One channel must have carried LENGTH phits back to back
  function automatic void check_stream(input int port, input int vc, input int length, input string what);
    int index;
    index = port * 8 + vc;
    if (stream_phits[index] != length) begin
      bench_log::error($sformatf("%s: %0d phits on channel %0d, expected %0d", what, stream_phits[index], vc, length));
    end else if (stream_last[index] - stream_first[index] + 1 != length) begin
      bench_log::error($sformatf("%s: %0d phits took %0d cycles on channel %0d", what, length,
                                 stream_last[index] - stream_first[index] + 1, vc));
    end else begin
      bench_log::note($sformatf("%s: %0d phits in %0d cycles on channel %0d", what, length, length, vc));
    end
  endfunction

  // Wait in core cycles
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_out[0]);
  endtask

  // Wait for a condition with a limit
  task automatic wait_links_up(input int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit all_up;
      all_up = 1;
      for (int link = 0; link < LINKS; link++) begin
        all_up &= peers[link].is_up();
      end
      if (all_up) begin
        bench_log::note($sformatf("all links up (%s) after %0d cycles", what, waited));
        return;
      end
      cycles(1);
      waited++;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!peers[link].is_up()) begin
        bench_log::error($sformatf("%s link not up %0d cycles after %s", port_name(link), limit, what));
      end
    end
  endtask

  // Route a packet from PORT to a destination
  function automatic rtr_packet packet_to(input int port, input int vc, input int dest [4], input int length,
                                          input int traffic_class);
    return make_packet(next_id++, port, vc, dest, length, traffic_class);
  endfunction

  function automatic void send(input rtr_packet packet);
    if (packet.source < LINKS) begin
      peers[packet.source].send_packet(packet);
    end else begin
      node.send_packet(packet);
    end
  endfunction

  // Destination one hop away through an output port
  function automatic void neighbour(input int out_port, output int dest [4]);
    dest = model.coord;
    if (out_port < LINKS) begin
      int dimension;
      dimension = out_port / 2;
      dest[dimension] = (model.coord[dimension] + (out_port % 2 == 0 ? 1 : model.ring[dimension] - 1)) %
                        model.ring[dimension];
    end
  endfunction

  // Configuration through the node port, seven commands to a packet
  // A packet that follows a read packet waits until all of that packet's replies have arrived, which keeps each
  // run's replies in a known order. The run config_behind_read sends a packet right behind a read packet.
  task automatic config_commands_send(input logic [47:0] commands [$]);
    while (commands.size() > 0) begin
      logic [47:0] chunk [$];
      rtr_packet packet;
      int reads;
      int count;
      int waited;
      chunk = {};
      reads = 0;
      while (chunk.size() < 7 && commands.size() > 0) begin
        reads += int'(commands[0][47] && commands[0][46]);
        chunk.push_back(commands.pop_front());
      end
      count = model.replies.size();
      packet = make_config_packet(next_id++, model.coord, chunk);
      node.send_packet(packet);

      // Wait for the replies before the next packet
      if (reads > 0 && commands.size() > 0) begin
        waited = 0;
        while (model.replies.size() < count + reads && waited < 2000) begin
          cycles(1);
          waited++;
        end
        if (model.replies.size() < count + reads) begin
          bench_log::error($sformatf("%0d of %0d replies to a read packet arrived, the %0d commands behind it not sent",
                                     model.replies.size() - count, reads, commands.size()));
          return;
        end
      end
    end
  endtask

  // Wait until the node has sent everything
  task automatic node_drain(input int limit);
    int waited;
    waited = 0;
    while (node.queued_phits() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      bench_log::error("node port did not drain its queue");
    end
  endtask

  // Read a register and wait for its reply
  // The reply can queue behind node-bound packets whose link channels are still in their ramp under the credit
  // rule, each of which takes several round trips, so the wait is long.
  task automatic read_register(input int address, output logic [31:0] data);
    int count;
    int waited;
    logic [47:0] commands [$];
    count = model.replies.size();
    commands = {read_command(address)};
    config_commands_send(commands);
    waited = 0;
    while (model.replies.size() == count && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (model.replies.size() == count) begin
      bench_log::error($sformatf("no reply to a read of %h", address));
      data = 'x;
      return;
    end
    data = model.replies[model.replies.size()-1].data;
  endtask

  // Write registers, then read ID back as a fence
  task automatic write_registers(input logic [47:0] commands [$]);
    logic [31:0] data;
    config_commands_send(commands);
    read_register(ADDRESS_ID, data);
  endtask

  // Slot table word for a link
  function automatic logic [47:0] table_write(input int link, input int word, input logic [15:0] even_entry,
                                              input logic [15:0] odd_entry);
    return write_command(ADDRESS_TABLE | (link << 7) | word, {odd_entry, even_entry});
  endfunction

  // One connection in a slot entry
  function automatic logic [15:0] slot_entry(input int output_port_0, input int next_0, input int output_port_1,
                                             input int next_1, input int output_port_2, input int next_2,
                                             input int link);
    logic [15:0] entry;
    int ports [3];
    int nexts [3];
    ports = '{output_port_0, output_port_1, output_port_2};
    nexts = '{next_0, next_1, next_2};
    entry = 16'h8000;
    for (int connection = 0; connection < 3; connection++) begin
      if (ports[connection] < 0) begin
        entry[5*connection +: 5] = 5'b11000;
      end else begin
        entry[5*connection +: 3] = 3'(ports[connection] > link ? ports[connection] - 1 : ports[connection]);
        entry[5*connection+3 +: 2] = 2'(nexts[connection]);
      end
    end
    return entry;
  endfunction

  // Set the slot phase of every link peer: slot 0 reaches the router pin at OFFSET modulo the frame
  function automatic void set_offsets(input int offsets [LINKS], input int named, input int delay);
    for (int link = 0; link < LINKS; link++) begin
      peers[link].arrival_offset = offsets[link];
      model.link_delay[link] = delay + offsets[named] - offsets[link];
      if (model.link_delay[link] < 0 || model.link_delay[link] > 15) begin
        model.link_delay[link] = -1;
      end
    end
    bench_log::note($sformatf("slot 0 reaches the pins at offsets %p, named %s, expected delays %p", offsets,
                              port_name(named), model.link_delay));
    marker_base = offsets[named] + RX_TO_ALIGNED + delay + MARKER_LAG;
    marker_frame = peers[named].frame_length;
  endfunction

  // Power up and configure routing and phase
  task automatic bring_up(input int coord [4], input int ring [4], input int named, input int delay);
    int offsets [LINKS];
    int waited;
    for (int link = 0; link < LINKS; link++) begin
      offsets[link] = peers[link].arrival_offset;
    end
    set_offsets(offsets, named, delay);
    rst_n = 1'b0;
    #(ref_period * 5);
    rst_n = 1'b1;
    bench_log::note("pin reset released");

    // Node port usable once node_out_phit leaves its training idles
    waited = 0;
    while ((node.router_resets == 0 || node.router_training) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    configure(coord, ring, named, delay);
  endtask

  // Routing registers and phase in one packet, then wait for the phase retrain
  task automatic configure(input int coord [4], input int ring [4], input int named, input int delay);
    logic [47:0] commands [$];
    logic [31:0] data;
    longint write_cycle;
    commands = {
      write_command(ADDRESS_COORD, {8'(coord[3]), 8'(coord[2]), 8'(coord[1]), 8'(coord[0])}),
      write_command(ADDRESS_RING, {8'(ring[3]), 8'(ring[2]), 8'(ring[1]), 8'(ring[0])}),
      write_command(ADDRESS_PHASE, 32'((delay << 8) | 8 | named))
    };
    config_commands_send(commands);
    node_drain(200);
    write_cycle = bench_log::cycle;
    cycles(40);
    read_register(ADDRESS_ID, data);
    bench_log::note($sformatf("router ID %h", data));

    // The retrain follows the named link's first marker after the write
    cycles(int'(write_cycle + peers[named].frame_length + 2 * PHY_LATENCY - bench_log::cycle));
    wait_links_up(3000, "the phase write");
    marker_check = 1;
    period_check = 1;
    last_rise = 0.0;
  endtask

  // Send whole shadow halves, which take about a cycle a word
  task automatic write_tables(input logic [47:0] table_writes [$]);
    config_commands_send(table_writes);
    node_drain(3000);
  endtask

  // Write a schedule, commit it, and wait for the swap
  task automatic commit_schedule(input logic [47:0] table_writes [$]);
    logic [47:0] commands [$];
    logic [31:0] status;
    int waited;
    write_tables(table_writes);
    commands = {write_command(ADDRESS_FRAME, 32'd255), write_command(ADDRESS_COMMIT, 32'd1)};
    write_registers(commands);
    waited = 0;
    do begin
      cycles(64);
      read_register(ADDRESS_STATUS, status);
      waited++;
    end while (status[9] && waited < 12);
    if (status[9] || !status[8]) begin
      bench_log::error($sformatf("commit did not complete, STATUS %h", status));
    end
    model.apply_swap();
  endtask

  // Wait for all traffic to leave and every credit to come back
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int busy;
      busy = model.outstanding(0) + node.queued_phits() + node.router_outstanding();
      for (int link = 0; link < LINKS; link++) begin
        busy += peers[link].queued_phits() + peers[link].router_outstanding();
      end
      if (busy == 0) begin
        break;
      end
      cycles(1);
      waited++;
    end
    cycles(20);
  endtask

  // Final checks and verdict
  task automatic finish_run();
    refill = 0;
    drain(3000);
    void'(model.outstanding(1));
    model.check_unfinished();
    model.check_reserved_lost(bench_log::cycle + 100);
    for (int link = 0; link < LINKS; link++) begin
      if (peers[link].router_outstanding() != 0) begin
        bench_log::error($sformatf("%s: %0d credits never returned", port_name(link),
                                   peers[link].router_outstanding()));
      end
    end
    if (node.router_outstanding() != 0) begin
      bench_log::error($sformatf("node: %0d credits never returned", node.router_outstanding()));
    end
    for (int port = 1; port < PORTS; port++) begin
      if (clock_edges[port] < clock_edges[0] - 1 || clock_edges[port] > clock_edges[0] + 1) begin
        bench_log::error($sformatf("clk_out_%s rose %0d times, clk_out_xp %0d", port_name(port), clock_edges[port],
                                   clock_edges[0]));
      end
    end
    if (clock_edges[0] == 0) begin
      bench_log::error("forwarded clocks never toggled");
    end
    $display("FIGURE cycles %0d", bench_log::cycle);
    $display("summary: %0d packets predicted, %0d delivered, %0d cut, %0d phits, %0d reserved predicted, %0d seen, %0d markers checked (%0d in training)",
             model.packets_predicted, model.packets_delivered, model.packets_cut, model.phits_delivered,
             model.reserved_predicted, model.reserved_seen, markers_checked, training_markers);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_log::errors);
    end
    $finish;
  endtask

  // Default torus position: every link one hop from a neighbour, no wrap links
  int default_coord [4] = '{1, 1, 1, 1};
  int default_ring [4] = '{4, 4, 4, 4};

  `include "gardena_rtr_tb_tests.svh"
  `include "gardena_rtr_tb_cuts.svh"
  `include "gardena_rtr_tb_config.svh"

  // Watchdogs in core cycles and in time, the second for a stopped clock
  longint cycle_limit;

  always @(negedge clk_out[0]) begin
    if (bench_log::cycle > cycle_limit) begin
      watchdog_fail($sformatf("%0d core cycles", cycle_limit));
    end
  end

  initial begin
    int limit_ns;
    limit_ns = 40000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    watchdog_fail($sformatf("%0d ns", limit_ns));
  end

  function automatic void watchdog_fail(input string what);
    bench_log::error($sformatf("watchdog: run %s still going after %s", test_name, what));
    $display("BENCH FAIL: watchdog");
    $finish;
  endfunction

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycle_limit = 12000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    trace_from = 0;
    trace_to = -1;
    trace_port = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("trace_port=%d", trace_port));
    void'($urandom(seed));
    next_id = 1;
    rst_n = 1'b1;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    node_next = 2'd0;
    for (int port = 0; port < PORTS; port++) begin
      rx[port] = make_phit('0, KIND_IDLE, SELECT_TRAINING, 3'd0);
      pin_training[port] = 0;
      port_phits[port] = 0;
      refill_template[port] = null;
      for (int vc = 0; vc < 8; vc++) begin
        stream_phits[port * 8 + vc] = 0;
      end
    end
    rx[NODE] = '0;
    gardena_pll_ctrl::force_unlock = 1'b0;
    model = new();
    for (int link = 0; link < LINKS; link++) begin
      peers[link] = new(link, model);
    end
    node = new(model);
    marker_check = 0;
    markers_checked = 0;
    training_markers = 0;
    stream_watch = 0;
    measuring = 0;
    payload_phits = 0;
    refill = 0;
    expected_core_period = ref_period / 10.0;
    period_check = 0;
    period_errors = 0;
    last_rise = 0.0;

    // Start the pin reset with a falling edge
    // Event-driven simulation clears the asynchronous synchronizers only on that edge, where silicon clears
    // them on the low level, and a synchronizer left at 1 would release the core for one cycle.
    #0.001;
    rst_n = 1'b0;
    running = 1;
    $display("run %s: NUM_VC %0d, reference period %0.2f ns", test_name, NUM_VC, ref_period);
    run_test(test_name);
    finish_run();
  end

endmodule
