// Dimension-ordered route for node packets
module rtr_spine_route
  import rtr_pkg::*;
(
  input  logic [31:0] dest,
  input  logic [2:0] class_vc,
  input  logic [31:0] coord,
  input  logic [31:0] ring,
  input  logic config_flag,
  output logic [PORT_W-1:0] port,
  output logic [VC_W-1:0] ovc
);

  logic [3:0] differs;
  logic [3:0] go_plus;
  logic [3:0] wrap;
  logic [VC_W-1:0] class_clamped;
  logic routed;

  // Measure each dimension
  // The plus distance is dest - own, with size added when dest is below own, modulo 256, and the packet
  // goes plus when that distance is at most size less it. Comparing dest with thresholds taken from the
  // coordinate and ring size alone gives the same result for every value, with no subtraction after the
  // pin register.
  always_comb begin
    for (int dim = 0; dim < 4; dim++) begin
      logic [7:0] own;
      logic [7:0] target;
      logic [7:0] size;
      logic signed [9:0] own_wide;
      logic signed [9:0] target_wide;
      logic signed [9:0] size_wide;
      logic signed [9:0] half_down;
      logic signed [9:0] half_up;
      logic ahead_near;
      logic ahead_beyond;
      logic ahead_far;
      logic behind_near;
      logic behind_within;
      logic behind_far;
      own = coord[8 * dim +: 8];
      target = dest[8 * dim +: 8];
      size = ring[8 * dim +: 8];
      own_wide = {2'b00, own};
      target_wide = {2'b00, target};
      size_wide = {2'b00, size};
      half_down = {3'b000, size[7:1]};
      half_up = size_wide - half_down;
      differs[dim] = size > 8'd1 && target != own;

      // Compare a destination at or above own
      ahead_near = target_wide <= own_wide + half_down;
      ahead_beyond = target_wide > own_wide + size_wide;
      ahead_far = target_wide <= own_wide + half_down + 10'sd128;

      // Compare a destination below own, within one ring size of it or further
      behind_within = target_wide >= own_wide - size_wide;
      behind_near = target_wide <= own_wide - half_up;
      behind_far = target_wide <= own_wide - half_up - 10'sd128;

      if (target >= own) begin
        go_plus[dim] = ahead_near || (ahead_beyond && ahead_far);
      end else if (behind_within) begin
        go_plus[dim] = behind_near;
      end else begin
        go_plus[dim] = behind_far;
      end
      wrap[dim] = go_plus[dim] ? own == size - 8'd1 : own == 8'd0;
    end
  end

  // Take the first dimension that differs
  assign class_clamped = class_vc > VC_W'(NUM_VC - 2) ? VC_W'(NUM_VC - 2) : class_vc;

  // Mark a configuration packet for this router, so that only it waits for the decoder
  always_comb begin
    port = config_flag ? PORT_W'(DECODER_PORT) : PORT_W'(NODE_PORT);
    ovc = class_clamped;
    routed = 1'b0;
    for (int dim = 0; dim < 4; dim++) begin
      if (differs[dim] && !routed) begin
        routed = 1'b1;
        port = PORT_W'(2 * dim) + PORT_W'(!go_plus[dim]);
        if (wrap[dim]) begin
          ovc = VC_W'(NUM_VC - 1);
        end
      end
    end
  end

endmodule
