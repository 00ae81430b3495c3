// ===========================================================================
// lane_clock.sv  Lane clock root, clock gate and reset sequencing
// ===========================================================================

module lane_clock (
  input  logic lane_rclk,
  input  logic lane_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic lane_enable,
  input  logic lane_reset_request,
  output logic lane_clk,
  output logic lane_gated_clk,
  output logic lane_port_rst_n,
  output logic lane_half_rst_n,
  output logic lane_write_rst_n,
  output logic datapath_rst_n,
  output logic counter_rst_n,
  output logic control_rst_n,
  output logic core_half_rst_n,
  // Also enter the lane clock through reset synchronizers
  // verilator lint_off SYNCASYNCNET
  output logic core_domain_rst_n,
  output logic apb_domain_rst_n
  // verilator lint_on SYNCASYNCNET
);

  logic       core_lane_rst_n;
  logic       apb_lane_rst_n;
  logic       reset_source;
  logic [3:0] reset_hold;
  logic [3:0] write_reset_delay;
  logic       enable_delayed;
  logic       gate_enable;
  logic       lane_half_reset_seen;
  logic       lane_write_reset_seen;
  logic       lane_reset_wait;

  // -------------------------------------------------------------------------
  // Clock root and gate
  // -------------------------------------------------------------------------

  iller_clock_mux u_lane_clock_mux (
    .functional_clk (lane_rclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (lane_clk)
  );

  // The gate stays open while any lane-side reset is active, and for one
  // edge after the enable falls, so the datapath stops in its reset state.
  assign gate_enable = lane_enable
                     | enable_delayed
                     | !lane_half_rst_n
                     | !lane_write_rst_n
                     | !apb_lane_rst_n;

  iller_clock_gate u_lane_clock_gate (
    .clk         (lane_clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane_gated_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_port_rst_n) begin
      enable_delayed <= 1'b1;
    end else begin
      enable_delayed <= lane_enable;
    end
  end

  // -------------------------------------------------------------------------
  // Core and APB resets
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_domain_rst_n <= core_rst_n;
  end

  always_ff @(posedge apb_clk) begin
    apb_domain_rst_n <= apb_rst_n;
  end

  // -------------------------------------------------------------------------
  // Resets into the lane clock
  // -------------------------------------------------------------------------

  iller_reset_sync u_lane_port_reset (
    .clk       (lane_clk),
    .rst_in_n  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane_port_rst_n)
  );

  iller_reset_sync u_core_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (core_domain_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_lane_rst_n)
  );

  iller_reset_sync u_apb_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (apb_domain_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_lane_rst_n)
  );

  // -------------------------------------------------------------------------
  // Lane half reset
  // -------------------------------------------------------------------------

  assign reset_source = !lane_port_rst_n
                      | !core_lane_rst_n
                      | lane_reset_request;

  // Hold the lane half in reset for sixteen cycles after the last source.
  // An edge of apb_clk (10 ns) then falls at least 3 ns inside every such
  // reset, however short its source, so the APB halves of the lane counters
  // are reset with their lane halves. The core clock sees it reliably too,
  // and the write pointer clears in time.
  always_ff @(posedge lane_clk) begin
    if (reset_source) begin
      reset_hold      <= 4'd15;
      lane_half_rst_n <= 1'b0;
    end else begin
      if (reset_hold != 4'd0) begin
        reset_hold <= reset_hold - 4'd1;
      end
      lane_half_rst_n <= (reset_hold == 4'd0);
    end
  end

  // The write pointer clears four cycles after the datapath stops, so its
  // jump to zero reaches a core half that is already in reset.
  always_ff @(posedge lane_clk) begin
    write_reset_delay <= {write_reset_delay[2:0], lane_half_rst_n};
  end

  assign lane_write_rst_n = write_reset_delay[3];

  assign datapath_rst_n = lane_half_rst_n & lane_enable;
  assign counter_rst_n  = lane_half_rst_n & apb_lane_rst_n;
  assign control_rst_n  = lane_port_rst_n & apb_lane_rst_n;

  // -------------------------------------------------------------------------
  // Core half reset
  // -------------------------------------------------------------------------

  iller_sync #(.WIDTH(2)) u_lane_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_domain_rst_n),
    .data_in  ({!lane_write_rst_n, !lane_half_rst_n}),
    .data_out ({lane_write_reset_seen, lane_half_reset_seen})
  );

  // After a core reset the core half waits until the write half has been
  // seen in reset. A gated or stopped lane therefore reads as empty.
  always_ff @(posedge core_clk) begin
    if (!core_domain_rst_n) begin
      lane_reset_wait <= 1'b1;
      core_half_rst_n <= 1'b0;
    end else begin
      if (lane_write_reset_seen) begin
        lane_reset_wait <= 1'b0;
      end
      core_half_rst_n <= !lane_reset_wait & !lane_half_reset_seen;
    end
  end

endmodule
