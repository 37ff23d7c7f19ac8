// Allocator output port: credit mirror, ownership and output arbiter
module rtr_spine_alloc_output
  import rtr_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_PORTS + 1,
  parameter int OUTPUT_ID = 0,
  parameter int CAPACITY = BUF_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic [NUM_INPUTS-1:0] in_link_up,
  input  logic masked,

  // Downstream credits
  input  logic credit_valid,
  input  logic [VC_W-1:0] credit_vc,
  input  logic extra_credit_valid,
  input  logic [VC_W-1:0] extra_credit_vc,

  // Output channel readiness
  output logic [NUM_VC-1:0] head_ready,
  output logic [NUM_VC-1:0] body_ready,

  // Requests and grant
  input  logic [NUM_INPUTS-1:0] request,
  input  logic [NUM_INPUTS-1:0][VC_W-1:0] request_ovc,
  input  logic [NUM_INPUTS-1:0] request_head,
  input  logic [NUM_INPUTS-1:0] request_tail,
  input  logic [NUM_INPUTS-1:0][VC_W-1:0] request_channel,
  output logic [NUM_INPUTS-1:0] grant,

  // Crossbar control at P1
  output logic [NUM_INPUTS-1:0] xbar_select,
  output logic [VC_W-1:0] xbar_vc,
  output logic xbar_tail,
  output logic xbar_close
);

  localparam int INDEX_W = $clog2(NUM_INPUTS);
  localparam int OCC_W = $clog2(CAPACITY + 2) + 1;
  localparam int PRIVATE_W = $clog2(PRIVATE_ENTRIES * NUM_VC + 1);
  localparam int SHARED = CAPACITY - PRIVATE_ENTRIES * NUM_VC;
  localparam int XBAR_DELAY = 3;

  // Mirror and ownership state
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy;
  logic [OCC_W-1:0] total;
  logic [NUM_VC-1:0] owned;
  logic [NUM_VC-1:0][INDEX_W-1:0] owner_input;
  logic [NUM_VC-1:0][VC_W-1:0] owner_channel;
  logic [NUM_VC-1:0] close_pending;

  // Credit check
  logic [NUM_VC-1:0][1:0] returned;
  logic [2:0] returned_total;
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy_kept;
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy_charged;
  logic [OCC_W-1:0] total_kept;
  logic [OCC_W-1:0] total_charged;
  logic [PRIVATE_W-1:0] private_used;
  logic [NUM_VC-1:0] can_send;
  logic [NUM_VC-1:0] charge;
  logic open;

  // Arbitration
  logic [NUM_VC-1:0] close_ready;
  logic close_grant;
  logic [VC_W-1:0] close_vc;
  logic [NUM_INPUTS-1:0] arbiter_grant;
  logic winner_valid;
  logic [INDEX_W-1:0] winner;
  logic [VC_W-1:0] winner_ovc;
  logic winner_head;
  logic winner_tail;
  logic [VC_W-1:0] winner_channel;
  logic [NUM_VC-1:0] winner_hit;
  logic [NUM_VC-1:0] close_hit;

  // Crossbar pipeline
  logic [XBAR_DELAY-1:0] stage_valid;
  logic [XBAR_DELAY-1:0][INDEX_W-1:0] stage_input;
  logic [XBAR_DELAY-1:0][VC_W-1:0] stage_vc;
  logic [XBAR_DELAY-1:0] stage_tail;
  logic [XBAR_DELAY-1:0] stage_close;

  // Check the private entry and the shared pool
  always_comb begin
    private_used = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (occupancy[v] >= OCC_W'(PRIVATE_ENTRIES)) begin
        private_used += PRIVATE_W'(PRIVATE_ENTRIES);
      end else begin
        private_used += PRIVATE_W'(occupancy[v]);
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      can_send[v] = (occupancy[v] < OCC_W'(PRIVATE_ENTRIES)) || (total < OCC_W'(SHARED) + OCC_W'(private_used));
    end
  end

  // Mark output channels that may take a phit this cycle
  assign open = link_up & !masked;
  assign head_ready = open ? (can_send & ~owned) : '0;
  assign body_ready = open ? can_send : '0;

  // Give a pending close tail priority over new grants
  assign close_ready = open ? (close_pending & can_send) : '0;
  assign close_grant = close_ready != '0;

  always_comb begin
    close_vc = '0;
    close_hit = '0;
    for (int v = NUM_VC - 1; v >= 0; v--) begin
      if (close_ready[v]) begin
        close_vc = VC_W'(v);
        close_hit = NUM_VC'(1) << v;
      end
    end
  end

  // Arbitrate among inputs
  rtr_spine_alloc_arbiter #(
    .WIDTH(NUM_INPUTS)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .advance(!close_grant),
    .grant  (arbiter_grant)
  );

  assign grant = close_grant ? '0 : arbiter_grant;
  assign winner_valid = grant != '0;

  always_comb begin
    winner = '0;
    winner_ovc = '0;
    winner_head = 1'b0;
    winner_tail = 1'b0;
    winner_channel = '0;
    for (int i = 0; i < NUM_INPUTS; i++) begin
      if (arbiter_grant[i]) begin
        winner = INDEX_W'(i);
        winner_ovc = request_ovc[i];
        winner_head = request_head[i];
        winner_tail = request_tail[i];
        winner_channel = request_channel[i];
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      winner_hit[v] = winner_valid && winner_ovc == VC_W'(v);
    end
  end

  // Prepare both mirror values ahead of the late grant
  always_comb begin
    returned_total = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      returned[v] = 2'(credit_valid && credit_vc == VC_W'(v)) + 2'(extra_credit_valid && extra_credit_vc == VC_W'(v));
      occupancy_kept[v] = occupancy[v] - OCC_W'(returned[v]);
      occupancy_charged[v] = occupancy[v] + OCC_W'(1) - OCC_W'(returned[v]);
      returned_total += 3'(returned[v]);
      charge[v] = winner_hit[v] | (close_grant & close_hit[v]);
    end
    total_kept = total - OCC_W'(returned_total);
    total_charged = total + OCC_W'(1) - OCC_W'(returned_total);
  end

  // Update mirrors
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      occupancy <= '0;
      total <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        occupancy[v] <= charge[v] ? occupancy_charged[v] : occupancy_kept[v];
      end
      total <= (charge != '0) ? total_charged : total_kept;
    end
  end

  // Update ownership and close requests
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      owned <= '0;
      owner_input <= '0;
      owner_channel <= '0;
      close_pending <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (owned[v] && !in_link_up[owner_input[v]]) begin
          close_pending[v] <= 1'b1;
        end
        if (winner_hit[v]) begin
          if (winner_head) begin
            owned[v] <= 1'b1;
            owner_input[v] <= winner;
            owner_channel[v] <= winner_channel;
          end
          if (winner_tail) begin
            owned[v] <= 1'b0;
          end
        end
        if (close_grant && close_hit[v]) begin
          owned[v] <= 1'b0;
          close_pending[v] <= 1'b0;
        end
      end
    end
  end

  // Delay the crossbar control to the P1 cycle of the granted phit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_close <= '0;
      xbar_select <= '0;
      xbar_close <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[XBAR_DELAY-2:0], winner_valid};
      stage_close <= {stage_close[XBAR_DELAY-2:0], close_grant};
      xbar_select <= '0;
      if (stage_valid[XBAR_DELAY-1]) begin
        xbar_select <= NUM_INPUTS'(1) << stage_input[XBAR_DELAY-1];
      end
      xbar_close <= stage_close[XBAR_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_input <= {stage_input[XBAR_DELAY-2:0], winner};
    stage_vc <= {stage_vc[XBAR_DELAY-2:0], close_grant ? close_vc : winner_ovc};
    stage_tail <= {stage_tail[XBAR_DELAY-2:0], winner_tail};
    xbar_vc <= stage_vc[XBAR_DELAY-1];
    xbar_tail <= stage_tail[XBAR_DELAY-1];
  end

`ifndef SYNTHESIS
  // Check grants against credits, ownership and masks
  for (genvar v = 0; v < NUM_VC; v++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !link_up) OCC_W'(returned[v]) <= occupancy[v])
      else $error("credit for empty channel %0d of output %0d", v, OUTPUT_ID);
  end

  logic owner_matches;

  always_comb begin
    owner_matches = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (winner_hit[v] && owned[v] && owner_input[v] == winner && owner_channel[v] == winner_channel) begin
        owner_matches = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({close_grant, grant}))
    else $error("two grants to output %0d in one cycle", OUTPUT_ID);

  assert property (@(posedge clk) disable iff (!rst_n) winner_valid |-> (winner_hit & can_send) != '0)
    else $error("grant to output %0d channel %0d without a credit", OUTPUT_ID, winner_ovc);

  assert property (@(posedge clk) disable iff (!rst_n) close_grant |-> (close_hit & can_send) != '0)
    else $error("close on output %0d channel %0d without a credit", OUTPUT_ID, close_vc);

  assert property (@(posedge clk) disable iff (!rst_n) (winner_valid || close_grant) |-> open)
    else $error("grant to output %0d while it is reserved or down", OUTPUT_ID);

  assert property (@(posedge clk) disable iff (!rst_n) (winner_valid && winner_head) |-> (winner_hit & owned) == '0)
    else $error("head granted to output %0d channel %0d while it is owned", OUTPUT_ID, winner_ovc);

  assert property (@(posedge clk) disable iff (!rst_n)
    (winner_valid && !winner_head) |-> owner_matches)
    else $error("output %0d channel %0d changed owner inside a packet", OUTPUT_ID, winner_ovc);

  if (OUTPUT_ID < NUM_LINKS) begin : g_no_turn
    assert property (@(posedge clk) disable iff (!rst_n) !grant[OUTPUT_ID])
      else $error("link %0d granted its own input", OUTPUT_ID);
  end
`endif

endmodule
