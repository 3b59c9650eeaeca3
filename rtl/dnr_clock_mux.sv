// ----------------------------------------------------------------------------
// dnr_clock_mux.sv: test clock multiplexer wrapper
// ----------------------------------------------------------------------------

module dnr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select)
  );

endmodule
