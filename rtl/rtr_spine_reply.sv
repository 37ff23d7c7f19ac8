// Read reply source
module rtr_spine_reply
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Replies from the decoder
  input  logic push,
  input  logic [13:0] push_addr,
  input  logic [31:0] push_data,
  input  logic [31:0] coord,
  output logic full,

  // Borrowed CRC engine
  output logic crc_request,
  output logic [31:0] crc_seed,
  output logic [PAYLOAD_W-1:0] crc_data,
  output logic crc_tail,
  input  logic crc_taken,
  input  logic [31:0] crc_result,

  // Allocator input
  output logic arr_valid,
  output logic arr_tail,
  output logic head_valid,
  output logic next_valid,
  input  logic grant_valid,
  input  logic grant_drop,

  // P1 phit
  output logic [PHIT_W-1:0] phit,
  output logic at_s1
);

  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0][13:0] entry_addr;
  logic [ENTRIES-1:0][31:0] entry_data;
  logic [ENTRIES-1:0][31:0] entry_coord;
  logic [ENTRIES-1:0][31:0] entry_crc;
  logic [ENTRIES-1:0] entry_gated_clk;
  logic [ENTRIES-1:0] crc_gated_clk;
  logic [ENTRIES-1:0] entry_fresh;
  logic [ENTRIES-1:0] entry_done;
  logic write_entry;
  logic [1:0] used;
  logic [1:0] presented;

  logic calc_entry;
  logic calc_second;
  logic [31:0] calc_state;
  logic calc_finish;
  logic report_entry;
  logic report_tail;
  logic report;

  logic grant_stage_valid;
  logic grant_stage_drop;
  logic grant_entry;
  logic grant_tail;
  logic read_valid;
  logic read_drop;
  logic read_entry;
  logic read_tail;

  logic [PAYLOAD_W-1:0] calc_payload;
  logic [PAYLOAD_W-1:0] read_payload;
  logic phit_valid;
  logic payload_gated_clk;
  logic [PAYLOAD_W-1:0] p1_payload;
  logic [1:0] p1_kind;
  logic tail_fold;
  logic free;

  // Build a reply head
  function automatic logic [PAYLOAD_W-1:0] reply_head(input logic [31:0] own, input logic [13:0] addr,
                                                      input logic [31:0] data);
    logic [PAYLOAD_W-1:0] payload;
    payload = '0;
    payload[31:0] = own;
    payload[41:32] = 10'd2;
    payload[42] = 1'b1;
    payload[61:48] = addr;
    payload[95:64] = data;
    return payload;
  endfunction

  assign full = used == 2'(ENTRIES);

  // Store the read address, data and COORD
  // COORD is taken with the read, because a write behind it in the packet can change the register before
  // the head's CRC is computed or the head is sent.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [13:0] addr;
    logic [31:0] data;
    logic [31:0] own;
    logic [31:0] crc;

    rtr_clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_entry == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk[entry])
    );

    always_ff @(posedge entry_gated_clk[entry]) begin
      addr <= push_addr;
      data <= push_data;
      own <= coord;
    end

    rtr_clk_gate u_crc_gate (
      .clk        (clk),
      .enable     (calc_finish && calc_entry == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk  (crc_gated_clk[entry])
    );

    always_ff @(posedge crc_gated_clk[entry]) begin
      crc <= ~crc_result;
    end

    assign entry_addr[entry] = addr;
    assign entry_data[entry] = data;
    assign entry_coord[entry] = own;
    assign entry_crc[entry] = crc;
  end

  // Compute each tail CRC in two borrowed cycles
  // The first pass feeds the whole head, the second the tail's 96 zero bits.
  assign calc_payload = reply_head(entry_coord[calc_entry], entry_addr[calc_entry],
                                  entry_data[calc_entry]);
  assign crc_request = entry_fresh[calc_entry] && !entry_done[calc_entry];
  assign crc_seed = calc_second ? calc_state : 32'hFFFF_FFFF;
  assign crc_data = calc_second ? '0 : calc_payload;
  assign crc_tail = calc_second;
  assign calc_finish = crc_taken && calc_second;

  always_ff @(posedge clk) begin
    if (crc_taken && !calc_second) begin
      calc_state <= crc_result;
    end
  end

  // Report the head at once and the tail when its CRC is ready
  assign report = report_tail ? entry_done[report_entry] : entry_fresh[report_entry];
  assign tail_fold = grant_stage_valid && grant_tail;
  assign free = read_valid && read_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 1'b0;
      used <= '0;
      presented <= '0;
      entry_fresh <= '0;
      entry_done <= '0;
      calc_entry <= 1'b0;
      calc_second <= 1'b0;
      report_entry <= 1'b0;
      report_tail <= 1'b0;
      arr_valid <= 1'b0;
      arr_tail <= 1'b0;
    end else begin
      if (push) begin
        write_entry <= ~write_entry;
      end
      used <= used + 2'(push) - 2'(free);
      presented <= presented + 2'(push) - 2'(tail_fold);
      if (crc_taken) begin
        calc_second <= ~calc_second;
      end
      if (calc_finish) begin
        calc_entry <= ~calc_entry;
      end
      arr_valid <= report;
      arr_tail <= report_tail;
      if (report) begin
        report_tail <= ~report_tail;
        if (report_tail) begin
          report_entry <= ~report_entry;
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (push && write_entry == 1'(entry)) begin
          entry_fresh[entry] <= 1'b1;
          entry_done[entry] <= 1'b0;
        end else begin
          if (report && report_tail && report_entry == 1'(entry)) begin
            entry_fresh[entry] <= 1'b0;
          end
          if (calc_finish && calc_entry == 1'(entry)) begin
            entry_done[entry] <= 1'b1;
          end
        end
      end
    end
  end

  assign head_valid = presented != '0;
  assign next_valid = presented == 2'd2;

  // Register the grant and step through the phits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_stage_valid <= 1'b0;
      grant_entry <= 1'b0;
      grant_tail <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      grant_stage_valid <= grant_valid;
      read_valid <= grant_stage_valid;
      if (grant_stage_valid) begin
        grant_tail <= ~grant_tail;
        if (grant_tail) begin
          grant_entry <= ~grant_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_stage_drop <= grant_drop;
    read_drop <= grant_stage_drop;
    read_entry <= grant_entry;
    read_tail <= grant_tail;
  end

  // Register the phit at P1
  assign read_payload = read_tail ? {entry_crc[read_entry], 96'd0}
                                  : reply_head(entry_coord[read_entry], entry_addr[read_entry],
                                               entry_data[read_entry]);
  assign phit_valid = read_valid && !read_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_kind <= KIND_IDLE;
      at_s1 <= 1'b0;
    end else begin
      at_s1 <= p1_kind != KIND_IDLE;
      if (!phit_valid) begin
        p1_kind <= KIND_IDLE;
      end else if (read_tail) begin
        p1_kind <= KIND_TAIL;
      end else begin
        p1_kind <= KIND_BODY;
      end
    end
  end

  rtr_clk_gate u_payload_gate (
    .clk        (clk),
    .enable     (phit_valid),
    .test_enable(scan_en),
    .gated_clk  (payload_gated_clk)
  );

  always_ff @(posedge payload_gated_clk) begin
    p1_payload <= read_payload;
  end

  assign phit = {p1_payload, p1_kind, 3'd0, CREDIT_NONE};

endmodule
