// Link partition testbench
`timescale 1ns / 1ps
module rtr_link_tb;

  import rtr_pkg::NUM_VC;
  import rtr_pkg::VC_W;
  import rtr_pkg::PORT_W;
  import rtr_pkg::LEN_W;
  import rtr_pkg::NUM_PORTS;
  import rtr_pkg::SLOT_W;
  import rtr_tb_pkg::*;
  import rtr_ref_model_pkg::*;
  import rtr_link_peer_pkg::*;

  // Clock, resets and test pins
  real period;
  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Link pins
  phit_t link_rx_phit;
  phit_t link_tx_phit;
  logic link_clk_out;

  // Spine side
  logic [2:0] sp_port_id;
  logic sp_arr_valid;
  logic [VC_W-1:0] sp_arr_vc;
  logic sp_arr_tail;
  logic [NUM_VC-1:0] sp_head_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] sp_head_port;
  logic [NUM_VC-1:0][VC_W-1:0] sp_head_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] sp_head_len;
  logic [NUM_VC-1:0] sp_next_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] sp_next_port;
  logic [NUM_VC-1:0][VC_W-1:0] sp_next_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] sp_next_len;
  logic [NUM_VC-1:0] sp_after_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] sp_after_port;
  logic [NUM_VC-1:0][VC_W-1:0] sp_after_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] sp_after_len;
  phit_t sp_phit;
  logic sp_phit_bad;
  logic [PORT_W-1:0] sp_phit_port;
  logic sp_phit_resv;
  logic sp_slot_in_resv;
  logic [NUM_PORTS-1:0] sp_slot_out_mask;
  logic sp_credit_valid;
  logic [VC_W-1:0] sp_credit_vc;
  logic sp_link_up;
  logic sp_marker;
  logic sp_wq_empty;
  logic [31:0] sp_cfg_rdata;
  logic sp_cfg_rvalid;
  logic sp_grant_valid;
  logic [VC_W-1:0] sp_grant_vc;
  logic sp_grant_drop;
  phit_t sp_xin_phit;
  logic sp_xin_bad;
  logic [SLOT_W-1:0] sp_slot;
  logic sp_sched_valid;
  logic sp_swap;
  logic sp_phase_named;
  logic [3:0] sp_phase_delay;
  logic sp_retrain;
  logic sp_cfg_valid;
  logic sp_cfg_write;
  logic [7:0] sp_cfg_addr;
  logic [31:0] sp_cfg_wdata;

  rtr_link dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .link_rx_phit     (link_rx_phit),
    .link_tx_phit     (link_tx_phit),
    .link_clk_out     (link_clk_out),
    .sp_port_id       (sp_port_id),
    .sp_arr_valid     (sp_arr_valid),
    .sp_arr_vc        (sp_arr_vc),
    .sp_arr_tail      (sp_arr_tail),
    .sp_head_valid    (sp_head_valid),
    .sp_head_port     (sp_head_port),
    .sp_head_ovc      (sp_head_ovc),
    .sp_head_len      (sp_head_len),
    .sp_next_valid    (sp_next_valid),
    .sp_next_port     (sp_next_port),
    .sp_next_ovc      (sp_next_ovc),
    .sp_next_len      (sp_next_len),
    .sp_after_valid   (sp_after_valid),
    .sp_after_port    (sp_after_port),
    .sp_after_ovc     (sp_after_ovc),
    .sp_after_len     (sp_after_len),
    .sp_phit          (sp_phit),
    .sp_phit_bad      (sp_phit_bad),
    .sp_phit_port     (sp_phit_port),
    .sp_phit_resv     (sp_phit_resv),
    .sp_slot_in_resv  (sp_slot_in_resv),
    .sp_slot_out_mask (sp_slot_out_mask),
    .sp_credit_valid  (sp_credit_valid),
    .sp_credit_vc     (sp_credit_vc),
    .sp_link_up       (sp_link_up),
    .sp_marker        (sp_marker),
    .sp_wq_empty      (sp_wq_empty),
    .sp_cfg_rdata     (sp_cfg_rdata),
    .sp_cfg_rvalid    (sp_cfg_rvalid),
    .sp_grant_valid   (sp_grant_valid),
    .sp_grant_vc      (sp_grant_vc),
    .sp_grant_drop    (sp_grant_drop),
    .sp_xin_phit      (sp_xin_phit),
    .sp_xin_bad       (sp_xin_bad),
    .sp_slot          (sp_slot),
    .sp_sched_valid   (sp_sched_valid),
    .sp_swap          (sp_swap),
    .sp_phase_named   (sp_phase_named),
    .sp_phase_delay   (sp_phase_delay),
    .sp_retrain       (sp_retrain),
    .sp_cfg_valid     (sp_cfg_valid),
    .sp_cfg_write     (sp_cfg_write),
    .sp_cfg_addr      (sp_cfg_addr),
    .sp_cfg_wdata     (sp_cfg_wdata)
  );

  // Peer at the far end of the link
  rtr_link_peer peer;
  string test_name;
  int seed;

  // Core reset progress
  int reset_edges;
  bit outputs_defined;
  bit running;

  // Monitors
  bit hold_check;
  int link_drops;
  bit link_up_seen;
  int credits_reported [NUM_VC];
  int phits_sent [NUM_VC];
  int occupancy [NUM_VC];
  phit_t send_queue [$];

  // Heads driven on the link pin and phits reported to the spine
  bit rx_in_packet [8];
  longint head_driven [8];
  int arrived [NUM_VC];

  // Core clock
  initial begin
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // Judge the outputs from the second edge that samples the core reset low
  function automatic phit_t seen_phit();
    return outputs_defined ? link_tx_phit : make_training(0, 0, 0, 3'd0);
  endfunction

  always @(posedge clk) begin
    phit_t seen;
    phit_t xin;
    phit_t driven;
    if (running) begin
      bench_log::cycle++;
      seen = seen_phit();

      // Check the named link's hold after a core reset
      if (hold_check && outputs_defined && rst_n) begin
        if (sp_link_up) begin
          bench_log::error_of_kind("hold up", "named link up after a core reset before sp_retrain was asserted");
        end
        if (is_training(seen) && stage_of(seen)) begin
          bench_log::error_of_kind("hold stage", $sformatf(
              "named link sent a second-stage idle (epoch %0d, echo %0d) before sp_retrain was asserted",
              epoch_of(seen), echo_of(seen)));
        end
      end

      // Count credits reported to the spine
      if (outputs_defined && sp_credit_valid) begin
        if (int'(sp_credit_vc) >= NUM_VC) begin
          bench_log::error_of_kind("credit channel", $sformatf(
              "sp_credit_vc %0d reported, but only channels 0 to %0d exist", sp_credit_vc, NUM_VC - 1));
        end else begin
          credits_reported[sp_credit_vc]++;
          occupancy[sp_credit_vc]--;
          if (occupancy[sp_credit_vc] < 0) begin
            bench_log::error($sformatf("credit for channel %0d with nothing outstanding", sp_credit_vc));
          end
        end
      end

      // Follow the link state
      if (outputs_defined && rst_n) begin
        if (sp_link_up) begin
          link_up_seen = 1;
        end else if (link_up_seen) begin
          link_up_seen = 0;
          link_drops++;
        end
      end

      // Count arrivals reported to the spine
      if (outputs_defined && sp_arr_valid && int'(sp_arr_vc) < NUM_VC) begin
        arrived[sp_arr_vc]++;
      end

      // Feed the peer and the receive pin, noting the cycle each head is driven
      driven = peer.step(seen);
      link_rx_phit <= driven;
      if (is_packet_phit(driven)) begin
        if (!rx_in_packet[select_of(driven)]) begin
          head_driven[select_of(driven)] = bench_log::cycle;
        end
        rx_in_packet[select_of(driven)] = kind_of(driven) != KIND_TAIL;
      end
      sp_slot <= sp_slot + 1'b1;

      // Send one queued phit toward the peer when its channel has a credit
      xin = '0;
      if (sp_link_up && outputs_defined && send_queue.size() > 0) begin
        int vc;
        vc = int'(select_of(send_queue[0]));
        if (occupancy[vc] < 2) begin
          xin = send_queue.pop_front();
          occupancy[vc]++;
          phits_sent[vc]++;
        end
      end
      sp_xin_phit <= xin;

      // Count core clock edges in reset
      if (!rst_n && reset_edges < RESET_TO_PINS) begin
        reset_edges++;
        if (reset_edges == RESET_TO_PINS) begin
          outputs_defined = 1;
        end
      end
    end
  end

  // Wait whole core cycles
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse the core reset, or both resets, for COUNT cycles
  // Inputs change at the falling edge, away from the edge that samples them.
  task automatic reset_pulse(input int count, input bit configuration);
    @(negedge clk);
    reset_edges = 0;
    rst_n = 1'b0;
    if (configuration) begin
      cfg_rst_n = 1'b0;
    end
    cycles(count);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (configuration) begin
      bench_log::note("core and configuration resets end");
    end else begin
      bench_log::note("core reset ends");
    end
  endtask

  // Wait for both ends to come up
  task automatic wait_up(input int limit, input string what);
    for (int waited = 0; waited < limit; waited++) begin
      if (sp_link_up && peer.is_up()) begin
        bench_log::note($sformatf("link up %s", what));
        return;
      end
      cycles(1);
    end
    bench_log::error($sformatf("link not up %0d cycles %s", limit, what));
  endtask

  // Queue a best-effort packet of LENGTH phits on channel VC toward the peer
  function automatic void queue_packet(input int vc, input int length);
    for (int index = 0; index < length; index++) begin
      payload_t payload;
      payload = {$urandom(), $urandom(), $urandom(), $urandom()};
      send_queue.push_back(make_phit(payload, index == length - 1 ? KIND_TAIL : KIND_BODY, 3'(vc), 3'd0));
    end
  endfunction

  // Credits for absent channels are ignored, and every credit for a present channel reaches the spine
  task automatic test_credits();
    @(negedge clk);
    sp_phase_named = 1'b0;
    reset_pulse(6, 1);
    wait_up(600, "after the reset");

    // Interleave phits out with credits for absent channels in
    // At NUM_VC 6 every credit code names a channel, so only the phits go out.
    peer.foreign_credits = NUM_VC < 6 ? 60 : 0;
    for (int index = 0; index < 24; index++) begin
      queue_packet(index % NUM_VC, 2 + index % 4);
    end
    for (int waited = 0; waited < 2000 && (send_queue.size() > 0 || peer.foreign_credits > 0); waited++) begin
      cycles(1);
    end
    cycles(200);
    bench_log::note($sformatf("%0d absent-channel credits left to send", peer.foreign_credits));
    if (peer.foreign_credits > 0 || send_queue.size() > 0) begin
      bench_log::error("the peer did not send every absent-channel credit, or phits were left unsent");
    end

    // Compare the credits seen at both ends
    for (int vc = 0; vc < NUM_VC; vc++) begin
      bench_log::note($sformatf("channel %0d: %0d phits sent, %0d credits returned by the peer, %0d reported",
                                vc, phits_sent[vc], peer.returned_credits[vc], credits_reported[vc]));
      if (credits_reported[vc] != peer.returned_credits[vc] || credits_reported[vc] != phits_sent[vc]) begin
        bench_log::error($sformatf("channel %0d: %0d credits reported on sp_credit_valid, the peer returned %0d for %0d phits",
                                   vc, credits_reported[vc], peer.returned_credits[vc], phits_sent[vc]));
      end
    end
    if (link_drops != 0 || peer.router_trainings != 0) begin
      bench_log::error($sformatf("link went down %0d times while absent-channel credits arrived", link_drops));
    end
    if (peer.totals_checked == 0) begin
      bench_log::error("no idle totals from the partition were checked");
    end
  endtask

  // The named link stays in its first stage after a core reset until sp_retrain is asserted
  task automatic named_round(input string what);
    int epoch_before;
    hold_check = 1;
    cycles(400);
    hold_check = 0;
    bench_log::note($sformatf("named link held in its first stage for 400 cycles %s", what));
    epoch_before = peer.router_last_epoch;
    @(negedge clk);
    sp_retrain = 1'b1;
    cycles(30);
    @(negedge clk);
    sp_retrain = 1'b0;
    wait_up(600, $sformatf("after sp_retrain %s", what));

    // Check one epoch step for the level on sp_retrain
    if (peer.router_epoch != (epoch_before + 1) % 16) begin
      bench_log::error($sformatf("link came up in epoch %0d after sp_retrain, expected %0d", peer.router_epoch,
                                 (epoch_before + 1) % 16));
    end
  endtask

  task automatic test_named_hold();
    @(negedge clk);
    sp_phase_named = 1'b1;
    sp_phase_delay = 4'd4;
    reset_pulse(6, 1);
    named_round("after the first reset");
    cycles(100);
    reset_pulse(6, 0);
    named_round("after a core reset alone");
    cycles(100);
  endtask

  // Routing register writes against heads in flight
  rtr_ref_model routes;
  int granted [NUM_VC];
  int head_lag;
  int link_delay;
  int old_routes;
  int new_routes;

  function automatic string relative(input int offset);
    int count;
    string text;
    count = offset < 0 ? -offset : offset;
    text = count == 1 ? "1 cycle" : $sformatf("%0d cycles", count);
    return {text, offset < 0 ? " before" : " after"};
  endfunction

  function automatic string coordinates(input logic [31:0] word);
    return $sformatf("%0d,%0d,%0d,%0d", word[7:0], word[15:8], word[23:16], word[31:24]);
  endfunction

  // Route by the interface's rules from one value of each routing register, as the partition presents it
  function automatic void expected_route(input logic [31:0] coord, input logic [31:0] ring, input logic [31:0] dest,
                                         input int vc, input bit config_flag, output int port, output int ovc);
    int destination [4];
    for (int dimension = 0; dimension < 4; dimension++) begin
      routes.coord[dimension] = int'(coord[8*dimension +: 8]);
      routes.ring[dimension] = int'(ring[8*dimension +: 8]);
      destination[dimension] = int'(dest[8*dimension +: 8]);
    end
    routes.route(int'(sp_port_id), vc, destination, 0, port, ovc);
    port = routes.presented_port(port, config_flag);
  endfunction

  // Write one local register, or hold the bus idle when WRITE is 0
  task automatic drive_bus(input bit write, input logic [7:0] address, input logic [31:0] data);
    sp_cfg_valid = write;
    sp_cfg_write = write;
    sp_cfg_addr = address;
    sp_cfg_wdata = data;
  endtask

  task automatic local_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    drive_bus(1, address, data);
    @(negedge clk);
    drive_bus(0, '0, '0);
  endtask

  // Read one local register, whose data comes exactly 2 cycles later
  task automatic local_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    sp_cfg_valid = 1'b1;
    sp_cfg_write = 1'b0;
    sp_cfg_addr = address;
    @(negedge clk);
    sp_cfg_valid = 1'b0;
    @(negedge clk);
    if (sp_cfg_rvalid !== 1'b1) begin
      bench_log::error($sformatf("no read data 2 cycles after a read of %h", address));
    end
    data = sp_cfg_rdata;
  endtask

  // Read every phit of a 2-phit packet on channel VC once it has arrived, then wait for its credits
  task automatic grant_packet(input int vc);
    for (int phit = 0; phit < 2; phit++) begin
      for (int waited = 0; waited < 100 && arrived[vc] <= granted[vc]; waited++) begin
        @(negedge clk);
      end
      if (arrived[vc] <= granted[vc]) begin
        bench_log::error($sformatf("phit %0d of a packet on channel %0d was never reported", phit, vc));
      end
      @(negedge clk);
      sp_grant_valid = 1'b1;
      sp_grant_vc = VC_W'(vc);
      granted[vc]++;
      @(negedge clk);
      sp_grant_valid = 1'b0;
    end
    for (int waited = 0; waited < 100 && (sp_head_valid[vc] || peer.router_outstanding() > 0); waited++) begin
      @(negedge clk);
    end
  endtask

  // Wait for the first route presented on channel VC
  task automatic presented_route(input int vc, output int port, output int ovc);
    port = -1;
    ovc = -1;
    for (int waited = 0; waited < 100; waited++) begin
      @(negedge clk);
      if (sp_head_valid[vc]) begin
        port = int'(sp_head_port[vc]);
        ovc = int'(sp_head_ovc[vc]);
        return;
      end
    end
    bench_log::error($sformatf("no route presented on channel %0d", vc));
  endtask

  function automatic rtr_packet head_packet(input int vc, input logic [31:0] dest, input bit config_flag);
    int destination [4];
    rtr_packet packet;
    for (int dimension = 0; dimension < 4; dimension++) begin
      destination[dimension] = int'(dest[8*dimension +: 8]);
    end
    packet = make_packet(0, int'(sp_port_id), vc, destination, 2, 0);
    packet.config_flag = config_flag;
    packet.phits[0][42] = config_flag;
    packet.seal(0);
    return packet;
  endfunction

  function automatic string flag_text(input bit config_flag);
    return config_flag ? " with the configuration flag" : "";
  endfunction

  function automatic string presented_name(input int port);
    if (port < 0) begin
      return "nothing";
    end
    return port == DECODER_PORT ? "port 9 (the decoder)" : port_name(port);
  endfunction

  // Measure the cycles from queueing a packet in the peer to its head on the pin
  task automatic measure_head_lag();
    longint queued;
    int port;
    int ovc;
    head_driven[0] = -1;
    @(negedge clk);
    queued = bench_log::cycle;
    peer.send_packet(head_packet(0, 32'h0, 0));
    presented_route(0, port, ovc);
    grant_packet(0);
    head_lag = int'(head_driven[0] - queued);
    bench_log::note($sformatf("a head queued in the peer is driven %0d cycles later", head_lag));
  endtask

  // One head that leaves the alignment buffer OFFSET cycles after a write of ADDRESS is driven
  // A head driven in cycle c leaves the buffer in cycle c + 2 + d.
  task automatic route_trial(input string what, input logic [7:0] address, input logic [31:0] old_value,
                             input logic [31:0] new_value, input logic [31:0] fixed, input logic [31:0] dest,
                             input int vc, input bit config_flag, input int offset);
    int drive_offset;
    longint write_cycle;
    longint queue_cycle;
    int port;
    int ovc;
    int old_port;
    int old_ovc;
    int new_port;
    int new_ovc;
    logic [31:0] coord_before;
    logic [31:0] coord_after;
    logic [31:0] ring_before;
    logic [31:0] ring_after;

    // Derive both routes
    coord_before = address == 8'h00 ? old_value : fixed;
    coord_after = address == 8'h00 ? new_value : fixed;
    ring_before = address == 8'h00 ? fixed : old_value;
    ring_after = address == 8'h00 ? fixed : new_value;
    expected_route(coord_before, ring_before, dest, vc, config_flag, old_port, old_ovc);
    expected_route(coord_after, ring_after, dest, vc, config_flag, new_port, new_ovc);

    // Restore the old value
    local_write(address, old_value);
    cycles(4);

    // Queue the head and write the register in their planned cycles
    @(negedge clk);
    drive_offset = offset - 2 - link_delay;
    write_cycle = bench_log::cycle + 40;
    queue_cycle = write_cycle + drive_offset - head_lag;
    while (bench_log::cycle <= write_cycle || bench_log::cycle <= queue_cycle) begin
      if (bench_log::cycle == queue_cycle) begin
        peer.send_packet(head_packet(vc, dest, config_flag));
      end
      drive_bus(bench_log::cycle == write_cycle, address, new_value);
      @(negedge clk);
    end
    drive_bus(0, '0, '0);

    // Compare the first presentation with both routes
    presented_route(vc, port, ovc);
    if (head_driven[vc] - write_cycle != drive_offset) begin
      bench_log::error($sformatf("head driven %s the write, planned %s", relative(int'(head_driven[vc] - write_cycle)),
                                 relative(drive_offset)));
    end
    if (port == new_port && ovc == new_ovc) begin
      new_routes++;
    end else if (port == old_port && ovc == old_ovc) begin
      old_routes++;

      // A head that leaves the buffer after one that took the new route is routed after the write as well
      if (new_routes > 0) begin
        bench_log::error($sformatf(
            "head for %s on channel %0d%s, leaving the alignment buffer %s the %s write (%s to %s), takes the old route after an earlier head took the new one",
            coordinates(dest), vc, flag_text(config_flag), relative(offset), what, coordinates(old_value),
            coordinates(new_value)));
      end
    end else begin
      bench_log::error($sformatf(
          "head for %s on channel %0d%s, leaving the alignment buffer %s the %s write (%s to %s), is routed to %s channel %0d; the old value gives %s channel %0d and the new one %s channel %0d",
          coordinates(dest), vc, flag_text(config_flag), relative(offset), what, coordinates(old_value),
          coordinates(new_value), presented_name(port), ovc, presented_name(old_port), old_ovc,
          presented_name(new_port), new_ovc));
    end
    grant_packet(vc);
  endtask

  // Sweep the head from 6 cycles before the write to 10 after it
  task automatic route_sweep(input string what, input logic [7:0] address, input logic [31:0] old_value,
                             input logic [31:0] new_value, input logic [31:0] fixed, input logic [31:0] dest,
                             input int vc, input bit config_flag = 0);
    bench_log::note($sformatf("%s %s to %s, heads for %s on channel %0d%s", what, coordinates(old_value),
                              coordinates(new_value), coordinates(dest), vc, flag_text(config_flag)));
    local_write(address == 8'h00 ? 8'h01 : 8'h00, fixed);
    old_routes = 0;
    new_routes = 0;
    for (int offset = -6; offset <= 10; offset++) begin
      route_trial(what, address, old_value, new_value, fixed, dest, vc, config_flag, offset);
    end
    bench_log::note($sformatf("%0d heads took the old route and %0d the new one", old_routes, new_routes));
    if (new_routes == 0) begin
      bench_log::error("the sweep did not reach the heads routed after the write");
    end
  endtask

  // Heads from xn around COORD and RING writes
  task automatic test_route_write();
    @(negedge clk);
    sp_port_id = 3'd1;
    sp_phase_named = 1'b0;
    reset_pulse(6, 1);
    wait_up(600, "after the reset");
    routes = new();
    measure_head_lag();

    // Take the link's alignment delay from STATUS
    begin
      logic [31:0] status;
      local_read(8'h18, status);
      link_delay = int'(status[7:4]);
      bench_log::note($sformatf("STATUS %h, alignment delay %0d", status[7:0], link_delay));
    end

    // Move the router from 3,4,0,1 to 6,5,6,2 in rings of 8
    route_sweep("COORD", 8'h00, 32'h0100_0403, 32'h0206_0506, 32'h0808_0808, 32'h0300_0506, 0);
    route_sweep("COORD", 8'h00, 32'h0100_0403, 32'h0206_0506, 32'h0808_0808, 32'h0300_0506, 1);

    // Move the router onto the heads' destination, where a configuration packet is presented for the decoder
    route_sweep("COORD", 8'h00, 32'h0100_0403, 32'h0206_0506, 32'h0808_0808, 32'h0206_0506, 0, 1);
    route_sweep("COORD", 8'h00, 32'h0100_0403, 32'h0206_0506, 32'h0808_0808, 32'h0206_0506, 0, 0);

    // Grow one ring from 8 to 16, in z toward minus and in y where the old route takes the wrap link
    route_sweep("RING", 8'h01, 32'h0808_0808, 32'h0810_0808, 32'h0105_0403, 32'h0102_0403, 0);
    route_sweep("RING", 8'h01, 32'h0808_0808, 32'h0808_1008, 32'h0100_0703, 32'h0100_0103, 0);
  endtask

  // Watchdogs in cycles and in time
  longint cycle_limit;

  always @(negedge clk) begin
    if (bench_log::cycle > cycle_limit) begin
      watchdog_fail($sformatf("%0d cycles", cycle_limit));
    end
  end

  initial begin
    #(200000.0);
    watchdog_fail("200 us");
  end

  function automatic void watchdog_fail(input string what);
    bench_log::error($sformatf("watchdog: run %s still going after %s", test_name, what));
    $display("BENCH FAIL: watchdog");
    $finish;
  endfunction

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "credits";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle_limit = 10000;

    // Drive every input
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_rx_phit = make_training(0, 0, 0, 3'd0);
    sp_port_id = 3'd0;
    sp_grant_valid = 1'b0;
    sp_grant_vc = '0;
    sp_grant_drop = 1'b0;
    sp_xin_phit = '0;
    sp_xin_bad = 1'b0;
    sp_slot = '0;
    sp_sched_valid = 1'b0;
    sp_swap = 1'b0;
    sp_phase_named = 1'b0;
    sp_phase_delay = '0;
    sp_retrain = 1'b0;
    sp_cfg_valid = 1'b0;
    sp_cfg_write = 1'b0;
    sp_cfg_addr = '0;
    sp_cfg_wdata = '0;
    reset_edges = 0;
    outputs_defined = 0;
    hold_check = 0;
    link_drops = 0;
    link_up_seen = 0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      credits_reported[vc] = 0;
      phits_sent[vc] = 0;
      occupancy[vc] = 0;
      arrived[vc] = 0;
      granted[vc] = 0;
    end
    for (int vc = 0; vc < 8; vc++) begin
      rx_in_packet[vc] = 0;
      head_driven[vc] = -1;
    end

    // Peer two cycles away in each direction
    peer = new(0, null);
    peer.latency_to_router = 2;
    peer.latency_from_router = 2;
    peer.fill_pipes();
    running = 1;

    $display("run %s: NUM_VC %0d, period %0.2f ns", test_name, NUM_VC, period);
    case (test_name)
      "credits": test_credits();
      "named_hold": test_named_hold();
      "route_write": test_route_write();
      default: bench_log::error($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", bench_log::cycle);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_log::errors);
    end
    $finish;
  end

endmodule
