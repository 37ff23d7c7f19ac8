// CRC-32 phit engine
module rtr_spine_crc
  import rtr_pkg::*;
(
  input  logic [31:0] state,
  input  logic [PAYLOAD_W-1:0] data,
  input  logic tail,
  output logic [31:0] result
);

  localparam int LOW_W = 96;
  localparam int HIGH_W = PAYLOAD_W - LOW_W;

  // Row of the data matrix over bits 95..0
  function automatic logic [LOW_W-1:0] low_row(input logic [4:0] j);
    logic [LOW_W-1:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < LOW_W; i++) begin
      column = crc32_step(32'h0, PAYLOAD_W'(1) << i, LOW_W);
      row[i] = column[j];
    end
    return row;
  endfunction

  // Row of the data matrix over bits 127..96, fed ahead of the low bits
  function automatic logic [HIGH_W-1:0] high_row(input logic [4:0] j);
    logic [HIGH_W-1:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < HIGH_W; i++) begin
      column = crc32_step(32'h0, PAYLOAD_W'(1) << (LOW_W + i), PAYLOAD_W);
      row[i] = column[j];
    end
    return row;
  endfunction

  // Row of the state matrix after a run of bits
  function automatic logic [31:0] state_row(input logic [4:0] j, input int length);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int k = 0; k < 32; k++) begin
      column = crc32_step(32'(1) << k, '0, length);
      row[k] = column[j];
    end
    return row;
  endfunction

  // Share the low terms between a tail and a full phit
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [LOW_W-1:0] LOW_ROW = low_row(5'(j));
    localparam logic [HIGH_W-1:0] HIGH_ROW = high_row(5'(j));
    localparam logic [31:0] TAIL_ROW = state_row(5'(j), LOW_W);
    localparam logic [31:0] FULL_ROW = state_row(5'(j), PAYLOAD_W);

    logic low_term;
    logic tail_term;
    logic full_term;

    assign low_term = ^(data[LOW_W-1:0] & LOW_ROW);
    assign tail_term = ^(state & TAIL_ROW);
    assign full_term = (^(state & FULL_ROW)) ^ (^(data[PAYLOAD_W-1:LOW_W] & HIGH_ROW));
    assign result[j] = low_term ^ (tail ? tail_term : full_term);
  end

endmodule
