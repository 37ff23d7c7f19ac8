// Behavioural model of the core PLL
`timescale 1ns / 1ps
module gardena_pll (
  input  wire       REFCLK,
  input  wire       BYPCLK,
  input  wire       BYPASS,
  input  wire [5:0] DIV,
  output wire       CLKOUT,
  output wire       LOCK
);

  realtime last_edge;
  realtime ref_period;
  reg      vco;
  reg [5:0] div_seen;
  integer  lock_count;

  initial begin
    last_edge = 0.0;
    ref_period = 10.0;
    vco = 1'b0;
    div_seen = 6'd0;
    lock_count = 0;
  end

  // Measure the reference and count stable cycles toward lock
  always @(posedge REFCLK) begin
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (DIV != div_seen || DIV == 6'd0 || gardena_pll_ctrl::force_unlock) begin
      div_seen = DIV;
      lock_count = 0;
    end else if (lock_count < gardena_pll_ctrl::lock_cycles) begin
      lock_count = lock_count + 1;
    end
  end

  // Oscillate at the reference frequency times the divider
  always begin
    if (div_seen == 6'd0) begin
      #(ref_period / 2.0);
    end else begin
      #(ref_period / (2.0 * div_seen));
    end
    vco = ~vco;
  end

  assign LOCK = (lock_count >= gardena_pll_ctrl::lock_cycles) && !gardena_pll_ctrl::force_unlock;
  assign CLKOUT = BYPASS ? BYPCLK : vco;

endmodule
