// ===========================================================================
// gpd_clock.sv  Core and APB clock roots and reset synchronizers
// ===========================================================================

module gpd_clock (
  input  logic core_clk_in,
  input  logic apb_clk_in,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_in_n,
  input  logic apb_rst_in_n,
  output logic core_clk,
  output logic apb_clk,
  output logic core_rst_n,
  output logic apb_rst_n
);

  // Clock roots
  iller_clock_mux u_core_mux (
    .functional_clk (core_clk_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clk)
  );

  iller_clock_mux u_apb_mux (
    .functional_clk (apb_clk_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (apb_clk)
  );

  // Reset synchronizers
  iller_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  iller_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

endmodule
