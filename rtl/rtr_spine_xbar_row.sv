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
  logic [OUTPUTS-1:0][NUM_VC-1:0] poisoned;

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
    logic [NUM_VC-1:0] vc_hit;
    logic [PHIT_W-1:0] next_phit;
    logic next_bad;
    logic [NUM_VC-1:0] poisoned_next;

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
    always_comb begin
      select = xbar_select[k];
      if (PORT < NUM_LINKS) begin
        select[PORT] = 1'b0;
      end
      select_any = select != '0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        source[i] = reserved_winner[i] | (!reserved_any & select[i]);
      end
      selected_phit = '0;
      selected_bad = 1'b0;
      for (int i = 0; i < NUM_INPUTS; i++) begin
        if (source[i]) begin
          selected_phit |= in_phit[i];
          selected_bad |= in_bad[i];
        end
      end
      selected_present = phit_kind(selected_phit) == KIND_BODY || phit_kind(selected_phit) == KIND_TAIL;
      for (int v = 0; v < NUM_VC; v++) begin
        vc_hit[v] = xbar_vc[k] == VC_W'(v);
      end
    end

    // Build the S1 phit in priority order
    always_comb begin
      next_phit = selected_phit;
      next_bad = 1'b0;
      poisoned_next = poisoned[k];
      if (!reserved_any && select_any) begin
        next_bad = selected_bad;
        // A granted phit that never reached P1 (its input link went down) is replaced so that the
        // output keeps its packet framing and the credit already charged is used.
        if (!selected_present) begin
          next_phit[7:6] = xbar_tail[k] ? KIND_TAIL : KIND_BODY;
          next_phit[5:3] = xbar_vc[k];
          next_phit[2:0] = CREDIT_NONE;
        end
        if (xbar_tail[k]) begin
          next_bad |= (poisoned[k] & vc_hit) != '0;
          next_bad |= !selected_present;
          poisoned_next &= ~vc_hit;
        end else if (!selected_present) begin
          poisoned_next |= vc_hit;
        end
      end else if (!reserved_any && xbar_close[k]) begin
        next_phit[7:6] = KIND_TAIL;
        next_phit[5:3] = xbar_vc[k];
        next_phit[2:0] = CREDIT_NONE;
        next_bad = 1'b1;
        poisoned_next &= ~vc_hit;
      end
    end

    // S1 registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control[k] <= '0;
        out_bad[k] <= 1'b0;
        poisoned[k] <= '0;
        resv_drops[k] <= '0;
      end else begin
        control[k] <= next_phit[7:0];
        out_bad[k] <= next_bad;
        poisoned[k] <= poisoned_next;
        resv_drops[k] <= reserved_any ? reserved_count - 4'd1 : 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      payload[k] <= next_phit[PHIT_W-1:8];
    end

    assign out_phit[k] = {payload[k], control[k]};

`ifndef SYNTHESIS
    // Check that the schedule kept best-effort traffic off reserved cycles
    assert property (@(posedge clk) disable iff (!rst_n) reserved_any |-> !(select_any || xbar_close[k]))
      else $error("reserved and best-effort phits met at output %0d", PORT);

    assert property (@(posedge clk) disable iff (!rst_n)
      (!reserved_any && select_any && selected_present) |-> (phit_kind(selected_phit) == (xbar_tail[k] ? KIND_TAIL : KIND_BODY)))
      else $error("phit kind at output %0d differs from the grant", PORT);
`endif
  end

endmodule
