// CRC-32 state terms
module rtr_link_crc_state
  import rtr_pkg::*;
(
  input  logic [31:0] state,
  output logic [31:0] advance96,
  output logic [31:0] advance128
);

  // Row of the state matrix after a run of zero bits
  function automatic logic [31:0] state_row(input int j, input int length);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int k = 0; k < 32; k++) begin
      column = crc32_step(32'(1) << k, '0, length);
      row[k] = column[j];
    end
    return row;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [31:0] ROW_96 = state_row(j, 96);
    localparam logic [31:0] ROW_128 = state_row(j, PAYLOAD_W);

    assign advance96[j] = ^(state & ROW_96);
    assign advance128[j] = ^(state & ROW_128);
  end

endmodule
