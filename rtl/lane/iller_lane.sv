// ===========================================================================
// iller_lane.sv  Lane partition, PHY word to deskew buffer
// ===========================================================================

module iller_lane #(
  parameter int DESKEW_DEPTH = 48
) (
  input  logic        lane_rclk,
  input  logic        lane_rst_n,
  input  logic [31:0] lane_rxd,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dsk_pop,
  input  logic        dsk_align,
  output logic [31:0] dsk_data,
  output logic        dsk_marker,
  output logic        dsk_valid,
  output logic [5:0]  dsk_count,
  output logic        dsk_aligned,
  output logic        dsk_locked,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_clk,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // Clocks and resets
  logic        lane_clk;
  logic        lane_gated_clk;
  logic        lane_port_rst_n;
  logic        lane_half_rst_n;
  logic        control_rst_n;
  logic        lane_write_rst_n;
  logic        datapath_rst_n;
  logic        counter_rst_n;
  logic        core_domain_rst_n;
  logic        core_half_rst_n;
  logic        apb_domain_rst_n;

  // Lane control
  logic        lane_enable;
  logic        prbs_mode;
  logic        lane_reset_request;
  logic        lane_locked;

  // Lane datapath
  logic [31:0] word;
  logic        block_valid;
  logic [65:0] block;
  logic        block_lock;
  logic        descrambled_valid;
  logic [1:0]  descrambled_header;
  logic [63:0] descrambled_payload;
  logic        descrambled_lock;
  logic        push_valid;
  logic [32:0] push_entry;
  logic        bad_block;
  logic        prbs_lock;
  logic        prbs_error_word;
  logic        prbs_error_bit;
  logic        elastic_overflow;

  // Core datapath
  logic        pop_valid;
  logic [32:0] pop_entry;
  logic        deskew_overflow;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  lane_clock u_clock (
    .lane_rclk          (lane_rclk),
    .lane_rst_n         (lane_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .lane_enable        (lane_enable),
    .lane_reset_request (lane_reset_request),
    .lane_clk           (lane_clk),
    .lane_gated_clk     (lane_gated_clk),
    .lane_port_rst_n    (lane_port_rst_n),
    .lane_half_rst_n    (lane_half_rst_n),
    .lane_write_rst_n   (lane_write_rst_n),
    .datapath_rst_n     (datapath_rst_n),
    .counter_rst_n      (counter_rst_n),
    .control_rst_n      (control_rst_n),
    .core_domain_rst_n  (core_domain_rst_n),
    .core_half_rst_n    (core_half_rst_n),
    .apb_domain_rst_n   (apb_domain_rst_n)
  );

  // -------------------------------------------------------------------------
  // Lane clock datapath
  // -------------------------------------------------------------------------

  lane_gearbox u_gearbox (
    .lane_gated_clk (lane_gated_clk),
    .datapath_rst_n (datapath_rst_n),
    .lane_rxd       (lane_rxd),
    .word           (word),
    .block_valid    (block_valid),
    .block          (block),
    .block_lock     (block_lock)
  );

  lane_descrambler u_descrambler (
    .lane_gated_clk      (lane_gated_clk),
    .datapath_rst_n      (datapath_rst_n),
    .block_valid         (block_valid),
    .block               (block),
    .block_lock          (block_lock),
    .descrambled_valid   (descrambled_valid),
    .descrambled_header  (descrambled_header),
    .descrambled_payload (descrambled_payload),
    .descrambled_lock    (descrambled_lock)
  );

  lane_decoder u_decoder (
    .lane_gated_clk (lane_gated_clk),
    .datapath_rst_n (datapath_rst_n),
    .block_valid    (descrambled_valid),
    .block_header   (descrambled_header),
    .block_payload  (descrambled_payload),
    .block_lock     (descrambled_lock),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .bad_block      (bad_block)
  );

  lane_prbs u_prbs (
    .lane_gated_clk (lane_gated_clk),
    .datapath_rst_n (datapath_rst_n),
    .counter_rst_n  (counter_rst_n),
    .prbs_mode      (prbs_mode),
    .word           (word),
    .prbs_lock      (prbs_lock),
    .error_word     (prbs_error_word),
    .error_bit      (prbs_error_bit)
  );

  // -------------------------------------------------------------------------
  // Clock crossing and deskew
  // -------------------------------------------------------------------------

  lane_elastic u_elastic (
    .lane_clk         (lane_clk),
    .lane_gated_clk   (lane_gated_clk),
    .lane_write_rst_n (lane_write_rst_n),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .overflow         (elastic_overflow),
    .core_clk         (core_clk),
    .core_half_rst_n  (core_half_rst_n),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry)
  );

  lane_deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew (
    .core_clk        (core_clk),
    .core_rst_n      (core_domain_rst_n),
    .core_half_rst_n (core_half_rst_n),
    .push_valid      (pop_valid),
    .push_entry      (pop_entry),
    .lane_locked     (lane_locked),
    .dsk_pop         (dsk_pop),
    .dsk_align       (dsk_align),
    .dsk_data        (dsk_data),
    .dsk_marker      (dsk_marker),
    .dsk_valid       (dsk_valid),
    .dsk_count       (dsk_count),
    .dsk_aligned     (dsk_aligned),
    .dsk_locked      (dsk_locked),
    .overflow        (deskew_overflow)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  lane_registers u_registers (
    .apb_clk            (apb_clk),
    .apb_port_rst_n     (apb_rst_n),
    .apb_rst_n          (apb_domain_rst_n),
    .reg_sel            (reg_sel),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .lane_clk           (lane_clk),
    .lane_gated_clk     (lane_gated_clk),
    .lane_port_rst_n    (lane_port_rst_n),
    .lane_half_rst_n    (lane_half_rst_n),
    .counter_rst_n      (counter_rst_n),
    .control_rst_n      (control_rst_n),
    .block_lock         (block_lock),
    .prbs_lock          (prbs_lock),
    .elastic_overflow   (elastic_overflow),
    .deskew_overflow    (deskew_overflow),
    .bad_block          (bad_block),
    .prbs_error_word    (prbs_error_word),
    .prbs_error_bit     (prbs_error_bit),
    .lane_enable        (lane_enable),
    .prbs_mode          (prbs_mode),
    .lane_reset_request (lane_reset_request),
    .lane_locked        (lane_locked)
  );

endmodule
