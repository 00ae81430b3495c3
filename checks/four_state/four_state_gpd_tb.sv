// ===========================================================================
// four_state_gpd_tb.sv  Unknown-state reset simulation of iller_gpd
// ===========================================================================

`timescale 1ns/1ps

module four_state_gpd_tb;

  // =========================================================================
  // Clocks, reset lengths and check window
  // =========================================================================

  localparam real CORE_PERIOD       = 0.8889;
  localparam real LANE_PERIOD       = 0.9997;
  localparam real APB_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam int  LANE_RESET_CYCLES = 16;
  localparam real WINDOW_NS         = 2000.0;

  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_UNMAPPED    = 12'h0FC;
  localparam logic [11:0] LANE_BASE       = 12'h400;
  localparam logic [11:0] LANE_CONTROL    = 12'h000;
  localparam logic [11:0] LANE_STATUS     = 12'h004;

  logic       core_clk = 1'b0;
  logic       apb_clk  = 1'b0;
  logic [7:0] transmit_clk;
  logic [7:0] lane_rclk;
  logic [7:0] lane_clock_running;
  logic [7:0] lane_clock_open;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0)  apb_clk  = ~apb_clk;

  // Each lane has its own phase. The transmitter runs on, so a recovered
  // clock that stops and starts again finds the stream where the other
  // lanes are. The clock stops and starts only while low.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      transmit_clk[lane] = 1'b0;
      #(0.11 * lane + 0.05);
      forever #(LANE_PERIOD / 2.0) transmit_clk[lane] = ~transmit_clk[lane];
    end

    always @(negedge transmit_clk[lane]) begin
      lane_clock_open[lane] <= lane_clock_running[lane];
    end

    assign lane_rclk[lane] = transmit_clk[lane] & lane_clock_open[lane];
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic [7:0]   lane_rst_n;
  logic [255:0] lane_rxd;
  logic         core_rst_n;
  logic         loc_valid;
  logic         loc_ready;
  logic [255:0] loc_data;
  logic         rep_valid;
  logic [255:0] rep_data;
  logic         rep_last;
  logic         rep_lost;
  logic         crd_valid;
  logic [1:0]   crd_src;
  logic         crd_batch;
  logic [8:0]   crd_flits;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [17:0]  scan_out;

  for (genvar lane = 0; lane < 8; lane++) begin : g_source
    four_state_lane_source #(.LANE(lane)) u_source (
      .lane_rclk (transmit_clk[lane]),
      .lane_rxd  (lane_rxd[32*lane+31:32*lane])
    );
  end

  iller_gpd dut (
    .lane_rclk   (lane_rclk),
    .lane_rst_n  (lane_rst_n),
    .lane_rxd    (lane_rxd),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .loc_valid   (loc_valid),
    .loc_ready   (loc_ready),
    .loc_data    (loc_data),
    .rep_valid   (rep_valid),
    .rep_ready   (1'b1),
    .rep_data    (rep_data),
    .rep_last    (rep_last),
    .rep_lost    (rep_lost),
    .crd_valid   (crd_valid),
    .crd_src     (crd_src),
    .crd_batch   (crd_batch),
    .crd_flits   (crd_flits),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Output checks
  // =========================================================================

  localparam int OUTPUTS = 14;

  `include "four_state_check.svh"

  initial begin
    output_name[0]  = "loc_ready";
    output_name[1]  = "rep_valid";
    output_name[2]  = "rep_last";
    output_name[3]  = "rep_lost";
    output_name[4]  = "rep_data";
    output_name[5]  = "crd_valid";
    output_name[6]  = "crd_src";
    output_name[7]  = "crd_batch";
    output_name[8]  = "crd_flits";
    output_name[9]  = "apb_pready";
    output_name[10] = "apb_pslverr";
    output_name[11] = "apb_irq";
    output_name[12] = "apb_prdata";
    output_name[13] = "scan_out";
  end

  // Fields of a transfer are judged only while its strobe is high
  always @(posedge core_clk) begin
    sample(0, ^loc_ready);
    sample(1, ^rep_valid);
    sample(2, rep_valid === 1'b1 ? ^rep_last : 1'b0);
    sample(3, rep_valid === 1'b1 ? ^rep_lost : 1'b0);
    sample(4, rep_valid === 1'b1 ? ^rep_data : 1'b0);
    sample(5, ^crd_valid);
    sample(6, crd_valid === 1'b1 ? ^crd_src : 1'b0);
    sample(7, crd_valid === 1'b1 ? ^crd_batch : 1'b0);
    sample(8, crd_valid === 1'b1 ? ^crd_flits : 1'b0);
  end

  logic apb_read_done;

  assign apb_read_done = apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1;

  always @(posedge apb_clk) begin
    sample(9, ^apb_pready);
    sample(10, ^apb_pslverr);
    sample(11, ^apb_irq);
    sample(12, apb_read_done ? ^apb_prdata : 1'b0);
    sample(13, ^scan_out);
  end

  // =========================================================================
  // Resets, APB accesses and local batches
  // =========================================================================

  int local_sequence;
  int replay_words;

  task automatic hold_core_reset();
    local_sequence = 0;
    #0.21;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.17;
    core_rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset();
    #1.3;
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #2.1;
    apb_rst_n = 1'b1;
  endtask

  task automatic hold_lane_reset(input int lane);
    #0.13;
    lane_rst_n[lane] = 1'b0;
    repeat (LANE_RESET_CYCLES) @(posedge lane_rclk[lane]);
    #0.29;
    lane_rst_n[lane] = 1'b1;
  endtask

  // Lane 7 is left out while its clock is stopped at power-on
  task automatic hold_lane_resets(input bit with_lane7);
    fork
      hold_lane_reset(0);
      hold_lane_reset(1);
      hold_lane_reset(2);
      hold_lane_reset(3);
      hold_lane_reset(4);
      hold_lane_reset(5);
      hold_lane_reset(6);
      if (with_lane7) hold_lane_reset(7);
    join
  endtask

  // An access that never ends counts as a failure. A lane register access
  // waits three to five cycles for the lane.
  logic [31:0] read_data;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 32) begin
      @(posedge apb_clk);
      waited++;
    end
    if (waited == 32) begin
      failures++;
      $display("STUCK    %-32s APB access to 0x%03h got no pready", case_name, address);
    end
    read_data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // One local batch of 256 primitives in every window, so the replay
  // delivers a word. Die 0's numbers restart at 0 after a core reset, and
  // the replay reaches only the first of them, since the peers' batches
  // never come.
  always @(posedge core_clk) begin
    if (rep_valid === 1'b1) begin
      replay_words++;
    end
  end

  function automatic logic [15:0] header_check(input logic [79:0] value);
    logic [15:0] check;
    check = 16'hFFFF;
    for (int index = 0; index < 80; index++) begin
      check = (check[0] ^ value[index]) ? (check >> 1) ^ 16'h8408 : check >> 1;
    end
    return check;
  endfunction

  task automatic local_flit(input logic [255:0] flit);
    int waited;
    @(posedge core_clk);
    loc_valid <= 1'b1;
    loc_data  <= flit;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (loc_ready !== 1'b1 && waited < 256);
    if (waited == 256) begin
      failures++;
      $display("STUCK    %-32s local flit not taken", case_name);
    end
    loc_valid <= 1'b0;
  endtask

  task automatic local_batch();
    logic [79:0] header;
    header = {16'd0, 15'd0, 17'd256, 16'(local_sequence), 6'd0, 2'd0, 8'hB5};
    local_flit({160'd0, header_check(header), header});
    local_flit({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    local_sequence += 4;
  endtask

  // Register traffic in every window. A lane's status comes from its lane
  // clock, so it is not read while that clock is stopped.
  task automatic window();
    replay_words = 0;
    fork
      #(WINDOW_NS);
      begin
        repeat (40) @(posedge core_clk);
        local_batch();
      end
      begin
        apb_access(1'b1, REG_IRQ_ENABLE, 32'hF);
        apb_access(1'b0, REG_STATUS, 32'd0);
        apb_access(1'b0, REG_IRQ_STATUS, 32'd0);
        apb_access(1'b0, REG_UNMAPPED, 32'd0);
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_clock_running[lane]) begin
            apb_access(1'b0, LANE_BASE + 12'(64 * lane) + LANE_STATUS, 32'd0);
          end else begin
            apb_access(1'b0, LANE_BASE + 12'(64 * lane) + LANE_CONTROL, 32'd0);
          end
        end
      end
    join
    apb_access(1'b0, REG_STATUS, 32'd0);
    $display("note     %-32s STATUS 0x%08h at the end, %0d words replayed", case_name, read_data, replay_words);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    string start;

    lane_rst_n         = 8'h00;
    core_rst_n         = 1'b0;
    apb_rst_n          = 1'b0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = 12'd0;
    apb_pwdata         = 32'd0;
    loc_valid          = 1'b0;
    loc_data           = 256'd0;
    local_sequence     = 0;
    lane_clock_running = 8'hFF;
    lane_clock_open    = 8'hFF;

    // Power-on: every flip-flop starts unknown, all resets together
    if ($value$plusargs("start=%s", start) && start == "stopped") begin
      lane_clock_running[7] = 1'b0;
      lane_clock_open[7]    = 1'b0;
      fork
        hold_core_reset();
        hold_apb_reset();
        hold_lane_resets(1'b0);
      join
      begin_case("power_on_lane7_clock_stopped");
      window();
      end_case();

      lane_clock_running[7] = 1'b1;
      hold_lane_reset(7);
      begin_case("lane7_clock_started");
      window();
      end_case();
    end else begin
      fork
        hold_core_reset();
        hold_apb_reset();
        hold_lane_resets(1'b1);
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

    // The lanes at both ends of the row
    hold_lane_reset(0);
    begin_case("lane0_alone");
    window();
    end_case();

    hold_lane_reset(7);
    begin_case("lane7_alone");
    window();
    end_case();

    apb_access(1'b1, LANE_BASE + 12'(64 * 2) + LANE_CONTROL, 32'h5);
    begin_case("lane2_reset_request");
    window();
    end_case();

    // Core reset alone while a lane clock is gated
    apb_access(1'b1, LANE_BASE + 12'(64 * 3) + LANE_CONTROL, 32'h0);
    repeat (20) @(posedge apb_clk);
    hold_core_reset();
    begin_case("core_alone_lane3_disabled");
    window();
    end_case();
    apb_access(1'b1, LANE_BASE + 12'(64 * 3) + LANE_CONTROL, 32'h1);
    repeat (20) @(posedge apb_clk);

    // Core reset alone while a lane clock is stopped
    lane_clock_running[5] = 1'b0;
    #50;
    hold_core_reset();
    begin_case("core_alone_lane5_clock_stopped");
    window();
    end_case();
    lane_clock_running[5] = 1'b1;
    begin_case("lane5_clock_restarted");
    window();
    end_case();

    // All together again, released in another order
    fork
      hold_lane_resets(1'b1);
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
    #(40 * WINDOW_NS);
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
