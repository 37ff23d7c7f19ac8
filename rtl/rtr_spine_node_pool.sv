// Node injection pool
module rtr_spine_node_pool
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Phits from the pin register
  input  logic write_valid,
  input  logic [VC_W-1:0] write_vc,
  input  logic write_head,
  input  logic write_tail,
  input  logic [PAYLOAD_W-1:0] write_payload,
  input  logic [PORT_W-1:0] write_port,
  input  logic [VC_W-1:0] write_ovc,
  input  logic [LEN_W-1:0] write_len,

  // Allocator input 8
  output logic arr_valid,
  output logic [VC_W-1:0] arr_vc,
  output logic arr_tail,
  output logic [NUM_VC-1:0] head_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] head_port,
  output logic [NUM_VC-1:0][VC_W-1:0] head_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] head_len,
  output logic [NUM_VC-1:0] next_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] next_port,
  output logic [NUM_VC-1:0][VC_W-1:0] next_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] next_len,
  output logic [NUM_VC-1:0] after_valid,
  output logic [NUM_VC-1:0][PORT_W-1:0] after_port,
  output logic [NUM_VC-1:0][VC_W-1:0] after_ovc,
  output logic [NUM_VC-1:0][LEN_W-1:0] after_len,
  input  logic grant_valid,
  input  logic [VC_W-1:0] grant_vc,
  input  logic grant_drop,

  // Read in the cycle before P1
  output logic read_valid,
  output logic [PAYLOAD_W-1:0] read_payload,
  output logic read_tail,
  output logic [VC_W-1:0] read_ovc,
  output logic free_valid,
  output logic [VC_W-1:0] free_vc
);

  localparam int ENTRIES = NODE_POOL;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int READ_SLICES = 4;
  localparam int SLICE_W = PAYLOAD_W / READ_SLICES;

  // Entries
  logic [ENTRIES-1:0][PAYLOAD_W-1:0] entry_payload;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0][VC_W-1:0] entry_ovc;
  logic [ENTRIES-1:0][PORT_W-1:0] entry_port;
  logic [ENTRIES-1:0][LEN_W-1:0] entry_length;
  logic [ENTRIES-1:0][INDEX_W-1:0] entry_next;
  logic [ENTRIES-1:0][INDEX_W-1:0] entry_next_head;
  logic [ENTRIES-1:0] entry_next_head_valid;
  logic [ENTRIES-1:0] entry_gated_clk;
  logic [ENTRIES-1:0] free;

  // Channel lists and presentation
  logic [NUM_VC-1:0][INDEX_W-1:0] list_read;
  logic [NUM_VC-1:0][INDEX_W-1:0] list_write;
  logic [NUM_VC-1:0][INDEX_W:0] list_count;
  logic [NUM_VC-1:0][INDEX_W-1:0] last_head;
  logic [NUM_VC-1:0][INDEX_W-1:0] after_index;

  // Allocation and grant
  logic [INDEX_W-1:0] alloc_index;
  logic alloc_found;
  logic write;
  logic grant_stage_valid;
  logic [VC_W-1:0] grant_stage_vc;
  logic grant_stage_drop;
  logic [INDEX_W-1:0] grant_index;
  logic grant_is_tail;
  logic grant_pop;
  logic [READ_SLICES-1:0][ENTRIES-1:0] read_slot;
  logic read_drop;

  // Folded presentation
  logic [INDEX_W-1:0] following_index;
  logic following_valid;
  logic [ENTRIES-1:0] following_slot;
  logic [PORT_W-1:0] following_port;
  logic [VC_W-1:0] following_ovc;
  logic [LEN_W-1:0] following_len;

  // Find a free entry
  always_comb begin
    alloc_index = '0;
    alloc_found = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        alloc_index = INDEX_W'(entry);
        alloc_found = 1'b1;
      end
    end
  end

  assign write = write_valid && alloc_found;

  // Store the phit
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    rtr_clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (write && alloc_index == INDEX_W'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk[entry])
    );

    logic [PAYLOAD_W-1:0] payload_inverted;
    logic tail;
    logic [VC_W-1:0] ovc;
    logic [PORT_W-1:0] port;

    // Store the payload inverted, so that the entries take the pin register's inverted output directly
    always_ff @(posedge entry_gated_clk[entry]) begin
      payload_inverted <= ~write_payload;
      tail <= write_tail;
      ovc <= write_ovc;
      port <= write_port;
    end

    assign entry_payload[entry] = ~payload_inverted;
    assign entry_tail[entry] = tail;
    assign entry_ovc[entry] = ovc;
    assign entry_port[entry] = port;
    assign entry_length[entry] = ~payload_inverted[41:32];
  end

  // Report the arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= 1'b0;
    end else begin
      arr_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    arr_vc <= write_vc;
    arr_tail <= write_tail;
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_stage_valid <= 1'b0;
    end else begin
      grant_stage_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_stage_vc <= grant_vc;
    grant_stage_drop <= grant_drop;
  end

  assign grant_index = list_read[grant_stage_vc];
  assign grant_pop = grant_stage_valid && list_count[grant_stage_vc] != '0;
  assign grant_is_tail = entry_tail[grant_index];

  // Link the channel lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        list_count[vc] <= list_count[vc] + (INDEX_W + 1)'(write && write_vc == VC_W'(vc))
                          - (INDEX_W + 1)'(grant_pop && grant_stage_vc == VC_W'(vc));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      logic push;
      logic pop;
      push = write && write_vc == VC_W'(vc);
      pop = grant_pop && grant_stage_vc == VC_W'(vc);
      if (push && (list_count[vc] == '0 || (list_count[vc] == (INDEX_W + 1)'(1) && pop))) begin
        list_read[vc] <= alloc_index;
      end else if (pop) begin
        list_read[vc] <= entry_next[list_read[vc]];
      end
      if (push) begin
        list_write[vc] <= alloc_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (write && write_vc == VC_W'(vc) && list_count[vc] != '0) begin
        entry_next[list_write[vc]] <= alloc_index;
      end
    end
  end

  // Track free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write && alloc_index == INDEX_W'(entry)) begin
          free[entry] <= 1'b0;
        end else if (free_valid && read_slot[0][entry]) begin
          free[entry] <= 1'b1;
        end
      end
    end
  end

  // Read the entry and return its credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= grant_pop;
    end
  end

  always_ff @(posedge clk) begin
    read_drop <= grant_stage_drop;
    free_vc <= grant_stage_vc;
  end

  // Register the read slot once for each payload slice
  // The read slot is one-hot, so the wide read is a plain AND-OR. Each copy drives a quarter of the
  // payload rather than one flop driving all of it, and the attribute stops synthesis from merging the
  // copies back into one register.
  for (genvar slice = 0; slice < READ_SLICES; slice++) begin : g_read_slot
    (* keep *)
    always_ff @(posedge clk) begin
      read_slot[slice] <= ENTRIES'(1) << grant_index;
    end
  end

  assign read_valid = free_valid && !read_drop;

  always_comb begin
    read_payload = '0;
    read_tail = 1'b0;
    read_ovc = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slice = 0; slice < READ_SLICES; slice++) begin
        read_payload[slice * SLICE_W +: SLICE_W] |= {SLICE_W{read_slot[slice][entry]}} & entry_payload[entry][slice * SLICE_W +: SLICE_W];
      end
      read_tail |= read_slot[0][entry] & entry_tail[entry];
      read_ovc |= {VC_W{read_slot[0][entry]}} & entry_ovc[entry];
    end
  end

  // Find the packet behind the third one
  // A head written in this cycle directly behind the third packet is taken at once.
  always_comb begin
    following_index = entry_next_head[after_index[grant_stage_vc]];
    following_valid = entry_next_head_valid[after_index[grant_stage_vc]];
    if (write && write_head && write_vc == grant_stage_vc && last_head[grant_stage_vc] == after_index[grant_stage_vc]) begin
      following_index = alloc_index;
      following_valid = 1'b1;
    end
  end

  // Read the following head's route, and its length from its payload
  assign following_slot = ENTRIES'(1) << following_index;

  always_comb begin
    logic [LEN_W-1:0] length;
    following_port = '0;
    following_ovc = '0;
    length = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      following_port |= {PORT_W{following_slot[entry]}} & entry_port[entry];
      following_ovc |= {VC_W{following_slot[entry]}} & entry_ovc[entry];
      length |= {LEN_W{following_slot[entry]}} & entry_length[entry];
    end
    following_len = length < LEN_W'(2) ? LEN_W'(2) : length;
  end

  // Present the head, next and after packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      next_valid <= '0;
      after_valid <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        logic head_write;
        logic fold;
        head_write = write && write_head && write_vc == VC_W'(vc);
        fold = grant_pop && grant_is_tail && grant_stage_vc == VC_W'(vc);
        if (fold) begin
          if (after_valid[vc]) begin
            head_valid[vc] <= 1'b1;
            next_valid[vc] <= 1'b1;
            after_valid[vc] <= following_valid;
          end else if (next_valid[vc]) begin
            head_valid[vc] <= 1'b1;
            next_valid[vc] <= head_write;
            after_valid[vc] <= 1'b0;
          end else begin
            head_valid[vc] <= head_write;
            next_valid[vc] <= 1'b0;
            after_valid[vc] <= 1'b0;
          end
        end else if (head_write) begin
          if (!head_valid[vc]) begin
            head_valid[vc] <= 1'b1;
          end else if (!next_valid[vc]) begin
            next_valid[vc] <= 1'b1;
          end else begin
            after_valid[vc] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      logic head_write;
      logic fold;
      logic behind_after;
      head_write = write && write_head && write_vc == VC_W'(vc);
      fold = grant_pop && grant_is_tail && grant_stage_vc == VC_W'(vc);
      behind_after = head_write && last_head[vc] == after_index[vc];
      if (fold && after_valid[vc]) begin
        head_port[vc] <= next_port[vc];
        head_ovc[vc] <= next_ovc[vc];
        head_len[vc] <= next_len[vc];
        next_port[vc] <= after_port[vc];
        next_ovc[vc] <= after_ovc[vc];
        next_len[vc] <= after_len[vc];
        after_index[vc] <= following_index;
        after_port[vc] <= behind_after ? write_port : following_port;
        after_ovc[vc] <= behind_after ? write_ovc : following_ovc;
        after_len[vc] <= behind_after ? write_len : following_len;
      end else if (fold && next_valid[vc]) begin
        head_port[vc] <= next_port[vc];
        head_ovc[vc] <= next_ovc[vc];
        head_len[vc] <= next_len[vc];
        if (head_write) begin
          next_port[vc] <= write_port;
          next_ovc[vc] <= write_ovc;
          next_len[vc] <= write_len;
        end
      end else if (head_write && (fold || !head_valid[vc])) begin
        head_port[vc] <= write_port;
        head_ovc[vc] <= write_ovc;
        head_len[vc] <= write_len;
      end else if (head_write && !next_valid[vc]) begin
        next_port[vc] <= write_port;
        next_ovc[vc] <= write_ovc;
        next_len[vc] <= write_len;
      end else if (head_write && !after_valid[vc]) begin
        after_index[vc] <= alloc_index;
        after_port[vc] <= write_port;
        after_ovc[vc] <= write_ovc;
        after_len[vc] <= write_len;
      end
      if (head_write) begin
        last_head[vc] <= alloc_index;
      end
    end
  end

  // Link each head to the one behind it
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write && write_head && alloc_index == INDEX_W'(entry)) begin
        entry_next_head_valid[entry] <= 1'b0;
      end
    end
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (write && write_head && write_vc == VC_W'(vc) && head_valid[vc] && next_valid[vc] && after_valid[vc]) begin
        entry_next_head[last_head[vc]] <= alloc_index;
        entry_next_head_valid[last_head[vc]] <= 1'b1;
      end
    end
  end

endmodule
