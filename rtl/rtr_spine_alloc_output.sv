// Allocator output port: credit mirror, ownership and output arbiter
module rtr_spine_alloc_output
  import rtr_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_PORTS + 1,
  parameter int OUTPUT_ID = 0,
  parameter int CAPACITY = BUF_ENTRIES,
  parameter int BASE_ENTRIES = LINK_BASE_ENTRIES,
  parameter int SHORT_WINDOW = LINK_SHORT_WINDOW,
  parameter int SHORT_ENTRIES_PER_CREDIT = LINK_SHORT_ENTRIES_PER_CREDIT,
  parameter int LONG_WINDOW = LINK_LONG_WINDOW,
  parameter int CREDITS_PER_CYCLE = 1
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
  input  logic refund,

  // Output channel readiness
  output logic [NUM_VC-1:0] head_ready,
  output logic [NUM_VC-1:0] body_ready,

  // Requests and grant
  input  logic [NUM_INPUTS-1:0] request,
  input  logic [NUM_INPUTS-1:0][NUM_VC-1:0] request_ovc,
  input  logic [NUM_INPUTS-1:0] request_head,
  input  logic [NUM_INPUTS-1:0] request_tail,
  input  logic [NUM_INPUTS-1:0][VC_W-1:0] request_channel,
  output logic [NUM_INPUTS-1:0] grant,

  // Crossbar control at P1
  output logic [NUM_INPUTS-1:0] xbar_select,
  output logic [VC_W-1:0] xbar_vc,
  output logic xbar_head,
  output logic xbar_tail,
  output logic xbar_close,
  output logic xbar_clear
);

  localparam int INDEX_W = $clog2(NUM_INPUTS);
  localparam int OCC_W = $clog2(CAPACITY + 1);
  localparam int SHARED = CAPACITY - PRIVATE_ENTRIES * NUM_VC;
  localparam int XBAR_DELAY = 3;
  localparam bit FIRST_STAGE_INVERTED = XBAR_DELAY % 2 == 1;
  localparam int CREDIT_W = $clog2(CREDITS_PER_CYCLE + 1);
  localparam int ALLOW_W = $clog2(BASE_ENTRIES + CREDITS_PER_CYCLE * (SHORT_ENTRIES_PER_CREDIT * SHORT_WINDOW + LONG_WINDOW) + 2);
  localparam int CREDIT_STEP = SHORT_ENTRIES_PER_CREDIT + 2;
  localparam int RETURNS_MAX = CREDITS_PER_CYCLE + 1;
  localparam int FREED_MAX = RETURNS_MAX * NUM_VC;
  localparam int FREED_W = $clog2(FREED_MAX + 1);
  localparam int AGE_W = $clog2(LONG_WINDOW + 1);
  localparam int MARGIN_W = (ALLOW_W > OCC_W ? ALLOW_W : OCC_W) + 2;

  // The crossbar decides a refund at P1 and returns it through the row's register and the allocator's
  // input register, so a refund names the grant made this many cycles earlier.
  localparam int REFUND_DELAY = XBAR_DELAY + 3;

  // Mirror and ownership state
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy;
  logic [NUM_VC-1:0] occupancy_charge;
  logic [NUM_VC-1:0] private_free;
  logic [NUM_VC-1:0] shared_free;
  logic [NUM_VC-1:0][LONG_WINDOW-1:0][CREDIT_W-1:0] credit_history;
  logic [AGE_W-1:0] history_age;
  logic signed [MARGIN_W-1:0] headroom [NUM_VC];
  logic [REFUND_DELAY-1:0][NUM_VC-1:0] charged;
  logic [NUM_VC-1:0] owned;
  logic [NUM_VC-1:0][INDEX_W-1:0] owner_input;
  logic [NUM_VC-1:0][VC_W-1:0] owner_channel;
  logic [NUM_VC-1:0] close_pending;
  logic [NUM_VC-1:0] head_won;
  logic [INDEX_W-1:0] head_winner;
  logic [VC_W-1:0] head_winner_channel;

  // Credit check
  logic [NUM_VC-1:0][1:0] credited;
  logic [NUM_VC-1:0][CREDIT_W-1:0] short_tap;
  logic [NUM_VC-1:0][CREDIT_W-1:0] long_tap;
  logic [NUM_VC-1:0][CREDIT_W-1:0] short_leaving;
  logic [NUM_VC-1:0][CREDIT_W-1:0] long_leaving;
  logic signed [MARGIN_W-1:0] headroom_next [NUM_VC];
  logic [NUM_VC-1:0] refunded;
  logic [NUM_VC-1:0][1:0] returned;
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy_held;
  logic [NUM_VC-1:0] held_wrapped;
  logic [NUM_VC-1:0] kept_below_zero;
  logic [NUM_VC-1:0] kept_wrapped;
  logic [NUM_VC-1:0][OCC_W-1:0] occupancy_kept;
  logic [NUM_VC-1:0] beyond_private;
  logic [NUM_VC-1:0][OCC_W-1:0] held_excess;
  logic [OCC_W-1:0] shared_held;
  logic [FREED_W-1:0] freed;
  logic [NUM_VC-1:0] kept_empty;
  logic pool_room;
  logic pool_room_charged;
  logic [NUM_VC-1:0] shared_allowed;
  logic [NUM_VC-1:0] shared_allowed_charged;
  logic [NUM_VC-1:0] shared_if_pool_charged;
  logic [NUM_VC-1:0] shared_if_pool_kept;
  logic [NUM_VC-1:0] can_send;
  logic [NUM_VC-1:0] charge;
  logic charge_shared;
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
  logic [XBAR_DELAY-1:0] stage_head;
  logic [XBAR_DELAY-1:0] stage_tail;
  logic [XBAR_DELAY-1:0] stage_close;
  logic [XBAR_DELAY-1:0] stage_clear;

  // Send on a free private entry or a free shared one
  // Both bits are registered from the next occupancy, so the loop reads them without arithmetic.
  assign can_send = private_free | shared_free;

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
    winner_hit = '0;
    winner_head = 1'b0;
    winner_tail = 1'b0;
    winner_channel = '0;
    // The arbiter's grant is one-hot, so the winner's fields are an AND-OR.
    for (int i = 0; i < NUM_INPUTS; i++) begin
      winner |= {INDEX_W{arbiter_grant[i]}} & INDEX_W'(i);
      winner_hit |= {NUM_VC{grant[i]}} & request_ovc[i];
      winner_head |= arbiter_grant[i] & request_head[i];
      winner_tail |= arbiter_grant[i] & request_tail[i];
      winner_channel |= {VC_W{arbiter_grant[i]}} & request_channel[i];
    end
    winner_ovc = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      winner_ovc |= {VC_W{winner_hit[v]}} & VC_W'(v);
    end
  end

  // Read the credit history
  // The history has no clear, because a clear costs a gate at every flop. Stages that the last clear has
  // not refilled read as zero by the history's age, and odd stages hold the inverted count so that each
  // flop takes the one before it without an inverter.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      short_tap[v] = history_age >= AGE_W'(SHORT_WINDOW)
                     ? credit_history[v][SHORT_WINDOW-1] ^ {CREDIT_W{SHORT_WINDOW % 2 == 0}} : '0;
      long_tap[v] = history_age >= AGE_W'(LONG_WINDOW)
                    ? credit_history[v][LONG_WINDOW-1] ^ {CREDIT_W{LONG_WINDOW % 2 == 0}} : '0;
      short_leaving[v] = history_age >= AGE_W'(SHORT_WINDOW - 1)
                         ? credit_history[v][SHORT_WINDOW-2] ^ {CREDIT_W{SHORT_WINDOW % 2 == 1}} : '0;
      long_leaving[v] = history_age >= AGE_W'(LONG_WINDOW - 1)
                        ? credit_history[v][LONG_WINDOW-2] ^ {CREDIT_W{LONG_WINDOW % 2 == 1}} : '0;
    end
  end

  // Prepare both mirror values ahead of the late grant
  // The shared pool holds what each channel has beyond its private entries. A refund returns the charge
  // of a granted phit that the crossbar did not send. The pool's use and each channel's private state
  // are taken from the held occupancy, and this cycle's returns only select among them: a return frees a
  // shared entry while its channel still holds one.
  always_comb begin
    shared_held = '0;
    freed = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      logic link_credit;
      logic extra_credit;
      link_credit = credit_valid && credit_vc == VC_W'(v);
      extra_credit = extra_credit_valid && extra_credit_vc == VC_W'(v);
      credited[v] = 2'(link_credit) + 2'(extra_credit);
      refunded[v] = refund && charged[REFUND_DELAY-1][v];
      returned[v] = credited[v] + 2'(refunded[v]);
      occupancy_held[v] = occupancy[v] + OCC_W'(occupancy_charge[v]);
      occupancy_kept[v] = occupancy_held[v] - OCC_W'(returned[v]);
      held_excess[v] = occupancy_held[v] >= OCC_W'(PRIVATE_ENTRIES) ? occupancy_held[v] - OCC_W'(PRIVATE_ENTRIES) : '0;
      shared_held += held_excess[v];
      beyond_private[v] = 1'b0;
      kept_empty[v] = 1'b0;
      kept_below_zero[v] = 1'b0;
      for (int count = 0; count <= RETURNS_MAX; count++) begin
        if (count > 0 && returned[v] >= 2'(count) && held_excess[v] >= OCC_W'(count)) begin
          freed += FREED_W'(1);
        end
        if (returned[v] == 2'(count)) begin
          beyond_private[v] = occupancy_held[v] >= OCC_W'(PRIVATE_ENTRIES + count);
          kept_empty[v] = occupancy_held[v] < OCC_W'(PRIVATE_ENTRIES - 1 + count);
          kept_below_zero[v] = occupancy_held[v] < OCC_W'(count);
        end
      end
      charge[v] = winner_hit[v] | (close_grant & close_hit[v]);
    end
    charge_shared = (charge & beyond_private) != '0;
  end

  // Let a channel into the shared part by its recent credits
  // Refunds do not count as credits here. The headroom register holds the allowance for the next cycle
  // before this cycle's credits, less the occupancy register, so this cycle's credits, refund and held
  // charge only pick a constant to compare it with: each credit adds SHORT_ENTRIES_PER_CREDIT + 1 to the
  // allowance and takes one entry from the occupancy, and a refund takes one entry. The occupancy counts
  // modulo its width, and the headroom follows it when a wrong credit or a full count wraps it.
  always_comb begin
    pool_room = 1'b0;
    pool_room_charged = 1'b0;
    for (int count = 0; count <= FREED_MAX; count++) begin
      if (freed == FREED_W'(count)) begin
        pool_room = (OCC_W + 1)'(shared_held) < (OCC_W + 1)'(SHARED + count);
        pool_room_charged = (OCC_W + 1)'(shared_held) + (OCC_W + 1)'(1) < (OCC_W + 1)'(SHARED + count);
      end
    end
    for (int v = 0; v < NUM_VC; v++) begin
      held_wrapped[v] = occupancy_charge[v] && occupancy[v] == '1;
      kept_wrapped[v] = held_wrapped[v] && returned[v] == 2'd0;
      headroom_next[v] = headroom[v] + MARGIN_W'(CREDIT_STEP) * MARGIN_W'(credited[v]) + MARGIN_W'(refunded[v])
                         - MARGIN_W'(occupancy_charge[v])
                         - MARGIN_W'(SHORT_ENTRIES_PER_CREDIT) * MARGIN_W'(short_leaving[v])
                         - MARGIN_W'(long_leaving[v]);
      if (kept_wrapped[v]) begin
        headroom_next[v] += MARGIN_W'(2 ** OCC_W);
      end else if (kept_below_zero[v] && !held_wrapped[v]) begin
        headroom_next[v] -= MARGIN_W'(2 ** OCC_W);
      end

      // A held occupancy that wrapped to zero leaves the whole allowance, which is above every threshold
      shared_allowed[v] = 1'b0;
      shared_allowed_charged[v] = 1'b0;
      for (int count = 0; count <= CREDITS_PER_CYCLE; count++) begin
        for (int refund_count = 0; refund_count < 2; refund_count++) begin
          if (credited[v] == 2'(count) && refunded[v] == 1'(refund_count)) begin
            shared_allowed[v] = held_wrapped[v]
                                || headroom[v] > $signed(MARGIN_W'(int'(occupancy_charge[v]) - refund_count
                                                                   - CREDIT_STEP * count));
            shared_allowed_charged[v] = held_wrapped[v]
                                        || headroom[v] > $signed(MARGIN_W'(int'(occupancy_charge[v]) + 1 - refund_count
                                                                           - CREDIT_STEP * count));
          end
        end
      end
      shared_if_pool_charged[v] = pool_room_charged && (charge[v] ? shared_allowed_charged[v] : shared_allowed[v]);
      shared_if_pool_kept[v] = pool_room && (charge[v] ? shared_allowed_charged[v] : shared_allowed[v]);
    end
  end

  // Update mirrors
  // The occupancy register takes each charge a cycle late, so only the free bits wait for the grant. The
  // grant's channel picks among values prepared for its own charge, and the pool's charge picks last.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      occupancy <= '0;
      occupancy_charge <= '0;
      private_free <= '1;
      shared_free <= '1;
    end else begin
      occupancy <= occupancy_kept;
      occupancy_charge <= charge;
      for (int v = 0; v < NUM_VC; v++) begin
        private_free[v] <= charge[v] ? kept_empty[v] : !beyond_private[v];
        shared_free[v] <= charge_shared ? shared_if_pool_charged[v] : shared_if_pool_kept[v];
      end
    end
  end

  // Shift each channel's credits through the history
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      credit_history[v] <= {~credit_history[v][LONG_WINDOW-2:0], CREDIT_W'(credited[v])};
    end
  end

  // Count the history's age and track the headroom
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      history_age <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        headroom[v] <= MARGIN_W'(BASE_ENTRIES);
      end
    end else begin
      if (history_age != AGE_W'(LONG_WINDOW)) begin
        history_age <= history_age + AGE_W'(1);
      end
      for (int v = 0; v < NUM_VC; v++) begin
        headroom[v] <= headroom_next[v];
      end
    end
  end

  // Keep each charge until its refund is due
  // The line clears with the mirror, so a refund for a grant made before the output trained is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      charged <= '0;
    end else begin
      charged <= {charged[REFUND_DELAY-2:0], charge};
    end
  end

  // Update ownership and close requests
  // The owner's index is written a cycle after its head grant, out of the grant's path, and the close
  // check skips that one cycle.
  always_ff @(posedge clk) begin
    head_winner <= winner;
    head_winner_channel <= winner_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      owned <= '0;
      owner_input <= '0;
      owner_channel <= '0;
      close_pending <= '0;
      head_won <= '0;
    end else begin
      head_won <= winner_head ? winner_hit : '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (owned[v] && !head_won[v] && !in_link_up[owner_input[v]]) begin
          close_pending[v] <= 1'b1;
        end
        if (head_won[v]) begin
          owner_input[v] <= head_winner;
          owner_channel[v] <= head_winner_channel;
        end
        if (winner_hit[v]) begin
          if (winner_head) begin
            owned[v] <= 1'b1;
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
  // A cycle of training travels with the grants, so the crossbar clears its closed channels after every
  // grant made before the training and before any grant made after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_close <= '0;
      stage_clear <= '0;
      xbar_select <= '0;
      xbar_close <= 1'b0;
      xbar_clear <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[XBAR_DELAY-2:0], winner_valid};
      stage_close <= {stage_close[XBAR_DELAY-2:0], close_grant};
      stage_clear <= {stage_clear[XBAR_DELAY-2:0], !link_up};
      xbar_select <= '0;
      if (stage_valid[XBAR_DELAY-1]) begin
        xbar_select <= NUM_INPUTS'(1) << ~stage_input[XBAR_DELAY-1];
      end
      xbar_close <= stage_close[XBAR_DELAY-1];
      xbar_clear <= stage_clear[XBAR_DELAY-1];
    end
  end

  // Each stage holds the inverse of the one before it, so no flop needs an inverter at its input, and the
  // last stage always holds the inverted value.
  always_ff @(posedge clk) begin
    stage_input <= {~stage_input[XBAR_DELAY-2:0], winner ^ {INDEX_W{FIRST_STAGE_INVERTED}}};
    stage_vc <= {~stage_vc[XBAR_DELAY-2:0], (close_grant ? close_vc : winner_ovc) ^ {VC_W{FIRST_STAGE_INVERTED}}};
    stage_head <= {~stage_head[XBAR_DELAY-2:0], winner_head ^ FIRST_STAGE_INVERTED};
    stage_tail <= {~stage_tail[XBAR_DELAY-2:0], winner_tail ^ FIRST_STAGE_INVERTED};
    xbar_vc <= ~stage_vc[XBAR_DELAY-1];
    xbar_head <= ~stage_head[XBAR_DELAY-1];
    xbar_tail <= ~stage_tail[XBAR_DELAY-1];
  end

  // Check grants against credits, ownership and masks
  logic owner_matches;
  logic [NUM_INPUTS:0] all_grants;
  logic [REFUND_DELAY-1:0] grant_line;
  logic [OCC_W-1:0] winner_occupancy;
  int winner_allowance;

  always_comb begin
    owner_matches = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      logic [INDEX_W-1:0] owner;
      logic [VC_W-1:0] channel;
      owner = head_won[v] ? head_winner : owner_input[v];
      channel = head_won[v] ? head_winner_channel : owner_channel[v];
      if (winner_hit[v] && owned[v] && owner == winner && channel == winner_channel) begin
        owner_matches = 1'b1;
      end
    end
  end

  assign all_grants = {close_grant, grant};

  // Follow each grant to the cycle of its refund
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_line <= '0;
    end else begin
      grant_line <= {grant_line[REFUND_DELAY-2:0], winner_valid || close_grant};
    end
  end

  always_comb begin
    winner_occupancy = '0;
    winner_allowance = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      winner_occupancy |= {OCC_W{charge[v]}} & occupancy_held[v];
      if (charge[v]) begin
        winner_allowance = int'(headroom[v]) + int'(occupancy[v]) + SHORT_ENTRIES_PER_CREDIT * int'(short_tap[v])
                           + int'(long_tap[v]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        assert (!link_up || OCC_W'(returned[v]) <= occupancy_held[v])
          else $error("credit for empty channel %0d of output %0d", v, OUTPUT_ID);
      end
      assert ((all_grants & (all_grants - 1'b1)) == '0)
        else $error("two grants to output %0d in one cycle", OUTPUT_ID);
      assert (!winner_valid || (winner_hit & can_send) != '0)
        else $error("grant to output %0d channel %0d without a credit", OUTPUT_ID, winner_ovc);
      assert (!close_grant || (close_hit & can_send) != '0)
        else $error("close on output %0d channel %0d without a credit", OUTPUT_ID, close_vc);
      assert (!(winner_valid || close_grant) || open)
        else $error("grant to output %0d while it is reserved or down", OUTPUT_ID);
      assert (!(winner_valid && winner_head) || (winner_hit & owned) == '0)
        else $error("head granted to output %0d channel %0d while it is owned", OUTPUT_ID, winner_ovc);
      assert (!(winner_valid && !winner_head) || owner_matches)
        else $error("output %0d channel %0d changed owner inside a packet", OUTPUT_ID, winner_ovc);
      assert (OUTPUT_ID >= NUM_LINKS || !grant[OUTPUT_ID % NUM_INPUTS])
        else $error("link %0d granted its own input", OUTPUT_ID);
      assert (!(winner_valid || close_grant) || winner_occupancy < OCC_W'(PRIVATE_ENTRIES)
              || int'(winner_occupancy) < winner_allowance)
        else $error("grant to output %0d past the share that its recent credits allow", OUTPUT_ID);
      assert (!refund || grant_line[REFUND_DELAY-1])
        else $error("refund at output %0d for a cycle without a grant", OUTPUT_ID);
    end
  end

endmodule
