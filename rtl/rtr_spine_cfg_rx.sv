// Configuration packet FIFO and CRC check
module rtr_spine_cfg_rx
  import rtr_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int BACKLOG = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Phits diverted at the node output
  input  logic in_valid,
  input  logic [PAYLOAD_W-1:0] in_payload,
  input  logic [VC_W-1:0] in_vc,
  input  logic in_head,
  input  logic in_tail,
  input  logic in_bad,

  // Oldest entry
  output logic front_ready,
  output logic front_first,
  output logic front_good,
  output logic [VC_W-1:0] front_vc,
  output logic [95:0] front_data,
  input  logic pop,
  output logic backlog,

  // Failed packets
  output logic crc_fail,

  // CRC engine lent out in idle cycles
  input  logic crc_request,
  input  logic [31:0] crc_seed,
  input  logic [PAYLOAD_W-1:0] crc_data,
  input  logic crc_tail,
  output logic crc_taken,
  output logic [31:0] crc_result
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int MAX_PHITS = 4;

  logic [NUM_VC-1:0][31:0] crc_state;
  logic [NUM_VC-1:0][1:0] phit_count;
  logic [NUM_VC-1:0][INDEX_W-1:0] head_index;
  logic [NUM_VC-1:0] discard;

  logic [DEPTH-1:0][95:0] entry_data;
  logic [DEPTH-1:0][VC_W-1:0] entry_vc;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_complete;
  logic [DEPTH-1:0] entry_good;
  logic [DEPTH-1:0] entry_gated_clk;
  logic [INDEX_W-1:0] write_index;
  logic [DEPTH-1:0] read_slot;
  logic [INDEX_W:0] count;

  logic front_valid;
  logic [NUM_VC-1:0] vc_match;
  logic [31:0] crc_start;
  logic [31:0] engine_start;
  logic [PAYLOAD_W-1:0] engine_data;
  logic engine_tail;
  logic [31:0] crc_next;
  logic [1:0] position;
  logic discard_now;
  logic overlong;
  logic finish;
  logic good;
  logic write;
  logic [INDEX_W-1:0] packet_index;
  logic [95:0] write_data;

  // Select the channel state
  always_comb begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      vc_match[vc] = in_vc == VC_W'(vc);
    end
    crc_start = 32'hFFFF_FFFF;
    position = '0;
    discard_now = 1'b0;
    packet_index = write_index;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (vc_match[vc] && !in_head) begin
        crc_start = crc_state[vc];
        position = phit_count[vc];
        discard_now = discard[vc];
        packet_index = head_index[vc];
      end
    end
  end

  // Advance the CRC
  // The reply source borrows the engine in cycles without a configuration phit.
  assign engine_start = in_valid ? crc_start : crc_seed;
  assign engine_data = in_valid ? in_payload : crc_data;
  assign engine_tail = in_valid ? in_tail : crc_tail;

  rtr_spine_crc u_crc (
    .state (engine_start),
    .data  (engine_data),
    .tail  (engine_tail),
    .result(crc_next)
  );

  assign crc_taken = crc_request && !in_valid;
  assign crc_result = crc_next;

  // End the packet at its tail or at a fourth phit that is no tail
  assign overlong = !in_tail && !discard_now && position == 2'(MAX_PHITS - 1);
  assign finish = (in_tail && !discard_now) || overlong;
  assign good = in_tail && !in_bad && ~crc_next == in_payload[127:96];
  assign crc_fail = in_valid && finish && !good;

  // Store no phit past the fourth of an overlong packet
  // Heads are held only at packet boundaries, so the FIFO's spare room covers at most three more phits of
  // each open packet.
  assign write = in_valid && !discard_now && count != (INDEX_W + 1)'(DEPTH);

  // Track each channel's packet
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (vc_match[vc]) begin
          crc_state[vc] <= crc_next;
          if (in_head) begin
            head_index[vc] <= write_index;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phit_count <= '0;
      discard <= '0;
    end else if (in_valid) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (vc_match[vc]) begin
          if (position != 2'(MAX_PHITS - 1)) begin
            phit_count[vc] <= position + 2'd1;
          end
          if (overlong) begin
            discard[vc] <= 1'b1;
          end else if (in_tail) begin
            discard[vc] <= 1'b0;
          end else begin
            discard[vc] <= discard_now;
          end
        end
      end
    end
  end

  // Keep the head's command 0 or both commands of a later phit
  assign write_data = in_head ? {48'd0, in_payload[111:64]} : in_payload[95:0];

  // Store entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rtr_clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (write && write_index == INDEX_W'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk[entry])
    );

    logic [95:0] data;
    logic [VC_W-1:0] vc;
    logic first;

    always_ff @(posedge entry_gated_clk[entry]) begin
      data <= write_data;
      vc <= in_vc;
      first <= in_head;
    end

    assign entry_data[entry] = data;
    assign entry_vc[entry] = vc;
    assign entry_first[entry] = first;
  end

  // Mark a packet complete at its head entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (in_valid && finish && packet_index == INDEX_W'(entry)) begin
        entry_good[entry] <= good;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_complete <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write && in_head && write_index == INDEX_W'(entry)) begin
          entry_complete[entry] <= finish;
        end else if (in_valid && finish && packet_index == INDEX_W'(entry)) begin
          entry_complete[entry] <= 1'b1;
        end
      end
    end
  end

  // Move the pointers
  // The read pointer is one-hot, so the wide front selection is a plain AND-OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_index <= write_index == INDEX_W'(DEPTH - 1) ? '0 : write_index + INDEX_W'(1);
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + (INDEX_W + 1)'(write) - (INDEX_W + 1)'(pop);
    end
  end

  // Present the oldest entry
  always_comb begin
    front_first = 1'b0;
    front_ready = 1'b0;
    front_good = 1'b0;
    front_vc = '0;
    front_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      front_first |= read_slot[entry] & entry_first[entry];
      front_ready |= read_slot[entry] & (!entry_first[entry] || entry_complete[entry]);
      front_good |= read_slot[entry] & entry_good[entry];
      front_vc |= {VC_W{read_slot[entry]}} & entry_vc[entry];
      front_data |= {96{read_slot[entry]}} & entry_data[entry];
    end
    front_ready &= front_valid;
  end

  assign front_valid = count != '0;

  // Flag a backlog for the allocator
  // This cycle's write counts before the entry lands, so the flag reaches the allocator a cycle sooner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 1'b0;
    end else begin
      backlog <= count + (INDEX_W + 1)'(write) > (INDEX_W + 1)'(BACKLOG);
    end
  end

  // Check the room that the hold leaves
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!in_valid || discard_now || count != (INDEX_W + 1)'(DEPTH))
        else $error("configuration phit at a full decoder FIFO");
    end
  end

endmodule
