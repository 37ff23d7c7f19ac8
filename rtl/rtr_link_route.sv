// Dimension-ordered route
module rtr_link_route
  import rtr_pkg::*;
(
  input  logic              clk,
  input  logic              cfg_rst_n,
  input  logic [2:0]        port_id,

  // Configuration writes
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,

  // Phit leaving the alignment buffer
  input  logic [PHIT_W-1:0] a_phit,

  // Route at the write stage
  output logic [PORT_W-1:0] route_port,
  output logic [VC_W-1:0]   route_ovc,
  output logic [LEN_W-1:0]  route_len
);

  localparam int DIMS = 4;
  localparam int COORD_W = 8;
  localparam int CLASS_W = 3;
  localparam logic [7:0] ADDR_COORD = 8'h00;
  localparam logic [7:0] ADDR_RING = 8'h01;
  localparam logic [VC_W-1:0] DATELINE_VC = VC_W'(NUM_VC - 1);
  localparam logic [CLASS_W-1:0] TOP_CLASS = CLASS_W'(NUM_VC - 2);

  // Routing registers
  logic [DIMS-1:0][COORD_W-1:0] coord;
  logic [DIMS-1:0][COORD_W-1:0] ring;

  // Terms of the first stage
  logic [DIMS-1:0][COORD_W-1:0] own;
  logic [DIMS-1:0][COORD_W-1:0] ring_minus_own;
  logic [DIMS-1:0]              present;

  // Terms of the second stage
  logic [DIMS-1:0][COORD_W-1:0] half_ring;
  logic [DIMS-1:0]              own_last;
  logic [DIMS-1:0]              own_first;

  // First stage
  logic [DIMS-1:0][COORD_W-1:0] dest;
  logic [DIMS-1:0]              differs;
  logic [DIMS-1:0][COORD_W-1:0] forward;
  logic [DIMS-1:0]              below;
  logic [DIMS-1:0][COORD_W-1:0] wrapped;
  logic [CLASS_W-1:0]           class_in;
  logic [LEN_W-1:0]             length_in;
  logic [VC_W-1:0]              vc_in;
  logic                         config_in;

  // Second stage
  logic [DIMS-1:0][COORD_W-1:0] plus_distance;
  logic [DIMS-1:0]              go_plus;
  logic [DIMS-1:0]              wrap;
  logic [CLASS_W-1:0]           class_used;
  logic [PORT_W-1:0]            port_next;
  logic [VC_W-1:0]              ovc_next;

  // Write COORD and RING
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      coord <= '0;
      ring <= '0;
    end else if (cfg_write) begin
      if (cfg_addr == ADDR_COORD) begin
        coord <= cfg_wdata;
      end
      if (cfg_addr == ADDR_RING) begin
        ring <= cfg_wdata;
      end
    end
  end

  // Take the first stage's terms one cycle after a write
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      own <= '0;
      ring_minus_own <= '0;
      present <= '0;
    end else begin
      for (int d = 0; d < DIMS; d++) begin
        own[d] <= coord[d];
        ring_minus_own[d] <= ring[d] - coord[d];
        present[d] <= ring[d] > COORD_W'(1);
      end
    end
  end

  // Take the second stage's terms from the first stage's, one cycle later
  // A head meets these terms a cycle after the first stage's, so all of its route comes from the same
  // COORD and RING. RING is rebuilt from the first stage's terms to avoid keeping a copy of it.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      half_ring <= '0;
      own_last <= '0;
      own_first <= '0;
    end else begin
      for (int d = 0; d < DIMS; d++) begin
        half_ring[d] <= COORD_W'(ring_minus_own[d] + own[d]) >> 1;
        own_last[d] <= ring_minus_own[d] == COORD_W'(1);
        own_first[d] <= own[d] == '0;
      end
    end
  end

  // Subtract the own coordinate both ways round the ring
  assign dest = a_phit[8 +: DIMS * COORD_W];

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIMS; d++) begin
      differs[d] <= present[d] && dest[d] != own[d];
      {below[d], forward[d]} <= {1'b0, dest[d]} - {1'b0, own[d]};
      wrapped[d] <= dest[d] + ring_minus_own[d];
    end
    length_in <= a_phit[8 + 32 +: LEN_W];
    class_in <= a_phit[8 + 43 +: CLASS_W];
    vc_in <= a_phit[5:3];
    config_in <= a_phit[8 + 42];
  end

  // Pick the direction in each dimension, ties toward plus
  always_comb begin
    for (int d = 0; d < DIMS; d++) begin
      plus_distance[d] = below[d] ? wrapped[d] : forward[d];
      go_plus[d] = plus_distance[d] <= half_ring[d];
      wrap[d] = go_plus[d] ? own_last[d] : own_first[d];
    end
  end

  // Take the first dimension that differs
  assign class_used = class_in > TOP_CLASS ? TOP_CLASS : class_in;

  // Mark a configuration packet for this router, so that only it waits for the decoder
  always_comb begin
    port_next = config_in ? PORT_W'(DECODER_PORT) : PORT_W'(NODE_PORT);
    ovc_next = VC_W'(class_used);
    for (int d = DIMS - 1; d >= 0; d--) begin
      if (differs[d]) begin
        port_next = PORT_W'(2 * d + (go_plus[d] ? 0 : 1));
        if (wrap[d] || (vc_in == DATELINE_VC && port_id[2:1] == 2'(d))) begin
          ovc_next = DATELINE_VC;
        end else begin
          ovc_next = VC_W'(class_used);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    route_port <= port_next;
    route_ovc <= ovc_next;
    route_len <= length_in < LEN_W'(2) ? LEN_W'(2) : length_in;
  end

endmodule
