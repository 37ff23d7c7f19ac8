// Link transmitter
module rtr_link_tx
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              link_up,
  input  logic              ready,
  input  logic [3:0]        epoch,
  input  logic [3:0]        echo,

  // Phit from the crossbar
  input  logic [PHIT_W-1:0] sp_xin_phit,
  input  logic              sp_xin_bad,

  // Credit return and frame phase
  input  logic              credit_valid,
  input  logic [VC_W-1:0]   credit_vc,
  input  logic              slot_zero_send,

  // Transmit register P3
  output logic [PHIT_W-1:0] link_tx_phit
);

  localparam int TOTAL_W = 8;
  localparam int TOTALS_W = 96;
  localparam logic [31:0] IDLE_SEED = crc32_step(32'hFFFF_FFFF, '0, TOTALS_W);

  // Inner register P2
  logic [PHIT_W-1:0]    inner_phit;
  logic                 inner_bad;

  // Decoded control
  logic [1:0]           kind;
  logic [2:0]           select;
  logic                 is_body;
  logic                 is_tail;
  logic                 is_data;
  logic [PAYLOAD_W-1:0] payload;

  // Per-channel state
  logic [31:0]          crc_state [NUM_VC];
  logic [NUM_VC-1:0]    open_flags;
  logic [TOTAL_W-1:0]   phit_totals [NUM_VC];
  logic [TOTAL_W-1:0]   credit_totals [NUM_VC];
  logic [TOTAL_W-1:0]   credit_totals_plus [NUM_VC];
  logic [TOTALS_W-1:0]  totals;
  logic [31:0]          current_state;
  logic                 current_open;
  logic [31:0]          seed;
  logic [31:0]          advance96;
  logic [31:0]          advance128;
  logic [31:0]          term96;
  logic [31:0]          term128;
  logic [31:0]          tail_crc;
  logic [31:0]          idle_crc;
  logic [2:0]           credit_field;
  logic [2:0]           marker_field;
  logic [PHIT_W-1:0]    phit_next;

  // Register the crossbar output at the inner edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_phit[7:0] <= '0;
      inner_bad <= 1'b0;
    end else begin
      inner_phit[7:0] <= sp_xin_phit[7:0];
      inner_bad <= sp_xin_bad;
    end
    inner_phit[PHIT_W-1:8] <= sp_xin_phit[PHIT_W-1:8];
  end

  // Decode the control byte
  assign kind = inner_phit[7:6];
  assign select = inner_phit[5:3];
  assign payload = inner_phit[PHIT_W-1:8];
  assign is_body = kind == KIND_BODY;
  assign is_tail = kind == KIND_TAIL;
  assign is_data = is_body || is_tail;

  // Collect the idle totals, counting the credit that this phit carries
  always_comb begin
    totals = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      totals[16*v +: TOTAL_W] = phit_totals[v];
      if (credit_valid && credit_vc == VC_W'(v)) begin
        totals[16*v+TOTAL_W +: TOTAL_W] = credit_totals_plus[v];
      end else begin
        totals[16*v+TOTAL_W +: TOTAL_W] = credit_totals[v];
      end
    end
  end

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

  assign seed = current_open ? current_state : 32'hFFFF_FFFF;

  rtr_link_crc_state u_advance (
    .state      (seed),
    .advance96  (advance96),
    .advance128 (advance128)
  );

  // Idles and tails share the data terms
  rtr_link_crc_data u_terms (
    .data    ({payload[PAYLOAD_W-1:TOTALS_W], is_data ? payload[TOTALS_W-1:0] : totals}),
    .term96  (term96),
    .term128 (term128)
  );

  // Regenerate the tail CRC, inverted for a bad packet
  assign tail_crc = ~(advance96 ^ term96) ^ {32{inner_bad}};
  assign idle_crc = ~(IDLE_SEED ^ term96);

  // A credit takes the field before a marker
  assign marker_field = slot_zero_send ? CREDIT_MARKER : CREDIT_NONE;
  assign credit_field = credit_valid ? credit_vc + 1'b1 : marker_field;

  // Build the transmit phit
  always_comb begin
    if (!link_up) begin
      phit_next = {{(PAYLOAD_W - 12){1'b0}}, echo, epoch, 3'd0, ready, KIND_IDLE, SELECT_TRAIN, marker_field};
    end else if (is_tail) begin
      phit_next = {tail_crc, payload[TOTALS_W-1:0], kind, select, credit_field};
    end else if (kind == KIND_IDLE) begin
      phit_next = {idle_crc, totals, KIND_IDLE, 3'd0, credit_field};
    end else begin
      phit_next = {payload, kind, select, credit_field};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_phit <= {{PAYLOAD_W{1'b0}}, KIND_IDLE, SELECT_TRAIN, CREDIT_NONE};
    end else begin
      link_tx_phit <= phit_next;
    end
  end

  // Advance the channel CRC and count phits and credits
  for (genvar v = 0; v < NUM_VC; v++) begin : g_channel
    logic state_clock;
    logic update;
    logic [31:0] state_value;

    assign update = link_up && is_body && select == 3'(v);

    rtr_clk_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      state_value <= advance128 ^ term128;
    end

    assign crc_state[v] = state_value;

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        open_flags[v] <= 1'b0;
        phit_totals[v] <= '0;
        credit_totals[v] <= '0;
        credit_totals_plus[v] <= TOTAL_W'(1);
      end else begin
        if (is_data && select == 3'(v)) begin
          open_flags[v] <= is_body;
          phit_totals[v] <= phit_totals[v] + 1'b1;
        end
        if (credit_valid && credit_vc == VC_W'(v)) begin
          credit_totals[v] <= credit_totals_plus[v];
          credit_totals_plus[v] <= credit_totals_plus[v] + 1'b1;
        end
      end
    end
  end

endmodule
