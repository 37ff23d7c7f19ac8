// Node port
module rtr_spine_node
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Pins
  input  logic [PHIT_W-1:0] node_in_phit,
  input  logic [1:0] node_in_next,
  output logic [PHIT_W-1:0] node_out_phit,

  // Settings
  input  logic [31:0] coord,
  input  logic [31:0] ring,
  input  logic sched_valid,
  input  logic node_marker,

  // Allocator input 8
  output logic arr_valid,
  output logic [VC_W-1:0] arr_vc,
  output logic arr_tail,
  output logic [NUM_VC-1:0] head_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] head_port,
  output logic [NUM_VC-1:0][VC_W-1:0] head_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] head_len,
  output logic [NUM_VC-1:0] next_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] next_port,
  output logic [NUM_VC-1:0][VC_W-1:0] next_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] next_len,
  output logic [NUM_VC-1:0] after_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] after_port,
  output logic [NUM_VC-1:0][VC_W-1:0] after_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] after_len,
  output logic slot_in_resv,
  output logic [NUM_PORTS-1:0] slot_out_mask,
  input  logic grant_valid,
  input  logic [VC_W-1:0] grant_vc,
  input  logic grant_drop,
  output logic [PHIT_W-1:0] phit,
  output logic [PORT_W-1:0] phit_port,
  output logic phit_resv,

  // Output 8
  input  logic [PHIT_W-1:0] out_phit,
  input  logic out_bad,
  input  logic reply_at_s1,
  output logic credit_valid,
  output logic [VC_W-1:0] credit_vc,

  // Configuration packets to the decoder
  output logic cfg_valid,
  output logic [PAYLOAD_W-1:0] cfg_payload,
  output logic [VC_W-1:0] cfg_vc,
  output logic cfg_head,
  output logic cfg_tail,
  output logic cfg_bad,

  // Counted events
  output logic resv_drop
);

  localparam int DELAY_STAGES = 3;
  localparam logic [7:0] CONTROL_RESET = {KIND_IDLE, SELECT_TRAIN, CREDIT_NONE};

  logic [1:0] in_kind;
  logic [2:0] in_select;
  logic [2:0] in_credit;

  logic [PHIT_W-1:0] pin_phit;
  logic [1:0] pin_next;
  logic pin_best_effort;
  logic [2:0] pin_select;
  logic [1:0] pin_kind;
  logic pin_resv;

  logic [DELAY_STAGES-1:0] delay_valid;
  logic [DELAY_STAGES-1:0][PAYLOAD_W-1:0] delay_payload;
  logic [PAYLOAD_W-1:0] delay_out;
  logic [DELAY_STAGES-1:0][2:0] delay_link;
  logic [DELAY_STAGES-1:0][1:0] delay_next;
  logic [DELAY_STAGES-1:0] delay_load;
  logic [DELAY_STAGES-1:0] delay_gated_clk;

  logic [NUM_VC-1:0] expect_head;
  logic [NUM_VC-1:0][VC_W-1:0] packet_ovc;
  logic pin_head;
  logic pin_tail;
  logic [PORT_W-1:0] route_port;
  logic [VC_W-1:0] route_ovc;
  logic [LEN_W-1:0] route_len;
  logic [VC_W-1:0] write_ovc;

  logic read_valid;
  logic [PAYLOAD_W-1:0] read_payload;
  logic read_tail;
  logic [VC_W-1:0] read_ovc;
  logic free_valid;
  logic [VC_W-1:0] free_vc;
  logic p1_load;
  logic [PAYLOAD_W-1:0] p1_payload_next;
  logic [PAYLOAD_W-1:0] p1_payload_inverted;
  logic [7:0] p1_control;
  logic p1_gated_clk;

  logic [PAYLOAD_W-1:0] eject_payload;
  logic [7:3] eject_control;
  logic eject_bad;
  logic eject_reply;
  logic eject_gated_clk;
  logic [1:0] out_kind;
  logic [VC_W-1:0] out_vc;
  logic out_best_effort;
  logic out_head;
  logic out_tail;
  logic out_divert;
  logic [NUM_VC-1:0] out_expect_head;
  logic [NUM_VC-1:0] out_config;
  logic out_send;
  logic [PAYLOAD_W-1:0] out_payload;
  logic [PAYLOAD_W-1:0] pin_out_payload_inverted;
  logic [7:0] pin_out_control;
  logic [2:0] out_credit;
  logic out_gated_clk;

  // Decode the pin
  assign in_kind = phit_kind(node_in_phit);
  assign in_select = phit_select(node_in_phit);
  assign in_credit = phit_credit(node_in_phit);

  // Present the slot look-ahead from the pin
  // The allocator registers it, so it is taken before the pin register, five cycles ahead of P1.
  always_comb begin
    slot_in_resv = in_kind == KIND_RESV && sched_valid;
    slot_out_mask = '0;
    slot_out_mask[{1'b0, in_select}] = slot_in_resv;
  end

  // Register the pin
  // A reserved phit is the delay line's first stage here, four cycles ahead of its P1 register.
  always_ff @(posedge clk) begin
    pin_phit <= node_in_phit;
    pin_next <= node_in_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_best_effort <= 1'b0;
      pin_resv <= 1'b0;
      resv_drop <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      pin_best_effort <= (in_kind == KIND_BODY || in_kind == KIND_TAIL) && in_select < VC_W'(NUM_VC);
      pin_resv <= slot_in_resv;
      resv_drop <= in_kind == KIND_RESV && !sched_valid;
      credit_valid <= in_credit != CREDIT_NONE && in_credit <= 3'(NUM_VC);
    end
  end

  always_ff @(posedge clk) begin
    credit_vc <= in_credit - 3'd1;
  end

  assign pin_kind = phit_kind(pin_phit);
  assign pin_select = phit_select(pin_phit);

  // Delay reserved phits to A
  // Even stages hold the inverted payload, so each stage takes the inverted output of the one before it
  // without an inverter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], pin_resv};
    end
  end

  assign delay_load = {delay_valid[DELAY_STAGES-2:0], pin_resv};

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : g_delay
    rtr_clk_gate u_delay_gate (
      .clk        (clk),
      .enable     (delay_load[stage]),
      .test_enable(scan_en),
      .gated_clk  (delay_gated_clk[stage])
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge delay_gated_clk[stage]) begin
        delay_payload[stage] <= ~pin_phit[PHIT_W-1:8];
        delay_link[stage] <= pin_select;
        delay_next[stage] <= pin_next;
      end
    end else begin : g_later
      always_ff @(posedge delay_gated_clk[stage]) begin
        delay_payload[stage] <= ~delay_payload[stage - 1];
        delay_link[stage] <= delay_link[stage - 1];
        delay_next[stage] <= delay_next[stage - 1];
      end
    end
  end

  assign delay_out = DELAY_STAGES % 2 == 1 ? ~delay_payload[DELAY_STAGES-1] : delay_payload[DELAY_STAGES-1];

  // Route heads and keep each packet's channel
  always_comb begin
    pin_head = 1'b0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (pin_select == VC_W'(vc)) begin
        pin_head = expect_head[vc];
      end
    end
  end

  assign pin_tail = pin_kind == KIND_TAIL;

  rtr_spine_route u_route (
    .dest       (pin_phit[39:8]),
    .class_vc   (pin_phit[53:51]),
    .coord      (coord),
    .ring       (ring),
    .config_flag(pin_phit[8 + 42]),
    .port       (route_port),
    .ovc        (route_ovc)
  );

  assign route_len = pin_phit[49:40] < LEN_W'(2) ? LEN_W'(2) : pin_phit[49:40];

  always_comb begin
    write_ovc = route_ovc;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (pin_select == VC_W'(vc) && !pin_head) begin
        write_ovc = packet_ovc[vc];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= '1;
    end else if (pin_best_effort) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (pin_select == VC_W'(vc)) begin
          expect_head[vc] <= pin_tail;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (pin_best_effort && pin_head && pin_select == VC_W'(vc)) begin
        packet_ovc[vc] <= route_ovc;
      end
    end
  end

  // Pool best-effort phits
  rtr_spine_node_pool u_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (pin_best_effort),
    .write_vc     (pin_select),
    .write_head   (pin_head),
    .write_tail   (pin_tail),
    .write_payload(pin_phit[PHIT_W-1:8]),
    .write_port   (route_port),
    .write_ovc    (write_ovc),
    .write_len    (route_len),
    .arr_valid    (arr_valid),
    .arr_vc       (arr_vc),
    .arr_tail     (arr_tail),
    .head_valid   (head_valid),
    .head_port    (head_port),
    .head_ovc     (head_ovc),
    .head_len     (head_len),
    .next_valid   (next_valid),
    .next_port    (next_port),
    .next_ovc     (next_ovc),
    .next_len     (next_len),
    .after_valid  (after_valid),
    .after_port   (after_port),
    .after_ovc    (after_ovc),
    .after_len    (after_len),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_drop   (grant_drop),
    .read_valid   (read_valid),
    .read_payload (read_payload),
    .read_tail    (read_tail),
    .read_ovc     (read_ovc),
    .free_valid   (free_valid),
    .free_vc      (free_vc)
  );

  // Register P1, reserved phits first
  assign p1_load = delay_valid[DELAY_STAGES-1] || read_valid;
  assign p1_payload_next = delay_valid[DELAY_STAGES-1] ? delay_out : read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_control <= {KIND_IDLE, 3'd0, CREDIT_NONE};
      phit_port <= '0;
      phit_resv <= 1'b0;
    end else begin
      phit_resv <= delay_valid[DELAY_STAGES-1];
      phit_port <= '0;
      if (delay_valid[DELAY_STAGES-1]) begin
        phit_port <= {1'b0, delay_link[DELAY_STAGES-1]};
        p1_control <= {KIND_RESV, 1'b0, delay_next[DELAY_STAGES-1], CREDIT_NONE};
      end else if (read_valid) begin
        p1_control <= {read_tail ? KIND_TAIL : KIND_BODY, read_ovc, CREDIT_NONE};
      end else begin
        p1_control <= {KIND_IDLE, 3'd0, CREDIT_NONE};
      end
    end
  end

  rtr_clk_gate u_p1_gate (
    .clk        (clk),
    .enable     (p1_load),
    .test_enable(scan_en),
    .gated_clk  (p1_gated_clk)
  );

  // Store the P1 payload inverted, so that its flops drive the crossbar rows without inverters
  always_ff @(posedge p1_gated_clk) begin
    p1_payload_inverted <= ~p1_payload_next;
  end

  assign phit = {~p1_payload_inverted, p1_control};

  // Hold S1 one stage
  // The stage gives the node output the same four cycles from A to its pin as a link output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_control <= {KIND_IDLE, 3'd0};
      eject_bad <= 1'b0;
      eject_reply <= 1'b0;
    end else begin
      eject_control <= out_phit[7:3];
      eject_bad <= out_bad;
      eject_reply <= reply_at_s1;
    end
  end

  rtr_clk_gate u_eject_gate (
    .clk        (clk),
    .enable     (phit_kind(out_phit) != KIND_IDLE),
    .test_enable(scan_en),
    .gated_clk  (eject_gated_clk)
  );

  always_ff @(posedge eject_gated_clk) begin
    eject_payload <= out_phit[PHIT_W-1:8];
  end

  // Find configuration packets at the output
  // A reply from the decoder also carries the configuration flag, so a head that follows the reply
  // source's P1 phit by two cycles goes to the pin.
  assign out_kind = eject_control[7:6];
  assign out_vc = eject_control[5:3];
  assign out_best_effort = out_kind == KIND_BODY || out_kind == KIND_TAIL;
  assign out_tail = out_kind == KIND_TAIL;

  always_comb begin
    out_head = 1'b0;
    out_divert = 1'b0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (out_vc == VC_W'(vc)) begin
        out_head = out_best_effort && out_expect_head[vc];
        out_divert = out_best_effort && (out_expect_head[vc] ? eject_payload[42] && !eject_reply : out_config[vc]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_expect_head <= '1;
      out_config <= '0;
    end else if (out_best_effort) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (out_vc == VC_W'(vc)) begin
          out_expect_head[vc] <= out_tail;
          if (out_head) begin
            out_config[vc] <= out_divert;
          end
        end
      end
    end
  end

  assign cfg_valid = out_divert;
  assign cfg_payload = eject_payload;
  assign cfg_vc = out_vc;
  assign cfg_head = out_head;
  assign cfg_tail = out_tail;
  assign cfg_bad = eject_bad;

  // Pass the payload unchanged
  // No CRC is regenerated toward the node, so a failed packet keeps the CRC it arrived with and fails the
  // node's own check.
  assign out_payload = eject_payload;

  // Merge the credit or frame marker
  always_comb begin
    if (free_valid) begin
      out_credit = free_vc + 3'd1;
    end else if (node_marker) begin
      out_credit = CREDIT_MARKER;
    end else begin
      out_credit = CREDIT_NONE;
    end
  end

  // Register the output pin
  // The pin shows training idles while the core is in reset, so the node knows to restore its credits.
  assign out_send = out_kind != KIND_IDLE && !out_divert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_out_control <= CONTROL_RESET;
    end else if (out_send) begin
      pin_out_control <= {out_kind, out_vc, out_credit};
    end else begin
      pin_out_control <= {KIND_IDLE, 3'd0, out_credit};
    end
  end

  rtr_clk_gate u_out_gate (
    .clk        (clk),
    .enable     (out_send),
    .test_enable(scan_en),
    .gated_clk  (out_gated_clk)
  );

  // Store the pin payload inverted, so that its flops drive the pins without inverters
  always_ff @(posedge out_gated_clk) begin
    pin_out_payload_inverted <= ~out_payload;
  end

  assign node_out_phit = {~pin_out_payload_inverted, pin_out_control};

endmodule
