// Link input buffer
module rtr_link_inbuf
  import rtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           link_up,

  // Write stage
  input  logic                           write_valid,
  input  logic [VC_W-1:0]                write_vc,
  input  logic                           write_head,
  input  logic                           write_tail,
  input  logic                           write_bad,
  input  logic [PAYLOAD_W-1:0]           write_payload,
  input  logic [PORT_W-1:0]              route_port,
  input  logic [VC_W-1:0]                route_ovc,
  input  logic [LEN_W-1:0]               route_len,
  output logic                           overflow,

  // Reserved phit leaving the alignment buffer
  input  logic                           resv_valid,
  input  logic [PAYLOAD_W-1:0]           resv_payload,
  input  logic [7:0]                     resv_control,
  input  logic [PORT_W-1:0]              resv_port,

  // Grants
  input  logic                           sp_grant_valid,
  input  logic [VC_W-1:0]                sp_grant_vc,
  input  logic                           sp_grant_drop,

  // Arrival reports
  output logic                           sp_arr_valid,
  output logic [VC_W-1:0]                sp_arr_vc,
  output logic                           sp_arr_tail,

  // Head and next routes
  output logic [NUM_VC-1:0]              sp_head_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0]  sp_head_port,
  output logic [NUM_VC-1:0][VC_W-1:0]    sp_head_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0]   sp_head_len,
  output logic [NUM_VC-1:0]              sp_next_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0]  sp_next_port,
  output logic [NUM_VC-1:0][VC_W-1:0]    sp_next_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0]   sp_next_len,
  output logic [NUM_VC-1:0]              sp_after_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0]  sp_after_port,
  output logic [NUM_VC-1:0][VC_W-1:0]    sp_after_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0]   sp_after_len,

  // Phit to the crossbar
  output logic [PHIT_W-1:0]              sp_phit,
  output logic                           sp_phit_bad,
  output logic [PORT_W-1:0]              sp_phit_port,
  output logic                           sp_phit_resv,

  // Credit return
  output logic                           credit_valid,
  output logic [VC_W-1:0]                credit_vc
);

  // Payload in two memories, packet routes in the third. The list links and the bad
  // flags are kept in flip-flops, because the head advance must finish in the grant
  // cycle. Each link also holds the tail flag of the entry it points to, so the head
  // entry's tail flag is ready per channel and the end-of-packet test needs no lookup.
  localparam int ROUTE_W = PORT_W + VC_W + LEN_W;
  localparam int OCC_W = BUF_PTR_W + 1;
  localparam int SHARED_LIMIT = BUF_ENTRIES - PRIVATE_ENTRIES * NUM_VC;
  localparam int WINDOW = 4;
  localparam int WORD_W = 64;

  // Grant register
  logic                  grant_valid;
  logic [VC_W-1:0]       grant_vc;
  logic                  grant_drop;

  // Per-channel lists
  logic [OCC_W-1:0]      occupancy [NUM_VC];
  logic [BUF_PTR_W-1:0]  head_ptr [NUM_VC];
  logic [BUF_PTR_W-1:0]  tail_ptr [NUM_VC];
  logic [OCC_W-1:0]      occupancy_next [NUM_VC];
  logic [BUF_PTR_W-1:0]  head_next [NUM_VC];
  logic [BUF_PTR_W-1:0]  tail_next [NUM_VC];
  logic [NUM_VC-1:0]     head_tail;
  logic [NUM_VC-1:0]     head_tail_next;
  logic [OCC_W-1:0]      shared_used;
  logic [OCC_W-1:0]      shared_next;

  // Per-channel packet queues
  logic [ROUTE_W-1:0]    head_out [NUM_VC];
  logic [ROUTE_W-1:0]    next_out [NUM_VC];
  logic [ROUTE_W-1:0]    after_out [NUM_VC];
  logic [BUF_PTR_W-1:0]  packets [NUM_VC];
  logic [ROUTE_W-1:0]    window0 [NUM_VC];
  logic [ROUTE_W-1:0]    window1 [NUM_VC];
  logic [ROUTE_W-1:0]    window2 [NUM_VC];
  logic [ROUTE_W-1:0]    window3 [NUM_VC];
  logic [ROUTE_W-1:0]    last_route [NUM_VC];
  logic [BUF_PTR_W-1:0]  last_head [NUM_VC];
  logic [BUF_PTR_W-1:0]  fetch_ptr [NUM_VC];
  logic [BUF_PTR_W-1:0]  packets_next [NUM_VC];
  logic [ROUTE_W-1:0]    window0_next [NUM_VC];
  logic [ROUTE_W-1:0]    window1_next [NUM_VC];
  logic [ROUTE_W-1:0]    window2_next [NUM_VC];
  logic [ROUTE_W-1:0]    window3_next [NUM_VC];
  logic [ROUTE_W-1:0]    last_route_next [NUM_VC];
  logic [BUF_PTR_W-1:0]  last_head_next [NUM_VC];
  logic [BUF_PTR_W-1:0]  fetch_next [NUM_VC];
  logic                  fill_valid;
  logic [VC_W-1:0]       fill_vc;

  // Entry store
  logic [BUF_PTR_W:0]    links [BUF_ENTRIES];
  logic [BUF_ENTRIES-1:0] bad_flags;

  // Free list
  logic [BUF_ENTRIES-1:0] free_bits;
  logic [BUF_ENTRIES-1:0] free_next;
  logic [BUF_PTR_W-1:0]  candidate;
  logic                  candidate_valid;
  logic                  take;
  logic [BUF_PTR_W-1:0]  first_free;
  logic                  any_free;

  // Read side
  logic [BUF_PTR_W-1:0]  read_addr;
  logic [OCC_W-1:0]      read_occupancy;
  logic [ROUTE_W-1:0]    read_route;
  logic [BUF_PTR_W-1:0]  read_packets;
  logic [BUF_PTR_W-1:0]  read_fetch;
  logic                  read_ok;
  logic                  read_phit;
  logic                  read_tail;
  logic                  read_bad;
  logic [BUF_PTR_W-1:0]  read_link;
  logic                  read_link_tail;
  logic                  fold;
  logic                  descriptor_read;

  // Packet length rule
  logic [LEN_W-1:0]      tail_count [NUM_VC];
  logic [LEN_W-1:0]      packet_len [NUM_VC];
  logic [NUM_VC-1:0]     final_phit;
  logic [NUM_VC-1:0]     dropping;
  logic                  write_final;
  logic                  write_dropping;
  logic [LEN_W-1:0]      write_tail_count;
  logic                  drop;
  logic                  cut_tail;
  logic                  early_tail;
  logic                  stored_tail;
  logic                  stored_bad;

  // Credits of dropped phits
  logic [OCC_W-1:0]      owed [NUM_VC];
  logic [NUM_VC-1:0]     owed_any;
  logic                  owed_valid;
  logic [VC_W-1:0]       owed_vc;

  // Write side
  logic [OCC_W-1:0]      write_occupancy;
  logic [BUF_PTR_W-1:0]  write_tail_ptr;
  logic [BUF_PTR_W-1:0]  write_packets;
  logic [BUF_PTR_W-1:0]  write_last_head;
  logic [ROUTE_W-1:0]    write_last_route;
  logic [ROUTE_W-1:0]    arrival_route;
  logic                  room;
  logic                  accept;
  logic                  same_vc;
  logic                  link_write;
  logic                  descriptor_write;

  // Memory data
  logic [WORD_W-1:0]     low_data;
  logic [WORD_W-1:0]     high_data;
  logic [WORD_W-1:0]     descriptor_out;
  logic [WORD_W-1:0]     descriptor_in;
  logic [ROUTE_W-1:0]    fetched_route;
  logic [BUF_PTR_W-1:0]  fetched_link;

  // Read pipeline
  logic                  phit_read;
  logic                  phit_tail;
  logic                  phit_bad;
  logic [PORT_W-1:0]     phit_port;
  logic [VC_W-1:0]       phit_ovc;
  logic                  p1_load;
  logic                  p1_clock;
  logic [PAYLOAD_W-1:0]  p1_payload;

  // Register the grant at the inner edge
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= sp_grant_valid;
    end
    grant_vc <= sp_grant_vc;
    grant_drop <= sp_grant_drop;
  end

  // Select the granted channel
  always_comb begin
    read_addr = '0;
    read_tail = 1'b0;
    read_occupancy = '0;
    read_route = '0;
    read_packets = '0;
    read_fetch = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (grant_vc == VC_W'(v)) begin
        read_addr = head_ptr[v];
        read_tail = head_tail[v];
        read_occupancy = occupancy[v];
        read_route = window0[v];
        read_packets = packets[v];
        read_fetch = fetch_ptr[v];
      end
    end
  end

  // Read the head entry
  assign read_ok = grant_valid && link_up && read_occupancy != '0;
  assign read_phit = read_ok && !grant_drop;
  assign read_bad = bad_flags[read_addr];
  assign read_link = links[read_addr][BUF_PTR_W-1:0];
  assign read_link_tail = links[read_addr][BUF_PTR_W];
  assign fold = read_ok && read_tail;

  // Fetch the next queued route on every grant of a long queue; the word is used only after a tail
  assign descriptor_read = read_ok && read_packets >= BUF_PTR_W'(WINDOW + 2);

  // Select the arriving channel
  always_comb begin
    write_occupancy = '0;
    write_tail_ptr = '0;
    write_packets = '0;
    write_last_head = '0;
    write_last_route = '0;
    write_final = 1'b0;
    write_dropping = 1'b0;
    write_tail_count = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (write_vc == VC_W'(v)) begin
        write_final = final_phit[v];
        write_dropping = dropping[v];
        write_tail_count = tail_count[v];
        write_occupancy = occupancy[v];
        write_tail_ptr = tail_ptr[v];
        write_packets = packets[v];
        write_last_head = last_head[v];
        write_last_route = last_route[v];
      end
    end
  end

  // Hold each packet to its head's length
  // A packet that runs past its length ends in a bad tail at that length, and the rest of it up to its own
  // tail is dropped here with its credits returned. A tail that comes early shortens the presented length,
  // and a tail with no packet open is dropped.
  assign drop = write_valid && link_up && (write_head ? write_tail : write_dropping);
  assign cut_tail = !write_head && !write_dropping && write_final && !write_tail;
  assign early_tail = !write_head && !write_dropping && !write_final && write_tail;
  assign stored_tail = write_tail || cut_tail;
  assign stored_bad = write_bad || cut_tail;

  // Check the credit rule
  assign room = write_occupancy < OCC_W'(PRIVATE_ENTRIES) || shared_used < OCC_W'(SHARED_LIMIT);
  assign accept = write_valid && link_up && !drop && candidate_valid && room;
  assign overflow = write_valid && link_up && !drop && !(candidate_valid && room);
  assign same_vc = read_ok && accept && grant_vc == write_vc;

  // Link the new entry behind the channel tail
  assign link_write = accept && write_occupancy != '0;

  // Store a queued route once the packet behind it is known
  assign descriptor_write = accept && write_head && write_packets >= BUF_PTR_W'(WINDOW + 1);
  assign arrival_route = {route_port, route_ovc, route_len};
  assign descriptor_in = {{(WORD_W - ROUTE_W - BUF_PTR_W){1'b0}}, write_last_route, candidate};
  assign fetched_route = descriptor_out[ROUTE_W+BUF_PTR_W-1:BUF_PTR_W];
  assign fetched_link = descriptor_out[BUF_PTR_W-1:0];

  // Update the shared pool count
  always_comb begin
    shared_next = shared_used;
    if (accept && !same_vc && write_occupancy >= OCC_W'(PRIVATE_ENTRIES)) begin
      shared_next = shared_next + 1'b1;
    end
    if (read_ok && !same_vc && read_occupancy > OCC_W'(PRIVATE_ENTRIES)) begin
      shared_next = shared_next - 1'b1;
    end
  end

  // Update lists and packet queues
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic arrive_here;
      logic read_here;
      logic fold_here;
      logic head_here;
      logic fill_here;
      logic early_here;
      logic [BUF_PTR_W-1:0] position;

      arrive_here = accept && write_vc == VC_W'(v);
      read_here = read_ok && grant_vc == VC_W'(v);
      fold_here = fold && grant_vc == VC_W'(v);
      head_here = arrive_here && write_head;
      fill_here = fill_valid && fill_vc == VC_W'(v);
      early_here = arrive_here && early_tail;
      position = packets[v] - BUF_PTR_W'(fold_here);

      // Advance the entry list
      occupancy_next[v] = occupancy[v] + OCC_W'(arrive_here) - OCC_W'(read_here);
      head_next[v] = head_ptr[v];
      head_tail_next[v] = head_tail[v];
      tail_next[v] = tail_ptr[v];
      if (read_here) begin
        head_next[v] = read_link;
        head_tail_next[v] = read_link_tail;
      end
      if (arrive_here) begin
        tail_next[v] = candidate;
        if (occupancy[v] == '0 || (read_here && occupancy[v] == OCC_W'(1))) begin
          head_next[v] = candidate;
          head_tail_next[v] = stored_tail;
        end
      end

      // Shift the route window after a tail
      packets_next[v] = position + BUF_PTR_W'(head_here);
      window0_next[v] = window0[v];
      window1_next[v] = window1[v];
      window2_next[v] = window2[v];
      window3_next[v] = window3[v];
      last_route_next[v] = last_route[v];
      last_head_next[v] = last_head[v];
      fetch_next[v] = fetch_ptr[v];
      if (fold_here) begin
        window0_next[v] = window1[v];
        window1_next[v] = window2[v];
        window2_next[v] = window3[v];
        window3_next[v] = last_route[v];
      end

      // Take the fetched route
      if (fill_here) begin
        window3_next[v] = fetched_route;
        fetch_next[v] = fetched_link;
      end

      // Queue a new packet
      if (head_here) begin
        if (position == BUF_PTR_W'(0)) begin
          window0_next[v] = arrival_route;
        end
        if (position == BUF_PTR_W'(1)) begin
          window1_next[v] = arrival_route;
        end
        if (position == BUF_PTR_W'(2)) begin
          window2_next[v] = arrival_route;
        end
        if (position == BUF_PTR_W'(3)) begin
          window3_next[v] = arrival_route;
        end
        if (position == BUF_PTR_W'(WINDOW)) begin
          fetch_next[v] = candidate;
        end
        last_route_next[v] = arrival_route;
        last_head_next[v] = candidate;
      end

      // Shorten the last packet to the phits received
      if (early_here) begin
        last_route_next[v][LEN_W-1:0] = write_tail_count;
        if (position == BUF_PTR_W'(1)) begin
          window0_next[v][LEN_W-1:0] = write_tail_count;
        end
        if (position == BUF_PTR_W'(2)) begin
          window1_next[v][LEN_W-1:0] = write_tail_count;
        end
        if (position == BUF_PTR_W'(3)) begin
          window2_next[v][LEN_W-1:0] = write_tail_count;
        end
        if (position == BUF_PTR_W'(4)) begin
          window3_next[v][LEN_W-1:0] = write_tail_count;
        end
      end
    end
  end

  // Count the phits of the open packet on each channel
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n || !link_up) begin
        dropping[v] <= 1'b0;
        final_phit[v] <= 1'b0;
      end else if (write_valid && write_vc == VC_W'(v)) begin
        if (drop) begin
          dropping[v] <= dropping[v] && !write_tail;
        end else if (write_head) begin
          dropping[v] <= 1'b0;
          final_phit[v] <= route_len == LEN_W'(2);
        end else begin
          dropping[v] <= cut_tail;
          final_phit[v] <= tail_count[v] + 1'b1 == packet_len[v];
        end
      end
    end
  end

  // Keep the length that a tail in the next phit would give, so no adder sits before the presentation
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (write_valid && !drop && write_vc == VC_W'(v)) begin
        if (write_head) begin
          tail_count[v] <= LEN_W'(2);
          packet_len[v] <= route_len;
        end else begin
          tail_count[v] <= tail_count[v] + 1'b1;
        end
      end
    end
  end

  // Owe a credit for each dropped phit
  always_comb begin
    owed_valid = 1'b0;
    owed_vc = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      owed_any[v] = owed[v] != '0;
      if (owed_any[v]) begin
        owed_valid = 1'b1;
        owed_vc = VC_W'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n || !link_up) begin
        owed[v] <= '0;
      end else begin
        owed[v] <= owed[v] + OCC_W'(drop && write_vc == VC_W'(v)) - OCC_W'(!read_ok && owed_valid && owed_vc == VC_W'(v));
      end
    end
  end

  // Find the lowest free entry
  rtr_link_first_one #(
    .WIDTH (BUF_ENTRIES)
  ) u_first_free (
    .bits  (free_bits),
    .found (any_free),
    .index (first_free)
  );

  // Update the free list
  assign take = accept || !candidate_valid;
  always_comb begin
    free_next = free_bits;
    if (read_ok) begin
      free_next[read_addr] = 1'b1;
    end
    if (take && any_free) begin
      free_next[first_free] = 1'b0;
    end
  end

  // Register list state; training empties the buffer
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      shared_used <= '0;
      free_bits <= {{(BUF_ENTRIES - 1){1'b1}}, 1'b0};
      candidate <= '0;
      candidate_valid <= 1'b1;
      fill_valid <= 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        occupancy[v] <= '0;
        packets[v] <= '0;
      end
    end else begin
      shared_used <= shared_next;
      free_bits <= free_next;
      if (take) begin
        candidate <= first_free;
        candidate_valid <= any_free;
      end
      fill_valid <= fold && read_packets >= BUF_PTR_W'(WINDOW + 2);
      for (int v = 0; v < NUM_VC; v++) begin
        occupancy[v] <= occupancy_next[v];
        packets[v] <= packets_next[v];
      end
    end
  end

  // Register the presented routes
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n) begin
        window0[v] <= '0;
        window1[v] <= '0;
      end else begin
        window0[v] <= window0_next[v];
        window1[v] <= window1_next[v];
      end
    end
  end

  // Register pointers and queued routes
  always_ff @(posedge clk) begin
    fill_vc <= grant_vc;
    head_tail <= head_tail_next;
    for (int v = 0; v < NUM_VC; v++) begin
      head_ptr[v] <= head_next[v];
      tail_ptr[v] <= tail_next[v];
      window2[v] <= window2_next[v];
      window3[v] <= window3_next[v];
      last_route[v] <= last_route_next[v];
      last_head[v] <= last_head_next[v];
      fetch_ptr[v] <= fetch_next[v];
    end
  end

  // Store entry flags
  always_ff @(posedge clk) begin
    if (accept) begin
      bad_flags[candidate] <= stored_bad;
    end
  end

  // Store list links behind gated clocks
  for (genvar e = 0; e < BUF_ENTRIES; e++) begin : g_link
    logic link_clock;
    logic [BUF_PTR_W:0] link_value;

    rtr_clk_gate u_gate (
      .clk         (clk),
      .enable      (link_write && write_tail_ptr == BUF_PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_value <= {stored_tail, candidate};
    end

    assign links[e] = link_value;
  end

  // Payload memories
  rtr_sram_2p u_data_low (
    .clk          (clk),
    .read_enable  (read_phit),
    .read_addr    (read_addr),
    .read_data    (low_data),
    .write_enable (accept),
    .write_addr   (candidate),
    .write_data   (write_payload[WORD_W-1:0])
  );

  rtr_sram_2p u_data_high (
    .clk          (clk),
    .read_enable  (read_phit),
    .read_addr    (read_addr),
    .read_data    (high_data),
    .write_enable (accept),
    .write_addr   (candidate),
    .write_data   (write_payload[PAYLOAD_W-1:WORD_W])
  );

  // Route memory, one word per queued packet at its head entry
  rtr_sram_2p u_routes (
    .clk          (clk),
    .read_enable  (descriptor_read),
    .read_addr    (read_fetch),
    .read_data    (descriptor_out),
    .write_enable (descriptor_write),
    .write_addr   (write_last_head),
    .write_data   (descriptor_in)
  );

  // Report arrivals and routes
  // The routes leave from copies of the first three windows, so the pins see no other load.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      sp_arr_valid <= 1'b0;
      sp_head_valid <= '0;
      sp_next_valid <= '0;
      sp_after_valid <= '0;
      sp_arr_vc <= '0;
      sp_arr_tail <= 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        head_out[v] <= '0;
        next_out[v] <= '0;
        after_out[v] <= '0;
      end
    end else begin
      sp_arr_valid <= accept;
      sp_arr_vc <= write_vc;
      sp_arr_tail <= stored_tail;
      for (int v = 0; v < NUM_VC; v++) begin
        head_out[v] <= window0_next[v];
        next_out[v] <= window1_next[v];
        after_out[v] <= window2_next[v];
        sp_head_valid[v] <= packets_next[v] != '0;
        sp_next_valid[v] <= packets_next[v] > BUF_PTR_W'(1);
        sp_after_valid[v] <= packets_next[v] > BUF_PTR_W'(2);
      end
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_present
    assign sp_head_port[v] = head_out[v][ROUTE_W-1 -: PORT_W];
    assign sp_head_ovc[v] = head_out[v][LEN_W +: VC_W];
    assign sp_head_len[v] = head_out[v][LEN_W-1:0];
    assign sp_next_port[v] = next_out[v][ROUTE_W-1 -: PORT_W];
    assign sp_next_ovc[v] = next_out[v][LEN_W +: VC_W];
    assign sp_next_len[v] = next_out[v][LEN_W-1:0];
    assign sp_after_port[v] = after_out[v][ROUTE_W-1 -: PORT_W];
    assign sp_after_ovc[v] = after_out[v][LEN_W +: VC_W];
    assign sp_after_len[v] = after_out[v][LEN_W-1:0];
  end

  // Carry the read to the output register
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      phit_read <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      phit_read <= read_phit;
      credit_valid <= read_ok || owed_valid;
    end
    phit_tail <= read_tail;
    phit_bad <= read_bad;
    phit_port <= read_route[ROUTE_W-1 -: PORT_W];
    phit_ovc <= read_route[LEN_W +: VC_W];
    credit_vc <= read_ok ? grant_vc : owed_vc;
  end

  // Output register P1
  assign p1_load = resv_valid || phit_read;

  rtr_clk_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_load),
    .test_enable (scan_en),
    .gated_clk   (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    if (resv_valid) begin
      p1_payload <= resv_payload;
    end else begin
      p1_payload <= {high_data, low_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_phit[7:0] <= '0;
      sp_phit_bad <= 1'b0;
      sp_phit_port <= '0;
      sp_phit_resv <= 1'b0;
    end else if (resv_valid) begin
      sp_phit[7:0] <= resv_control;
      sp_phit_bad <= 1'b0;
      sp_phit_port <= resv_port;
      sp_phit_resv <= 1'b1;
    end else if (phit_read) begin
      sp_phit[7:0] <= {phit_tail ? KIND_TAIL : KIND_BODY, phit_ovc, CREDIT_NONE};
      sp_phit_bad <= phit_tail && phit_bad;
      sp_phit_port <= phit_port;
      sp_phit_resv <= 1'b0;
    end else begin
      sp_phit[7:0] <= '0;
      sp_phit_bad <= 1'b0;
      sp_phit_port <= '0;
      sp_phit_resv <= 1'b0;
    end
  end

  assign sp_phit[PHIT_W-1:8] = p1_payload;

endmodule
