// Router constants and phit fields
package rtr_pkg;

  // Sizing
  localparam int NUM_VC = 2;
  localparam int VC_W = 3;
  localparam int NUM_PORTS = 9;
  localparam int NUM_LINKS = 8;
  localparam int PORT_W = 4;
  localparam int NODE_PORT = 8;
  localparam int DECODER_PORT = 9;

  // Phit
  localparam int PHIT_W = 136;
  localparam int PAYLOAD_W = 128;
  localparam int LEN_W = 10;

  // Control byte fields
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd2;
  localparam logic [1:0] KIND_RESV = 2'd3;
  localparam logic [2:0] SELECT_TRAIN = 3'd7;
  localparam logic [2:0] CREDIT_NONE = 3'd0;
  localparam logic [2:0] CREDIT_MARKER = 3'd7;

  // Input buffer and node pool
  localparam int BUF_ENTRIES = 128;
  localparam int BUF_PTR_W = 7;
  localparam int PRIVATE_ENTRIES = 2;
  localparam int NODE_POOL = 14 + 4 * NUM_VC;

  // Sender's allowance from recent credits
  localparam int LINK_BASE_ENTRIES = 2;
  localparam int LINK_SHORT_WINDOW = 32;
  localparam int LINK_SHORT_ENTRIES_PER_CREDIT = 3;
  localparam int LINK_LONG_WINDOW = 128;
  localparam int NODE_BASE_ENTRIES = 4;
  localparam int NODE_SHORT_WINDOW = 16;
  localparam int NODE_SHORT_ENTRIES_PER_CREDIT = 0;
  localparam int NODE_LONG_WINDOW = 16;

  // Slot table
  localparam int SLOT_W = 8;
  localparam int SLOT_LEAD = 8;
  localparam int ALIGN_DEPTH = 16;
  localparam int MAX_PHASE_DELAY = 10;

  // CRC-32 generator
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  function automatic logic [1:0] phit_kind(input logic [PHIT_W-1:0] phit);
    return phit[7:6];
  endfunction

  function automatic logic [2:0] phit_select(input logic [PHIT_W-1:0] phit);
    return phit[5:3];
  endfunction

  function automatic logic [2:0] phit_credit(input logic [PHIT_W-1:0] phit);
    return phit[2:0];
  endfunction

  // Advance a CRC over the low NBITS of data, most significant bit first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [127:0] data, input int nbits);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = nbits - 1; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

endpackage
