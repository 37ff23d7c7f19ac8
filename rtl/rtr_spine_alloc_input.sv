// Allocator input channels and input arbiter
module rtr_spine_alloc_input
  import rtr_pkg::*;
#(
  parameter int CHANNELS = NUM_VC,
  parameter int COUNT_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic [NUM_PORTS-1:0] out_link_up,

  // Arrival report
  input  logic [CHANNELS-1:0] arrival,
  input  logic arr_tail,

  // Presented packets
  input  logic [CHANNELS-1:0][NUM_PORTS-1:0] head_port,
  input  logic [CHANNELS-1:0] head_illegal,
  input  logic [CHANNELS-1:0][NUM_VC-1:0] head_ovc,
  input  logic [CHANNELS-1:0][LEN_W-1:0] head_len,
  input  logic [CHANNELS-1:0][NUM_PORTS-1:0] next_port,
  input  logic [CHANNELS-1:0] next_illegal,
  input  logic [CHANNELS-1:0][NUM_VC-1:0] next_ovc,
  input  logic [CHANNELS-1:0][LEN_W-1:0] next_len,
  input  logic [CHANNELS-1:0][NUM_PORTS-1:0] after_port,
  input  logic [CHANNELS-1:0] after_illegal,
  input  logic [CHANNELS-1:0][NUM_VC-1:0] after_ovc,
  input  logic [CHANNELS-1:0][LEN_W-1:0] after_len,
  input  logic slot_in_resv,

  // Output channel readiness
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0] head_ready,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0] body_ready,

  // Request to the output arbiters
  output logic request_valid,
  output logic [NUM_PORTS-1:0] request_port,
  output logic [NUM_VC-1:0] request_ovc,
  output logic request_head,
  output logic request_tail,
  output logic [VC_W-1:0] request_channel,
  input  logic output_grant,

  // G register
  output logic grant_valid,
  output logic [VC_W-1:0] grant_vc,
  output logic grant_drop
);

  // Channel state
  logic [CHANNELS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0] count_grant;
  logic [CHANNELS-1:0] in_packet;
  logic [CHANNELS-1:0][LEN_W-1:0] remaining;
  logic [CHANNELS-1:0] last;
  logic [CHANNELS-1:0][NUM_PORTS-1:0] route_port;
  logic [CHANNELS-1:0][NUM_VC-1:0] route_ovc;
  logic [CHANNELS-1:0] discard;
  logic [CHANNELS-1:0] tail_recent;
  logic [CHANNELS-1:0] tail_older;
  logic [CHANNELS-1:0] skip_none;
  logic [CHANNELS-1:0] skip_one;
  logic [CHANNELS-1:0] skip_two;
  logic [CHANNELS-1:0][1:0] skip_count;
  logic [CHANNELS-1:0] filled;

  // Per-channel request
  logic [CHANNELS-1:0][LEN_W-1:0] present_len;
  logic [CHANNELS-1:0][NUM_PORTS-1:0] port_hot;
  logic [CHANNELS-1:0][NUM_VC-1:0] ovc_hot;
  logic [CHANNELS-1:0] head_dropped;
  logic [CHANNELS-1:0] available;
  logic [CHANNELS-1:0] channel_drop;
  logic [CHANNELS-1:0] channel_request;

  // Input arbitration
  logic [CHANNELS-1:0] pick;
  logic [VC_W-1:0] pick_index;
  logic pick_drop;
  logic granted;
  logic [CHANNELS-1:0] channel_grant;

  // Channel next state
  logic [CHANNELS-1:0] tail_grant;
  logic [CHANNELS-1:0][LEN_W-1:0] remaining_keep;
  logic [CHANNELS-1:0][LEN_W-1:0] remaining_take;
  logic [CHANNELS-1:0] last_keep;
  logic [CHANNELS-1:0] last_take;
  logic [CHANNELS-1:0][COUNT_W-1:0] held;
  logic [CHANNELS-1:0][COUNT_W-1:0] count_next;
  logic [CHANNELS-1:0] discard_kept;
  logic [CHANNELS-1:0] discard_taken;
  logic [CHANNELS-1:0] tails_one;
  logic [CHANNELS-1:0] tails_two;
  logic [CHANNELS-1:0] filled_kept;
  logic [CHANNELS-1:0] filled_taken;

  // Choose the presented packet and build each channel's request
  // The presented packets arrive decoded, so the skip registers meet a one-hot AND-OR ahead of the
  // readiness table instead of a select, a decoder and the table.
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      logic ready_body;
      logic ready_head;
      logic [2:0] skip;
      logic [2:0][NUM_PORTS-1:0] offer_port_hot;
      logic [2:0][NUM_VC-1:0] offer_ovc_hot;
      logic [LEN_W-1:0] length;
      logic [NUM_PORTS-1:0] body_port_hot;
      logic [NUM_VC-1:0] body_ovc_hot;
      logic [NUM_PORTS-1:0] head_port_hot;
      logic [NUM_VC-1:0] head_ovc_hot;
      logic [2:0] offer_illegal;

      // Skip the packets whose tails were granted in the last three cycles
      // The presentation reaches this register a cycle after the partition's, so up to two such tails
      // are not yet folded into it.
      skip = {skip_two[v], skip_one[v], skip_none[v]};
      offer_port_hot = {after_port[v], next_port[v], head_port[v]};
      offer_ovc_hot = {after_ovc[v], next_ovc[v], head_ovc[v]};
      offer_illegal = {after_illegal[v], next_illegal[v], head_illegal[v]};

      // Select the presented packet by the skip
      // A head with an illegal target has no port, so it never requests and is dropped instead.
      head_port_hot = '0;
      head_ovc_hot = '0;
      head_dropped[v] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        head_port_hot |= {NUM_PORTS{skip[s]}} & offer_port_hot[s];
        head_ovc_hot |= {NUM_VC{skip[s]}} & offer_ovc_hot[s];
        head_dropped[v] |= skip[s] & offer_illegal[s];
      end
      head_dropped[v] &= !in_packet[v];

      // Select the length by its own copy of the skip, to keep load off the route select
      case (skip_count[v])
        2'd0: length = head_len[v];
        2'd1: length = next_len[v];
        default: length = after_len[v];
      endcase
      if (length < LEN_W'(2)) begin
        length = LEN_W'(2);
      end
      present_len[v] = length;

      // Look up both readiness bits
      body_port_hot = route_port[v];
      body_ovc_hot = route_ovc[v];
      ready_body = 1'b0;
      ready_head = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int c = 0; c < NUM_VC; c++) begin
          ready_body |= body_port_hot[o] & body_ovc_hot[c] & body_ready[o][c];
          ready_head |= head_port_hot[o] & head_ovc_hot[c] & head_ready[o][c];
        end
      end

      port_hot[v] = in_packet[v] ? body_port_hot : head_port_hot;
      ovc_hot[v] = in_packet[v] ? body_ovc_hot : head_ovc_hot;

      available[v] = filled[v] && link_up && !slot_in_resv;
      channel_drop[v] = available[v] & (discard[v] | head_dropped[v]);
      if (discard[v]) begin
        channel_request[v] = channel_drop[v];
      end else begin
        channel_request[v] = channel_drop[v] | (available[v] & (in_packet[v] ? ready_body : ready_head));
      end
    end
  end

  // Pick one channel per input
  if (CHANNELS > 1) begin : g_arbiter
    rtr_spine_alloc_arbiter #(
      .WIDTH(CHANNELS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(channel_request),
      .advance(granted),
      .grant  (pick)
    );
  end else begin : g_single
    assign pick = channel_request;
  end

  always_comb begin
    pick_index = '0;
    pick_drop = 1'b0;
    request_valid = 1'b0;
    request_port = '0;
    request_ovc = '0;
    request_head = 1'b0;
    request_tail = 1'b0;
    // The pick is one-hot, so the request fields are an AND-OR.
    for (int v = 0; v < CHANNELS; v++) begin
      pick_index |= {VC_W{pick[v]}} & VC_W'(v);
      pick_drop |= pick[v] & channel_drop[v];
      request_valid |= pick[v] & !channel_drop[v];
      request_port |= {NUM_PORTS{pick[v]}} & port_hot[v];
      request_ovc |= {NUM_VC{pick[v]}} & ovc_hot[v];
      request_head |= pick[v] & !in_packet[v];
      request_tail |= pick[v] & in_packet[v] & last[v];
    end
    request_channel = pick_index;
  end

  assign granted = pick_drop | (request_valid & output_grant);
  assign channel_grant = granted ? pick : '0;

  // Track packet progress
  // Both outcomes of the late grant are prepared, and the grant only picks one.
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      logic cut;

      tail_grant[v] = channel_grant[v] & in_packet[v] & last[v];

      // An early tail (a packet closed upstream) ends the packet after the phits already counted.
      // Take last cycle's grant off the count here, so the count register needs no late grant
      held[v] = count[v] - COUNT_W'(count_grant[v]);
      count_next[v] = held[v] + COUNT_W'(arrival[v]);

      cut = in_packet[v] & arrival[v] & arr_tail & (LEN_W'(held[v]) < remaining[v] - LEN_W'(1));

      if (!in_packet[v]) begin
        remaining_keep[v] = remaining[v];
        remaining_take[v] = present_len[v] - LEN_W'(1);
      end else if (cut) begin
        remaining_keep[v] = LEN_W'(held[v]) + LEN_W'(1);
        remaining_take[v] = LEN_W'(held[v]);
      end else begin
        remaining_keep[v] = remaining[v];
        remaining_take[v] = remaining[v] - LEN_W'(1);
      end
      last_keep[v] = remaining_keep[v] == LEN_W'(1);
      last_take[v] = remaining_take[v] == LEN_W'(1);

      filled_kept[v] = count_next[v] != '0;
      filled_taken[v] = count_next[v] > COUNT_W'(1);

      tails_one[v] = tail_recent[v] ^ tail_older[v];
      tails_two[v] = tail_recent[v] & tail_older[v];

      // Discard the rest of a packet whose output went down, or of a dropped head, through its tail
      discard_kept[v] = discard[v] | (in_packet[v] & ((route_port[v] & ~out_link_up) != '0));
      discard_taken[v] = in_packet[v] ? discard_kept[v] & !last[v] : head_dropped[v];
    end
  end

  // Channel registers
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      count <= '0;
      count_grant <= '0;
      in_packet <= '0;
      discard <= '0;
      tail_recent <= '0;
      tail_older <= '0;
      skip_none <= '1;
      skip_one <= '0;
      skip_two <= '0;
      skip_count <= '0;
      filled <= '0;
    end else begin
      for (int v = 0; v < CHANNELS; v++) begin
        count[v] <= count_next[v];
        filled[v] <= channel_grant[v] ? filled_taken[v] : filled_kept[v];
        discard[v] <= channel_grant[v] ? discard_taken[v] : discard_kept[v];
        if (channel_grant[v]) begin
          in_packet[v] <= !tail_grant[v];
        end
      end
      count_grant <= channel_grant;
      tail_recent <= tail_grant;
      tail_older <= tail_recent;
      // Count the tails of the last three cycles, the oldest leaving as the newest enters
      for (int v = 0; v < CHANNELS; v++) begin
        skip_count[v] <= 2'(tail_grant[v]) + 2'(tail_recent[v]) + 2'(tail_older[v]);
        if (tail_grant[v]) begin
          skip_none[v] <= 1'b0;
          skip_one[v] <= !tail_recent[v] & !tail_older[v];
          skip_two[v] <= tail_recent[v] | tail_older[v];
        end else begin
          skip_none[v] <= !tail_recent[v] & !tail_older[v];
          skip_one[v] <= tails_one[v];
          skip_two[v] <= tails_two[v];
        end
      end
    end
  end

  // Packet progress and route
  // These are read only inside a packet, so they need no reset and the late grant meets only a mux.
  always_ff @(posedge clk) begin
    for (int v = 0; v < CHANNELS; v++) begin
      remaining[v] <= channel_grant[v] ? remaining_take[v] : remaining_keep[v];
      last[v] <= channel_grant[v] ? last_take[v] : last_keep[v];
      // Follow the presented route until a head is granted, then hold it for the packet
      if (!in_packet[v]) begin
        route_port[v] <= port_hot[v];
        route_ovc[v] <= ovc_hot[v];
      end
    end
  end

  // G register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_vc <= '0;
      grant_drop <= 1'b0;
    end else begin
      grant_valid <= granted;
      grant_vc <= pick_index;
      grant_drop <= pick_drop;
    end
  end

endmodule
