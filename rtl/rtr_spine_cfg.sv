// Configuration decoder
module rtr_spine_cfg
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,

  // Configuration phits from the node output
  input  logic rx_valid,
  input  logic [PAYLOAD_W-1:0] rx_payload,
  input  logic [VC_W-1:0] rx_vc,
  input  logic rx_head,
  input  logic rx_tail,
  input  logic rx_bad,
  output logic decoder_credit_valid,
  output logic [VC_W-1:0] decoder_credit_vc,
  output logic decoder_backlog,

  // Settings used in the spine
  output logic [31:0] coord,
  output logic [31:0] ring,
  output logic sched_valid,
  output logic node_marker,

  // Reply source, allocator input 9
  output logic reply_arr_valid,
  output logic [VC_W-1:0] reply_arr_vc,
  output logic reply_arr_tail,
  output logic [NUM_VC-1:0] reply_head_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] reply_head_port,
  output logic [NUM_VC-1:0][VC_W-1:0] reply_head_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] reply_head_len,
  output logic [NUM_VC-1:0] reply_next_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] reply_next_port,
  output logic [NUM_VC-1:0][VC_W-1:0] reply_next_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] reply_next_len,
  input  logic reply_grant_valid,
  input  logic reply_grant_drop,
  output logic [PHIT_W-1:0] reply_phit,
  output logic reply_at_s1,

  // PLL divider
  output logic pll_request,
  output logic [5:0] pll_request_div,
  input  logic pll_done,

  // Partition state
  input  logic [NUM_LINKS-1:0] link_up,
  input  logic [NUM_LINKS-1:0] link_marker,
  input  logic [NUM_LINKS-1:0] link_wq_empty,
  input  logic [NUM_LINKS-1:0][31:0] link_cfg_rdata,
  input  logic [NUM_LINKS-1:0] link_cfg_rvalid,

  // Partition schedule and configuration bus
  output logic [NUM_LINKS-1:0][SLOT_W-1:0] link_slot,
  output logic [NUM_LINKS-1:0] link_sched_valid,
  output logic [NUM_LINKS-1:0] link_swap,
  output logic [NUM_LINKS-1:0] link_retrain,
  output logic [NUM_LINKS-1:0] link_phase_named,
  output logic [3:0] link_phase_delay,
  output logic [NUM_LINKS-1:0] link_cfg_valid,
  output logic link_cfg_write,
  output logic [7:0] link_cfg_addr,
  output logic [31:0] link_cfg_wdata,

  // Counted events
  input  logic [7:0] resv_conflicts,
  input  logic node_resv_drop
);

  localparam logic [11:0] ID_CODE = 12'h6A7;
  localparam logic [5:0] DIV_DEFAULT = 6'd10;
  localparam logic [2:0] COMMIT_SETTLE = 3'd7;
  localparam logic [1:0] READ_WAIT = 2'd3;
  localparam int COUNTERS = 5;

  // Size the packet FIFO
  // The allocator holds new heads for the node output once more than BACKLOG phits wait. The 8 phits
  // granted before the hold takes effect, and 3 more of the open packet on each channel, still arrive.
  localparam int BACKLOG = 4;
  localparam int FIFO_DEPTH = BACKLOG + 8 + 3 * NUM_VC;

  // Global addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_COORD = 14'h0001;
  localparam logic [13:0] ADDR_RING = 14'h0002;
  localparam logic [13:0] ADDR_PHASE = 14'h0003;
  localparam logic [13:0] ADDR_FRAME = 14'h0004;
  localparam logic [13:0] ADDR_COMMIT = 14'h0005;
  localparam logic [13:0] ADDR_PLL = 14'h0006;
  localparam logic [13:0] ADDR_STATUS = 14'h0007;
  localparam logic [13:0] ADDR_COUNTER = 14'h0008;

  // Partition local addresses
  localparam logic [7:0] LOCAL_COORD = 8'h00;
  localparam logic [7:0] LOCAL_RING = 8'h01;

  logic front_ready;
  logic front_first;
  logic front_good;
  logic [VC_W-1:0] front_vc;
  logic [95:0] front_data;
  logic pop;
  logic crc_fail;
  logic crc_fail_q;
  logic crc_request;
  logic [31:0] crc_seed;
  logic [PAYLOAD_W-1:0] crc_data;
  logic crc_tail;
  logic crc_taken;
  logic [31:0] crc_result;

  logic second;
  logic [NUM_VC-1:0] packet_good;
  logic [47:0] command;
  logic command_good;
  logic command_valid;
  logic command_read;
  logic [13:0] command_addr;
  logic [31:0] command_data;
  logic [2:0] command_link;
  logic is_global;
  logic is_local;
  logic is_table;
  logic is_table_write;
  logic is_held;
  logic is_pll_write;
  logic table_spacing;
  logic table_last_valid;
  logic [2:0] table_last_link;
  logic commit_hold;
  logic pll_pending;
  logic reply_full;
  logic execute;
  logic step;
  logic held_last;

  logic read_busy;
  logic [1:0] read_count;
  logic [31:0] read_capture;
  logic [31:0] global_rdata;
  logic reply_push;
  logic [31:0] reply_data;

  logic [2:0] phase_link;
  logic phase_enable;
  logic [3:0] phase_delay;
  logic phase_write;
  logic [7:0] frame_shadow;
  logic [7:0] frame_active;
  logic commit_pending;
  logic [2:0] commit_settle;
  logic commit_armed;
  logic swap_done;
  logic adopt_timeout;
  logic [NUM_LINKS-1:0] wq_empty;
  logic coord_gated_clk;
  logic ring_gated_clk;
  logic reply_head;
  logic reply_next;

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][7:0] counter_add;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_wake;
  logic [COUNTERS-1:0] counter_gated_clk;

  logic [NUM_LINKS-1:0] bus_valid;
  logic bus_write;
  logic [7:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_issue;
  logic bus_gated_clk;

  // Receive configuration packets
  rtr_spine_cfg_rx #(
    .DEPTH  (FIFO_DEPTH),
    .BACKLOG(BACKLOG)
  ) u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (rx_valid),
    .in_payload (rx_payload),
    .in_vc      (rx_vc),
    .in_head    (rx_head),
    .in_tail    (rx_tail),
    .in_bad     (rx_bad),
    .front_ready(front_ready),
    .front_first(front_first),
    .front_good (front_good),
    .front_vc   (front_vc),
    .front_data (front_data),
    .pop        (pop),
    .backlog    (decoder_backlog),
    .crc_fail   (crc_fail),
    .crc_request(crc_request),
    .crc_seed   (crc_seed),
    .crc_data   (crc_data),
    .crc_tail   (crc_tail),
    .crc_taken  (crc_taken),
    .crc_result (crc_result)
  );

  // Pick the command
  assign command = (!front_first && second) ? front_data[95:48] : front_data[47:0];
  always_comb begin
    command_good = front_good;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (!front_first && front_vc == VC_W'(vc)) begin
        command_good = packet_good[vc];
      end
    end
  end
  assign command_valid = front_ready && command_good && command[47];
  assign command_read = command[46];
  assign command_addr = command[45:32];
  assign command_data = command[31:0];

  // Decode the address
  assign is_global = command_addr[13:8] == 6'h00;
  assign is_local = command_addr[13:7] == 7'd2;
  assign is_table = command_addr[13:10] == 4'b1000;
  assign command_link = is_table ? command_addr[9:7] : command_addr[6:4];
  assign is_table_write = is_table && !command_read;
  assign is_held = !command_read && (is_table || command_addr == ADDR_FRAME || command_addr == ADDR_COMMIT);
  assign is_pll_write = !command_read && command_addr == ADDR_PLL;

  // Hold what must wait
  // Table, frame and commit writes wait for the swap of an accepted commit, and a divider write waits
  // until the sequencer has taken the previous one.
  assign pll_pending = pll_request != pll_done;
  assign commit_hold = is_held && commit_pending;

  // Space table writes to one partition
  // Its write queue drains one word every second cycle, so a second write in the next cycle waits.
  assign table_spacing = is_table_write && table_last_valid && table_last_link == command_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_last_valid <= 1'b0;
    end else begin
      table_last_valid <= execute && is_table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_last_link <= command_link;
  end

  always_comb begin
    if (!command_valid) begin
      execute = 1'b0;
    end else if (commit_hold || table_spacing || (is_pll_write && pll_pending)) begin
      execute = 1'b0;
    end else if (command_read && is_local) begin
      execute = read_busy && read_count == READ_WAIT;
    end else if (command_read) begin
      execute = !reply_full;
    end else begin
      execute = 1'b1;
    end
  end

  assign step = front_ready && (!command_valid || execute);
  assign pop = step && (front_first || second);

  // Walk the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      held_last <= 1'b0;
    end else begin
      held_last <= command_valid && commit_hold;
      if (step) begin
        second <= !front_first && !second;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (step && front_first && front_vc == VC_W'(vc)) begin
        packet_good[vc] <= front_good;
      end
    end
  end

  // Return a node-output credit per phit received
  // The FIFO keeps its own room, so its entries never hold the credits that the replies need.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoder_credit_valid <= 1'b0;
    end else begin
      decoder_credit_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoder_credit_vc <= rx_vc;
  end

  // Read a partition register
  // The reply comes exactly two cycles after the request, so the decoder waits a fixed time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_count <= '0;
    end else if (read_busy) begin
      if (execute) begin
        read_busy <= 1'b0;
      end
      read_count <= read_count + 2'd1;
    end else if (command_valid && command_read && is_local && !reply_full) begin
      read_busy <= 1'b1;
      read_count <= '0;
    end
  end

  // Capture the addressed partition's read data
  // Only the addressed partition answers a read, so its data is taken by an AND-OR and not by a
  // priority chain across the eight partitions.
  always_ff @(posedge clk) begin
    if (|link_cfg_rvalid) begin
      logic [31:0] data;

      data = '0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        data |= {32{link_cfg_rvalid[link]}} & link_cfg_rdata[link];
      end
      read_capture <= data;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert ((link_cfg_rvalid & (link_cfg_rvalid - 1'b1)) == '0)
        else $error("read data from two partitions in one cycle");
    end
  end

  // Drive the partition bus
  always_comb begin
    bus_issue = 1'b0;
    bus_valid = '0;
    bus_write = 1'b1;
    bus_addr = {4'h1, command_addr[3:0]};
    bus_wdata = command_data;
    if (execute && !command_read && command_addr == ADDR_COORD) begin
      bus_issue = 1'b1;
      bus_valid = '1;
      bus_addr = LOCAL_COORD;
    end else if (execute && !command_read && command_addr == ADDR_RING) begin
      bus_issue = 1'b1;
      bus_valid = '1;
      bus_addr = LOCAL_RING;
    end else if (execute && is_table_write) begin
      bus_issue = 1'b1;
      bus_valid[command_link] = 1'b1;
      bus_addr = {1'b1, command_addr[6:0]};
    end else if (execute && is_local && !command_read) begin
      bus_issue = 1'b1;
      bus_valid[command_link] = 1'b1;
    end else if (command_valid && command_read && is_local && !read_busy && !reply_full) begin
      bus_issue = 1'b1;
      bus_valid[command_link] = 1'b1;
      bus_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_cfg_valid <= '0;
    end else begin
      link_cfg_valid <= bus_valid;
    end
  end

  // Open the decoder's clock gates for any command at the front
  // A gate is clocked about 150 ps ahead of its registers, and the decode of a command takes most of a
  // cycle, so each gate opens whenever a command is presented and the exact condition selects the
  // register's input instead.
  rtr_clk_gate u_bus_gate (
    .clk        (clk),
    .enable     (front_ready),
    .test_enable(scan_en),
    .gated_clk  (bus_gated_clk)
  );

  always_ff @(posedge bus_gated_clk) begin
    if (bus_issue) begin
      link_cfg_write <= bus_write;
      link_cfg_addr <= bus_addr;
      link_cfg_wdata <= bus_wdata;
    end
  end

  // Write the global registers
  rtr_clk_gate u_coord_gate (
    .clk        (clk),
    .enable     (!cfg_rst_n || front_ready),
    .test_enable(scan_en),
    .gated_clk  (coord_gated_clk)
  );

  always_ff @(posedge coord_gated_clk) begin
    if (!cfg_rst_n) begin
      coord <= '0;
    end else if (execute && !command_read && command_addr == ADDR_COORD) begin
      coord <= command_data;
    end
  end

  rtr_clk_gate u_ring_gate (
    .clk        (clk),
    .enable     (!cfg_rst_n || front_ready),
    .test_enable(scan_en),
    .gated_clk  (ring_gated_clk)
  );

  always_ff @(posedge ring_gated_clk) begin
    if (!cfg_rst_n) begin
      ring <= '0;
    end else if (execute && !command_read && command_addr == ADDR_RING) begin
      ring <= command_data;
    end
  end

  assign phase_write = execute && !command_read && command_addr == ADDR_PHASE;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      phase_link <= '0;
      phase_enable <= 1'b0;
      phase_delay <= '0;
      frame_shadow <= 8'hFF;
      pll_request <= 1'b0;
      pll_request_div <= DIV_DEFAULT;
    end else if (execute && !command_read) begin
      if (command_addr == ADDR_PHASE) begin
        phase_link <= command_data[2:0];
        phase_enable <= command_data[3];
        phase_delay <= command_data[11:8];
      end
      if (command_addr == ADDR_FRAME) begin
        frame_shadow <= {command_data[7:1], 1'b1};
      end
      // Ignore a divider of 0, which never locks
      if (command_addr == ADDR_PLL && command_data[5:0] != '0) begin
        pll_request <= ~pll_request;
        pll_request_div <= command_data[5:0];
      end
    end
  end

  // Name the phase link to its partition
  always_ff @(posedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_phase_named[link] <= phase_enable && phase_link == 3'(link);
    end
  end

  assign link_phase_delay = phase_delay;

  // Arm the commit once every write queue has drained
  // The settle count covers the bus and the partitions' queue status, so a write issued just before the
  // commit is seen in its queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_empty <= '0;
    end else begin
      wq_empty <= link_wq_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_settle <= '0;
      commit_armed <= 1'b0;
    end else if (swap_done) begin
      commit_pending <= 1'b0;
      commit_armed <= 1'b0;
    end else if (execute && !command_read && command_addr == ADDR_COMMIT) begin
      commit_pending <= 1'b1;
      commit_settle <= COMMIT_SETTLE;
    end else if (commit_pending && commit_settle != '0) begin
      commit_settle <= commit_settle - 3'd1;
    end else if (commit_pending && &wq_empty) begin
      commit_armed <= 1'b1;
    end
  end

  // Count slots and swap at frame start
  rtr_spine_slot u_slot (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .phase_link      (phase_link),
    .phase_enable    (phase_enable),
    .phase_delay     (phase_delay),
    .phase_write     (phase_write),
    .frame_shadow    (frame_shadow),
    .commit_armed    (commit_armed),
    .link_marker     (link_marker),
    .frame_active    (frame_active),
    .sched_valid     (sched_valid),
    .swap_done       (swap_done),
    .node_marker     (node_marker),
    .adopt_timeout   (adopt_timeout),
    .link_slot       (link_slot),
    .link_sched_valid(link_sched_valid),
    .link_swap       (link_swap),
    .link_retrain    (link_retrain)
  );

  // Read the global registers
  always_comb begin
    global_rdata = '0;
    case (command_addr)
      ADDR_ID: global_rdata = {ID_CODE, 16'd0, 4'(NUM_VC)};
      ADDR_COORD: global_rdata = coord;
      ADDR_RING: global_rdata = ring;
      ADDR_PHASE: global_rdata = {20'd0, phase_delay, 4'd0, phase_enable, phase_link};
      ADDR_FRAME: global_rdata = {16'd0, frame_active, frame_shadow};
      ADDR_PLL: global_rdata = {26'd0, pll_request_div};
      ADDR_STATUS: global_rdata = {21'd0, !pll_pending, commit_pending, sched_valid, link_up};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (command_addr == ADDR_COUNTER + 14'(index)) begin
            global_rdata = counter[index];
          end
        end
      end
    endcase
  end

  // Queue the reply
  assign reply_push = execute && command_read;

  always_comb begin
    if (is_local) begin
      reply_data = read_capture;
    end else if (is_global) begin
      reply_data = global_rdata;
    end else begin
      reply_data = '0;
    end
  end

  rtr_spine_reply u_reply (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (reply_push),
    .push_addr  (command_addr),
    .push_data  (reply_data),
    .coord      (coord),
    .full       (reply_full),
    .crc_request(crc_request),
    .crc_seed   (crc_seed),
    .crc_data   (crc_data),
    .crc_tail   (crc_tail),
    .crc_taken  (crc_taken),
    .crc_result (crc_result),
    .arr_valid  (reply_arr_valid),
    .arr_tail   (reply_arr_tail),
    .head_valid (reply_head),
    .next_valid (reply_next),
    .grant_valid(reply_grant_valid),
    .grant_drop (reply_grant_drop),
    .phit       (reply_phit),
    .at_s1      (reply_at_s1)
  );

  // Present replies on channel 0 toward the node output
  always_comb begin
    reply_arr_vc = '0;
    reply_head_valid = '0;
    reply_next_valid = '0;
    reply_head_valid[0] = reply_head;
    reply_next_valid[0] = reply_next;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      reply_head_port[vc] = PORT_W'(NODE_PORT);
      reply_head_ovc[vc] = '0;
      reply_head_len[vc] = LEN_W'(2);
      reply_next_port[vc] = PORT_W'(NODE_PORT);
      reply_next_ovc[vc] = '0;
      reply_next_len[vc] = LEN_W'(2);
    end
  end

  // Count a CRC failure a cycle after it, which keeps the CRC check off the counter's enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_fail_q <= 1'b0;
    end else begin
      crc_fail_q <= crc_fail;
    end
  end

  // Count events
  assign counter_add[0] = {7'd0, crc_fail_q};
  assign counter_add[1] = resv_conflicts;
  assign counter_add[2] = {7'd0, node_resv_drop};
  assign counter_add[3] = {7'd0, command_valid && commit_hold && !held_last};
  assign counter_add[4] = {7'd0, adopt_timeout};

  // Wake each counter ahead of its event
  // A clear or a held command needs a command at the front; a CRC failure is counted from its register.
  assign counter_wake[0] = crc_fail_q;
  assign counter_wake[1] = resv_conflicts != '0;
  assign counter_wake[2] = node_resv_drop;
  assign counter_wake[3] = 1'b0;
  assign counter_wake[4] = adopt_timeout;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [7:0] increment;
    logic [32:0] sum;

    assign counter_clear[index] = execute && !command_read && command_addr == ADDR_COUNTER + 14'(index);

    // Add one for a single-bit event, leaving the event out of the carry
    // The event selects the sum instead, which keeps the command decode and the CRC check off the
    // 32-bit carry.
    if (index == 1) begin : g_conflicts
      assign increment = counter_add[index];
    end else begin : g_single
      assign increment = 8'd1;
    end

    assign sum = {1'b0, counter[index]} + {25'd0, increment};

    rtr_clk_gate u_counter_gate (
      .clk        (clk),
      .enable     (!rst_n || front_ready || counter_wake[index]),
      .test_enable(scan_en),
      .gated_clk  (counter_gated_clk[index])
    );

    logic [31:0] value;

    always_ff @(posedge counter_gated_clk[index]) begin
      if (!rst_n || counter_clear[index]) begin
        value <= '0;
      end else if (counter_add[index] != '0) begin
        value <= sum[32] ? '1 : sum[31:0];
      end
    end

    assign counter[index] = value;
  end

endmodule
