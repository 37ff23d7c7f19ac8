// CRC-32 data terms
module rtr_link_crc_data
  import rtr_pkg::*;
(
  input  logic [PAYLOAD_W-1:0] data,
  output logic [31:0]          term96,
  output logic [31:0]          term128
);

  localparam int LOW_W = 96;
  localparam int HIGH_W = PAYLOAD_W - LOW_W;

  // Row of the data matrix over bits 95..0
  function automatic logic [LOW_W-1:0] low_row(input int j);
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
  function automatic logic [HIGH_W-1:0] high_row(input int j);
    logic [HIGH_W-1:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < HIGH_W; i++) begin
      column = crc32_step(32'h0, PAYLOAD_W'(1) << (LOW_W + i), PAYLOAD_W);
      row[i] = column[j];
    end
    return row;
  endfunction

  // Share the low terms between both lengths
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [LOW_W-1:0] LOW_ROW = low_row(j);
    localparam logic [HIGH_W-1:0] HIGH_ROW = high_row(j);

    assign term96[j] = ^(data[LOW_W-1:0] & LOW_ROW);
    assign term128[j] = term96[j] ^ (^(data[PAYLOAD_W-1:LOW_W] & HIGH_ROW));
  end

endmodule
