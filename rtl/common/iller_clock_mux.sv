// ===========================================================================
// iller_clock_mux.sv  Scan clock select at a clock root
// ===========================================================================

module iller_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : functional_clk;

endmodule
