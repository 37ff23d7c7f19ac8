// Router testbench types and helpers
package rtr_tb_pkg;

  import rtr_pkg::NUM_VC;

  // Ports
  localparam int LINKS = 8;
  localparam int PORTS = 9;
  localparam int NODE = 8;
  localparam int CONFIG_SOURCE = 9;
  localparam int SOURCES = 10;
  localparam int DATELINE = NUM_VC - 1;

  // Buffers
  localparam int LINK_BUFFER = 128;
  localparam int PRIVATE_ENTRIES = 2;

  // Credit rule: base allowance, and windows in cycles with the entries each credit in them adds
  localparam int LINK_BASE_ENTRIES = 2;
  localparam int LINK_SHORT_WINDOW = 32;
  localparam int LINK_SHORT_ENTRIES_PER_CREDIT = 3;
  localparam int LINK_LONG_WINDOW = 128;
  localparam int NODE_BASE_ENTRIES = 4;
  localparam int NODE_LONG_WINDOW = 16;

  // Phit fields
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [2:0] SELECT_TRAINING = 3'd7;
  localparam logic [2:0] CREDIT_MARKER = 3'd7;

  // Pipeline depths in bench cycles, from a phit driven at an input pin to the cycle it is seen at an output
  localparam int RX_TO_ALIGNED = 2;
  localparam int RESERVED_TO_PIN = 4;
  localparam int RESERVED_BOUND = 7;
  localparam int NODE_TO_ALIGNED = 4;
  localparam int NODE_OUT_EXTRA = 0;
  localparam int MARKER_LAG = 4;

  // Core clock edges from the fall of rst_n until every output pin holds its reset value
  localparam int RESET_TO_PINS = 2;

  // Link latency from a transmit register to the far pin register, each way
  localparam int PHY_LATENCY = 34;

  // Global configuration map
  localparam int ADDRESS_ID = 'h0000;
  localparam int ADDRESS_COORD = 'h0001;
  localparam int ADDRESS_RING = 'h0002;
  localparam int ADDRESS_PHASE = 'h0003;
  localparam int ADDRESS_FRAME = 'h0004;
  localparam int ADDRESS_COMMIT = 'h0005;
  localparam int ADDRESS_PLL = 'h0006;
  localparam int ADDRESS_STATUS = 'h0007;
  localparam int ADDRESS_CONFIG_CRC_ERRORS = 'h0008;
  localparam int ADDRESS_RESERVED_CONFLICTS = 'h0009;
  localparam int ADDRESS_NODE_RESERVED_DROPS = 'h000A;
  localparam int ADDRESS_CONFIG_HOLD_STALLS = 'h000B;
  localparam int ADDRESS_ADOPTION_TIMEOUTS = 'h000C;
  localparam int ADDRESS_TABLE = 'h2000;

  // Partition local registers
  localparam int LOCAL_CRC_ERRORS = 'h10;
  localparam int LOCAL_FULL_DROPS = 'h11;
  localparam int LOCAL_UNRESERVED_DROPS = 'h12;
  localparam int LOCAL_UNALIGNED_DROPS = 'h13;
  localparam int LOCAL_RETRAINS = 'h14;
  localparam int LOCAL_TOTAL_MISMATCHES = 'h15;
  localparam int LOCAL_STATUS = 'h18;

  typedef logic [135:0] phit_t;
  typedef logic [127:0] payload_t;

  // Shared cycle count and error log
  class bench_log;
    static longint cycle = 0;
    static int errors = 0;
    static int printed = 0;

    static function void error(input string text);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    // Print a few errors of each kind
    static int kind_count [string];

    static function void error_of_kind(input string kind, input string text);
      if (!kind_count.exists(kind)) begin
        kind_count[kind] = 0;
      end
      kind_count[kind]++;
      errors++;
      if (kind_count[kind] <= 3) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    static function void note(input string text);
      $display("[%0d] %s", cycle, text);
    endfunction
  endclass

  function automatic string port_name(input int port);
    case (port)
      0: return "xp";
      1: return "xn";
      2: return "yp";
      3: return "yn";
      4: return "zp";
      5: return "zn";
      6: return "tp";
      7: return "tn";
      8: return "node";
      default: return "config";
    endcase
  endfunction

  // Phit fields
  function automatic phit_t make_phit(input payload_t payload, input logic [1:0] kind, input logic [2:0] select,
                                      input logic [2:0] credit);
    return {payload, kind, select, credit};
  endfunction

  function automatic logic [1:0] kind_of(input phit_t phit);
    return phit[7:6];
  endfunction

  function automatic logic [2:0] select_of(input phit_t phit);
    return phit[5:3];
  endfunction

  function automatic logic [2:0] credit_of(input phit_t phit);
    return phit[2:0];
  endfunction

  function automatic payload_t payload_of(input phit_t phit);
    return phit[135:8];
  endfunction

  function automatic bit is_training(input phit_t phit);
    return kind_of(phit) == KIND_IDLE && select_of(phit) == SELECT_TRAINING;
  endfunction

  // Training idle fields
  function automatic phit_t make_training(input bit stage, input int epoch, input int echo, input logic [2:0] credit);
    payload_t payload;
    payload = '0;
    payload[0] = stage;
    payload[7:4] = 4'(epoch);
    payload[11:8] = 4'(echo);
    return make_phit(payload, KIND_IDLE, SELECT_TRAINING, credit);
  endfunction

  function automatic bit stage_of(input phit_t phit);
    return phit[8];
  endfunction

  function automatic int epoch_of(input phit_t phit);
    return int'(phit[15:12]);
  endfunction

  function automatic int echo_of(input phit_t phit);
    return int'(phit[19:16]);
  endfunction

  // Training idle field mask
  localparam payload_t TRAINING_FIELDS = 128'hF_F1;

  function automatic bit is_packet_phit(input phit_t phit);
    return kind_of(phit) == KIND_BODY || kind_of(phit) == KIND_TAIL;
  endfunction

  // CRC-32 table, most significant bit first
  function automatic logic [31:0] crc_table_entry(input int index);
    logic [31:0] state;
    state = 32'(index) << 24;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (state[31]) begin
        state = (state << 1) ^ 32'h04C1_1DB7;
      end else begin
        state = state << 1;
      end
    end
    return state;
  endfunction

  class crc_engine;
    static logic [31:0] table_entries [256];
    static bit ready = 0;

    static function void build();
      for (int index = 0; index < 256; index++) begin
        table_entries[index] = crc_table_entry(index);
      end
      ready = 1;
    endfunction

    // Feed the low BYTES bytes of data, most significant first
    static function logic [31:0] feed(input logic [31:0] state, input payload_t data, input int bytes);
      logic [7:0] value;
      if (!ready) begin
        build();
      end
      for (int index = bytes - 1; index >= 0; index--) begin
        value = data[index*8 +: 8];
        state = (state << 8) ^ table_entries[state[31:24] ^ value];
      end
      return state;
    endfunction
  endclass

  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc_finish(input logic [31:0] state);
    return ~state;
  endfunction

  // Idle totals and their check word
  function automatic payload_t make_totals(input int phits [6], input int credits [6]);
    payload_t payload;
    payload = '0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      payload[16*vc +: 8] = 8'(phits[vc]);
      payload[16*vc+8 +: 8] = 8'(credits[vc]);
    end
    payload[127:96] = crc_finish(crc_engine::feed(CRC_PRESET, payload, 12));
    return payload;
  endfunction

  function automatic bit totals_crc_good(input payload_t payload);
    return payload[127:96] == crc_finish(crc_engine::feed(CRC_PRESET, payload, 12));
  endfunction

  // Credit rule, where ALLOWANCE is what the channel's recent credits let it hold
  function automatic bit may_send(input int occupancy [6], input int vc, input int entries, input int allowance);
    int shared_used;
    if (occupancy[vc] < PRIVATE_ENTRIES) begin
      return 1;
    end
    shared_used = 0;
    for (int index = 0; index < NUM_VC; index++) begin
      if (occupancy[index] > PRIVATE_ENTRIES) begin
        shared_used += occupancy[index] - PRIVATE_ENTRIES;
      end
    end
    return shared_used < entries - PRIVATE_ENTRIES * NUM_VC && occupancy[vc] < allowance;
  endfunction

  function automatic int link_allowance(input int short_credits, input int long_credits);
    return LINK_BASE_ENTRIES + LINK_SHORT_ENTRIES_PER_CREDIT * short_credits + long_credits;
  endfunction

  function automatic int node_allowance(input int long_credits);
    return NODE_BASE_ENTRIES + long_credits;
  endfunction

  // Ramp of one link stream under the credit rule
  // The stream sends whenever the rule lets it, and each credit comes back ROUND_TRIP cycles after its phit
  // and counts from that cycle on. FIRST_CYCLE and FIRST_PHIT give the start of the run after which it never
  // idles. Once it has sent every cycle for a round trip and a long window, both windows hold a full stream's
  // credits, so the run never breaks while the allowance covers the round trip.
  function automatic void rule_ramp(input int round_trip, output int first_cycle, output int first_phit);
    bit sent [$];
    int occupancy;
    int short_credits;
    int long_credits;
    int phits;
    occupancy = 0;
    short_credits = 0;
    long_credits = 0;
    phits = 0;
    first_cycle = 0;
    first_phit = 0;
    for (int cycle = 0; cycle < 100000; cycle++) begin
      bit send;

      // Take this cycle's credit into the count and both windows
      if (cycle >= round_trip && sent[cycle - round_trip]) begin
        occupancy--;
        short_credits++;
        long_credits++;
      end
      if (cycle >= round_trip + LINK_SHORT_WINDOW && sent[cycle - round_trip - LINK_SHORT_WINDOW]) begin
        short_credits--;
      end
      if (cycle >= round_trip + LINK_LONG_WINDOW && sent[cycle - round_trip - LINK_LONG_WINDOW]) begin
        long_credits--;
      end

      // Send by the rule, and restart the run after an idle cycle
      send = occupancy < PRIVATE_ENTRIES || occupancy < link_allowance(short_credits, long_credits);
      sent.push_back(send);
      if (!send) begin
        first_cycle = cycle + 1;
        first_phit = phits;
      end else begin
        occupancy++;
        phits++;
      end
      if (cycle - first_cycle >= round_trip + LINK_LONG_WINDOW) begin
        return;
      end
    end
  endfunction

  // Cycles in which the rule's ramp sends the first LENGTH phits of a stream on an idle channel
  function automatic int ramp_cycles(input int round_trip, input int length);
    int first_cycle;
    int first_phit;
    rule_ramp(round_trip, first_cycle, first_phit);
    return length > first_phit ? first_cycle + length - first_phit : first_cycle;
  endfunction

  // Credits of each channel by cycle
  // The array is sized to a power of two, as the model's queues are, so that Verilator pushes in place.
  class credit_history;
    longint cycles [8][$];

    function void clear();
      for (int vc = 0; vc < 8; vc++) begin
        cycles[vc] = {};
      end
    endfunction

    // Keep 256 cycles, more than any window and PHY latency together
    function void add(input int vc, input longint cycle);
      cycles[vc].push_back(cycle);
      while (cycles[vc][0] < cycle - 256) begin
        void'(cycles[vc].pop_front());
      end
    endfunction

    // Credits for VC in cycles FIRST to LAST, counted from the newest
    function int count(input int vc, input longint first, input longint last);
      int total;
      total = 0;
      for (int index = cycles[vc].size() - 1; index >= 0 && cycles[vc][index] >= first; index--) begin
        if (cycles[vc][index] <= last) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

  // Configuration command
  function automatic logic [47:0] write_command(input int address, input logic [31:0] data);
    return {1'b1, 1'b0, 14'(address), data};
  endfunction

  function automatic logic [47:0] read_command(input int address);
    return {1'b1, 1'b1, 14'(address), 32'h0};
  endfunction

  // Packet
  class rtr_packet;
    int id;
    int source;
    int source_vc;
    int dest [4];
    int length;
    int traffic_class;
    bit config_flag;
    payload_t phits [$];
    bit input_bad;
    bit reply;
    logic [31:0] reply_mask;

    // prediction
    int out_port;
    int out_vc;
    int cut_length;
    bit may_cut;
    bit source_cut;
    bit must_vanish;
    bit consumed;
    int first_index;
    longint send_cycle;

    function new();
      cut_length = 0;
      may_cut = 0;
      source_cut = 0;
      must_vanish = 0;
      consumed = 0;
      input_bad = 0;
      reply = 0;
      reply_mask = '1;
      out_port = -1;
      out_vc = -1;
    endfunction

    function payload_t head();
      return phits[0];
    endfunction

    // Compute the CRC over the body as sent
    function logic [31:0] crc_of_content();
      logic [31:0] state;
      state = CRC_PRESET;
      for (int index = 0; index < phits.size() - 1; index++) begin
        state = crc_engine::feed(state, phits[index], 16);
      end
      state = crc_engine::feed(state, phits[phits.size()-1], 12);
      return crc_finish(state);
    endfunction

    function void seal(input bit corrupt_crc);
      phits[phits.size()-1][127:96] = crc_of_content() ^ (corrupt_crc ? 32'h0000_0100 : 32'h0);
    endfunction

    function bit crc_good();
      return phits[phits.size()-1][127:96] == crc_of_content();
    endfunction
  endclass

  // Build a best-effort packet with tagged payload
  function automatic rtr_packet make_packet(input int id, input int source, input int vc, input int dest [4],
                                            input int length, input int traffic_class);
    rtr_packet packet;
    payload_t word;
    packet = new();
    packet.id = id;
    packet.source = source;
    packet.source_vc = vc;
    packet.dest = dest;
    packet.length = length;
    packet.traffic_class = traffic_class;
    packet.config_flag = 0;
    word = {$urandom(), $urandom(), $urandom(), $urandom()};
    word[7:0] = 8'(dest[0]);
    word[15:8] = 8'(dest[1]);
    word[23:16] = 8'(dest[2]);
    word[31:24] = 8'(dest[3]);
    word[41:32] = 10'(length);
    word[42] = 1'b0;
    word[45:43] = 3'(traffic_class);
    word[127:96] = 32'(id);
    packet.phits.push_back(word);
    for (int index = 1; index < length; index++) begin
      word = {32'(id), 16'(index), 16'(source), $urandom(), $urandom()};
      packet.phits.push_back(word);
    end
    packet.seal(0);
    return packet;
  endfunction

  // Build a configuration packet of up to seven commands
  function automatic rtr_packet make_config_packet(input int id, input int dest [4], input logic [47:0] commands [$]);
    rtr_packet packet;
    payload_t word;
    int count;
    int phit_count;
    count = commands.size();
    phit_count = 1 + (count > 1 ? (count - 1 + 1) / 2 : 1);
    packet = new();
    packet.id = id;
    packet.source = NODE;
    packet.source_vc = 0;
    packet.dest = dest;
    packet.length = phit_count;
    packet.traffic_class = 0;
    packet.config_flag = 1;
    word = '0;
    word[7:0] = 8'(dest[0]);
    word[15:8] = 8'(dest[1]);
    word[23:16] = 8'(dest[2]);
    word[31:24] = 8'(dest[3]);
    word[41:32] = 10'(phit_count);
    word[42] = 1'b1;
    if (count > 0) begin
      word[111:64] = commands[0];
    end
    word[127:112] = 16'(id);
    packet.phits.push_back(word);
    for (int index = 1; index < phit_count; index++) begin
      word = '0;
      if (2 * index - 1 < count) begin
        word[47:0] = commands[2*index-1];
      end
      if (2 * index < count) begin
        word[95:48] = commands[2*index];
      end
      packet.phits.push_back(word);
    end
    packet.seal(0);
    return packet;
  endfunction

  // Decode the commands of a configuration packet
  function automatic void config_commands(input rtr_packet packet, output logic [47:0] commands [$]);
    commands = {};
    commands.push_back(packet.phits[0][111:64]);
    for (int index = 1; index < packet.phits.size(); index++) begin
      commands.push_back(packet.phits[index][47:0]);
      commands.push_back(packet.phits[index][95:48]);
    end
  endfunction

endpackage
