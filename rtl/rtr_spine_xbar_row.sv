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

  // S1 registers
  output logic [OUTPUTS-1:0][PHIT_W-1:0] out_phit,
  output logic [OUTPUTS-1:0] out_bad,

  // Reserved phits dropped per output
  output logic [OUTPUTS-1:0][3:0] resv_drops
);

  // S1 state
  logic [OUTPUTS-1:0][PHIT_W-1:8] payload;
  logic [OUTPUTS-1:0][7:0] control;
  logic [OUTPUTS-1:0][NUM_VC-1:0] closed;

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    localparam int PORT = FIRST_PORT + k;

    logic [NUM_INPUTS-1:0] reserved_hit;
    logic [NUM_INPUTS-1:0] reserved_winner;
    logic reserved_any;
    logic [3:0] reserved_count;
    logic [NUM_INPUTS-1:0] select;
    logic [NUM_INPUTS-1:0] source;
    logic select_any;
    logic [PHIT_W-1:0] selected_phit;
    logic selected_bad;
    logic selected_present;
    logic [NUM_INPUTS-1:0] present;
    logic [NUM_VC-1:0] vc_hit;
    logic closed_hit;
    logic [PHIT_W-1:0] next_phit;
    logic next_bad;
    logic [NUM_VC-1:0] closed_next;

    // Find reserved phits for this output
    always_comb begin
      reserved_count = '0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        reserved_hit[i] = in_resv[i] && phit_kind(in_phit[i]) != KIND_IDLE && in_port[i] == PORT_W'(PORT);
        if (PORT < NUM_LINKS && i == PORT) begin
          reserved_hit[i] = 1'b0;
        end
        reserved_count += 4'(reserved_hit[i]);
      end
    end

    assign reserved_winner = reserved_hit & (~reserved_hit + 1'b1);
    assign reserved_any = reserved_hit != '0;

    // Select the granted best-effort phit unless a reserved phit claims the output
    // A granted phit that did not reach P1, or one of a channel already closed, takes no data at all.
    always_comb begin
      select = xbar_select[k];
      if (PORT < NUM_LINKS) begin
        select[PORT] = 1'b0;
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
      source = reserved_winner | ({NUM_INPUTS{!reserved_any && !closed_hit}} & select & present);
      selected_phit = '0;
      selected_bad = 1'b0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        selected_phit |= {PHIT_W{source[i]}} & in_phit[i];
        selected_bad |= source[i] & in_bad[i];
      end
    end

    // Build the S1 phit in priority order
    // The first granted phit that did not arrive (its input trains) becomes the bad close tail, and the
    // channel's later grants in flight send nothing until its tail grant or the allocator's close.
    always_comb begin
      next_phit = selected_phit;
      next_bad = 1'b0;
      closed_next = closed[k];
      if (!reserved_any && select_any) begin
        if (closed_hit) begin
          if (xbar_tail[k]) begin
            closed_next &= ~vc_hit;
          end
        end else if (!selected_present) begin
          // A head that never left needs no close tail, as the packet has not started at this output.
          if (!xbar_head[k]) begin
            next_phit[7:0] = {KIND_TAIL, xbar_vc[k], CREDIT_NONE};
            next_bad = 1'b1;
          end
          if (!xbar_tail[k]) begin
            closed_next |= vc_hit;
          end
        end else begin
          next_bad = selected_bad;
        end
      end else if (!reserved_any && xbar_close[k]) begin
        if (closed_hit) begin
          closed_next &= ~vc_hit;
        end else begin
          next_phit[7:0] = {KIND_TAIL, xbar_vc[k], CREDIT_NONE};
          next_bad = 1'b1;
        end
      end
    end

    // S1 registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control[k] <= '0;
        out_bad[k] <= 1'b0;
        closed[k] <= '0;
        resv_drops[k] <= '0;
      end else begin
        control[k] <= next_phit[7:0];
        out_bad[k] <= next_bad;
        closed[k] <= closed_next;
        resv_drops[k] <= reserved_any ? reserved_count - 4'd1 : 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      payload[k] <= next_phit[PHIT_W-1:8];
    end

    assign out_phit[k] = {payload[k], control[k]};

    // Check that the schedule kept best-effort traffic off reserved cycles
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!reserved_any || !(select_any || xbar_close[k]))
          else $error("reserved and best-effort phits met at output %0d", PORT);
        assert (!(!reserved_any && select_any && selected_present && !closed_hit)
                || phit_kind(selected_phit) == (xbar_tail[k] ? KIND_TAIL : KIND_BODY))
          else $error("phit kind at output %0d differs from the grant", PORT);
      end
    end
  end

endmodule
