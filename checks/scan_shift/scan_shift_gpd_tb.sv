// ===========================================================================
// scan_shift_gpd_tb.sv  Scan shift of the top netlist with its partitions
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_gpd_tb;

  `include "chain_table.svh"

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every clock root selects scan_clk in shift mode
  iller_gpd dut (
    .lane_rclk   (8'd0),
    .lane_rst_n  (8'hFF),
    .lane_rxd    (256'd0),
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .loc_valid   (1'b0),
    .loc_ready   (),
    .loc_data    (256'd0),
    .rep_valid   (),
    .rep_ready   (1'b0),
    .rep_data    (),
    .rep_last    (),
    .rep_lost    (),
    .crd_valid   (),
    .crd_src     (),
    .crd_batch   (),
    .crd_flits   (),
    .apb_clk     (1'b0),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_shift_flush.svh"

endmodule
