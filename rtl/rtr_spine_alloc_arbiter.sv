// Round-robin arbiter
module rtr_spine_alloc_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // Pick the first request at or above the pointer, else the first overall
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
