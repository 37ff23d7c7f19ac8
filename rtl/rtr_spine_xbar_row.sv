// Spine crossbar row
module rtr_spine_xbar_row
  import rtr_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_PORTS + 1,
  parameter int FIRST_PORT = 0,
  parameter int OUTPUTS = 2
) (
  input  logic clk,
  input  logic rst_n,

  // P1 phits of every input
  input  logic [NUM_INPUTS-1:0][PHIT_W-1:0] in_phit,
  input  logic [NUM_INPUTS-1:0] in_bad,
  input  logic [NUM_INPUTS-1:0][PORT_W-1:0] in_port,
  input  logic [NUM_INPUTS-1:0] in_resv,

  // Allocator control for this row
  input  logic [OUTPUTS-1:0][NUM_INPUTS-1:0] xbar_select,
  input  logic [OUTPUTS-1:0][VC_W-1:0] xbar_vc,
  input  logic [OUTPUTS-1:0] xbar_head,
  input  logic [OUTPUTS-1:0] xbar_tail,
  input  logic [OUTPUTS-1:0] xbar_close,
  input  logic [OUTPUTS-1:0] xbar_clear,

  // S1 registers
  output logic [OUTPUTS-1:0][PHIT_W-1:0] out_phit,
  output logic [OUTPUTS-1:0] out_bad,

  // Refunds of granted phits not sent
  output logic [OUTPUTS-1:0] refund,

  // Reserved phits dropped per output
  output logic [OUTPUTS-1:0][3:0] resv_drops
);

  // S1 state
  logic [OUTPUTS-1:0][PHIT_W-1:8] payload_inverted;
  logic [OUTPUTS-1:0][7:0] control_inverted;
  logic [OUTPUTS-1:0][NUM_VC-1:0] closed;

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    localparam int PORT = FIRST_PORT + k;

    logic [NUM_INPUTS-1:0] reserved_hit;
    logic [NUM_INPUTS-1:0] reserved_below;
    logic [NUM_INPUTS-1:0] reserved_winner;
    logic reserved_any;
    logic [NUM_INPUTS-1:0] reserved_held;
    logic [3:0] reserved_count;
    logic [NUM_INPUTS-1:0] select;
    logic [NUM_INPUTS-1:0] present;
    logic [NUM_INPUTS-1:0] source;
    logic select_any;
    logic selected_present;
    logic [PHIT_W-1:0] selected_phit;
    logic selected_bad;
    logic [NUM_VC-1:0] vc_hit;
    logic closed_hit;
    logic close_tail;
    logic unsent;
    logic [7:0] next_control;
    logic next_bad;
    logic [NUM_VC-1:0] closed_next;

    // Find reserved phits for this output
    always_comb begin
      for (int i = 0; i < NUM_INPUTS; i++) begin
        reserved_hit[i] = in_resv[i] && phit_kind(in_phit[i]) != KIND_IDLE && in_port[i] == PORT_W'(PORT);
        if (PORT < NUM_LINKS && i == PORT) begin
          reserved_hit[i] = 1'b0;
        end
      end
    end

    // Pick the lowest reserved input
    for (genvar i = 0; i < NUM_INPUTS; i++) begin : g_below
      localparam logic [NUM_INPUTS-1:0] BELOW = NUM_INPUTS'((2 ** i) - 1);

      assign reserved_below[i] = (reserved_hit & BELOW) != '0;
    end

    assign reserved_winner = reserved_hit & ~reserved_below;
    assign reserved_any = reserved_hit != '0;

    // Select the data of the winner or of the granted best-effort phit
    // The allocator never grants an output in a reserved cycle, so the best-effort source skips the
    // reserved check. A granted phit that did not reach P1, or one of a closed channel, takes no data.
    // Replies go only to the node, so a link output also skips the reply source (the last input).
    always_comb begin
      select = xbar_select[k];
      if (PORT < NUM_LINKS) begin
        select[PORT] = 1'b0;
        select[NUM_INPUTS-1] = 1'b0;
      end
      for (int v = 0; v < NUM_VC; v++) begin
        vc_hit[v] = xbar_vc[k] == VC_W'(v);
      end
      closed_hit = (closed[k] & vc_hit) != '0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        present[i] = phit_kind(in_phit[i]) == KIND_BODY || phit_kind(in_phit[i]) == KIND_TAIL;
      end
      select_any = select != '0;
      selected_present = (select & present) != '0;
      source = reserved_winner | ({NUM_INPUTS{!closed_hit}} & select & present);
      selected_phit = '0;
      selected_bad = 1'b0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        selected_phit |= {PHIT_W{source[i]}} & in_phit[i];
        selected_bad |= select[i] & present[i] & in_bad[i];
      end
    end

    // Add the close tail and track closed channels
    // The first granted phit that did not arrive (its input trains) becomes the bad close tail, and the
    // channel's later grants in flight send nothing until its tail grant or the allocator's close. A head
    // that never left needs no close tail, as the packet has not started at this output. Every grant or
    // close that sends nothing is refunded, and the bad close tail keeps its credit. A training of the
    // output clears the closed channels, as it clears the allocator's ownership.
    always_comb begin
      close_tail = 1'b0;
      unsent = 1'b0;
      closed_next = closed[k];
      if (select_any) begin
        if (closed_hit) begin
          unsent = 1'b1;
          if (xbar_tail[k]) begin
            closed_next &= ~vc_hit;
          end
        end else if (!selected_present) begin
          close_tail = !xbar_head[k];
          unsent = xbar_head[k];
          if (!xbar_tail[k]) begin
            closed_next |= vc_hit;
          end
        end
      end else if (xbar_close[k]) begin
        if (closed_hit) begin
          unsent = 1'b1;
          closed_next &= ~vc_hit;
        end else begin
          close_tail = 1'b1;
        end
      end
      if (xbar_clear[k]) begin
        closed_next = '0;
      end
      next_control = selected_phit[7:0] | ({8{close_tail}} & {KIND_TAIL, xbar_vc[k], CREDIT_NONE});
      next_bad = close_tail || (!closed_hit && selected_bad);
    end

    // Count dropped reserved phits behind the register
    always_comb begin
      reserved_count = '0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        reserved_count += 4'(reserved_held[i]);
      end
      resv_drops[k] = reserved_held != '0 ? reserved_count - 4'd1 : 4'd0;
    end

    // S1 registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_inverted[k] <= '1;
        out_bad[k] <= 1'b0;
        closed[k] <= '0;
        refund[k] <= 1'b0;
        reserved_held <= '0;
      end else begin
        control_inverted[k] <= ~next_control;
        out_bad[k] <= next_bad;
        closed[k] <= closed_next;
        refund[k] <= unsent;
        reserved_held <= reserved_hit;
      end
    end

    // Store the payload and control inverted
    // The flops have only an inverted output, so the inverted store drives the partition without an
    // inverter and the select's last gate inverts instead.
    always_ff @(posedge clk) begin
      payload_inverted[k] <= ~selected_phit[PHIT_W-1:8];
    end

    assign out_phit[k] = ~{payload_inverted[k], control_inverted[k]};

    // Check that the schedule kept best-effort traffic off reserved cycles
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!reserved_any || !(select_any || xbar_close[k]))
          else $error("reserved and best-effort phits met at output %0d", PORT);
        assert (!(!reserved_any && select_any && selected_present && !closed_hit)
                || phit_kind(selected_phit) == (xbar_tail[k] ? KIND_TAIL : KIND_BODY))
          else $error("phit kind at output %0d differs from the grant", PORT);
        assert (!xbar_clear[k] || !(select_any || xbar_close[k]))
          else $error("grant at output %0d in a cycle of its training", PORT);
      end
    end
  end

endmodule
