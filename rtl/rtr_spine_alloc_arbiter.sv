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
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic masked_any;
  logic [WIDTH-1:0] mask_next;

  // Prefix OR of the requests below each bit
  // Every bit has its own OR tree, so the pick and the next pointer are both a few gates deep.
  assign masked_request = request & priority_mask;

  for (genvar i = 0; i < WIDTH; i++) begin : g_prefix
    localparam logic [WIDTH-1:0] BELOW = WIDTH'((2 ** i) - 1);

    assign masked_below[i] = (masked_request & BELOW) != '0;
    assign plain_below[i] = (request & BELOW) != '0;
  end

  // Pick the first request at or above the pointer, else the first overall
  assign masked_any = masked_request != '0;
  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~plain_below);

  // Move the pointer past the winner
  // The bits above the winner are the prefix OR of the same requests, so no carry chain follows the grant.
  assign mask_next = masked_any ? masked_below : plain_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && request != '0) begin
      priority_mask <= mask_next;
    end
  end

endmodule
