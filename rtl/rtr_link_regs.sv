// Link registers and counters
module rtr_link_regs
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration bus
  input  logic        sp_cfg_valid,
  input  logic        sp_cfg_write,
  input  logic [7:0]  sp_cfg_addr,
  input  logic [31:0] sp_cfg_wdata,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [31:0] sp_cfg_rdata,
  output logic        sp_cfg_rvalid,

  // Events
  input  logic        crc_error,
  input  logic        overflow,
  input  logic        resv_drop_slot,
  input  logic        resv_drop_unaligned,
  input  logic        retrain_event,
  input  logic        idle_mismatch,

  // Status
  input  logic        link_up,
  input  logic        aligned,
  input  logic [3:0]  delay
);

  localparam int COUNTERS = 6;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h18;

  logic                cfg_read;
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];
  logic [31:0]         read_value;

  // Register the bus at the inner edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      cfg_write <= sp_cfg_valid && sp_cfg_write;
      cfg_read <= sp_cfg_valid && !sp_cfg_write;
    end
    cfg_addr <= sp_cfg_addr;
    cfg_wdata <= sp_cfg_wdata;
  end

  // Register events in address order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {idle_mismatch, retrain_event, resv_drop_unaligned, resv_drop_slot, overflow, crc_error};
    end
  end

  // Count events, saturating; a write clears.
  // The full flag is set one count early to keep the all-ones test off the adder path.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic full;
    logic clear;

    assign clear = cfg_write && cfg_addr == ADDR_COUNTERS + 8'(i);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        counters[i] <= '0;
        full <= 1'b0;
      end else if (events[i] && !full) begin
        counters[i] <= counters[i] + 1'b1;
        full <= counters[i] == 32'hFFFF_FFFE;
      end
    end
  end

  // Answer reads two cycles after the request
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (cfg_addr == ADDR_COUNTERS + 8'(i)) begin
        read_value = counters[i];
      end
    end
    if (cfg_addr == ADDR_STATUS) begin
      read_value = {24'd0, delay, 2'd0, aligned, link_up};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_cfg_rvalid <= 1'b0;
      sp_cfg_rdata <= '0;
    end else begin
      sp_cfg_rvalid <= cfg_read;
      sp_cfg_rdata <= cfg_read ? read_value : '0;
    end
  end

endmodule
