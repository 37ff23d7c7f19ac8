// Slot table and look-ahead
module rtr_link_slot
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           port_id,

  // Slot counter
  input  logic [SLOT_W-1:0]    sp_slot,
  input  logic                 sp_sched_valid,
  input  logic                 sp_swap,

  // Table writes
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 sp_wq_empty,

  // Look-ahead for the allocator
  output logic                 sp_slot_in_resv,
  output logic [NUM_PORTS-1:0] sp_slot_out_mask,

  // Frame phase
  output logic                 slot_zero_measure,
  output logic                 slot_zero_send,

  // Reserved phit leaving the alignment buffer
  input  logic                 a_live,
  input  logic [4:0]           a_control,
  input  logic                 aligned,
  output logic                 resv_valid,
  output logic [7:0]           resv_control,
  output logic [PORT_W-1:0]    resv_port,
  output logic                 resv_drop_slot,
  output logic                 resv_drop_unaligned
);

  localparam int CONNECTIONS = 3;
  localparam int ENTRY_W = 16;
  localparam int WORD_W = 32;
  localparam int INDEX_W = SLOT_W - 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int ZERO_STAGES = 11;
  localparam int AHEAD_STAGES = 5;
  localparam logic [1:0] EMPTY_NEXT = 2'd3;

  localparam int INFO_W = 1 + CONNECTIONS * (1 + PORT_W + 2);

  // Slot pipeline
  logic [SLOT_W-1:0]          slot_1;
  logic [SLOT_W-1:0]          slot_2;
  logic                       odd_3;
  logic                       sched_1;
  logic                       swap_1;
  logic                       need_read;
  logic                       word_fresh;
  logic                       pair_read;
  logic                       word_ok_1;
  logic                       word_ok_2;
  logic                       word_ok_3;
  logic                       word_clock;
  logic [WORD_W-1:0]          read_word;
  logic [WORD_W-1:0]          word;
  logic [ENTRY_W-1:0]         entry_3;
  logic                       decoded_reserved;
  logic [CONNECTIONS-1:0]     decoded_present;
  logic [PORT_W-1:0]          decoded_port [CONNECTIONS];
  logic [1:0]                 decoded_next [CONNECTIONS];
  logic [INFO_W-1:0]          decoded_info;
  logic [INFO_W-1:0]          ahead [AHEAD_STAGES];
  logic [NUM_PORTS-1:0]       out_mask;
  logic [ZERO_STAGES:2]       zero;

  // Table halves
  logic                       active_half;

  // Write queue
  logic [INDEX_W-1:0]         queue_index [QUEUE_DEPTH];
  logic [WORD_W-1:0]          queue_data [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0]     queue_head;
  logic [QUEUE_PTR_W-1:0]     queue_tail;
  logic [QUEUE_PTR_W:0]       queue_count;
  logic                       enqueue;
  logic                       drain;

  // Memory port
  logic                       memory_enable;
  logic [SLOT_W-1:0]          memory_addr;

  // Reserved phit check
  logic                       at_a_reserved;
  logic [CONNECTIONS-1:0]     at_a_present;
  logic [PORT_W-1:0]          at_a_port [CONNECTIONS];
  logic [1:0]                 at_a_next [CONNECTIONS];
  logic [2:0]                 connection;
  logic                       connection_present;
  logic [PORT_W-1:0]          connection_port;
  logic [1:0]                 connection_next;
  logic                       is_resv;
  logic                       usable;

  // Register the slot broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_1 <= 1'b0;
      swap_1 <= 1'b0;
      word_fresh <= 1'b0;
      word_ok_2 <= 1'b0;
      word_ok_3 <= 1'b0;
    end else begin
      sched_1 <= sp_sched_valid;
      swap_1 <= sp_swap;
      word_fresh <= need_read;
      word_ok_2 <= word_ok_1;
      word_ok_3 <= word_ok_2;
    end
    slot_1 <= sp_slot;
    slot_2 <= slot_1;
    odd_3 <= slot_2[0];
  end

  // Flag slot 0 along the pipeline as the broadcast moves on from it
  // The broadcast shows 0 in several cycles running as the spine leaves reset, or when an adoption reloads
  // 0, and only the last of them is slot 0. The flag is therefore raised one stage later, as the count
  // leaves 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero <= '0;
    end else begin
      zero <= {zero[ZERO_STAGES-1:2], slot_1 == '0 && sp_slot != '0};
    end
  end

  assign slot_zero_measure = zero[7];
  assign slot_zero_send = zero[ZERO_STAGES];

  // Swap halves when told
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      active_half <= 1'b0;
    end else if (sp_swap) begin
      active_half <= !active_half;
    end
  end

  // Read a word at each even slot, never in two cycles running
  // This leaves the write queue one cycle in every two. A slot whose word was not read, which happens only
  // after the phase jumps, counts as unreserved. Every link retrains at the jump, so no reserved phit is lost.
  assign need_read = sched_1 && !slot_1[0] && !word_fresh;
  assign pair_read = word_fresh && slot_1[0] && !swap_1 && slot_2 + 1'b1 == slot_1;
  assign word_ok_1 = need_read || (sched_1 && pair_read);
  assign drain = !need_read && queue_count != '0;

  assign memory_enable = need_read || drain;
  assign memory_addr = need_read ? {active_half, slot_1[SLOT_W-1:1]} : {!active_half, queue_index[queue_head]};

  rtr_sram_1p u_table (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (drain),
    .addr       (memory_addr),
    .write_data (queue_data[queue_head]),
    .read_data  (read_word)
  );

  // Hold the word for its two slots
  rtr_clk_gate u_word_gate (
    .clk         (clk),
    .enable      (word_fresh),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= read_word;
  end

  // Pick the slot's entry from its word
  assign entry_3 = odd_3 ? word[WORD_W-1:ENTRY_W] : word[ENTRY_W-1:0];

  // Decode the entry; output codes skip this link's own port
  assign decoded_reserved = word_ok_3 && entry_3[ENTRY_W-1];

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_decode
    logic [2:0] code;

    assign code = entry_3[5*c +: 3];
    assign decoded_next[c] = entry_3[5*c+3 +: 2];
    assign decoded_present[c] = decoded_next[c] != EMPTY_NEXT;
    assign decoded_port[c] = code < port_id ? PORT_W'(code) : PORT_W'(code) + 1'b1;
    assign decoded_info[c*(PORT_W+2) +: PORT_W+2] = {decoded_port[c], decoded_next[c]};
  end

  assign decoded_info[INFO_W-1 -: CONNECTIONS+1] = {decoded_reserved, decoded_present};

  always_comb begin
    out_mask = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (decoded_reserved && decoded_present[c]) begin
        out_mask[decoded_port[c]] = 1'b1;
      end
    end
  end

  // Present the look-ahead five cycles before P1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_slot_in_resv <= 1'b0;
      sp_slot_out_mask <= '0;
    end else begin
      sp_slot_in_resv <= decoded_reserved;
      sp_slot_out_mask <= out_mask;
    end
  end

  // Delay the entry to the slot's A cycle
  // These stages have no reset, which keeps the first from merging with the look-ahead pin register. Nothing
  // reaches A before the link trains, so their value after reset is never used.
  always_ff @(posedge clk) begin
    ahead[0] <= decoded_info;
    for (int s = 1; s < AHEAD_STAGES; s++) begin
      ahead[s] <= ahead[s-1];
    end
  end

  assign {at_a_reserved, at_a_present} = ahead[AHEAD_STAGES-1][INFO_W-1 -: CONNECTIONS+1];

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_at_a
    assign {at_a_port[c], at_a_next[c]} = ahead[AHEAD_STAGES-1][c*(PORT_W+2) +: PORT_W+2];
  end

  // Check the reserved phit against its slot
  assign connection = a_control[2:0];
  assign is_resv = a_live && a_control[4:3] == KIND_RESV;

  always_comb begin
    connection_present = 1'b0;
    connection_port = '0;
    connection_next = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (connection == 3'(c)) begin
        connection_present = at_a_present[c];
        connection_port = at_a_port[c];
        connection_next = at_a_next[c];
      end
    end
  end

  assign usable = at_a_reserved && connection_present;
  assign resv_valid = is_resv && aligned && usable;
  assign resv_drop_slot = is_resv && aligned && !usable;
  assign resv_drop_unaligned = is_resv && !aligned;
  assign resv_control = {KIND_RESV, 1'b0, connection_next, CREDIT_NONE};
  assign resv_port = connection_port;

  // Queue shadow writes
  assign enqueue = cfg_write && cfg_addr[7] && (queue_count != 3'(QUEUE_DEPTH) || drain);

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic queue_clock;
    logic [INDEX_W-1:0] index_value;
    logic [WORD_W-1:0] data_value;

    rtr_clk_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && queue_tail == QUEUE_PTR_W'(q)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      index_value <= cfg_addr[INDEX_W-1:0];
      data_value <= cfg_wdata;
    end

    assign queue_index[q] = index_value;
    assign queue_data[q] = data_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      sp_wq_empty <= 1'b1;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (drain) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_PTR_W+1)'(enqueue) - (QUEUE_PTR_W+1)'(drain);
      sp_wq_empty <= queue_count + (QUEUE_PTR_W+1)'(enqueue) - (QUEUE_PTR_W+1)'(drain) == '0;
    end
  end

endmodule
