// Router spine
module rtr_spine
  import rtr_pkg::*;
(
  // Clocks, resets and test
  input  logic clk,
  input  logic ref_clk,
  input  logic test_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  // PLL
  input  logic pll_lock,
  output logic pll_bypclk,
  output logic pll_bypass,
  output logic [5:0] pll_div,

  // Node port
  input  logic [PHIT_W-1:0] node_in_phit,
  input  logic [1:0] node_in_next,
  output logic [PHIT_W-1:0] node_out_phit,
  output logic clk_out_node,

  // Partition resets
  output logic [NUM_LINKS-1:0] link_rst_n,
  output logic [NUM_LINKS-1:0] link_cfg_rst_n,

  // Partition arrivals and presentation
  input  logic [NUM_LINKS-1:0] sp_arr_valid,
  input  logic [NUM_LINKS-1:0][VC_W-1:0] sp_arr_vc,
  input  logic [NUM_LINKS-1:0] sp_arr_tail,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0] sp_head_valid,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][PORT_W-1:0] sp_head_port,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][VC_W-1:0] sp_head_ovc,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][LEN_W-1:0] sp_head_len,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0] sp_next_valid,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][PORT_W-1:0] sp_next_port,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][VC_W-1:0] sp_next_ovc,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][LEN_W-1:0] sp_next_len,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0] sp_after_valid,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][PORT_W-1:0] sp_after_port,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][VC_W-1:0] sp_after_ovc,
  input  logic [NUM_LINKS-1:0][NUM_VC-1:0][LEN_W-1:0] sp_after_len,

  // Partition P1 phits and slot look-ahead
  input  logic [NUM_LINKS-1:0][PHIT_W-1:0] sp_phit,
  input  logic [NUM_LINKS-1:0] sp_phit_bad,
  input  logic [NUM_LINKS-1:0][PORT_W-1:0] sp_phit_port,
  input  logic [NUM_LINKS-1:0] sp_phit_resv,
  input  logic [NUM_LINKS-1:0] sp_slot_in_resv,
  input  logic [NUM_LINKS-1:0][NUM_PORTS-1:0] sp_slot_out_mask,

  // Partition credits and link state
  input  logic [NUM_LINKS-1:0] sp_credit_valid,
  input  logic [NUM_LINKS-1:0][VC_W-1:0] sp_credit_vc,
  input  logic [NUM_LINKS-1:0] sp_link_up,
  input  logic [NUM_LINKS-1:0] sp_marker,
  input  logic [NUM_LINKS-1:0] sp_wq_empty,
  input  logic [NUM_LINKS-1:0][31:0] sp_cfg_rdata,
  input  logic [NUM_LINKS-1:0] sp_cfg_rvalid,

  // Grants and crossbar outputs
  output logic [NUM_LINKS-1:0] sp_grant_valid,
  output logic [NUM_LINKS-1:0][VC_W-1:0] sp_grant_vc,
  output logic [NUM_LINKS-1:0] sp_grant_drop,
  output logic [NUM_LINKS-1:0][PHIT_W-1:0] sp_xin_phit,
  output logic [NUM_LINKS-1:0] sp_xin_bad,

  // Schedule and configuration bus
  output logic [NUM_LINKS-1:0][SLOT_W-1:0] sp_slot,
  output logic [NUM_LINKS-1:0] sp_sched_valid,
  output logic [NUM_LINKS-1:0] sp_swap,
  output logic [NUM_LINKS-1:0] sp_phase_named,
  output logic [NUM_LINKS-1:0][3:0] sp_phase_delay,
  output logic [NUM_LINKS-1:0] sp_retrain,
  output logic [NUM_LINKS-1:0] sp_cfg_valid,
  output logic [NUM_LINKS-1:0] sp_cfg_write,
  output logic [NUM_LINKS-1:0][7:0] sp_cfg_addr,
  output logic [NUM_LINKS-1:0][31:0] sp_cfg_wdata
);

  localparam int NUM_INPUTS = NUM_PORTS + 1;
  localparam int REPLY_INPUT = NUM_PORTS;
  localparam int ROWS = NUM_LINKS / 2;

  logic spine_rst_n;
  logic spine_cfg_rst_n;
  logic pll_request;
  logic [5:0] pll_request_div;
  logic pll_done;

  // Allocator inputs
  logic [NUM_INPUTS-1:0] in_link_up;
  logic [NUM_PORTS-1:0] out_link_up;
  logic [NUM_INPUTS-1:0] arr_valid;
  logic [NUM_INPUTS-1:0][VC_W-1:0] arr_vc;
  logic [NUM_INPUTS-1:0] arr_tail;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0] head_valid;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] head_port;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] head_ovc;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] head_len;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0] next_valid;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] next_port;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] next_ovc;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] next_len;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0] after_valid;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][PORT_W-1:0] after_port;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][VC_W-1:0] after_ovc;
  logic [NUM_INPUTS-1:0][NUM_VC-1:0][LEN_W-1:0] after_len;
  logic [NUM_INPUTS-1:0] slot_in_resv;
  logic [NUM_INPUTS-1:0][NUM_PORTS-1:0] slot_out_mask;
  logic [NUM_PORTS-1:0] credit_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0] credit_vc;
  logic decoder_credit_valid;
  logic [VC_W-1:0] decoder_credit_vc;
  logic decoder_backlog;

  // Allocator outputs
  logic [NUM_INPUTS-1:0] grant_valid;
  logic [NUM_INPUTS-1:0][VC_W-1:0] grant_vc;
  logic [NUM_INPUTS-1:0] grant_drop;
  logic [NUM_PORTS-1:0][NUM_INPUTS-1:0] xbar_select;
  logic [NUM_PORTS-1:0][VC_W-1:0] xbar_vc;
  logic [NUM_PORTS-1:0] xbar_head;
  logic [NUM_PORTS-1:0] xbar_tail;
  logic [NUM_PORTS-1:0] xbar_close;
  logic [NUM_PORTS-1:0] xbar_clear;
  logic [NUM_PORTS-1:0] xbar_refund;

  // P1 phits of every input
  logic [NUM_INPUTS-1:0][PHIT_W-1:0] in_phit;
  logic [NUM_INPUTS-1:0] in_bad;
  logic [NUM_INPUTS-1:0][PORT_W-1:0] in_port;
  logic [NUM_INPUTS-1:0] in_resv;

  // Crossbar outputs
  logic [NUM_PORTS-1:0][PHIT_W-1:0] out_phit;
  logic [NUM_PORTS-1:0] out_bad;
  logic [NUM_PORTS-1:0][3:0] resv_drops;
  logic [7:0] resv_drop_sum;
  logic [7:0] resv_conflicts;

  // Node port
  logic [NUM_VC-1:0] node_head_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] node_head_port;
  logic [NUM_VC-1:0][VC_W-1:0] node_head_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] node_head_len;
  logic [NUM_VC-1:0] node_next_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] node_next_port;
  logic [NUM_VC-1:0][VC_W-1:0] node_next_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] node_next_len;
  logic [NUM_VC-1:0] node_after_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] node_after_port;
  logic [NUM_VC-1:0][VC_W-1:0] node_after_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] node_after_len;
  logic node_arr_valid;
  logic [VC_W-1:0] node_arr_vc;
  logic node_arr_tail;
  logic node_slot_in_resv;
  logic [NUM_PORTS-1:0] node_slot_out_mask;
  logic [PHIT_W-1:0] node_phit;
  logic [PORT_W-1:0] node_phit_port;
  logic node_phit_resv;
  logic node_credit_valid;
  logic [VC_W-1:0] node_credit_vc;
  logic node_resv_drop;
  logic cfg_valid;
  logic [PAYLOAD_W-1:0] cfg_payload;
  logic [VC_W-1:0] cfg_vc;
  logic cfg_head;
  logic cfg_tail;
  logic cfg_bad;

  // Decoder
  logic [31:0] coord;
  logic [31:0] ring;
  logic sched_valid;
  logic node_marker;
  logic [NUM_VC-1:0] reply_head_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] reply_head_port;
  logic [NUM_VC-1:0][VC_W-1:0] reply_head_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] reply_head_len;
  logic [NUM_VC-1:0] reply_next_valid;
  logic [NUM_VC-1:0][PORT_W-1:0] reply_next_port;
  logic [NUM_VC-1:0][VC_W-1:0] reply_next_ovc;
  logic [NUM_VC-1:0][LEN_W-1:0] reply_next_len;
  logic reply_arr_valid;
  logic [VC_W-1:0] reply_arr_vc;
  logic reply_arr_tail;
  logic [PHIT_W-1:0] reply_phit;
  logic reply_at_s1;
  logic bus_write;
  logic [7:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0] phase_delay;

  // Tie the scan outputs
  // The chains are stitched after synthesis, so the RTL drives 0.
  assign scan_out = '0;

  // Forward the core clock to the node
  rtr_clk_buf u_node_clk_buf (
    .clk    (clk),
    .clk_out(clk_out_node)
  );

  // Sequence resets and the PLL
  rtr_spine_reset u_reset (
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pll_lock       (pll_lock),
    .pll_bypclk     (pll_bypclk),
    .pll_bypass     (pll_bypass),
    .pll_div        (pll_div),
    .pll_request    (pll_request),
    .pll_request_div(pll_request_div),
    .pll_done       (pll_done),
    .spine_rst_n    (spine_rst_n),
    .spine_cfg_rst_n(spine_cfg_rst_n),
    .link_rst_n     (link_rst_n),
    .link_cfg_rst_n (link_cfg_rst_n)
  );

  // Gather the allocator inputs
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      in_link_up[link] = sp_link_up[link];
      out_link_up[link] = sp_link_up[link];
      arr_valid[link] = sp_arr_valid[link];
      arr_vc[link] = sp_arr_vc[link];
      arr_tail[link] = sp_arr_tail[link];
      head_valid[link] = sp_head_valid[link];
      head_port[link] = sp_head_port[link];
      head_ovc[link] = sp_head_ovc[link];
      head_len[link] = sp_head_len[link];
      next_valid[link] = sp_next_valid[link];
      next_port[link] = sp_next_port[link];
      next_ovc[link] = sp_next_ovc[link];
      next_len[link] = sp_next_len[link];
      after_valid[link] = sp_after_valid[link];
      after_port[link] = sp_after_port[link];
      after_ovc[link] = sp_after_ovc[link];
      after_len[link] = sp_after_len[link];
      slot_in_resv[link] = sp_slot_in_resv[link];
      slot_out_mask[link] = sp_slot_out_mask[link];
      credit_valid[link] = sp_credit_valid[link];
      credit_vc[link] = sp_credit_vc[link];
      in_phit[link] = sp_phit[link];
      in_bad[link] = sp_phit_bad[link];
      in_port[link] = sp_phit_port[link];
      in_resv[link] = sp_phit_resv[link];
    end

    in_link_up[NODE_PORT] = 1'b1;
    in_link_up[REPLY_INPUT] = 1'b1;
    out_link_up[NODE_PORT] = 1'b1;

    arr_valid[NODE_PORT] = node_arr_valid;
    arr_vc[NODE_PORT] = node_arr_vc;
    arr_tail[NODE_PORT] = node_arr_tail;
    head_valid[NODE_PORT] = node_head_valid;
    head_port[NODE_PORT] = node_head_port;
    head_ovc[NODE_PORT] = node_head_ovc;
    head_len[NODE_PORT] = node_head_len;
    next_valid[NODE_PORT] = node_next_valid;
    next_port[NODE_PORT] = node_next_port;
    next_ovc[NODE_PORT] = node_next_ovc;
    next_len[NODE_PORT] = node_next_len;
    after_valid[NODE_PORT] = node_after_valid;
    after_port[NODE_PORT] = node_after_port;
    after_ovc[NODE_PORT] = node_after_ovc;
    after_len[NODE_PORT] = node_after_len;
    slot_in_resv[NODE_PORT] = node_slot_in_resv;
    slot_out_mask[NODE_PORT] = node_slot_out_mask;
    credit_valid[NODE_PORT] = node_credit_valid;
    credit_vc[NODE_PORT] = node_credit_vc;
    in_phit[NODE_PORT] = node_phit;
    in_bad[NODE_PORT] = 1'b0;
    in_port[NODE_PORT] = node_phit_port;
    in_resv[NODE_PORT] = node_phit_resv;

    arr_valid[REPLY_INPUT] = reply_arr_valid;
    arr_vc[REPLY_INPUT] = reply_arr_vc;
    arr_tail[REPLY_INPUT] = reply_arr_tail;
    head_valid[REPLY_INPUT] = reply_head_valid;
    head_port[REPLY_INPUT] = reply_head_port;
    head_ovc[REPLY_INPUT] = reply_head_ovc;
    head_len[REPLY_INPUT] = reply_head_len;
    next_valid[REPLY_INPUT] = reply_next_valid;
    next_port[REPLY_INPUT] = reply_next_port;
    next_ovc[REPLY_INPUT] = reply_next_ovc;
    next_len[REPLY_INPUT] = reply_next_len;
    // Present no third reply, because the reply source holds at most two
    after_valid[REPLY_INPUT] = '0;
    after_port[REPLY_INPUT] = reply_next_port;
    after_ovc[REPLY_INPUT] = reply_next_ovc;
    after_len[REPLY_INPUT] = reply_next_len;
    slot_in_resv[REPLY_INPUT] = 1'b0;
    slot_out_mask[REPLY_INPUT] = '0;
    in_phit[REPLY_INPUT] = reply_phit;
    in_bad[REPLY_INPUT] = 1'b0;
    in_port[REPLY_INPUT] = PORT_W'(NODE_PORT);
    in_resv[REPLY_INPUT] = 1'b0;
  end

  // Allocate the crossbar
  rtr_spine_alloc #(
    .NUM_INPUTS(NUM_INPUTS)
  ) u_alloc (
    .clk                 (clk),
    .rst_n               (spine_rst_n),
    .in_link_up          (in_link_up),
    .out_link_up         (out_link_up),
    .arr_valid           (arr_valid),
    .arr_vc              (arr_vc),
    .arr_tail            (arr_tail),
    .head_valid          (head_valid),
    .head_port           (head_port),
    .head_ovc            (head_ovc),
    .head_len            (head_len),
    .next_valid          (next_valid),
    .next_port           (next_port),
    .next_ovc            (next_ovc),
    .next_len            (next_len),
    .after_valid         (after_valid),
    .after_port          (after_port),
    .after_ovc           (after_ovc),
    .after_len           (after_len),
    .slot_in_resv        (slot_in_resv),
    .slot_out_mask       (slot_out_mask),
    .credit_valid        (credit_valid),
    .credit_vc           (credit_vc),
    .decoder_credit_valid(decoder_credit_valid),
    .decoder_credit_vc   (decoder_credit_vc),
    .decoder_backlog     (decoder_backlog),
    .xbar_refund         (xbar_refund),
    .grant_valid         (grant_valid),
    .grant_vc            (grant_vc),
    .grant_drop          (grant_drop),
    .xbar_select         (xbar_select),
    .xbar_vc             (xbar_vc),
    .xbar_head           (xbar_head),
    .xbar_tail           (xbar_tail),
    .xbar_close          (xbar_close),
    .xbar_clear          (xbar_clear)
  );

  assign sp_grant_valid = grant_valid[NUM_LINKS-1:0];
  assign sp_grant_vc = grant_vc[NUM_LINKS-1:0];
  assign sp_grant_drop = grant_drop[NUM_LINKS-1:0];

  // Switch the link rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    rtr_spine_xbar_row #(
      .NUM_INPUTS(NUM_INPUTS),
      .FIRST_PORT(2 * row),
      .OUTPUTS   (2)
    ) u_xbar_row (
      .clk        (clk),
      .rst_n      (spine_rst_n),
      .in_phit    (in_phit),
      .in_bad     (in_bad),
      .in_port    (in_port),
      .in_resv    (in_resv),
      .xbar_select(xbar_select[2 * row +: 2]),
      .xbar_vc    (xbar_vc[2 * row +: 2]),
      .xbar_head  (xbar_head[2 * row +: 2]),
      .xbar_tail  (xbar_tail[2 * row +: 2]),
      .xbar_close (xbar_close[2 * row +: 2]),
      .xbar_clear (xbar_clear[2 * row +: 2]),
      .out_phit   (out_phit[2 * row +: 2]),
      .out_bad    (out_bad[2 * row +: 2]),
      .refund     (xbar_refund[2 * row +: 2]),
      .resv_drops (resv_drops[2 * row +: 2])
    );
  end

  // Switch the node output
  rtr_spine_xbar_row #(
    .NUM_INPUTS(NUM_INPUTS),
    .FIRST_PORT(NODE_PORT),
    .OUTPUTS   (1)
  ) u_xbar_node (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .in_phit    (in_phit),
    .in_bad     (in_bad),
    .in_port    (in_port),
    .in_resv    (in_resv),
    .xbar_select(xbar_select[NODE_PORT +: 1]),
    .xbar_vc    (xbar_vc[NODE_PORT +: 1]),
    .xbar_head  (xbar_head[NODE_PORT +: 1]),
    .xbar_tail  (xbar_tail[NODE_PORT +: 1]),
    .xbar_close (xbar_close[NODE_PORT +: 1]),
    .xbar_clear (xbar_clear[NODE_PORT +: 1]),
    .out_phit   (out_phit[NODE_PORT +: 1]),
    .out_bad    (out_bad[NODE_PORT +: 1]),
    .refund     (xbar_refund[NODE_PORT +: 1]),
    .resv_drops (resv_drops[NODE_PORT +: 1])
  );

  assign sp_xin_phit = out_phit[NUM_LINKS-1:0];
  assign sp_xin_bad = out_bad[NUM_LINKS-1:0];

  // Sum the reserved conflicts
  always_comb begin
    resv_drop_sum = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      resv_drop_sum = resv_drop_sum + {4'd0, resv_drops[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      resv_conflicts <= '0;
    end else begin
      resv_conflicts <= resv_drop_sum;
    end
  end

  // Serve the node port
  rtr_spine_node u_node (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .node_in_phit (node_in_phit),
    .node_in_next (node_in_next),
    .node_out_phit(node_out_phit),
    .coord        (coord),
    .ring         (ring),
    .sched_valid  (sched_valid),
    .node_marker  (node_marker),
    .arr_valid    (node_arr_valid),
    .arr_vc       (node_arr_vc),
    .arr_tail     (node_arr_tail),
    .head_valid   (node_head_valid),
    .head_port    (node_head_port),
    .head_ovc     (node_head_ovc),
    .head_len     (node_head_len),
    .next_valid   (node_next_valid),
    .next_port    (node_next_port),
    .next_ovc     (node_next_ovc),
    .next_len     (node_next_len),
    .after_valid  (node_after_valid),
    .after_port   (node_after_port),
    .after_ovc    (node_after_ovc),
    .after_len    (node_after_len),
    .slot_in_resv (node_slot_in_resv),
    .slot_out_mask(node_slot_out_mask),
    .grant_valid  (grant_valid[NODE_PORT]),
    .grant_vc     (grant_vc[NODE_PORT]),
    .grant_drop   (grant_drop[NODE_PORT]),
    .phit         (node_phit),
    .phit_port    (node_phit_port),
    .phit_resv    (node_phit_resv),
    .out_phit     (out_phit[NODE_PORT]),
    .out_bad      (out_bad[NODE_PORT]),
    .reply_at_s1  (reply_at_s1),
    .credit_valid (node_credit_valid),
    .credit_vc    (node_credit_vc),
    .cfg_valid    (cfg_valid),
    .cfg_payload  (cfg_payload),
    .cfg_vc       (cfg_vc),
    .cfg_head     (cfg_head),
    .cfg_tail     (cfg_tail),
    .cfg_bad      (cfg_bad),
    .resv_drop    (node_resv_drop)
  );

  // Decode configuration packets
  rtr_spine_cfg u_cfg (
    .clk                 (clk),
    .rst_n               (spine_rst_n),
    .cfg_rst_n           (spine_cfg_rst_n),
    .scan_en             (scan_en),
    .rx_valid            (cfg_valid),
    .rx_payload          (cfg_payload),
    .rx_vc               (cfg_vc),
    .rx_head             (cfg_head),
    .rx_tail             (cfg_tail),
    .rx_bad              (cfg_bad),
    .decoder_credit_valid(decoder_credit_valid),
    .decoder_credit_vc   (decoder_credit_vc),
    .decoder_backlog     (decoder_backlog),
    .coord               (coord),
    .ring                (ring),
    .sched_valid         (sched_valid),
    .node_marker         (node_marker),
    .reply_arr_valid     (reply_arr_valid),
    .reply_arr_vc        (reply_arr_vc),
    .reply_arr_tail      (reply_arr_tail),
    .reply_head_valid    (reply_head_valid),
    .reply_head_port     (reply_head_port),
    .reply_head_ovc      (reply_head_ovc),
    .reply_head_len      (reply_head_len),
    .reply_next_valid    (reply_next_valid),
    .reply_next_port     (reply_next_port),
    .reply_next_ovc      (reply_next_ovc),
    .reply_next_len      (reply_next_len),
    .reply_grant_valid   (grant_valid[REPLY_INPUT]),
    .reply_grant_drop    (grant_drop[REPLY_INPUT]),
    .reply_phit          (reply_phit),
    .reply_at_s1         (reply_at_s1),
    .pll_request         (pll_request),
    .pll_request_div     (pll_request_div),
    .pll_done            (pll_done),
    .link_up             (sp_link_up),
    .link_marker         (sp_marker),
    .link_wq_empty       (sp_wq_empty),
    .link_cfg_rdata      (sp_cfg_rdata),
    .link_cfg_rvalid     (sp_cfg_rvalid),
    .link_slot           (sp_slot),
    .link_sched_valid    (sp_sched_valid),
    .link_swap           (sp_swap),
    .link_retrain        (sp_retrain),
    .link_phase_named    (sp_phase_named),
    .link_phase_delay    (phase_delay),
    .link_cfg_valid      (sp_cfg_valid),
    .link_cfg_write      (bus_write),
    .link_cfg_addr       (bus_addr),
    .link_cfg_wdata      (bus_wdata),
    .resv_conflicts      (resv_conflicts),
    .node_resv_drop      (node_resv_drop)
  );

  // Share the bus among the partitions
  assign sp_cfg_write = {NUM_LINKS{bus_write}};
  assign sp_cfg_addr = {NUM_LINKS{bus_addr}};
  assign sp_cfg_wdata = {NUM_LINKS{bus_wdata}};
  assign sp_phase_delay = {NUM_LINKS{phase_delay}};

endmodule
