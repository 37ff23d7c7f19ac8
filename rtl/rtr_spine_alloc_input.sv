// Allocator input channels and input arbiter
module rtr_spine_alloc_input
  import rtr_pkg::*;
#(
  parameter int INPUT_ID = 0,
  parameter int CHANNELS = NUM_VC,
  parameter int COUNT_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic [NUM_PORTS-1:0] out_link_up,

  // Arrival report
  input  logic arr_valid,
  input  logic [VC_W-1:0] arr_vc,
  input  logic arr_tail,

  // Head and next presentation
  input  logic [CHANNELS-1:0] head_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0] head_port,
  input  logic [CHANNELS-1:0][VC_W-1:0] head_ovc,
  input  logic [CHANNELS-1:0][LEN_W-1:0] head_len,
  input  logic [CHANNELS-1:0] next_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0] next_port,
  input  logic [CHANNELS-1:0][VC_W-1:0] next_ovc,
  input  logic [CHANNELS-1:0][LEN_W-1:0] next_len,
  input  logic slot_in_resv,

  // Output channel readiness
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0] head_ready,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0] body_ready,

  // Request to the output arbiters
  output logic request_valid,
  output logic [NUM_PORTS-1:0] request_port,
  output logic [VC_W-1:0] request_ovc,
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
  logic [CHANNELS-1:0] in_packet;
  logic [CHANNELS-1:0][LEN_W-1:0] remaining;
  logic [CHANNELS-1:0] last;
  logic [CHANNELS-1:0][PORT_W-1:0] route_port;
  logic [CHANNELS-1:0][VC_W-1:0] route_ovc;
  logic [CHANNELS-1:0] discard;
  logic [CHANNELS-1:0] tail_recent;
  logic [CHANNELS-1:0] tail_older;

  // Per-channel request
  logic [CHANNELS-1:0] use_next;
  logic [CHANNELS-1:0] present_valid;
  logic [CHANNELS-1:0][PORT_W-1:0] present_port;
  logic [CHANNELS-1:0][VC_W-1:0] present_ovc;
  logic [CHANNELS-1:0][LEN_W-1:0] present_len;
  logic [CHANNELS-1:0] present_legal;
  logic [CHANNELS-1:0][PORT_W-1:0] channel_port;
  logic [CHANNELS-1:0][VC_W-1:0] channel_ovc;
  logic [CHANNELS-1:0][NUM_PORTS-1:0] port_hot;
  logic [CHANNELS-1:0][NUM_VC-1:0] ovc_hot;
  logic [CHANNELS-1:0] channel_ready;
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
  logic [CHANNELS-1:0] arrival;
  logic [CHANNELS-1:0] truncated;
  logic [CHANNELS-1:0] tail_grant;
  logic [CHANNELS-1:0][LEN_W-1:0] remaining_next;
  logic [CHANNELS-1:0] discard_next;

  // Choose the presented packet and build each channel's request
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      // A tail granted in the last two cycles is not yet in the presentation, so its head entry is stale.
      use_next[v] = tail_recent[v] | tail_older[v];
      present_valid[v] = use_next[v] ? next_valid[v] : head_valid[v];
      present_port[v] = use_next[v] ? next_port[v] : head_port[v];
      present_ovc[v] = use_next[v] ? next_ovc[v] : head_ovc[v];
      present_len[v] = use_next[v] ? next_len[v] : head_len[v];
      if (present_len[v] < LEN_W'(2)) begin
        present_len[v] = LEN_W'(2);
      end

      present_legal[v] = present_valid[v];
      present_legal[v] &= present_port[v] < PORT_W'(NUM_PORTS);
      present_legal[v] &= present_ovc[v] < VC_W'(NUM_VC);
      if (INPUT_ID < NUM_LINKS) begin
        present_legal[v] &= present_port[v] != PORT_W'(INPUT_ID);
      end

      channel_port[v] = in_packet[v] ? route_port[v] : present_port[v];
      channel_ovc[v] = in_packet[v] ? route_ovc[v] : present_ovc[v];
      for (int o = 0; o < NUM_PORTS; o++) begin
        port_hot[v][o] = channel_port[v] == PORT_W'(o);
      end
      for (int c = 0; c < NUM_VC; c++) begin
        ovc_hot[v][c] = channel_ovc[v] == VC_W'(c);
      end

      channel_ready[v] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        channel_ready[v] |= port_hot[v][o] & ((ovc_hot[v] & (in_packet[v] ? body_ready[o] : head_ready[o])) != '0);
      end

      available[v] = count[v] != '0;
      available[v] &= link_up;
      available[v] &= !slot_in_resv;
      channel_drop[v] = available[v] & discard[v];
      channel_request[v] = channel_drop[v];
      if (!discard[v]) begin
        channel_request[v] = available[v] & channel_ready[v] & (in_packet[v] | present_legal[v]);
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
    for (int v = 0; v < CHANNELS; v++) begin
      if (pick[v]) begin
        pick_index = VC_W'(v);
        pick_drop = channel_drop[v];
        request_valid = !channel_drop[v];
        request_port = port_hot[v];
        request_ovc = channel_ovc[v];
        request_head = !in_packet[v];
        request_tail = in_packet[v] & last[v];
      end
    end
    request_channel = pick_index;
  end

  assign granted = pick_drop | (request_valid & output_grant);
  assign channel_grant = granted ? pick : '0;

  // Track packet progress
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      arrival[v] = arr_valid & (arr_vc == VC_W'(v));
      tail_grant[v] = channel_grant[v] & in_packet[v] & last[v];

      // An early tail (a packet closed upstream) ends the packet after the phits already counted.
      truncated[v] = in_packet[v] & arrival[v] & arr_tail;
      truncated[v] &= LEN_W'(count[v]) < remaining[v] - LEN_W'(1);

      if (!in_packet[v]) begin
        remaining_next[v] = present_len[v] - LEN_W'(1);
      end else if (truncated[v]) begin
        remaining_next[v] = LEN_W'(count[v]) + LEN_W'(!channel_grant[v]);
      end else begin
        remaining_next[v] = remaining[v] - LEN_W'(channel_grant[v]);
      end

      discard_next[v] = discard[v];
      if (in_packet[v] && !out_link_up[route_port[v]]) begin
        discard_next[v] = 1'b1;
      end
      if (tail_grant[v]) begin
        discard_next[v] = 1'b0;
      end
    end
  end

  // Channel registers
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      count <= '0;
      in_packet <= '0;
      remaining <= '0;
      last <= '0;
      route_port <= '0;
      route_ovc <= '0;
      discard <= '0;
      tail_recent <= '0;
      tail_older <= '0;
    end else begin
      for (int v = 0; v < CHANNELS; v++) begin
        count[v] <= count[v] + COUNT_W'(arrival[v]) - COUNT_W'(channel_grant[v]);
        if (in_packet[v] || channel_grant[v]) begin
          remaining[v] <= remaining_next[v];
          last[v] <= remaining_next[v] == LEN_W'(1);
        end
        if (channel_grant[v]) begin
          in_packet[v] <= !tail_grant[v];
          route_port[v] <= channel_port[v];
          route_ovc[v] <= channel_ovc[v];
        end
      end
      discard <= discard_next;
      tail_recent <= tail_grant;
      tail_older <= tail_recent;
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
