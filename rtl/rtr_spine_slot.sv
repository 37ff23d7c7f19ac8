// Master slot counter
module rtr_spine_slot
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  // Phase and frame settings
  input  logic [2:0] phase_link,
  input  logic phase_enable,
  input  logic [3:0] phase_delay,
  input  logic phase_write,
  input  logic [7:0] frame_shadow,
  input  logic commit_armed,
  input  logic [NUM_LINKS-1:0] link_marker,

  // Schedule state
  output logic [7:0] frame_active,
  output logic sched_valid,
  output logic swap_done,
  output logic node_marker,
  output logic adopt_timeout,

  // Broadcast to the partitions
  output logic [NUM_LINKS-1:0][SLOT_W-1:0] link_slot,
  output logic [NUM_LINKS-1:0] link_sched_valid,
  output logic [NUM_LINKS-1:0] link_swap,
  output logic [NUM_LINKS-1:0] link_retrain
);

  localparam int ROWS = NUM_LINKS / 2;
  localparam int BROADCAST_DEPTH = 2;

  // A marker reported in cycle m leaves A in cycle m+1+D, and the counter loaded in cycle m+2 names the
  // slot at A in cycle m+2+SLOT_LEAD+BROADCAST_DEPTH.
  localparam int ADOPT_LEAD = SLOT_LEAD + BROADCAST_DEPTH + 1;

  // The node output pin carries slot 0's marker four cycles after slot 0 leaves A.
  localparam int MARKER_DELAY = SLOT_LEAD + BROADCAST_DEPTH + 3;

  // Cycles the links are held in training for an adoption that does not come
  localparam int ADOPT_WAIT = 1024;

  logic [NUM_LINKS-1:0] marker;
  logic [SLOT_W-1:0] slot;
  logic adopt_pending;
  logic adopt_now;
  logic adopt_stale;
  logic adopt_expired;
  logic [$clog2(ADOPT_WAIT)-1:0] adopt_wait;
  logic frame_end;
  logic swap_now;
  logic swap;
  logic retrain;
  logic [SLOT_W:0] frame_length;
  logic [SLOT_W:0] adopt_offset;
  logic [SLOT_W-1:0] adopt_value;
  logic [MARKER_DELAY-1:1] frame_start;

  logic [SLOT_W-1:0] stage_slot;
  logic stage_sched_valid;
  logic stage_swap;
  logic stage_retrain;
  logic [ROWS-1:0][SLOT_W-1:0] row_slot;
  logic [ROWS-1:0] row_sched_valid;
  logic [ROWS-1:0] row_swap;
  logic [ROWS-1:0] row_retrain;

  // Register the link markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= '0;
    end else begin
      marker <= link_marker;
    end
  end

  // Reduce the adoption offset modulo the frame length
  // The offset is at most ADOPT_LEAD and the frame at least 2 slots, so a few subtractions suffice.
  always_comb begin
    frame_length = {1'b0, frame_active} + 9'd1;
    if (phase_delay > 4'(MAX_PHASE_DELAY)) begin
      adopt_offset = 9'(ADOPT_LEAD - MAX_PHASE_DELAY);
    end else begin
      adopt_offset = 9'(ADOPT_LEAD) - {5'd0, phase_delay};
    end
    for (int i = 0; i < ADOPT_LEAD / 2; i++) begin
      if (adopt_offset >= frame_length) begin
        adopt_offset = adopt_offset - frame_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    adopt_value <= adopt_offset[SLOT_W-1:0];
  end

  // Skip a marker in the cycle after a PHASE write or a swap
  // The registered offset still holds the old delay or frame length then, so that marker is not adopted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adopt_stale <= 1'b1;
    end else begin
      adopt_stale <= phase_write || swap_now;
    end
  end

  // Count slots and adopt the named link's phase
  // Every link is held in training from a PHASE write until the adopted phase reaches sp_slot, so no link
  // measures its delay against the old phase. The retrain level travels with the slot count.
  assign adopt_now = adopt_pending && phase_enable && marker[phase_link] && !adopt_stale;

  // Give up an adoption after ADOPT_WAIT cycles
  // A named link that never delivers a marker would otherwise hold every link in training. The router
  // keeps its own phase until the next PHASE write, and the time-out is counted.
  assign adopt_expired = adopt_pending && phase_enable && !adopt_now && adopt_wait == '1;
  assign frame_end = slot == frame_active;
  assign swap_now = rst_n && !adopt_now && frame_end && commit_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      adopt_pending <= 1'b1;
      adopt_wait <= '0;
      adopt_timeout <= 1'b0;
      swap <= 1'b0;
      retrain <= 1'b0;
    end else begin
      adopt_timeout <= adopt_expired && !phase_write;
      if (phase_write || !adopt_pending || !phase_enable) begin
        adopt_wait <= '0;
      end else begin
        adopt_wait <= adopt_wait + 1'b1;
      end
      swap <= swap_now;
      retrain <= phase_write || (adopt_pending && phase_enable && !adopt_now && !adopt_expired);
      if (adopt_now) begin
        slot <= adopt_value;
      end else if (frame_end) begin
        slot <= '0;
      end else begin
        slot <= slot + 8'd1;
      end
      if (phase_write) begin
        adopt_pending <= 1'b1;
      end else if (adopt_now || adopt_expired) begin
        adopt_pending <= 1'b0;
      end
    end
  end

  // Swap the frame length with the table halves
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      frame_active <= 8'hFF;
      sched_valid <= 1'b0;
    end else if (swap_now) begin
      frame_active <= frame_shadow;
      sched_valid <= 1'b1;
    end
  end

  assign swap_done = swap_now;

  // Delay slot 0 to the node output pin
  // Slot 0 is flagged as the count leaves it, as in the partitions, because the counter shows 0 throughout
  // a reset or twice when an adoption reloads 0, and only the last of those cycles is slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= '0;
    end else begin
      frame_start <= {frame_start[MARKER_DELAY-2:1], stage_slot == '0 && slot != '0};
    end
  end

  assign node_marker = frame_start[MARKER_DELAY-1];

  // Broadcast through one shared and one row stage
  always_ff @(posedge clk) begin
    stage_slot <= slot;
    stage_sched_valid <= sched_valid;
    stage_swap <= swap;
    stage_retrain <= retrain;
    row_slot <= {ROWS{stage_slot}};
    row_sched_valid <= {ROWS{stage_sched_valid}};
    row_swap <= {ROWS{stage_swap}};
    row_retrain <= {ROWS{stage_retrain}};
  end

  // Feed both partitions of a row
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_slot[link] = row_slot[link / 2];
      link_sched_valid[link] = row_sched_valid[link / 2];
      link_swap[link] = row_swap[link / 2];
      link_retrain[link] = row_retrain[link / 2];
    end
  end

endmodule
