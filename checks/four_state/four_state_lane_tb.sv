// ===========================================================================
// four_state_lane_tb.sv  Unknown-state reset simulation of iller_lane
// ===========================================================================

`timescale 1ns/1ps

module four_state_lane_tb;

  // =========================================================================
  // Clocks, reset lengths and check window
  // =========================================================================

  localparam real CORE_PERIOD       = 0.8889;
  localparam real LANE_PERIOD       = 0.9997;
  localparam real APB_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam int  LANE_RESET_CYCLES = 16;
  localparam real WINDOW_NS         = 3000.0;

  logic core_clk     = 1'b0;
  logic apb_clk      = 1'b0;
  logic transmit_clk = 1'b0;
  logic lane_rclk;
  logic lane_clock_running;
  logic lane_clock_open;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0)  apb_clk  = ~apb_clk;

  // The transmitter runs on while the recovered clock is stopped, which
  // happens only while it is low
  initial begin
    #0.37;
    forever #(LANE_PERIOD / 2.0) transmit_clk = ~transmit_clk;
  end

  always @(negedge transmit_clk) begin
    lane_clock_open <= lane_clock_running;
  end

  assign lane_rclk = transmit_clk & lane_clock_open;

  // =========================================================================
  // Design
  // =========================================================================

  logic        lane_rst_n;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [31:0] lane_rxd;
  logic        dsk_pop;
  logic        dsk_align;
  logic [31:0] dsk_data;
  logic        dsk_marker;
  logic        dsk_valid;
  logic [5:0]  dsk_count;
  logic        dsk_aligned;
  logic        dsk_locked;
  logic        reg_sel;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [1:0]  scan_out;

  four_state_lane_source #(.LANE(0)) u_source (
    .lane_rclk (transmit_clk),
    .lane_rxd  (lane_rxd)
  );

  iller_lane dut (
    .lane_rclk   (lane_rclk),
    .lane_rst_n  (lane_rst_n),
    .lane_rxd    (lane_rxd),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dsk_pop     (dsk_pop),
    .dsk_align   (dsk_align),
    .dsk_data    (dsk_data),
    .dsk_marker  (dsk_marker),
    .dsk_valid   (dsk_valid),
    .dsk_count   (dsk_count),
    .dsk_aligned (dsk_aligned),
    .dsk_locked  (dsk_locked),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .reg_sel     (reg_sel),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Deskew pops after alignment on the first marker
  // =========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      dsk_align <= 1'b1;
      dsk_pop   <= 1'b0;
    end else begin
      if (dsk_aligned === 1'b1) begin
        dsk_align <= 1'b0;
      end
      dsk_pop <= !dsk_align && (dsk_count > 6'd3) === 1'b1 && !dsk_pop;
    end
  end

  // =========================================================================
  // Output checks
  // =========================================================================

  localparam int OUTPUTS = 9;

  `include "four_state_check.svh"

  initial begin
    output_name[0] = "dsk_valid";
    output_name[1] = "dsk_marker";
    output_name[2] = "dsk_count";
    output_name[3] = "dsk_aligned";
    output_name[4] = "dsk_locked";
    output_name[5] = "dsk_data";
    output_name[6] = "reg_ack";
    output_name[7] = "reg_rdata";
    output_name[8] = "scan_out";
  end

  // Data are judged only while their strobe says they hold a value
  always @(posedge core_clk) begin
    sample(0, ^dsk_valid);
    sample(1, dsk_valid === 1'b1 ? ^dsk_marker : 1'b0);
    sample(2, ^dsk_count);
    sample(3, ^dsk_aligned);
    sample(4, ^dsk_locked);
    sample(5, dsk_valid === 1'b1 ? ^dsk_data : 1'b0);
  end

  always @(posedge apb_clk) begin
    sample(6, ^reg_ack);
    sample(7, reg_ack === 1'b1 ? ^reg_rdata : 1'b0);
    sample(8, ^scan_out);
  end

  // =========================================================================
  // Resets and register accesses
  // =========================================================================

  task automatic hold_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic hold_apb_reset();
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
  endtask

  // The PHY's reset is asynchronous, so it is moved off the clock edges
  task automatic hold_lane_reset();
    #0.13;
    lane_rst_n = 1'b0;
    repeat (LANE_RESET_CYCLES) @(posedge lane_rclk);
    #0.29;
    lane_rst_n = 1'b1;
  endtask

  // Every request must be acknowledged, two cycles after it
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data);
    bit acknowledged;
    @(posedge apb_clk);
    reg_sel   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge apb_clk);
    reg_sel   <= 1'b0;
    acknowledged = 1'b0;
    repeat (3) begin
      @(posedge apb_clk);
      acknowledged |= reg_ack === 1'b1;
    end
    if (!acknowledged) begin
      failures++;
      $display("STUCK    %-32s register access to word %0d got no reg_ack", case_name, address);
    end
  endtask

  // Register traffic in every window. Status and counters come from the
  // lane clock, so they are not read while it is stopped.
  task automatic window();
    fork
      #(WINDOW_NS);
      begin
        repeat (2) @(posedge apb_clk);
        register_access(1'b0, 4'h0, 32'd0);
        if (lane_clock_running) begin
          register_access(1'b0, 4'h1, 32'd0);
          register_access(1'b0, 4'h4, 32'd0);
        end
      end
    join
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    string start;

    lane_rst_n         = 1'b0;
    core_rst_n         = 1'b0;
    apb_rst_n          = 1'b0;
    reg_sel            = 1'b0;
    reg_write          = 1'b0;
    reg_addr           = 4'd0;
    reg_wdata          = 32'd0;
    lane_clock_running = 1'b1;
    lane_clock_open    = 1'b1;

    // Power-on: every flip-flop starts unknown, all resets together
    if ($value$plusargs("start=%s", start) && start == "stopped") begin
      lane_clock_running = 1'b0;
      lane_clock_open    = 1'b0;
      fork
        hold_core_reset();
        hold_apb_reset();
      join
      begin_case("power_on_lane_clock_stopped");
      window();
      end_case();

      lane_clock_running = 1'b1;
      hold_lane_reset();
      begin_case("lane_clock_started");
      window();
      end_case();
    end else begin
      fork
        hold_core_reset();
        hold_apb_reset();
        hold_lane_reset();
      join
      begin_case("power_on_together");
      window();
      end_case();
    end

    // Each reset alone
    hold_core_reset();
    begin_case("core_alone");
    window();
    end_case();

    hold_apb_reset();
    begin_case("apb_alone");
    window();
    end_case();

    hold_lane_reset();
    begin_case("lane_alone");
    window();
    end_case();

    register_access(1'b1, 4'h0, 32'h5);
    begin_case("lane_reset_request");
    window();
    end_case();

    // Core reset alone while the lane clock is gated
    register_access(1'b1, 4'h0, 32'h0);
    repeat (20) @(posedge apb_clk);
    hold_core_reset();
    begin_case("core_alone_lane_disabled");
    window();
    end_case();
    register_access(1'b1, 4'h0, 32'h1);

    // Core reset alone while the lane clock is stopped
    lane_clock_running = 1'b0;
    #50;
    hold_core_reset();
    begin_case("core_alone_lane_clock_stopped");
    window();
    end_case();
    lane_clock_running = 1'b1;
    begin_case("lane_clock_restarted");
    window();
    end_case();

    // All together again, released in a different order
    fork
      hold_lane_reset();
      begin
        #7.3;
        hold_core_reset();
      end
      hold_apb_reset();
    join
    begin_case("all_together");
    window();
    end_case();

    finish_cases();
  end

  // Watchdog
  initial begin
    #(20 * WINDOW_NS);
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
