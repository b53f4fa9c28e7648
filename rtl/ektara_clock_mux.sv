// ============================================================================
// ektara_clock_mux.sv  core and scan shift clock select
// ============================================================================
module ektara_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  // select changes only while rst_n is asserted, so the plain mux cell
  // never switches under a running clock
  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (select),
    .X  (clk_out)
  );

endmodule
