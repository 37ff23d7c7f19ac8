// Receive CRC check
module rtr_link_crc_check
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 link_up,

  // Phit leaving the alignment buffer
  input  logic                 a_live,
  input  logic [PHIT_W-1:0]    a_phit,

  // Write stage
  output logic                 write_valid,
  output logic [VC_W-1:0]      write_vc,
  output logic                 write_head,
  output logic                 write_tail,
  output logic                 write_bad,
  output logic [PAYLOAD_W-1:0] write_payload,

  // Credits from the peer
  output logic                 sp_credit_valid,
  output logic [VC_W-1:0]      sp_credit_vc,

  // Events
  output logic                 crc_error,
  output logic                 idle_mismatch
);

  localparam int TOTAL_W = 8;
  localparam logic [31:0] IDLE_SEED = crc32_step(32'hFFFF_FFFF, '0, 96);

  // Check stage
  logic                 check_valid;
  logic [7:0]           check_control;
  logic [PAYLOAD_W-1:0] check_payload;
  logic [31:0]          check_term96;
  logic [31:0]          check_term128;
  logic [31:0]          a_term96;
  logic [31:0]          a_term128;

  // Decoded control
  logic [1:0]           kind;
  logic [2:0]           select;
  logic [2:0]           credit;
  logic                 is_body;
  logic                 is_tail;
  logic                 is_data;
  logic                 is_idle;
  logic                 vc_ok;
  logic                 live;

  // Per-channel state
  logic [31:0]          crc_state [NUM_VC];
  logic [NUM_VC-1:0]    open_flags;
  logic [TOTAL_W-1:0]   phit_totals [NUM_VC];
  logic [TOTAL_W-1:0]   credit_totals [NUM_VC];
  logic [TOTAL_W-1:0]   credit_totals_plus [NUM_VC];
  logic [TOTAL_W-1:0]   credit_expected [NUM_VC];
  logic [31:0]          current_state;
  logic                 current_open;
  logic                 head;
  logic [31:0]          seed;
  logic [31:0]          advance96;
  logic [31:0]          advance128;
  logic [31:0]          next_state;
  logic [31:0]          received_crc;
  logic                 bad;
  logic                 idle_crc_ok;
  logic                 totals_ok;
  logic                 payload_clock;

  // Data terms of the phit at A
  rtr_link_crc_data u_terms (
    .data    (a_phit[PHIT_W-1:8]),
    .term96  (a_term96),
    .term128 (a_term128)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= a_live;
    end
    check_control <= a_phit[7:0];
    check_payload <= a_phit[PHIT_W-1:8];
    check_term96 <= a_term96;
    check_term128 <= a_term128;
  end

  // Decode the control byte
  assign kind = check_control[7:6];
  assign select = check_control[5:3];
  assign credit = check_control[2:0];
  assign is_body = kind == KIND_BODY;
  assign is_tail = kind == KIND_TAIL;
  assign is_data = is_body || is_tail;
  assign is_idle = kind == KIND_IDLE && select == 3'd0;
  assign vc_ok = select < 3'(NUM_VC);
  // A mismatch being reported retrains the link, so nothing behind it counts
  assign live = check_valid && link_up && !idle_mismatch;

  // Select the channel state
  always_comb begin
    current_state = '0;
    current_open = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (select == 3'(v)) begin
        current_state = crc_state[v];
        current_open = open_flags[v];
      end
    end
  end

  // A packet starts from the preset
  assign head = !current_open;
  assign seed = head ? 32'hFFFF_FFFF : current_state;

  rtr_link_crc_state u_advance (
    .state      (seed),
    .advance96  (advance96),
    .advance128 (advance128)
  );

  // Check the tail
  assign next_state = advance128 ^ check_term128;
  assign received_crc = check_payload[PAYLOAD_W-1:96];
  assign bad = ~(advance96 ^ check_term96) != received_crc;

  // Check the idle CRC
  assign idle_crc_ok = ~(IDLE_SEED ^ check_term96) == received_crc;

  // Compare the idle totals, counting the credit that this idle carries
  always_comb begin
    totals_ok = 1'b1;
    for (int v = 0; v < NUM_VC; v++) begin
      if (check_payload[16*v +: TOTAL_W] != phit_totals[v]) begin
        totals_ok = 1'b0;
      end
      credit_expected[v] = credit == 3'(v + 1) ? credit_totals_plus[v] : credit_totals[v];
      if (check_payload[16*v+TOTAL_W +: TOTAL_W] != credit_expected[v]) begin
        totals_ok = 1'b0;
      end
    end
  end

  // Advance the channel CRC
  for (genvar v = 0; v < NUM_VC; v++) begin : g_channel
    logic state_clock;
    logic update;
    logic [31:0] state_value;

    assign update = live && is_body && vc_ok && select == 3'(v);

    rtr_clk_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      state_value <= next_state;
    end

    assign crc_state[v] = state_value;

    // Count phits and credits for the idle check
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        open_flags[v] <= 1'b0;
        phit_totals[v] <= '0;
        credit_totals[v] <= '0;
        credit_totals_plus[v] <= TOTAL_W'(1);
      end else begin
        if (live && is_data && vc_ok && select == 3'(v)) begin
          open_flags[v] <= is_body;
          phit_totals[v] <= phit_totals[v] + 1'b1;
        end
        if (live && credit == 3'(v + 1)) begin
          credit_totals[v] <= credit_totals_plus[v];
          credit_totals_plus[v] <= credit_totals_plus[v] + 1'b1;
        end
      end
    end
  end

  // Pass credits to the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_credit_valid <= 1'b0;
      sp_credit_vc <= '0;
    end else begin
      sp_credit_valid <= live && credit != CREDIT_NONE && credit <= 3'(NUM_VC);
      sp_credit_vc <= credit - 1'b1;
    end
  end

  // Write stage and events
  // A phit on an absent channel is ignored. A tail that opens a packet goes on, and the buffer drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      crc_error <= 1'b0;
      idle_mismatch <= 1'b0;
    end else begin
      write_valid <= live && is_data && vc_ok;
      crc_error <= live && is_tail && vc_ok && !head && bad;
      idle_mismatch <= live && is_idle && idle_crc_ok && !totals_ok;
    end
    write_vc <= select;
    write_head <= head;
    write_tail <= is_tail;
    write_bad <= is_tail && bad;
  end

  // Hold the payload for the buffer write
  rtr_clk_gate u_payload_gate (
    .clk         (clk),
    .enable      (live && is_data),
    .test_enable (scan_en),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    write_payload <= check_payload;
  end

endmodule
