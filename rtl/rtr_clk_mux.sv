// Clock multiplexer
module rtr_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // A plain AO22 keeps the select static in function; select changes only while both clocks are don't-care.
  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(~select),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
