// Spine switch allocator
module rtr_spine_alloc
  import rtr_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_PORTS + 1
) (
  input  logic clk,
  input  logic rst_n,

  // Link state
  input  logic [NUM_INPUTS-1:0] in_link_up,
  input  logic [NUM_PORTS-1:0] out_link_up,

  // Arrival reports
  input  logic [NUM_INPUTS-1:0] arr_valid,
  input  logic [NUM_INPUTS-1:0][VC_W-1:0] arr_vc,
  input  logic [NUM_INPUTS-1:0] arr_tail,

  // Presented packets
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] head_valid,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] head_port,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] head_ovc,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] head_len,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] next_valid,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] next_port,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] next_ovc,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] next_len,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] after_valid,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] after_port,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] after_ovc,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] after_len,

  // Slot look-ahead
  input  logic [NUM_INPUTS-1:0] slot_in_resv,
  input  logic [NUM_INPUTS-1:0][NUM_PORTS-1:0] slot_out_mask,

  // Downstream credits
  input  logic [NUM_PORTS-1:0] credit_valid,
  input  logic [NUM_PORTS-1:0][VC_W-1:0] credit_vc,
  input  logic decoder_credit_valid,
  input  logic [VC_W-1:0] decoder_credit_vc,
  input  logic decoder_backlog,

  // Crossbar refunds
  input  logic [NUM_PORTS-1:0] xbar_refund,

  // Grants
  output logic [NUM_INPUTS-1:0] grant_valid,
  output logic [NUM_INPUTS-1:0][VC_W-1:0] grant_vc,
  output logic [NUM_INPUTS-1:0] grant_drop,

  // Crossbar control
  output logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] xbar_select,
  output logic [NUM_PORTS-1:0][VC_W-1:0] xbar_vc,
  output logic [NUM_PORTS-1:0] xbar_head,
  output logic [NUM_PORTS-1:0] xbar_tail,
  output logic [NUM_PORTS-1:0] xbar_close,
  output logic [NUM_PORTS-1:0] xbar_clear
);


  // Captured inputs
  logic [NUM_INPUTS-1:0] link_up_in;
  logic [NUM_PORTS-1:0] link_up_out;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0] arrival;
  logic [NUM_INPUTS-1:0] arrival_tail;
  logic [NUM_INPUTS-1:0][2:0][NUM_VC-1:0][NUM_PORTS-1:0] packet_port;
  logic [NUM_INPUTS-1:0][2:0][NUM_VC-1:0] packet_illegal;
  logic [NUM_INPUTS-1:0][2:0][NUM_VC-1:0][NUM_VC-1:0] packet_ovc;
  logic [NUM_INPUTS-1:0][2:0][NUM_VC-1:0][LEN_W-1:0] packet_len;
  logic [NUM_INPUTS-1:0] input_reserved;
  logic [NUM_PORTS-1:0] masked;
  logic [NUM_PORTS-1:0] returned_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0] returned_vc;
  logic decoder_returned_valid;
  logic [VC_W-1:0] decoder_returned_vc;
  logic [NUM_PORTS-1:0] refunded;

  // Crossing wires
  logic [NUM_PORTS-1:0] mask_merged;
  logic [NUM_PORTS-1:0][NUM_VC-1:0] head_ready;
  logic [NUM_PORTS-1:0][NUM_VC-1:0] body_ready;
  logic [NUM_INPUTS-1:0] request_valid;
  logic [NUM_INPUTS-1:0][NUM_PORTS-1:0] request_port;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0] request_ovc;
  logic [NUM_INPUTS-1:0] request_head;
  logic [NUM_INPUTS-1:0] request_tail;
  logic [NUM_INPUTS-1:0][VC_W-1:0] request_channel;
  logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] port_request;
  logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] port_grant;
  logic [NUM_INPUTS-1:0] output_grant;

  // Merge the slot look-ahead of every input
  // The look-ahead arrives a cycle ahead of the loop, so the merged mask is registered with the rest.
  always_comb begin
    mask_merged = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      mask_merged |= slot_out_mask[i];
    end
  end

  // Capture every input in one register stage
  // The loop below runs only from these registers and its own state, so the wires from the rows end here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_in <= '0;
      link_up_out <= '0;
      input_reserved <= '0;
      masked <= '0;
    end else begin
      link_up_in <= in_link_up;
      link_up_out <= out_link_up;
      input_reserved <= slot_in_resv;
      masked <= mask_merged;
    end
  end

  // Decode a presented target
  // The port is one-hot and empty when the packet is absent or its target is illegal, so the loop
  // reads readiness without a decoder. A link's own output is illegal for its input. A packet for the
  // decoder asks for the node output, and while the decoder has a backlog it is held at its head; the
  // node's own packets and the decoder's replies go on.
  function automatic logic target_legal(input int index, input logic [PORT_W-1:0] port,
                                        input logic [VC_W-1:0] ovc);
    logic legal;
    legal = (port < PORT_W'(NUM_PORTS) || port == PORT_W'(DECODER_PORT)) && ovc < VC_W'(NUM_VC);
    if (index < NUM_LINKS && port == PORT_W'(index)) begin
      legal = 1'b0;
    end
    return legal;
  endfunction

  function automatic logic [NUM_PORTS-1:0] target_port(input int index, input logic valid,
                                                       input logic [PORT_W-1:0] port,
                                                       input logic [VC_W-1:0] ovc,
                                                       input logic held);
    logic to_decoder;
    to_decoder = port == PORT_W'(DECODER_PORT);
    if (!valid || !target_legal(index, port, ovc) || (to_decoder && held)) begin
      return '0;
    end
    return to_decoder ? NUM_PORTS'(1) << NODE_PORT : NUM_PORTS'(1) << port;
  endfunction

  // Flag a presented packet that no output may take, so that its input channel discards it
  function automatic logic target_illegal(input int index, input logic valid,
                                          input logic [PORT_W-1:0] port,
                                          input logic [VC_W-1:0] ovc);
    return valid && !target_legal(index, port, ovc);
  endfunction

  function automatic logic [NUM_VC-1:0] target_ovc(input logic [VC_W-1:0] ovc);
    return NUM_VC'(1) << ovc;
  endfunction

  // Capture the presentation, arrivals and credits
  // Their sources are held in reset for several cycles with the spine, so these flops need no reset.
  always_ff @(posedge clk) begin
    returned_valid <= credit_valid;
    decoder_returned_valid <= decoder_credit_valid;
    arrival_tail <= arr_tail;
    returned_vc <= credit_vc;
    decoder_returned_vc <= decoder_credit_vc;
    refunded <= xbar_refund;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        arrival[i][v] <= arr_valid[i] && arr_vc[i] == VC_W'(v);
        packet_port[i][0][v] <= target_port(i, head_valid[i][v], head_port[i][v], head_ovc[i][v], decoder_backlog);
        packet_port[i][1][v] <= target_port(i, next_valid[i][v], next_port[i][v], next_ovc[i][v], decoder_backlog);
        packet_port[i][2][v] <= target_port(i, after_valid[i][v], after_port[i][v], after_ovc[i][v], decoder_backlog);
        packet_illegal[i][0][v] <= target_illegal(i, head_valid[i][v], head_port[i][v], head_ovc[i][v]);
        packet_illegal[i][1][v] <= target_illegal(i, next_valid[i][v], next_port[i][v], next_ovc[i][v]);
        packet_illegal[i][2][v] <= target_illegal(i, after_valid[i][v], after_port[i][v], after_ovc[i][v]);
        packet_ovc[i][0][v] <= target_ovc(head_ovc[i][v]);
        packet_ovc[i][1][v] <= target_ovc(next_ovc[i][v]);
        packet_ovc[i][2][v] <= target_ovc(after_ovc[i][v]);
        packet_len[i][0][v] <= head_len[i][v];
        packet_len[i][1][v] <= next_len[i][v];
        packet_len[i][2][v] <= after_len[i][v];
      end
    end
  end

  // Route requests to outputs and grants back
  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_route
    logic [NUM_PORTS-1:0] granted_by;

    // The reply source asks only for the node output, so the link outputs never see it
    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_port
      if (i > NODE_PORT && o != NODE_PORT) begin : g_none
        assign port_request[o][i] = 1'b0;
      end else begin : g_request
        assign port_request[o][i] = request_valid[i] & request_port[i][o];
      end
      assign granted_by[o] = port_grant[o][i];
    end

    assign output_grant[i] = granted_by != '0;
  end

  // Input channels
  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_input
    // Size the reply source to its one channel and four phits, and the node pool to its entries
    localparam int CHANNELS = (i > NODE_PORT) ? 1 : NUM_VC;
    localparam int COUNT_W = (i > NODE_PORT) ? 3 : (i == NODE_PORT) ? $clog2(NODE_POOL + 1) : $clog2(BUF_ENTRIES + 1);

    rtr_spine_alloc_input #(
      .CHANNELS(CHANNELS),
      .COUNT_W (COUNT_W)
    ) u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .link_up        (link_up_in[i]),
      .out_link_up    (link_up_out),
      .arrival        (arrival[i][CHANNELS-1:0]),
      .arr_tail       (arrival_tail[i]),
      .head_port      (packet_port[i][0][CHANNELS-1:0]),
      .head_illegal   (packet_illegal[i][0][CHANNELS-1:0]),
      .head_ovc       (packet_ovc[i][0][CHANNELS-1:0]),
      .head_len       (packet_len[i][0][CHANNELS-1:0]),
      .next_port      (packet_port[i][1][CHANNELS-1:0]),
      .next_illegal   (packet_illegal[i][1][CHANNELS-1:0]),
      .next_ovc       (packet_ovc[i][1][CHANNELS-1:0]),
      .next_len       (packet_len[i][1][CHANNELS-1:0]),
      .after_port     (packet_port[i][2][CHANNELS-1:0]),
      .after_illegal  (packet_illegal[i][2][CHANNELS-1:0]),
      .after_ovc      (packet_ovc[i][2][CHANNELS-1:0]),
      .after_len      (packet_len[i][2][CHANNELS-1:0]),
      .slot_in_resv   (input_reserved[i]),
      .head_ready     (head_ready),
      .body_ready     (body_ready),
      .request_valid  (request_valid[i]),
      .request_port   (request_port[i]),
      .request_ovc    (request_ovc[i]),
      .request_head   (request_head[i]),
      .request_tail   (request_tail[i]),
      .request_channel(request_channel[i]),
      .output_grant   (output_grant[i]),
      .grant_valid    (grant_valid[i]),
      .grant_vc       (grant_vc[i]),
      .grant_drop     (grant_drop[i])
    );
  end

  // Output ports
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    localparam int CAPACITY = (o == NODE_PORT) ? NODE_POOL : BUF_ENTRIES;
    localparam int BASE_ENTRIES = (o == NODE_PORT) ? NODE_BASE_ENTRIES : LINK_BASE_ENTRIES;
    localparam int SHORT_WINDOW = (o == NODE_PORT) ? NODE_SHORT_WINDOW : LINK_SHORT_WINDOW;
    localparam int SHORT_ENTRIES_PER_CREDIT = (o == NODE_PORT) ? NODE_SHORT_ENTRIES_PER_CREDIT
                                                               : LINK_SHORT_ENTRIES_PER_CREDIT;
    localparam int LONG_WINDOW = (o == NODE_PORT) ? NODE_LONG_WINDOW : LINK_LONG_WINDOW;
    localparam int CREDITS_PER_CYCLE = (o == NODE_PORT) ? 2 : 1;

    logic extra_credit_valid;
    logic [VC_W-1:0] extra_credit_vc;

    // Take the decoder's returns on the node output only
    if (o == NODE_PORT) begin : g_node
      assign extra_credit_valid = decoder_returned_valid;
      assign extra_credit_vc = decoder_returned_vc;
    end else begin : g_link
      assign extra_credit_valid = 1'b0;
      assign extra_credit_vc = '0;
    end

    rtr_spine_alloc_output #(
      .NUM_INPUTS              (NUM_INPUTS),
      .OUTPUT_ID               (o),
      .CAPACITY                (CAPACITY),
      .BASE_ENTRIES            (BASE_ENTRIES),
      .SHORT_WINDOW            (SHORT_WINDOW),
      .SHORT_ENTRIES_PER_CREDIT(SHORT_ENTRIES_PER_CREDIT),
      .LONG_WINDOW             (LONG_WINDOW),
      .CREDITS_PER_CYCLE       (CREDITS_PER_CYCLE)
    ) u_output (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .link_up                 (link_up_out[o]),
      .in_link_up              (link_up_in),
      .masked                  (masked[o]),
      .credit_valid            (returned_valid[o]),
      .credit_vc               (returned_vc[o]),
      .extra_credit_valid      (extra_credit_valid),
      .extra_credit_vc         (extra_credit_vc),
      .refund                  (refunded[o]),
      .head_ready              (head_ready[o]),
      .body_ready              (body_ready[o]),
      .request                 (port_request[o]),
      .request_ovc             (request_ovc),
      .request_head            (request_head),
      .request_tail            (request_tail),
      .request_channel         (request_channel),
      .grant                   (port_grant[o]),
      .xbar_select             (xbar_select[o]),
      .xbar_vc                 (xbar_vc[o]),
      .xbar_head               (xbar_head[o]),
      .xbar_tail               (xbar_tail[o]),
      .xbar_close              (xbar_close[o]),
      .xbar_clear              (xbar_clear[o])
    );
  end

endmodule
