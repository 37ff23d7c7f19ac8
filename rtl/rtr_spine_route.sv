// Dimension-ordered route for node packets
module rtr_spine_route
  import rtr_pkg::*;
(
  input  logic [31:0] dest,
  input  logic [2:0] class_vc,
  input  logic [31:0] coord,
  input  logic [31:0] ring,
  output logic [PORT_W-1:0] port,
  output logic [VC_W-1:0] ovc
);

  logic [3:0] differs;
  logic [3:0][7:0] plus_distance;
  logic [3:0] go_plus;
  logic [3:0] wrap;
  logic [VC_W-1:0] class_clamped;
  logic routed;

  // Measure each dimension
  always_comb begin
    for (int dim = 0; dim < 4; dim++) begin
      logic [7:0] own;
      logic [7:0] target;
      logic [7:0] size;
      logic [7:0] minus_distance;
      own = coord[8 * dim +: 8];
      target = dest[8 * dim +: 8];
      size = ring[8 * dim +: 8];
      differs[dim] = size > 8'd1 && target != own;
      if (target >= own) begin
        plus_distance[dim] = target - own;
      end else begin
        plus_distance[dim] = target - own + size;
      end
      minus_distance = size - plus_distance[dim];
      go_plus[dim] = plus_distance[dim] <= minus_distance;
      wrap[dim] = go_plus[dim] ? own == size - 8'd1 : own == 8'd0;
    end
  end

  // Take the first dimension that differs
  assign class_clamped = class_vc > VC_W'(NUM_VC - 2) ? VC_W'(NUM_VC - 2) : class_vc;

  always_comb begin
    port = PORT_W'(NODE_PORT);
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
