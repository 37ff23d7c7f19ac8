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

  // Head and next presentation
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] head_valid,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] head_port,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] head_ovc,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] head_len,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] next_valid,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] next_port,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] next_ovc,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] next_len,

  // Slot look-ahead
  input  logic [NUM_INPUTS-1:0] slot_in_resv,
  input  logic [NUM_INPUTS-1:0][NUM_PORTS-1:0] slot_out_mask,

  // Downstream credits
  input  logic [NUM_PORTS-1:0] credit_valid,
  input  logic [NUM_PORTS-1:0][VC_W-1:0] credit_vc,
  input  logic decoder_credit_valid,
  input  logic [VC_W-1:0] decoder_credit_vc,

  // Grants
  output logic [NUM_INPUTS-1:0] grant_valid,
  output logic [NUM_INPUTS-1:0][VC_W-1:0] grant_vc,
  output logic [NUM_INPUTS-1:0] grant_drop,

  // Crossbar control
  output logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] xbar_select,
  output logic [NUM_PORTS-1:0][VC_W-1:0] xbar_vc,
  output logic [NUM_PORTS-1:0] xbar_tail,
  output logic [NUM_PORTS-1:0] xbar_close
);


  // Crossing wires
  logic [NUM_PORTS-1:0] masked;
  logic [NUM_PORTS-1:0][NUM_VC-1:0] head_ready;
  logic [NUM_PORTS-1:0][NUM_VC-1:0] body_ready;
  logic [NUM_INPUTS-1:0] request_valid;
  logic [NUM_INPUTS-1:0][NUM_PORTS-1:0] request_port;
  logic [NUM_INPUTS-1:0][VC_W-1:0] request_ovc;
  logic [NUM_INPUTS-1:0] request_head;
  logic [NUM_INPUTS-1:0] request_tail;
  logic [NUM_INPUTS-1:0][VC_W-1:0] request_channel;
  logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] port_request;
  logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] port_grant;
  logic [NUM_INPUTS-1:0] output_grant;

  // Merge the slot look-ahead of every input
  always_comb begin
    masked = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      masked |= slot_out_mask[i];
    end
  end

  // Route requests to outputs and grants back
  always_comb begin
    output_grant = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        port_request[o][i] = request_valid[i] & request_port[i][o];
        output_grant[i] |= port_grant[o][i];
      end
    end
  end

  // Input channels
  for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_input
    // Size the configuration reply source to its single channel and the node pool to 16 phits
    localparam int CHANNELS = (i > NODE_PORT) ? 1 : NUM_VC;
    localparam int COUNT_W = (i == NODE_PORT) ? $clog2(NODE_POOL + 1) : $clog2(BUF_ENTRIES + 1);

    rtr_spine_alloc_input #(
      .INPUT_ID(i),
      .CHANNELS(CHANNELS),
      .COUNT_W (COUNT_W)
    ) u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .link_up        (in_link_up[i]),
      .out_link_up    (out_link_up),
      .arr_valid      (arr_valid[i]),
      .arr_vc         (arr_vc[i]),
      .arr_tail       (arr_tail[i]),
      .head_valid     (head_valid[i][CHANNELS-1:0]),
      .head_port      (head_port[i][CHANNELS-1:0]),
      .head_ovc       (head_ovc[i][CHANNELS-1:0]),
      .head_len       (head_len[i][CHANNELS-1:0]),
      .next_valid     (next_valid[i][CHANNELS-1:0]),
      .next_port      (next_port[i][CHANNELS-1:0]),
      .next_ovc       (next_ovc[i][CHANNELS-1:0]),
      .next_len       (next_len[i][CHANNELS-1:0]),
      .slot_in_resv   (slot_in_resv[i]),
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

    logic extra_credit_valid;
    logic [VC_W-1:0] extra_credit_vc;

    // Take the decoder's returns on the node output only
    if (o == NODE_PORT) begin : g_node
      assign extra_credit_valid = decoder_credit_valid;
      assign extra_credit_vc = decoder_credit_vc;
    end else begin : g_link
      assign extra_credit_valid = 1'b0;
      assign extra_credit_vc = '0;
    end

    rtr_spine_alloc_output #(
      .NUM_INPUTS(NUM_INPUTS),
      .OUTPUT_ID (o),
      .CAPACITY  (CAPACITY)
    ) u_output (
      .clk               (clk),
      .rst_n             (rst_n),
      .link_up           (out_link_up[o]),
      .in_link_up        (in_link_up),
      .masked            (masked[o]),
      .credit_valid      (credit_valid[o]),
      .credit_vc         (credit_vc[o]),
      .extra_credit_valid(extra_credit_valid),
      .extra_credit_vc   (extra_credit_vc),
      .head_ready        (head_ready[o]),
      .body_ready        (body_ready[o]),
      .request           (port_request[o]),
      .request_ovc       (request_ovc),
      .request_head      (request_head),
      .request_tail      (request_tail),
      .request_channel   (request_channel),
      .grant             (port_grant[o]),
      .xbar_select       (xbar_select[o]),
      .xbar_vc           (xbar_vc[o]),
      .xbar_tail         (xbar_tail[o]),
      .xbar_close        (xbar_close[o])
    );
  end

endmodule
