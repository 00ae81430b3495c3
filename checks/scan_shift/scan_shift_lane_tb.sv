// ===========================================================================
// scan_shift_lane_tb.sv  Scan shift of the lane partition's netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_lane_tb;

  `include "chain_table.svh"

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // In shift mode the top's clock muxes drive scan_clk into the core and
  // APB clock pins, while the lane clock has its own mux inside
  iller_lane dut (
    .lane_rclk   (1'b0),
    .lane_rst_n  (1'b1),
    .lane_rxd    (32'd0),
    .core_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .dsk_pop     (1'b0),
    .dsk_align   (1'b0),
    .dsk_data    (),
    .dsk_marker  (),
    .dsk_valid   (),
    .dsk_count   (),
    .dsk_aligned (),
    .dsk_locked  (),
    .apb_clk     (scan_clk),
    .apb_rst_n   (1'b1),
    .reg_sel     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .reg_ack     (),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_shift_flush.svh"

endmodule
