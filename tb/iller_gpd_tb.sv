// ===========================================================================
// iller_gpd_tb.sv  Self-checking testbench of the Iller-GPD top level
// ===========================================================================

`timescale 1ns/1ps

module iller_gpd_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int RECORDS        = 4096;
  localparam int RING           = 512;
  localparam int MARKER_PERIOD  = 128;
  localparam int CLOSE_MARKERS  = 64;
  localparam int NEVER          = 32'h7FFF_FFFF;
  localparam int TRAILERS       = 256;
  localparam int SEQUENCES      = 1024;
  localparam real GATE_WAIT_NS  = 1000.0;

  // Three quarters of DESKEW_DEPTH, so it must follow the depth of the RTL
  localparam int TOLERATED_SKEW = 36;

  // DESKEW_DEPTH less the pop round trip and one idle block, 48 - 3.6 - 2
  // words, rounded down
  localparam int DEEP_SKEW      = 42;

  localparam logic [3:0] RECORD_UNIT    = 4'd1;
  localparam logic [3:0] RECORD_FLIT    = 4'd2;
  localparam logic [3:0] RECORD_PAYLOAD = 4'd3;
  localparam logic [3:0] RECORD_SEGMENT = 4'd14;
  localparam logic [3:0] RECORD_END     = 4'd15;

  localparam logic [3:0] EXPECT_COMPLETE = 4'd1;
  localparam logic [3:0] EXPECT_BAD      = 4'd2;
  localparam logic [3:0] EXPECT_LOST     = 4'd3;
  localparam logic [3:0] EXPECT_MARKED   = 4'd4;

  localparam logic [2:0] FAULT_BAD_SYNC       = 3'd0;
  localparam logic [2:0] FAULT_LANE_RESET     = 3'd1;
  localparam logic [2:0] FAULT_LANE_DISABLE   = 3'd2;
  localparam logic [2:0] FAULT_RESET_REQUEST  = 3'd3;
  localparam logic [2:0] FAULT_MARKER_COUNT   = 3'd4;
  localparam logic [2:0] FAULT_MARKER_MISSING = 3'd5;
  localparam logic [2:0] NOTICE_TRIAL         = 3'd6;
  localparam logic [2:0] NOTICE_EDGE          = 3'd7;

  localparam logic [1:0] SLOT_IDLE   = 2'd1;
  localparam logic [1:0] SLOT_MARKER = 2'd2;
  localparam logic [1:0] SLOT_DATA   = 2'd3;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_CRC_ERRORS    = 12'h014;
  localparam logic [11:0] REG_LOST_BATCHES  = 12'h018;
  localparam logic [11:0] REG_LINK_LOSSES   = 12'h01C;
  localparam logic [11:0] REG_HEADER_ERRORS = 12'h020;
  localparam logic [11:0] REG_NEXT_SEQUENCE = 12'h024;
  localparam logic [11:0] REG_MARK_LOST     = 12'h028;
  localparam logic [11:0] REG_LATENCY       = 12'h02C;

  localparam logic [3:0] LANE_CONTROL     = 4'h0;
  localparam logic [3:0] LANE_STATUS      = 4'h1;
  localparam logic [3:0] LANE_PRBS_WORDS  = 4'h2;
  localparam logic [3:0] LANE_PRBS_BITS   = 4'h3;
  localparam logic [3:0] LANE_BAD_BLOCKS  = 4'h4;

  localparam logic [31:0] DESIGN_ID = 32'h16D0_0001;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================
  logic [7:0]   lane_rclk;
  logic [7:0]   lane_rst_n;
  logic [255:0] lane_rxd;
  logic         core_clk;
  logic         core_rst_n;
  logic         loc_valid;
  logic         loc_ready;
  logic [255:0] loc_data;
  logic         rep_valid;
  logic         rep_ready;
  logic [255:0] rep_data;
  logic         rep_last;
  logic         rep_lost;
  logic         crd_valid;
  logic [1:0]   crd_src;
  logic         crd_batch;
  logic [8:0]   crd_flits;
  logic         apb_clk;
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
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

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
    .rep_ready   (rep_ready),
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
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string test_name;
  real   core_period_ns;
  int    die;
  int    lane_ppm [8];
  int    lane_skew [8];
  int    ready_percent;
  int    local_gap_percent;
  real   pacer_ns;
  real   time_limit_ns;

  logic [287:0] link_records [RECORDS];
  logic [287:0] local_records [RECORDS];
  logic [287:0] expect_records [RECORDS];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8889;
    end
    die               = 0;
    ready_percent     = 100;
    local_gap_percent = 0;
    time_limit_ns     = 40000.0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_ppm[lane]  = (lane * 37) % 120 - 60;
      lane_skew[lane] = lane % 3;
    end
    case (test_name)
      "workload":      begin die = 1; end
      "skew_ppm":      begin
        die = 2;
        for (int lane = 0; lane < 8; lane++) begin
          lane_ppm[lane]  = -300;
          lane_skew[lane] = 0;
        end
        lane_ppm[6]  = 300;
        lane_skew[6] = TOLERATED_SKEW;
        lane_ppm[1]  = 150;
      end
      "late_local":    begin die = 0; ready_percent = -1; end
      "replay_stream": begin
        die               = 3;
        ready_percent     = -1;
        local_gap_percent = 20;

        // Lane 3 trails by the most that the deskew depth holds, so the
        // other lanes' words pass through the deepest deskew entries while
        // the top pops
        for (int lane = 0; lane < 8; lane++) begin
          lane_skew[lane] = (lane == 3) ? DEEP_SKEW : 0;
        end
      end
      "link_errors":   begin die = 0; ready_percent = 90; end
      "apb_reset":     begin die = 2; ready_percent = 90; end
      "core_reset":    begin die = 0; ready_percent = 90; end
      "lane_reset":    begin die = 3; ready_percent = 90; end
      "prbs":          begin die = 0; end
      "mark_lost":     begin die = 2; ready_percent = 90; end
      "reset_mix":     begin die = 1; ready_percent = 80; end
      "window_edge":   begin
        die = 0;
        lane_skew = '{0, 2, 4, 12, 5, 6, 7, 8};
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    pacer_ns = 1.0001;
    for (int lane = 0; lane < 8; lane++) begin
      if (1.0 - lane_ppm[lane] * 1.0e-6 + 0.0001 > pacer_ns) begin
        pacer_ns = 1.0 - lane_ppm[lane] * 1.0e-6 + 0.0001;
      end
    end
    $readmemh($sformatf("tests/cases/%s_link.hex", test_name), link_records);
    $readmemh($sformatf("tests/cases/%s_local.hex", test_name), local_records);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test_name), expect_records);
  end

  // ===========================================================================
  // Failure and watchdog
  // ===========================================================================
  logic failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  initial begin
    #1;
    #(time_limit_ns);
    fail("watchdog expired");
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_high_ns;
  int  core_cycle;

  initial begin
    core_clk = 1'b0;
    #0.2;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_period_ns - core_high_ns);
    end
  end

  initial begin
    apb_clk = 1'b0;
    #0.7;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    scan_clk  = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // ===========================================================================
  // Payload generator, shared with the reference model
  // ===========================================================================
  function automatic logic [31:0] payload_word(input logic [31:0] seed, input int flit, input int lane);
    logic [31:0] value;
    value = seed * 32'h9E37_79B1 + 32'(flit) * 32'h85EB_CA77 + 32'(lane) * 32'hC2B2_AE3D + 32'h27D4_EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [255:0] payload_flit(input logic [31:0] seed, input int flit, input int primitives);
    logic [255:0] value;
    int           valid;
    for (int lane = 0; lane < 8; lane++) begin
      value[32*lane +: 32] = payload_word(seed, flit, lane);
    end
    valid = primitives - 256 * flit;
    for (int index = 0; index < 256; index++) begin
      if (index >= valid) begin
        value[index] = 1'b0;
      end
    end
    return value;
  endfunction

  function automatic int flit_count(input int primitives);
    return (primitives + 255) / 256;
  endfunction

  // Credit sync flit with its check code, CRC-16 0x8408 over bits 79:0
  function automatic logic [255:0] sync_flit(input int source, input int sent);
    logic [79:0] fields;
    logic [15:0] check;
    fields = {16'(sent), 48'd0, 6'd0, 2'(source), 8'hC5};
    check  = 16'hFFFF;
    for (int index = 0; index < 80; index++) begin
      check = (check[0] ^ fields[index]) ? (check >> 1) ^ 16'h8408 : check >> 1;
    end
    return {160'd0, check, fields};
  endfunction

  // ===========================================================================
  // Record fields
  // ===========================================================================
  // A case record is 288 bits, control in 287:256 and data in 255:0, as
  // model/generate_cases.py writes them. The fields used here are:
  //
  //   unit     259:256 kind     261:260 source   262 batch credit
  //            271:263 flits    275:272 gate     276 fault      279:277 fault kind
  //            282:280 lane     283 has trailer
  //            15:0 pause before, 31:16 fault offset, 63:48 sequence,
  //            79:64 trailer offset, 95:80 pause after, and behind a gate
  //            111:96 flits returned, 119:112 header errors
  //   payload  31:0 seed, 63:48 flits, 80:64 primitives
  //   expect   261:260 source   262 peer   263 cut short   272:264 flits
  //            31:0 seed, 47:32 sequence, 64:48 primitives
  //   segment  32k+15:32k batches and 32k+31:32k+16 flits of source k,
  //            143:128 CRC errors, 159:144 lost, 175:160 header errors,
  //            191:176 link losses, 207:192 batches
  function automatic logic [3:0] record_kind(input logic [287:0] entry);
    return entry[259:256];
  endfunction

  function automatic int record_field(input logic [287:0] entry, input int low, input int width);
    logic [31:0] value;
    value = 32'(entry >> low);
    if (width < 32) begin
      value = value & ((32'd1 << width) - 1);
    end
    return int'(value);
  endfunction

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic        lane_run [8];
  logic        lane_prbs [8];
  int          prbs_requests [8];
  int          prbs_spacing [8];
  int          resync_requests [8];
  int          unknown_block_requests [8];
  int          reset_requests [8];
  int          reset_length [8];
  int          corrupt_from [8];
  int          corrupt_until [8];
  int          reset_slot [8];
  int          marker_fault_from [8];
  int          marker_fault_until [8];
  logic        marker_fault_drop [8];
  int          next_slot [8];
  int          delivered_slot [8];
  int          bad_headers_sent [8];
  int          idles_sent [8];
  logic [1:0]  lane_slot_kind [8];
  logic [63:0] lane_slot_payload [8];
  int          released_slots;

  logic [1:0]   slot_kind [RING];
  logic [255:0] slot_first [RING];
  logic [255:0] slot_second [RING];
  logic [15:0]  slot_marker [RING];
  realtime      slot_arrival [8][RING];

  initial begin
    released_slots = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_run[lane]         = 1'b1;
      lane_prbs[lane]        = 1'b0;
      prbs_requests[lane]    = 0;
      prbs_spacing[lane]     = 64;
      resync_requests[lane]  = 0;
      unknown_block_requests[lane] = 0;
      reset_requests[lane]   = 0;
      reset_length[lane]     = 16;
      corrupt_from[lane]     = NEVER;
      corrupt_until[lane]    = NEVER;
      reset_slot[lane]       = -1;
      marker_fault_from[lane]  = NEVER;
      marker_fault_until[lane] = NEVER;
      marker_fault_drop[lane]  = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [8:0] index;

    assign index = 9'(next_slot[lane] % RING);

    always_comb begin
      lane_slot_kind[lane] = slot_kind[index];
      case (slot_kind[index])
        SLOT_DATA:   lane_slot_payload[lane] = {slot_second[index][32*lane +: 32], slot_first[index][32*lane +: 32]};
        SLOT_MARKER: lane_slot_payload[lane] = {32'd0, slot_marker[index], 5'd0, 3'(lane), 8'h4B};
        default:     lane_slot_payload[lane] = 64'h1E;
      endcase
    end

    // Time at which each block's last word reaches the pins. The event
    // control can wake again with the slot unchanged, so each slot is
    // stamped only when it first arrives.
    int stamped_slot;

    initial begin
      stamped_slot = -1;
    end

    always @(delivered_slot[lane]) begin
      if (delivered_slot[lane] >= 0 && delivered_slot[lane] != stamped_slot) begin
        slot_arrival[lane][delivered_slot[lane] % RING] = $realtime;
        stamped_slot = delivered_slot[lane];
      end
    end

    iller_gpd_tb_lane u_lane (
      .lane_index          (3'(lane)),
      .ppm                 (lane_ppm[lane]),
      .skew_words          (lane_skew[lane]),
      .clock_run           (lane_run[lane]),
      .prbs_mode           (lane_prbs[lane]),
      .prbs_error_requests (prbs_requests[lane]),
      .prbs_error_spacing  (prbs_spacing[lane]),
      .resync_requests     (resync_requests[lane]),
      .unknown_block_requests (unknown_block_requests[lane]),
      .reset_requests      (reset_requests[lane]),
      .reset_cycles        (reset_length[lane]),
      .released_slots      (released_slots),
      .slot_kind           (lane_slot_kind[lane]),
      .slot_payload        (lane_slot_payload[lane]),
      .corrupt_from        (corrupt_from[lane]),
      .corrupt_until       (corrupt_until[lane]),
      .reset_slot          (reset_slot[lane]),
      .marker_fault_from   (marker_fault_from[lane]),
      .marker_fault_until  (marker_fault_until[lane]),
      .marker_fault_drop   (marker_fault_drop[lane]),
      .next_slot           (next_slot[lane]),
      .delivered_slot      (delivered_slot[lane]),
      .bad_headers_sent    (bad_headers_sent[lane]),
      .idles_sent          (idles_sent[lane]),
      .lane_clk            (lane_rclk[lane]),
      .lane_rst_n          (lane_rst_n[lane]),
      .lane_word           (lane_rxd[32*lane +: 32])
    );
  end

  // ===========================================================================
  // Link source
  // ===========================================================================
  // One block slot is released for all lanes every 66 bits of a pacing lane
  // slightly slower than the slowest real lane. Faster lanes then send an
  // idle block whenever they run ahead, which is the clock compensation.
  logic         link_go;
  logic         link_filler;
  logic [255:0] filler_flit;
  int           marker_period;
  logic         link_segment_done;
  int           busy_slots;
  int           data_slots;
  int           link_pointer;
  int           link_unit_left;
  int           link_unit_offset;
  logic [287:0] link_unit;
  int           link_payload_index;
  int           link_pause_left;
  int           link_paused_unit;
  int           link_segment_end;
  int           unit_pointer [4][RECORDS];
  int           unit_count [4];
  int           unit_next [4];
  int           batch_credit [4];
  int           flit_credit [4];
  logic         gate_open [16];
  int           fault_notices;
  int           fault_notice_lane;
  int           notice_count;
  int           notice_sequence;
  int           notice_value;
  int           notice_slot;
  int           notice_offset;
  int           notice_trailer_slot;
  logic         fault_active;
  int           trailer_sequence [TRAILERS];
  int           trailer_slot [TRAILERS];
  int           trailer_head;
  int           trailer_tail;

  function automatic logic [255:0] next_link_flit();
    logic [287:0] entry;
    logic [255:0] flit;
    entry = link_records[link_pointer];
    if (record_kind(entry) == RECORD_PAYLOAD) begin
      flit = payload_flit(entry[31:0], link_payload_index, record_field(entry, 64, 17));
      link_payload_index++;
      if (link_payload_index == record_field(entry, 48, 16)) begin
        link_payload_index = 0;
        link_pointer++;
      end
    end else begin
      flit = entry[255:0];
      link_pointer++;
    end
    return flit;
  endfunction

  function automatic int unit_length(input int pointer);
    int length;
    length = 0;
    while (record_kind(link_records[pointer]) == RECORD_FLIT || record_kind(link_records[pointer]) == RECORD_PAYLOAD) begin
      if (record_kind(link_records[pointer]) == RECORD_FLIT) begin
        length++;
      end else begin
        length += record_field(link_records[pointer], 48, 16);
      end
      pointer++;
    end
    return length;
  endfunction

  // Units of each peer in order, so that a peer short of credit holds back
  // only its own batches, as on a link shared by three dies
  function automatic void queue_link_units();
    int source;
    for (int peer = 0; peer < 4; peer++) begin
      unit_count[peer] = 0;
      unit_next[peer]  = 0;
    end
    link_segment_end = link_pointer;
    while (record_kind(link_records[link_segment_end]) != RECORD_SEGMENT) begin
      if (record_kind(link_records[link_segment_end]) == RECORD_UNIT) begin
        source = record_field(link_records[link_segment_end], 260, 2);
        unit_pointer[source][unit_count[source]] = link_segment_end;
        unit_count[source]++;
      end
      link_segment_end++;
    end
  endfunction

  // Start the earliest unit whose gate, pause and credits allow
  function automatic logic start_link_unit();
    logic [287:0] entry;
    int           chosen;
    int           pointer;
    int           source;
    if (link_pause_left > 0) begin
      link_pause_left--;
      return 1'b0;
    end
    chosen = -1;
    for (int peer = 0; peer < 4; peer++) begin
      if (unit_next[peer] < unit_count[peer]) begin
        pointer = unit_pointer[peer][unit_next[peer]];
        entry   = link_records[pointer];
        if ((record_field(entry, 272, 4) == 0 || gate_open[record_field(entry, 272, 4)]) &&
            batch_credit[peer] >= record_field(entry, 262, 1) &&
            flit_credit[peer] >= record_field(entry, 263, 9) &&
            (chosen < 0 || pointer < chosen)) begin
          chosen = pointer;
        end
      end
    end
    if (unit_next[0] >= unit_count[0] && unit_next[1] >= unit_count[1] &&
        unit_next[2] >= unit_count[2] && unit_next[3] >= unit_count[3]) begin
      link_segment_done = 1'b1;
    end
    if (chosen < 0) begin
      return 1'b0;
    end
    entry = link_records[chosen];
    if (link_paused_unit != chosen) begin
      link_paused_unit = chosen;
      link_pause_left  = record_field(entry, 0, 16);
      if (link_pause_left > 0) begin
        link_pause_left--;
        return 1'b0;
      end
    end
    source = record_field(entry, 260, 2);
    batch_credit[source] -= record_field(entry, 262, 1);
    flit_credit[source]  -= record_field(entry, 263, 9);
    unit_next[source]++;
    link_unit        = entry;
    link_pointer     = chosen + 1;
    link_unit_left   = unit_length(link_pointer);
    link_unit_offset = 0;
    return 1'b1;
  endfunction

  // Fault and trailer bookkeeping of one flit sent in a slot
  function automatic void note_link_flit(input int slot);
    int lane;
    if (link_unit[276] && link_unit[279:277] >= NOTICE_TRIAL && link_unit_offset == record_field(link_unit, 16, 16)) begin
      notice_sequence = record_field(link_unit, 48, 16);
      notice_value    = record_field(link_unit, 32, 16);
      notice_slot     = slot;
      notice_offset   = link_unit_offset;
      notice_trailer_slot = trailer_slot[(trailer_tail - 1) % TRAILERS];
      notice_count++;
    end else if (link_unit[276] && link_unit_offset == record_field(link_unit, 16, 16)) begin
      lane         = record_field(link_unit, 280, 3);
      fault_active = 1'b1;
      case (link_unit[279:277])
        FAULT_BAD_SYNC: begin
          corrupt_from[lane]  = slot;
          corrupt_until[lane] = NEVER;
        end
        FAULT_LANE_RESET: begin
          reset_slot[lane] = slot;
        end
        default: begin
          fault_notice_lane = lane;
          fault_notices++;
        end
      endcase
    end
    if (link_unit[283] && link_unit_offset == record_field(link_unit, 64, 16)) begin
      trailer_sequence[trailer_tail % TRAILERS] = record_field(link_unit, 48, 16);
      trailer_slot[trailer_tail % TRAILERS]     = slot;
      trailer_tail++;
    end
    link_unit_offset++;
    link_unit_left--;
    if (link_unit_left == 0) begin
      link_pause_left = record_field(link_unit, 80, 16);
      if (fault_active && link_unit[279:277] == FAULT_BAD_SYNC) begin
        lane                = record_field(link_unit, 280, 3);
        corrupt_until[lane] = slot + 65;
      end

      // Marker faults start after the unit, so they cut no batch
      if (link_unit[276] && (link_unit[279:277] == FAULT_MARKER_COUNT || link_unit[279:277] == FAULT_MARKER_MISSING)) begin
        lane                     = record_field(link_unit, 280, 3);
        marker_fault_from[lane]  = slot + 1;
        marker_fault_until[lane] = slot + 1 + record_field(link_unit, 32, 16);
        marker_fault_drop[lane]  = (link_unit[279:277] == FAULT_MARKER_MISSING);
      end
      fault_active = 1'b0;
    end
  endfunction

  function automatic void release_slot(input int slot);
    int           index;
    logic [255:0] first;
    logic [255:0] second;
    index = slot % RING;
    if (slot % marker_period == 0) begin
      slot_kind[index]   = SLOT_MARKER;
      slot_marker[index] = 16'(slot / marker_period);
    end else if (link_go && !link_segment_done && (link_unit_left > 0 || start_link_unit())) begin
      first  = next_link_flit();
      note_link_flit(slot);
      second = next_link_flit();
      note_link_flit(slot);
      slot_kind[index]   = SLOT_DATA;
      slot_first[index]  = first;
      slot_second[index] = second;
    end else if (link_filler) begin
      slot_kind[index]   = SLOT_DATA;
      slot_first[index]  = filler_flit;
      slot_second[index] = filler_flit;
    end else begin
      slot_kind[index] = SLOT_IDLE;
    end
  endfunction

  initial begin
    realtime start_ns;
    link_go            = 1'b0;
    link_filler        = 1'b0;
    filler_flit        = '0;
    marker_period      = MARKER_PERIOD;
    link_segment_done  = 1'b0;
    link_pointer       = 0;
    link_unit_left     = 0;
    link_unit_offset   = 0;
    link_unit          = '0;
    link_payload_index = 0;
    link_pause_left    = 0;
    link_paused_unit   = -1;
    link_segment_end   = 0;
    for (int peer = 0; peer < 4; peer++) begin
      unit_count[peer] = 0;
      unit_next[peer]  = 0;
    end
    fault_notices      = 0;
    fault_notice_lane  = 0;
    notice_count       = 0;
    notice_sequence    = 0;
    notice_value       = 0;
    notice_slot        = 0;
    notice_offset      = 0;
    notice_trailer_slot = 0;
    fault_active       = 1'b0;
    trailer_head       = 0;
    trailer_tail       = 0;
    busy_slots         = 0;
    data_slots         = 0;
    for (int gate = 0; gate < 16; gate++) begin
      gate_open[gate] = 1'b0;
    end
    for (int source = 0; source < 4; source++) begin
      batch_credit[source] = 8;
      flit_credit[source]  = 256;
    end
    #1;
    start_ns = $realtime;
    forever begin
      release_slot(released_slots);
      if (link_go && !link_segment_done) begin
        busy_slots++;
        data_slots += (slot_kind[released_slots % RING] == SLOT_DATA);
      end
      released_slots = released_slots + 1;
      #(start_ns + released_slots * 2.0625 * pacer_ns - $realtime);
    end
  end

  // ===========================================================================
  // Local source
  // ===========================================================================
  logic         local_go;
  logic         local_segment_done;
  int           local_pointer;
  int           local_unit_left;
  int           local_payload_index;
  int           local_delay;
  logic         local_delay_taken;
  int           local_sequence;
  int           local_done_cycle [SEQUENCES];
  logic         local_done [SEQUENCES];
  logic         local_abort;

  function automatic logic [255:0] next_local_flit();
    logic [287:0] entry;
    logic [255:0] flit;
    entry = local_records[local_pointer];
    if (record_kind(entry) == RECORD_PAYLOAD) begin
      flit = payload_flit(entry[31:0], local_payload_index, record_field(entry, 64, 17));
      local_payload_index++;
      if (local_payload_index == record_field(entry, 48, 16)) begin
        local_payload_index = 0;
        local_pointer++;
      end
    end else begin
      flit = entry[255:0];
      local_pointer++;
    end
    return flit;
  endfunction

  function automatic int local_unit_length(input int pointer);
    int length;
    length = 0;
    while (record_kind(local_records[pointer]) == RECORD_FLIT || record_kind(local_records[pointer]) == RECORD_PAYLOAD) begin
      if (record_kind(local_records[pointer]) == RECORD_FLIT) begin
        length++;
      end else begin
        length += record_field(local_records[pointer], 48, 16);
      end
      pointer++;
    end
    return length;
  endfunction

  initial begin
    logic [287:0] entry;
    int           gate;
    logic         transferred;
    local_go            = 1'b0;
    local_segment_done  = 1'b0;
    local_pointer       = 0;
    local_unit_left     = 0;
    local_payload_index = 0;
    local_delay         = 0;
    local_delay_taken   = 1'b0;
    local_sequence      = 0;
    local_abort         = 1'b0;
    loc_valid           = 1'b0;
    loc_data            = '0;
    for (int number = 0; number < SEQUENCES; number++) begin
      local_done[number] = 1'b0;
    end
    forever begin
      @(posedge core_clk);
      transferred = loc_valid && loc_ready;
      @(negedge core_clk);

      // Flit taken at the last rising edge
      if (transferred) begin
        loc_valid = 1'b0;
        local_unit_left--;
        if (local_unit_left == 0) begin
          local_done[local_sequence % SEQUENCES]       = 1'b1;
          local_done_cycle[local_sequence % SEQUENCES] = core_cycle;
        end
      end

      // Core reset drops the flit on offer
      if (local_abort) begin
        loc_valid       = 1'b0;
        local_unit_left = 0;
        local_abort     = 1'b0;
      end

      // Next unit once its gate and delay allow
      if (!loc_valid && local_go && !local_segment_done && local_unit_left == 0) begin
        entry = local_records[local_pointer];
        gate  = record_field(entry, 272, 4);
        if (record_kind(entry) != RECORD_UNIT) begin
          local_segment_done = 1'b1;
        end else if (gate == 0 || gate_open[gate]) begin
          if (!local_delay_taken) begin
            local_delay_taken = 1'b1;
            local_delay       = record_field(entry, 0, 16);
          end
          if (local_delay > 0) begin
            local_delay--;
          end else begin
            local_delay_taken = 1'b0;
            local_sequence    = record_field(entry, 48, 16);
            local_pointer++;
            local_unit_left   = local_unit_length(local_pointer);
          end
        end
      end

      // Next flit on offer
      if (!loc_valid && local_unit_left > 0 && $urandom_range(99) >= local_gap_percent) begin
        loc_data  = next_local_flit();
        loc_valid = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Replay scoreboard
  // ===========================================================================
  logic         checks_on;
  int           expect_pointer;
  int           expect_word;
  int           segment_first;
  int           words_delivered;
  int           batches_delivered;
  logic         held_valid;
  logic [257:0] held_word;
  logic         first_word_seen [SEQUENCES];
  int           first_word_cycle [SEQUENCES];
  int           last_word_cycle;

  function automatic int expect_sequence();
    return record_field(expect_records[expect_pointer], 32, 16);
  endfunction

  function automatic int expect_words(input logic [287:0] entry);
    if (record_kind(entry) == EXPECT_LOST || record_kind(entry) == EXPECT_MARKED) begin
      return 1;
    end
    return flit_count(record_field(entry, 48, 17));
  endfunction

  function automatic logic expect_pending();
    logic [3:0] kind;
    kind = record_kind(expect_records[expect_pointer]);
    return kind >= EXPECT_COMPLETE && kind <= EXPECT_MARKED;
  endfunction

  // Batches of no primitives are replayed without a word
  function automatic void skip_empty_batches();
    while (expect_pending() && expect_words(expect_records[expect_pointer]) == 0) begin
      batches_delivered++;
      expect_pointer++;
    end
  endfunction

  function automatic void check_word();
    logic [287:0] entry;
    logic [255:0] data;
    logic         last;
    logic         lost;
    int           words;
    int           number;
    entry = expect_records[expect_pointer];
    if (!expect_pending()) begin
      fail($sformatf("replay word beyond the expected batches (data %h)", rep_data[63:0]));
    end
    number = expect_sequence();
    words    = expect_words(entry);
    last     = (expect_word == words - 1);
    lost     = 1'b0;
    case (record_kind(entry))
      EXPECT_COMPLETE: data = payload_flit(entry[31:0], expect_word, record_field(entry, 48, 17));
      EXPECT_BAD:      data = '1;
      default: begin
        data = '1;
        lost = 1'b1;
      end
    endcase
    if (rep_data !== data) begin
      fail($sformatf("batch %0d word %0d: rep_data %h..., expected %h...", number, expect_word, rep_data[255:192], data[255:192]));
    end
    if (rep_last !== last || rep_lost !== lost) begin
      fail($sformatf("batch %0d word %0d: rep_last %b rep_lost %b, expected %b %b", number, expect_word, rep_last, rep_lost, last, lost));
    end
    words_delivered++;
    last_word_cycle = core_cycle;
    expect_word++;
    if (last) begin
      expect_word = 0;
      batches_delivered++;
      expect_pointer++;
      skip_empty_batches();
    end
  endfunction

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      if (held_valid && (rep_valid !== 1'b1 || {rep_last, rep_lost, rep_data} !== held_word)) begin
        fail("rep_valid fell or the replay word changed before it was taken");
      end
      if (rep_valid === 1'b1 && expect_pending() && expect_word == 0 && !first_word_seen[expect_sequence() % SEQUENCES]) begin
        first_word_seen[expect_sequence() % SEQUENCES]  = 1'b1;
        first_word_cycle[expect_sequence() % SEQUENCES] = core_cycle;
      end
      if (rep_valid === 1'b1 && rep_ready) begin
        check_word();
      end
      held_valid = (rep_valid === 1'b1) && !rep_ready;
      held_word  = {rep_last, rep_lost, rep_data};
    end else begin
      held_valid = 1'b0;
    end
  end

  // ===========================================================================
  // Replay sink
  // ===========================================================================
  // A negative ready_percent gives runs of 1 to 16 cycles high and low
  initial begin
    int run_left;
    rep_ready = 1'b0;
    run_left  = 0;
    forever begin
      @(negedge core_clk);
      if (ready_percent >= 0) begin
        rep_ready = ($urandom_range(99) < ready_percent);
      end else if (run_left == 0) begin
        rep_ready = !rep_ready;
        run_left  = $urandom_range(16, 1);
      end
      run_left = (run_left > 0) ? run_left - 1 : 0;
    end
  end

  // ===========================================================================
  // Reset rules of the core ports
  // ===========================================================================
  int cycles_in_reset;
  int cycles_after_reset;

  initial begin
    cycles_in_reset    = 0;
    cycles_after_reset = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycles_in_reset++;
      cycles_after_reset = 0;
      if (checks_on && cycles_in_reset >= 3 && (rep_valid !== 1'b0 || loc_ready !== 1'b0 || crd_valid !== 1'b0)) begin
        fail("rep_valid, loc_ready or crd_valid high during a core reset");
      end
    end else if (cycles_in_reset > 0) begin
      cycles_after_reset++;
      if (checks_on && cycles_after_reset <= 2 && (rep_valid !== 1'b0 || loc_ready !== 1'b0)) begin
        fail("rep_valid or loc_ready high in the first cycle after a core reset");
      end
      if (cycles_after_reset > 2) begin
        cycles_in_reset = 0;
      end
    end
  end

  // ===========================================================================
  // Credit monitor
  // ===========================================================================
  int credit_record [4][SEQUENCES];
  int credit_count [4];
  int credit_next [4];
  int returned_batches [4];
  int returned_flits [4];
  int flit_pulses;
  int pulse_flits [4];

  // Words still to be taken before batch record pointer, which the output
  // buffer of the design may already hold
  function automatic int words_ahead(input int pointer);
    int words;
    words = -expect_word;
    for (int index = expect_pointer; index < pointer; index++) begin
      words += expect_words(expect_records[index]);
    end
    return words;
  endfunction

  always @(posedge core_clk) begin
    int source;
    int pointer;
    int stored;
    if (checks_on && core_rst_n && crd_valid === 1'b1) begin
      source = int'(crd_src);
      if (source == die) begin
        fail("credit returned for the local die");
      end
      if (crd_flits > 9'd256) begin
        fail($sformatf("crd_flits %0d above 256", crd_flits));
      end
      if (crd_batch) begin
        if (credit_next[source] >= credit_count[source]) begin
          fail($sformatf("batch credit of source %0d with no batch outstanding", source));
        end
        pointer = credit_record[source][credit_next[source]];
        stored  = record_field(expect_records[pointer], 264, 9);
        if (words_ahead(pointer) > 8) begin
          fail($sformatf("credit of batch %0d returned before the replay reached it", record_field(expect_records[pointer], 32, 16)));
        end
        if (expect_records[pointer][263] ? (crd_flits > 9'(stored)) : (crd_flits != 9'(stored))) begin
          fail($sformatf("batch %0d returned %0d flit credits, expected %0d", record_field(expect_records[pointer], 32, 16), crd_flits, stored));
        end
        credit_next[source]++;
        returned_batches[source]++;
        batch_credit[source]++;
      end else begin
        flit_pulses++;
        pulse_flits[source] += int'(crd_flits);
      end
      returned_flits[source] += int'(crd_flits);
      flit_credit[source]    += int'(crd_flits);
      if (batch_credit[source] > 8 || flit_credit[source] > 256) begin
        fail($sformatf("source %0d holds %0d batch and %0d flit credits, above 8 and 256", source, batch_credit[source], flit_credit[source]));
      end
    end
  end

  // ===========================================================================
  // Trailer arrival at the lane pins
  // ===========================================================================
  int   trailer_cycle [SEQUENCES];
  logic trailer_in [SEQUENCES];
  logic uncontended [SEQUENCES];
  int   last_delivered;
  int   last_data_cycle;

  int skew_slots;

  always @(posedge core_clk) begin
    int delivered;
    int latest;
    int number;
    delivered = delivered_slot[0];
    latest    = delivered_slot[0];
    for (int lane = 1; lane < 8; lane++) begin
      if (delivered_slot[lane] < delivered) begin
        delivered = delivered_slot[lane];
      end
      if (delivered_slot[lane] > latest) begin
        latest = delivered_slot[lane];
      end
    end
    if (link_go && delivered >= 0 && latest - delivered > skew_slots) begin
      skew_slots = latest - delivered;
    end
    while (trailer_head < trailer_tail && trailer_slot[trailer_head % TRAILERS] <= delivered) begin
      number = trailer_sequence[trailer_head % TRAILERS] % SEQUENCES;
      trailer_cycle[number] = core_cycle;
      trailer_in[number]    = 1'b1;
      uncontended[number]   = expect_pending() && expect_sequence() % SEQUENCES == number && expect_word == 0 && rep_valid !== 1'b1;
      trailer_head++;
    end
    if (delivered > last_delivered) begin
      for (int slot = last_delivered + 1; slot <= delivered; slot++) begin
        if (slot_kind[slot % RING] == SLOT_DATA) begin
          last_data_cycle = core_cycle;
        end
      end
      last_delivered = delivered;
    end
  end

  // ===========================================================================
  // Replay gaps
  // ===========================================================================
  // A gap is a cycle in which rep_valid is low while rep_ready is high, the
  // next batch in order is complete and no link write can hold a bank. From
  // the pins, a peer batch is complete once its trailer has been at the lane
  // pins for the largest pin-to-pin latency measured without contention, a
  // local batch 11 cycles after its last flit was taken, and no write can be
  // pending when no data block has reached the lane pins for that latency
  // plus the 12 cycles from a write to its effect on rep_valid.
  logic gap_on;
  int   pin_latency;
  int   gap_cycles;
  int   streaming_gap_cycles;

  function automatic logic next_batch_complete();
    int number;
    if (!expect_pending()) begin
      return 1'b0;
    end
    if (expect_word > 0) begin
      return 1'b1;
    end
    number = expect_sequence() % SEQUENCES;
    if (record_field(expect_records[expect_pointer], 260, 2) == die) begin
      return local_done[number] && core_cycle - local_done_cycle[number] >= 11;
    end
    return trailer_in[number] && core_cycle - trailer_cycle[number] >= pin_latency;
  endfunction

  int gap_judged_cycles;

  always @(posedge core_clk) begin
    if (gap_on && core_rst_n && rep_ready && next_batch_complete()) begin
      if (core_cycle - last_data_cycle >= pin_latency + 12) begin
        gap_judged_cycles++;
        if (rep_valid === 1'b0) begin
          gap_cycles++;
        end
      end
      if (rep_valid === 1'b0) begin
        streaming_gap_cycles++;
      end
    end
  end

  // ===========================================================================
  // APB driver
  // ===========================================================================
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // Called on a falling edge of apb_clk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits       = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h never completed", address));
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    @(negedge apb_clk);
    apb_access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    @(negedge apb_clk);
    apb_access(1'b1, address, value, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %h ended with pslverr", address));
    end
  endtask

  function automatic logic [11:0] lane_address(input int lane, input logic [3:0] word);
    return 12'h400 + 12'(lane * 64) + {6'd0, word, 2'd0};
  endfunction

  task automatic lane_read(input int lane, input logic [3:0] word, output logic [31:0] value);
    reg_read(lane_address(lane, word), value);
  endtask

  task automatic lane_write(input int lane, input logic [3:0] word, input logic [31:0] value);
    reg_write(lane_address(lane, word), value);
  endtask

  // ===========================================================================
  // Lane partition at its own pins
  // ===========================================================================
  // The top releases a partition's resets and its own reg_sel flip-flop from
  // one synchronized reset, so it never sends a request in the first cycle
  // after them, nor reads a lane register in a cycle that the bench chooses.
  // A second partition, whose pins the bench drives at their clock timing,
  // is therefore checked against its own interface. Its core clock is gated
  // off while no check uses it, to keep the runs short.
  logic        partition_core_run;
  logic        partition_core_clk;
  logic        partition_core_hold;
  logic        partition_core_rst_n;
  logic        partition_apb_rst_n;
  logic        partition_lane_run;
  logic        partition_lane_rclk;
  logic        partition_lane_rst_n;
  logic [31:0] partition_lane_rxd;
  logic [31:0] partition_dsk_data;
  logic        partition_dsk_marker;
  logic        partition_dsk_valid;
  logic [5:0]  partition_dsk_count;
  logic        partition_dsk_aligned;
  logic        partition_dsk_locked;
  logic        partition_reg_sel;
  logic        partition_reg_write;
  logic [3:0]  partition_reg_addr;
  logic [31:0] partition_reg_wdata;
  logic [31:0] partition_reg_rdata;
  logic        partition_reg_ack;
  logic [1:0]  partition_scan_out;
  int          partition_next_slot;
  int          partition_delivered_slot;
  int          partition_bad_headers;
  int          partition_idles;
  logic        partition_check_done;

  initial begin
    partition_core_run   = 1'b0;
    partition_core_hold  = 1'b0;
    partition_apb_rst_n  = 1'b1;
    partition_lane_run   = 1'b0;
    partition_reg_sel    = 1'b0;
    partition_reg_write  = 1'b0;
    partition_reg_addr   = '0;
    partition_reg_wdata  = '0;
    partition_check_done = 1'b0;
  end

  assign partition_core_clk = core_clk & partition_core_run;

  // The partition's core reset follows the top's as well, because sign-off
  // measures the resets of the lane partition on the first copy that it
  // finds, which is this one.
  assign partition_core_rst_n = core_rst_n & !partition_core_hold;

  // Idle blocks only, on which the lane locks
  iller_gpd_tb_lane u_partition_phy (
    .lane_index          (3'd0),
    .ppm                 (0),
    .skew_words          (0),
    .clock_run           (partition_lane_run),
    .prbs_mode           (1'b0),
    .prbs_error_requests (0),
    .prbs_error_spacing  (64),
    .resync_requests     (0),
    .unknown_block_requests (0),
    .reset_requests      (0),
    .reset_cycles        (16),
    .released_slots      (0),
    .slot_kind           (SLOT_IDLE),
    .slot_payload        (64'h1E),
    .corrupt_from        (NEVER),
    .corrupt_until       (NEVER),
    .reset_slot          (-1),
    .marker_fault_from   (NEVER),
    .marker_fault_until  (NEVER),
    .marker_fault_drop   (1'b0),
    .next_slot           (partition_next_slot),
    .delivered_slot      (partition_delivered_slot),
    .bad_headers_sent    (partition_bad_headers),
    .idles_sent          (partition_idles),
    .lane_clk            (partition_lane_rclk),
    .lane_rst_n          (partition_lane_rst_n),
    .lane_word           (partition_lane_rxd)
  );

  iller_lane u_partition (
    .lane_rclk   (partition_lane_rclk),
    .lane_rst_n  (partition_lane_rst_n),
    .lane_rxd    (partition_lane_rxd),
    .core_clk    (partition_core_clk),
    .core_rst_n  (partition_core_rst_n),
    .dsk_pop     (1'b0),
    .dsk_align   (1'b0),
    .dsk_data    (partition_dsk_data),
    .dsk_marker  (partition_dsk_marker),
    .dsk_valid   (partition_dsk_valid),
    .dsk_count   (partition_dsk_count),
    .dsk_aligned (partition_dsk_aligned),
    .dsk_locked  (partition_dsk_locked),
    .apb_clk     (apb_clk),
    .apb_rst_n   (partition_apb_rst_n),
    .reg_sel     (partition_reg_sel),
    .reg_write   (partition_reg_write),
    .reg_addr    (partition_reg_addr),
    .reg_wdata   (partition_reg_wdata),
    .reg_rdata   (partition_reg_rdata),
    .reg_ack     (partition_reg_ack),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    (partition_scan_out)
  );

  // The pins change 50 ps after the rising edge of their clock, as from the
  // top's flip-flops.
  localparam real PIN_DELAY_NS = 0.05;

  // Called on a rising edge of apb_clk, which starts the request cycle c.
  // Gives the cycle of reg_ack counted from c, or -1 after 40 cycles
  // without one, and returns on the rising edge that follows it.
  task automatic partition_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output int ack_cycle);
    #(PIN_DELAY_NS);
    partition_reg_sel   = 1'b1;
    partition_reg_write = write;
    partition_reg_addr  = address;
    partition_reg_wdata = data;
    @(posedge apb_clk);
    #(PIN_DELAY_NS);
    partition_reg_sel = 1'b0;
    ack_cycle = -1;
    read_data = '0;
    for (int cycle = 1; cycle <= 40 && ack_cycle < 0; cycle++) begin
      @(negedge apb_clk);
      if (partition_reg_ack === 1'b1) begin
        ack_cycle = cycle;
        read_data = partition_reg_rdata;
      end
    end
    @(posedge apb_clk);
  endtask

  task automatic partition_request(input logic write, input logic [3:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int ack_cycle;
    partition_access(write, address, data, read_data, ack_cycle);
    if (ack_cycle != 2) begin
      fail($sformatf("partition request to word %0d answered in cycle %0d, expected 2", address, ack_cycle));
    end
  endtask

  // All three resets at their minimum lengths, then block lock
  task automatic partition_power_up();
    logic [31:0] value;
    realtime     deadline;
    @(negedge core_clk);
    partition_core_run   = 1'b1;
    partition_core_hold  = 1'b1;
    partition_apb_rst_n  = 1'b0;

    // The PHY model holds lane_rst_n low for the first 16 cycles of its clock.
    partition_lane_run = 1'b1;
    fork
      begin
        repeat (33) @(posedge partition_core_clk);
        #(PIN_DELAY_NS);
        partition_core_hold = 1'b0;
      end
      begin
        repeat (9) @(posedge apb_clk);
        #(PIN_DELAY_NS);
        partition_apb_rst_n = 1'b1;
      end
    join
    @(posedge apb_clk);
    deadline = $realtime + 5000.0;
    forever begin
      partition_request(1'b0, LANE_STATUS, 32'd0, value);
      if (value[2:0] === 3'b011) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("partition LANE_STATUS %h, no block lock", value));
      end
    end
  endtask

  task automatic partition_power_down();
    @(negedge core_clk);
    partition_core_run = 1'b0;
    partition_lane_run = 1'b0;
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================
  int          crc_base;
  int          lost_base;
  int          header_base;
  int          link_base;
  int          extra_link_losses;

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // All resets together, each at its minimum length
  task automatic power_up();
    checks_on  = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        repeat (32) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    checks_on = 1'b1;
    repeat (4) @(negedge apb_clk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (32) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Core reset in mid-traffic, with the peers and the local source restarted
  task automatic core_reset_in_traffic();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    abandon_segment();
    repeat (4) @(negedge core_clk);

    // The next local header waits on loc_data through the reset
    local_go = 1'b1;
    repeat (28) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic poll_status(input int bit_index, input logic value, input real timeout_ns, input string what);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS %h after %0.0f ns", what, status, timeout_ns));
      end
      wait_ns(50.0);
    end
  endtask

  task automatic configure(input logic [31:0] irq_enable);
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value !== DESIGN_ID) begin
      fail($sformatf("ID reads %h", value));
    end
    reg_write(REG_CONTROL, 32'(die));
    poll_status(1, 1'b0, 2000.0, "CONTROL update never applied");
    reg_read(REG_CONTROL, value);
    if (value[1:0] !== 2'(die)) begin
      fail($sformatf("CONTROL reads %h after writing die %0d", value, die));
    end
    reg_write(REG_IRQ_ENABLE, irq_enable);
  endtask

  task automatic read_counters(output int crc, output int lost, output int header, output int link);
    logic [31:0] value;
    reg_read(REG_CRC_ERRORS, value);
    crc = int'(value[15:0]);
    reg_read(REG_LOST_BATCHES, value);
    lost = int'(value[15:0]);
    reg_read(REG_HEADER_ERRORS, value);
    header = int'(value[15:0]);
    reg_read(REG_LINK_LOSSES, value);
    link = int'(value[15:0]);
  endtask

  // Expectations of the segment that starts at the expect pointer
  task automatic begin_segment();
    int source;
    segment_first     = expect_pointer;
    extra_link_losses = 0;
    flit_pulses       = 0;
    for (int index = 0; index < SEQUENCES; index++) begin
      first_word_seen[index] = 1'b0;
      trailer_in[index]      = 1'b0;
      uncontended[index]     = 1'b0;
      local_done[index]      = 1'b0;
    end
    for (int peer = 0; peer < 4; peer++) begin
      credit_count[peer]     = 0;
      credit_next[peer]      = 0;
      returned_batches[peer] = 0;
      returned_flits[peer]   = 0;
      pulse_flits[peer]      = 0;
      batch_credit[peer]     = 8;
      flit_credit[peer]      = 256;
    end
    for (int pointer = expect_pointer; expect_records[pointer][259:256] >= EXPECT_COMPLETE && expect_records[pointer][259:256] <= EXPECT_MARKED; pointer++) begin
      source = record_field(expect_records[pointer], 260, 2);
      if (expect_records[pointer][262]) begin
        credit_record[source][credit_count[source]] = pointer;
        credit_count[source]++;
      end
    end
    skip_empty_batches();
    read_counters(crc_base, lost_base, header_base, link_base);
    busy_slots         = 0;
    data_slots         = 0;
    queue_link_units();
    link_segment_done  = 1'b0;
    local_segment_done = 1'b0;
    link_go            = 1'b1;
    local_go           = 1'b1;
  endtask

  task automatic check_count(input string name, input int now, input int base, input int expected, input logic at_least);
    int change;
    change = (now - base) & 32'h0000_FFFF;
    if (at_least && (change < expected || (expected == 0 && change != 0))) begin
      fail($sformatf("%s rose by %0d, expected at least %0d", name, change, expected));
    end
    if (!at_least && change != expected) begin
      fail($sformatf("%s rose by %0d, expected %0d", name, change, expected));
    end
  endtask

  // Wait for the whole segment to replay and every credit to return
  task automatic finish_segment(input real timeout_ns);
    logic [287:0] totals;
    logic [31:0]  value;
    realtime      deadline;
    int           crc;
    int           lost;
    int           header;
    int           link;
    int           expected_link;
    deadline = $realtime + timeout_ns;
    forever begin
      wait_ns(20.0);
      if (!expect_pending() && link_segment_done && local_segment_done && link_unit_left == 0) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("segment not replayed in %0.0f ns: waiting for batch %0d word %0d", timeout_ns,
                       expect_pending() ? expect_sequence() : -1, expect_word));
      end
    end
    deadline = $realtime + 2000.0;
    forever begin
      logic full;
      full = 1'b1;
      for (int source = 0; source < 4; source++) begin
        if (source != die && (batch_credit[source] != 8 || flit_credit[source] != 256)) begin
          full = 1'b0;
        end
      end
      if (full) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("credits not all returned: batches %0d %0d %0d %0d, flits %0d %0d %0d %0d",
                       batch_credit[0], batch_credit[1], batch_credit[2], batch_credit[3],
                       flit_credit[0], flit_credit[1], flit_credit[2], flit_credit[3]));
      end
      wait_ns(20.0);
    end

    // Credit totals and counters of the model
    totals = expect_records[expect_pointer];
    if (record_kind(totals) != RECORD_SEGMENT) begin
      fail("expect file out of step");
    end
    for (int source = 0; source < 4; source++) begin
      if (source != die && (returned_batches[source] != record_field(totals, 32 * source, 16) ||
                            returned_flits[source] != record_field(totals, 32 * source + 16, 16))) begin
        fail($sformatf("source %0d returned %0d batches and %0d flits, expected %0d and %0d", source,
                       returned_batches[source], returned_flits[source],
                       record_field(totals, 32 * source, 16), record_field(totals, 32 * source + 16, 16)));
      end
    end
    wait_ns(100.0);
    read_counters(crc, lost, header, link);
    expected_link = record_field(totals, 176, 16) + extra_link_losses;
    check_count("CRC_ERRORS", crc, crc_base, record_field(totals, 128, 16), 1'b0);
    check_count("LOST_BATCHES", lost, lost_base, record_field(totals, 144, 16), 1'b0);
    check_count("HEADER_ERRORS", header, header_base, record_field(totals, 160, 16), 1'b0);
    check_count("LINK_LOSSES", link, link_base, expected_link, 1'b1);
    if (record_field(totals, 144, 16) == 0 && record_field(totals, 176, 16) == 0 && flit_pulses != 0) begin
      fail($sformatf("%0d flit credit pulses without a lost flit", flit_pulses));
    end
    reg_read(REG_NEXT_SEQUENCE, value);
    if (int'(value[15:0]) != record_field(totals, 192, 16)) begin
      fail($sformatf("NEXT_SEQUENCE %0d after %0d batches", value[15:0], record_field(totals, 192, 16)));
    end
    $display("segment of %0d batches replayed: link data in %0d of %0d blocks, counters crc %0d lost %0d header %0d link %0d",
             record_field(totals, 192, 16), data_slots, busy_slots,
             crc - crc_base, lost - lost_base, header - header_base, link - link_base);

    // Next segment
    expect_pointer++;
    link_go      = 1'b0;
    local_go     = 1'b0;
    link_pointer = link_segment_end + 1;
    local_pointer++;
  endtask

  // Peers and local source restart after a core reset
  task automatic abandon_segment();
    link_go        = 1'b0;
    local_go       = 1'b0;
    local_abort    = 1'b1;
    link_unit_left = 0;
    link_pause_left  = 0;
    link_paused_unit = -1;
    link_payload_index  = 0;
    local_payload_index = 0;
    local_unit_left     = 0;
    local_delay_taken   = 1'b0;
    link_pointer = link_segment_end + 1;
    for (int peer = 0; peer < 4; peer++) begin
      unit_count[peer] = 0;
    end
    while (record_kind(local_records[local_pointer]) != RECORD_SEGMENT) begin
      local_pointer++;
    end
    local_pointer++;
    while (record_kind(expect_records[expect_pointer]) != RECORD_SEGMENT) begin
      expect_pointer++;
    end
    expect_pointer++;
    expect_word   = 0;
    segment_first = expect_pointer;
    trailer_head  = trailer_tail;
    fault_active  = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      corrupt_from[lane] = NEVER;
      reset_slot[lane]   = -1;
    end
  endtask

  task automatic wait_batches(input int count, input real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (expect_pointer - segment_first < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("replay stopped at batch %0d", expect_pending() ? expect_sequence() : -1));
      end
      wait_ns(20.0);
    end
  endtask

  // Every lane enabled, locked and quiet after clean traffic
  task automatic check_lanes(input logic clean);
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[4:0] !== 5'b00011 || (clean && value[5] !== 1'b0)) begin
        fail($sformatf("lane %0d LANE_STATUS %h", lane, value));
      end
      lane_read(lane, LANE_CONTROL, value);
      if (value !== 32'h1) begin
        fail($sformatf("lane %0d LANE_CONTROL %h", lane, value));
      end
      lane_read(lane, LANE_BAD_BLOCKS, value);
      if (clean && value !== 32'h0) begin
        fail($sformatf("lane %0d BAD_BLOCKS %0d without a bad block sent", lane, value));
      end

      // Only the prbs run sets PRBS mode, and no word is checked without it
      if (test_name != "prbs") begin
        lane_read(lane, LANE_PRBS_WORDS, value);
        if (value !== 32'h0) begin
          fail($sformatf("lane %0d PRBS_ERROR_WORDS %0d outside PRBS mode", lane, value));
        end
        lane_read(lane, LANE_PRBS_BITS, value);
        if (value !== 32'h0) begin
          fail($sformatf("lane %0d PRBS_ERROR_BITS %0d outside PRBS mode", lane, value));
        end
      end
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_workload();
    logic [31:0] value;
    int          latency;
    int          lane_path;
    int          lane_path_low;
    int          lane_path_high;
    int          measured;
    int          first_cycle;
    int          first_words;

    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();

    // Sparse batches without contention
    lane_path_low  = 1000;
    lane_path_high = 0;
    measured       = 0;
    pin_latency    = 0;
    for (int number = 0; number < 8; number++) begin
      wait_batches(number + 1, 5000.0);
      if (number % 4 != die && uncontended[number] && first_word_seen[number]) begin
        wait_ns(60.0);
        reg_read(REG_LATENCY, value);
        latency   = int'(value[7:0]);
        lane_path = first_word_cycle[number] - trailer_cycle[number] - latency;
        $display("batch %0d: pin to pin %0d cycles, LATENCY last %0d largest %0d", number,
                 first_word_cycle[number] - trailer_cycle[number], latency, value[15:8]);
        if (latency < 3 || latency > 11 || lane_path < 1 || lane_path > 60) begin
          fail($sformatf("batch %0d: LATENCY %0d against %0d cycles pin to pin", number, latency,
                         first_word_cycle[number] - trailer_cycle[number]));
        end
        lane_path_low  = (lane_path < lane_path_low) ? lane_path : lane_path_low;
        lane_path_high = (lane_path > lane_path_high) ? lane_path : lane_path_high;
        if (first_word_cycle[number] - trailer_cycle[number] > pin_latency) begin
          pin_latency = first_word_cycle[number] - trailer_cycle[number];
        end
        measured++;
      end
    end
    if (measured < 4) begin
      fail($sformatf("only %0d batches measured without contention", measured));
    end
    if (lane_path_high - lane_path_low > 8) begin
      fail($sformatf("lane path from %0d to %0d cycles", lane_path_low, lane_path_high));
    end

    // Full line rate
    first_cycle = core_cycle;
    first_words = words_delivered;
    gap_on      = 1'b1;
    busy_slots  = 0;
    data_slots  = 0;
    finish_segment(40000.0);
    gap_on = 1'b0;
    check_lanes(1'b1);
    reg_read(REG_LATENCY, value);
    $display("sustained phase: %0d replay words in %0d cycles", words_delivered - first_words, last_word_cycle - first_cycle);
    $display("replay bubbles with the next batch complete while the link streams: %0d cycles", streaming_gap_cycles);
    $display("cycles judged for replay gaps, with the link quiet: %0d", gap_judged_cycles);
    if (gap_judged_cycles < 100) begin
      fail($sformatf("only %0d cycles judged for replay gaps", gap_judged_cycles));
    end
    $display("FIGURE replay_latency_cycles %0d", value[15:8]);
    $display("FIGURE replay_gap_cycles %0d", gap_cycles);
  endtask

  task automatic run_skew_ppm();
    int idles_before;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    idles_before = idles_sent[6];
    finish_segment(15000.0);
    check_lanes(1'b1);
    check_skew(6, idles_before);

    // Lane 1 late instead, after a core reset
    lane_skew[6] = 0;
    lane_ppm[6]  = -300;
    lane_skew[1] = TOLERATED_SKEW;
    lane_ppm[1]  = 300;
    core_reset();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned with lane 1 late");
    skew_slots = 0;
    begin_segment();
    idles_before = idles_sent[1];
    finish_segment(15000.0);
    check_lanes(1'b1);
    check_skew(1, idles_before);
    check_overflow(3);
    check_elastic_overflow();
  endtask

  // Seven lanes fall back beyond the deskew depth, so the early lane fills
  task automatic check_overflow(input int early_lane);
    logic [31:0] value;
    logic [31:0] control;
    int          crc;
    int          lost;
    int          header;
    int          link;
    realtime     deadline;
    read_counters(crc, lost, header, link);
    link_base = link;

    // Zero flits keep data words flowing on every lane
    link_filler = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew[lane] = (lane == early_lane) ? 0 : TOLERATED_SKEW + 24;
    end

    // Sticky overflow on the early lane
    deadline = $realtime + 10000.0;
    forever begin
      lane_read(early_lane, LANE_STATUS, value);
      if (value[5] === 1'b1) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("lane %0d LANE_STATUS %h, no deskew overflow", early_lane, value));
      end
    end

    // The late lanes take at most the tolerated skew once the filler stops
    link_filler = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew[lane] = (lane == early_lane) ? 0 : TOLERATED_SKEW;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (lane != early_lane && value[5] !== 1'b0) begin
        fail($sformatf("lane %0d LANE_STATUS %h, overflow on a late lane", lane, value));
      end
    end
    read_counters(crc, lost, header, link);
    check_count("LINK_LOSSES", link, link_base, 1, 1'b1);

    // Realignment
    poll_status(0, 1'b1, 10000.0, "link never realigned after the overflow");
    lane_read(early_lane, LANE_STATUS, value);
    if (value[5] !== 1'b1) begin
      fail($sformatf("lane %0d LANE_STATUS %h, overflow not sticky", early_lane, value));
    end

    // A core reset clears the overflow
    core_reset();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after the overflow and a core reset");
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[5:0] !== 6'b000011) begin
        fail($sformatf("lane %0d LANE_STATUS %h after a core reset", lane, value));
      end
    end

    // Rewriting the enable must not reset the lane
    read_counters(crc, lost, header, link);
    link_base = link;
    lane_write(5, LANE_CONTROL, 32'h1);
    deadline = $realtime + 2000.0;
    forever begin
      lane_read(5, LANE_STATUS, value);
      if (value[2] === 1'b0) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("lane 5 LANE_STATUS %h, LANE_CONTROL update never applied", value));
      end
    end
    wait_ns(1000.0);
    lane_read(5, LANE_STATUS, value);
    if (value[5:0] !== 6'b000011) begin
      fail($sformatf("lane 5 LANE_STATUS %h after rewriting LANE_CONTROL", value));
    end
    read_counters(crc, lost, header, link);
    check_count("LINK_LOSSES", link, link_base, 0, 1'b0);
    poll_status(0, 1'b1, 100.0, "link lost after rewriting LANE_CONTROL");

    // Back-to-back writes, the second possibly ignored while pending
    lane_write(6, LANE_CONTROL, 32'h0);
    lane_write(6, LANE_CONTROL, 32'h1);
    deadline = $realtime + 2000.0;
    forever begin
      lane_read(6, LANE_STATUS, value);
      if (value[2] === 1'b0) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("lane 6 LANE_STATUS %h, LANE_CONTROL update never applied", value));
      end
    end
    lane_read(6, LANE_CONTROL, control);
    wait_ns(200.0);
    lane_read(6, LANE_STATUS, value);
    if (value[1] !== control[0]) begin
      fail($sformatf("lane 6 LANE_STATUS %h against LANE_CONTROL %h", value, control));
    end
    if (control[0] !== 1'b1) begin
      lane_write(6, LANE_CONTROL, 32'h1);
      wait_ns(200.0);
      lane_read(6, LANE_STATUS, value);
      if (value[2:1] !== 2'b01) begin
        fail($sformatf("lane 6 LANE_STATUS %h after enabling it again", value));
      end
    end
    poll_status(0, 1'b1, 10000.0, "link never realigned after lane 6 was enabled again");
  endtask

  // Slots are counted at block ends, so a skew of S words shows as S/2 slots
  task automatic check_skew(input int late_lane, input int idles_before);
    $display("largest lane skew at the pins: %0d blocks, %0d idle blocks on late lane %0d", skew_slots,
             idles_sent[late_lane] - idles_before, late_lane);
    if (skew_slots < TOLERATED_SKEW / 2) begin
      fail($sformatf("lane skew of %0d blocks is short of the tolerated %0d words", skew_slots, TOLERATED_SKEW));
    end
    if (idles_sent[late_lane] == idles_before) begin
      fail("no idle block on the late lane");
    end
  endtask

  // A core clock at a quarter of its rate drains 0.28 entries per ns
  // against the 0.97 that each lane pushes, and every elastic buffer fills
  task automatic check_elastic_overflow();
    logic [31:0] value;
    real         nominal_ns;
    nominal_ns  = core_period_ns;
    link_filler = 1'b1;

    // Lane 0 is read before the next marker set reaches the top. A failed
    // set check restarts alignment, which may fill a deskew buffer and set
    // the same status bit.
    while (delivered_slot[0] % MARKER_PERIOD != 8) begin
      @(delivered_slot[0]);
    end
    core_period_ns = 4.0 * nominal_ns;
    wait_ns(60.0);
    core_period_ns = nominal_ns;

    // Sticky overflow on every lane
    lane_read(0, LANE_STATUS, value);
    if (value[5] !== 1'b1) begin
      fail($sformatf("lane 0 LANE_STATUS %h after its elastic buffer filled", value));
    end

    link_filler = 1'b0;
    poll_status(0, 1'b1, 10000.0, "link never realigned after the elastic buffers filled");
    for (int lane = 1; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[5] !== 1'b1) begin
        fail($sformatf("lane %0d LANE_STATUS %h after its elastic buffer filled", lane, value));
      end
    end
  endtask

  task automatic run_late_local();
    logic [31:0] value;
    realtime     deadline;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();

    // Peers run out of batch credit while local batch 0 is held back
    deadline = $realtime + 20000.0;
    while (batch_credit[1] > 0 || batch_credit[2] > 0 || batch_credit[3] > 0) begin
      if ($realtime > deadline) begin
        fail("peers never used their batch credit");
      end
      wait_ns(20.0);
    end
    wait_ns(500.0);
    if (words_delivered != 0 || rep_valid === 1'b1) begin
      fail("replay started before batch 0");
    end
    reg_read(REG_NEXT_SEQUENCE, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("NEXT_SEQUENCE %0d before batch 0", value[15:0]));
    end
    gate_open[1] = 1'b1;
    finish_segment(40000.0);
  endtask

  task automatic run_replay_stream();
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    finish_segment(40000.0);
    check_lanes(1'b1);
  endtask

  // Every unit still to send waits behind a closed gate
  function automatic logic units_gated();
    int gate;
    if (link_unit_left != 0 || loc_valid || local_unit_left != 0) begin
      return 1'b0;
    end
    for (int peer = 0; peer < 4; peer++) begin
      if (unit_next[peer] < unit_count[peer]) begin
        gate = record_field(link_records[unit_pointer[peer][unit_next[peer]]], 272, 4);
        if (gate == 0 || gate_open[gate]) begin
          return 1'b0;
        end
      end
    end
    if (record_kind(local_records[local_pointer]) == RECORD_UNIT) begin
      gate = record_field(local_records[local_pointer], 272, 4);
      if (gate == 0 || gate_open[gate]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Sequence number of a batch behind a gate, or -1
  function automatic int gated_sequence(input int gate);
    for (int peer = 0; peer < 4; peer++) begin
      for (int index = 0; index < unit_count[peer]; index++) begin
        if (record_field(link_records[unit_pointer[peer][index]], 272, 4) == gate && link_records[unit_pointer[peer][index]][283]) begin
          return record_field(link_records[unit_pointer[peer][index]], 48, 16);
        end
      end
    end
    for (int pointer = local_pointer; record_kind(local_records[pointer]) == RECORD_UNIT ||
         record_kind(local_records[pointer]) == RECORD_FLIT || record_kind(local_records[pointer]) == RECORD_PAYLOAD; pointer++) begin
      if (record_kind(local_records[pointer]) == RECORD_UNIT && record_field(local_records[pointer], 272, 4) == gate) begin
        return record_field(local_records[pointer], 48, 16);
      end
    end
    return -1;
  endfunction

  // Model's header errors and flit returns of every unit behind a gate
  task automatic gate_expectations(input int gate, output int units, output int header_errors, output int flits [4]);
    logic [287:0] entry;
    units         = 0;
    header_errors = 0;
    for (int peer = 0; peer < 4; peer++) begin
      flits[peer] = 0;
    end
    for (int peer = 0; peer < 4; peer++) begin
      for (int index = 0; index < unit_count[peer]; index++) begin
        entry = link_records[unit_pointer[peer][index]];
        if (record_field(entry, 272, 4) == gate) begin
          units++;
          header_errors += record_field(entry, 112, 8);
          flits[peer]   += record_field(entry, 96, 16);
        end
      end
    end
    for (int pointer = local_pointer; record_kind(local_records[pointer]) != RECORD_SEGMENT &&
         record_kind(local_records[pointer]) != RECORD_END; pointer++) begin
      entry = local_records[pointer];
      if (record_kind(entry) == RECORD_UNIT && record_field(entry, 272, 4) == gate) begin
        units++;
        header_errors += record_field(entry, 112, 8);
      end
    end
  endtask

  // A batch can be replayed once its gate is open when no batch ahead of it
  // waits behind a later gate
  function automatic logic replay_released(input int gate, input int number);
    logic [287:0] entry;
    for (int peer = 0; peer < 4; peer++) begin
      for (int index = 0; index < unit_count[peer]; index++) begin
        entry = link_records[unit_pointer[peer][index]];
        if (record_field(entry, 272, 4) > gate && entry[283] && record_field(entry, 48, 16) < number) begin
          return 1'b0;
        end
      end
    end
    for (int pointer = local_pointer; record_kind(local_records[pointer]) != RECORD_SEGMENT &&
         record_kind(local_records[pointer]) != RECORD_END; pointer++) begin
      entry = local_records[pointer];
      if (record_kind(entry) == RECORD_UNIT && record_field(entry, 272, 4) > gate && record_field(entry, 48, 16) < number) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Gates are opened one at a time on a quiet link, and each is judged
  // 1 us later by the model's counts for its units: HEADER_ERRORS, the
  // replay of its batch where nothing ahead of it is still gated, and the
  // flits returned by pulses with crd_batch low.
  //
  // Gates 1 to 7 each release a header that is counted and then a refused
  // header with a right check code, ahead of a batch that is accepted. The
  // first is a link header with a wrong check code, or a local header with
  // a wrong check code or another die's source field. The second ends the
  // discard that the first starts, so it is judged and counted as well.
  //
  // Gates 8 to 13 each release a bare header with a wrong check code and
  // the header of its peer's next batch in the same block, so that it is
  // judged in the wrong header's stage cycle on most phases of the core
  // clock. Gate 14 releases a batch whose header has a wrong check code,
  // and gate 15 a bare header and a credit sync that must return its
  // payload flits.
  task automatic check_gated_groups();
    logic [31:0] value;
    int          errors;
    int          expected_errors;
    int          expected_flits [4];
    int          pulses_before [4];
    int          units;
    int          number;
    realtime     deadline;

    // Quiet link and local port
    deadline = $realtime + 20000.0;
    while (!units_gated()) begin
      if ($realtime > deadline) begin
        fail("traffic ahead of the gated headers never ended");
      end
      wait_ns(20.0);
    end
    wait_ns(1500.0);

    // One gate at a time
    for (int gate = 1; gate < 16; gate++) begin
      gate_expectations(gate, units, expected_errors, expected_flits);
      if (units == 0) begin
        continue;
      end
      number = gated_sequence(gate);
      reg_read(REG_HEADER_ERRORS, value);
      errors = int'(value[15:0]);
      pulses_before = pulse_flits;
      gate_open[gate] = 1'b1;
      wait_ns(GATE_WAIT_NS);

      reg_read(REG_HEADER_ERRORS, value);
      errors = (int'(value[15:0]) - errors) & 32'hFFFF;
      if (errors != expected_errors) begin
        fail($sformatf("HEADER_ERRORS rose by %0d behind gate %0d, expected %0d", errors, gate, expected_errors));
      end
      if (number >= 0 && replay_released(gate, number) && expect_pointer - segment_first <= number) begin
        fail($sformatf("batch %0d behind gate %0d not replayed: replay at batch %0d", number, gate,
                       expect_pending() ? expect_sequence() : -1));
      end
      for (int peer = 0; peer < 4; peer++) begin
        if (pulse_flits[peer] - pulses_before[peer] != expected_flits[peer]) begin
          fail($sformatf("flit credit pulses of source %0d returned %0d flits behind gate %0d, expected %0d", peer,
                         pulse_flits[peer] - pulses_before[peer], gate, expected_flits[peer]));
        end
      end
    end
  endtask

  task automatic run_link_errors();
    logic [31:0] value;
    logic [31:0] bad_blocks [8];
    int          crc;
    int          lost;
    int          header;
    int          link;
    power_up();
    configure(32'h0);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    check_gated_groups();
    finish_segment(40000.0);

    // Interrupts
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] !== 4'hF) begin
      fail($sformatf("IRQ_STATUS %h after every kind of error", value));
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with every enable off");
    end
    reg_write(REG_IRQ_ENABLE, 32'h1);
    wait_ns(30.0);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with a CRC error enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_ns(30.0);
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] !== 4'hE || apb_irq !== 1'b0) begin
      fail($sformatf("IRQ_STATUS %h and apb_irq %b after clearing bit 0", value, apb_irq));
    end
    reg_write(REG_IRQ_STATUS, 32'hE);
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] !== 4'h0) begin
      fail($sformatf("IRQ_STATUS %h after clearing every bit", value));
    end

    // Sixteen bad sync headers at least before each lock loss
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_BAD_BLOCKS, bad_blocks[lane]);
      if (bad_headers_sent[lane] > 0 ? bad_blocks[lane][15:0] < 16'd16 : bad_blocks[lane][15:0] != 16'd0) begin
        fail($sformatf("BAD_BLOCKS of lane %0d reads %0d after %0d bad sync headers", lane, bad_blocks[lane][15:0], bad_headers_sent[lane]));
      end
    end

    // Unknown control blocks on an idle link are counted and dropped
    read_counters(crc, lost, header, link);
    for (int lane = 0; lane < 8; lane++) begin
      unknown_block_requests[lane] = lane + 1;
    end
    wait_ns(300.0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_BAD_BLOCKS, value);
      if (value[15:0] - bad_blocks[lane][15:0] != 16'(lane + 1)) begin
        fail($sformatf("BAD_BLOCKS of lane %0d rose by %0d for %0d unknown control blocks", lane,
                       value[15:0] - bad_blocks[lane][15:0], lane + 1));
      end
    end
    read_counters(crc_base, lost_base, header_base, link_base);
    if (link_base != link || header_base != header) begin
      fail("unknown control blocks caused a link loss or a header error");
    end
  endtask

  // A disabled lane shows neither lock nor enable, also to an access in the
  // first cycle after an APB reset
  task automatic check_disabled_status();
    logic [31:0] value;
    logic        error;
    realtime     deadline;

    // Every lane disabled
    for (int lane = 0; lane < 8; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h0);
    end
    deadline = $realtime + 2000.0;
    for (int lane = 0; lane < 8; lane++) begin
      forever begin
        lane_read(lane, LANE_STATUS, value);
        if (value[2:0] === 3'b000) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("lane %0d LANE_STATUS %h after disabling it", lane, value));
        end
      end
    end

    // A disabled lane's datapath is held in reset, so once every status bit
    // has crossed it shows no PRBS lock and no lane half reset either (bit 5,
    // the sticky overflow, is left out)
    wait_ns(200.0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[4:0] !== 5'b00000) begin
        fail($sformatf("lane %0d LANE_STATUS %h, disabled for 200 ns", lane, value));
      end
    end

    // One APB reset per lane read
    for (int lane = 0; lane < 8; lane++) begin
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      repeat (8) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_access(1'b0, lane_address(lane, LANE_STATUS), 32'd0, value, error);
      if (value[4:0] !== 5'b00000 || error !== 1'b0) begin
        fail($sformatf("disabled lane %0d LANE_STATUS %h, pslverr %b, in the first cycle after an APB reset", lane, value, error));
      end
    end
  endtask

  // Requests to the partition in the first APB cycle after its apb_rst_n
  // rises, with the lane locked and enabled: reads of LANE_CONTROL and
  // BAD_BLOCKS, then a write of 0 to LANE_CONTROL. Every request is made
  // before the first miss is reported.
  task automatic check_partition_first_cycle();
    logic [31:0] value;
    logic [31:0] expected;
    int          ack_cycle;
    int          misses;
    string       miss;
    string       name;
    string       answer;
    realtime     deadline;
    partition_power_up();
    misses = 0;
    miss   = "";
    for (int trial = 0; trial < 3; trial++) begin

      // apb_rst_n low for 9 cycles, rising just after edge E0
      @(posedge apb_clk);
      #(PIN_DELAY_NS);
      partition_apb_rst_n = 1'b0;
      repeat (9) @(posedge apb_clk);
      fork
        #(PIN_DELAY_NS) partition_apb_rst_n = 1'b1;
      join_none

      // Request from E0 to E1
      case (trial)
        0: begin
          name     = "read of LANE_CONTROL";
          expected = 32'h1;
          partition_access(1'b0, LANE_CONTROL, 32'd0, value, ack_cycle);
        end
        1: begin
          name     = "read of BAD_BLOCKS";
          expected = 32'h0;
          partition_access(1'b0, LANE_BAD_BLOCKS, 32'd0, value, ack_cycle);
        end
        default: begin
          name     = "write of 0 to LANE_CONTROL";
          expected = 32'h0;
          partition_access(1'b1, LANE_CONTROL, 32'd0, value, ack_cycle);
        end
      endcase
      answer = (ack_cycle < 0) ? "no reg_ack in 40 cycles"
                               : $sformatf("reg_ack in cycle c+%0d, reg_rdata %h", ack_cycle, value);
      $display("partition %0s in the first cycle after apb_rst_n: %0s", name, answer);
      if ((ack_cycle != 2 || value !== expected) && miss == "") begin
        miss = $sformatf("%0s in the first cycle after apb_rst_n: %0s, expected reg_ack in cycle c+2 and %h",
                         name, answer, expected);
      end
      misses += (ack_cycle != 2 || value !== expected);
    end

    // The write is applied and the lane disabled
    partition_request(1'b0, LANE_CONTROL, 32'd0, value);
    if (value !== 32'h0 && miss == "") begin
      miss = $sformatf("partition LANE_CONTROL reads %h after a write of 0 in the first cycle after apb_rst_n", value);
    end
    misses += (value !== 32'h0);
    deadline = $realtime + 1000.0;
    forever begin
      partition_request(1'b0, LANE_STATUS, 32'd0, value);
      if (value[2:0] === 3'b000 || $realtime > deadline) begin
        break;
      end
    end
    if (value[2:0] !== 3'b000 && miss == "") begin
      miss = $sformatf("partition LANE_STATUS %h after a write of 0 to LANE_CONTROL in the first cycle after apb_rst_n", value);
    end
    misses += (value[2:0] !== 3'b000);
    if (miss != "") begin
      fail($sformatf("%0d misses, the first: %0s", misses, miss));
    end
    partition_power_down();
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic        error;
    realtime     deadline;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    wait_batches(6, 10000.0);

    // APB reset alone, then an access in its first cycle
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (8) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'd0, value, error);
    if (value !== DESIGN_ID || error !== 1'b0) begin
      fail($sformatf("ID reads %h, pslverr %b, in the first cycle after an APB reset", value, error));
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after an APB reset");
    end
    reg_read(REG_CONTROL, value);
    if (value !== 32'(die)) begin
      fail($sformatf("CONTROL reads %h after an APB reset", value));
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_CONTROL, value);
      if (value !== 32'd1) begin
        fail($sformatf("LANE_CONTROL of lane %0d reads %h after an APB reset", lane, value));
      end
    end
    check_lanes(1'b1);
    read_counters(crc_base, lost_base, header_base, link_base);

    // APB reset in each step of a CONTROL update into the core
    for (int step = 0; step < 8; step++) begin
      reg_write(REG_CONTROL, 32'(die));
      repeat (step / 2) @(negedge apb_clk);
      if (step % 2 != 0) begin
        @(posedge apb_clk);
      end
      apb_rst_n = 1'b0;
      repeat (8) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      poll_status(1, 1'b0, 1000.0, "CONTROL update pending after an APB reset");
    end
    reg_write(REG_CONTROL, 32'(die));
    poll_status(1, 1'b0, 2000.0, "CONTROL update never applied");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    read_counters(crc_base, lost_base, header_base, link_base);

    // APB reset in each step of a lane register read, which is abandoned
    for (int step = 0; step < 12; step++) begin
      @(negedge apb_clk);
      apb_psel    = 1'b1;
      apb_pwrite  = 1'b0;
      apb_paddr   = lane_address(step % 8, LANE_CONTROL);
      @(negedge apb_clk);
      apb_penable = 1'b1;
      repeat (step) @(negedge apb_clk);
      apb_rst_n   = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      repeat (8) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      lane_read(step % 8, LANE_CONTROL, value);
      if (value !== 32'h1) begin
        fail($sformatf("lane %0d LANE_CONTROL %h after an APB reset in step %0d of a read", step % 8, value, step));
      end
      lane_read(step % 8, LANE_STATUS, value);
      if (value[4:0] !== 5'b00011) begin
        fail($sformatf("lane %0d LANE_STATUS %h after an APB reset in step %0d of a read", step % 8, value, step));
      end
    end

    // APB reset in each step of a LANE_CONTROL write of the value in use.
    // The lane applies the update or never sees it, and keeps its enable.
    for (int step = 0; step < 12; step++) begin
      @(negedge apb_clk);
      apb_psel    = 1'b1;
      apb_pwrite  = 1'b1;
      apb_paddr   = lane_address(step % 8, LANE_CONTROL);
      apb_pwdata  = 32'h1;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      repeat (step) @(negedge apb_clk);
      apb_rst_n   = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      repeat (8) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      deadline  = $realtime + 1000.0;
      forever begin
        lane_read(step % 8, LANE_STATUS, value);
        if (value[4:0] === 5'b00011) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("lane %0d LANE_STATUS %h after an APB reset in step %0d of a write", step % 8, value, step));
        end
      end
    end
    reg_read(REG_LINK_LOSSES, value);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("LINK_LOSSES %0d after APB resets in LANE_CONTROL writes", value[15:0]));
    end
    poll_status(0, 1'b1, 100.0, "link lost after APB resets in LANE_CONTROL writes");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    read_counters(crc_base, lost_base, header_base, link_base);

    // Unmapped and read-only addresses
    @(negedge apb_clk);
    apb_access(1'b0, 12'h030, 32'd0, value, error);
    if (error !== 1'b1 || value !== 32'd0) begin
      fail($sformatf("read of unmapped 0x030 gave %h, pslverr %b", value, error));
    end
    @(negedge apb_clk);
    apb_access(1'b1, 12'h3F0, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b1) begin
      fail("write of unmapped 0x3F0 without pslverr");
    end
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID, value);
    if (value !== DESIGN_ID) begin
      fail($sformatf("ID reads %h after a write", value));
    end
    finish_segment(40000.0);
    check_disabled_status();
    check_partition_first_cycle();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int          crc;
    int          lost;
    int          header;
    int          link;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    wait_batches(8, 10000.0);

    // Core reset alone in mid-traffic, just after a CONTROL update starts
    reg_write(REG_CONTROL, 32'(die));
    core_reset_in_traffic();
    poll_status(1, 1'b0, 1000.0, "CONTROL update pending after a core reset");
    read_counters(crc, lost, header, link);
    if (crc != 0 || lost != 0 || header != 0) begin
      fail($sformatf("counters %0d %0d %0d after a core reset", crc, lost, header));
    end
    reg_read(REG_NEXT_SEQUENCE, value);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("NEXT_SEQUENCE %0d after a core reset", value[15:0]));
    end
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after a core reset");
    begin_segment();
    finish_segment(20000.0);

    // Core reset in each cycle of a CONTROL update into the core. The update
    // is taken or lost and never left pending, and the core ends with die
    // number 0 either way.
    for (int step = 0; step < 32; step++) begin
      reg_write(REG_CONTROL, 32'h2);
      repeat (step) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (32) @(negedge core_clk);
      core_rst_n = 1'b1;
      poll_status(1, 1'b0, 1000.0, $sformatf("CONTROL update pending after a core reset in cycle %0d", step));
      reg_read(REG_CONTROL, value);
      if (value !== 32'h0) begin
        fail($sformatf("CONTROL reads %h after a core reset in cycle %0d of its update", value, step));
      end
    end

    // Core reset with lanes 0 to 3 disabled
    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h0);
    end
    poll_status(0, 1'b0, 2000.0, "link up with lanes disabled");
    for (int lane = 0; lane < 4; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[1] !== 1'b0 || value[2] !== 1'b0) begin
        fail($sformatf("LANE_STATUS of disabled lane %0d reads %h", lane, value));
      end
    end
    core_reset();
    wait_ns(300.0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h1);
    end
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after enabling the lanes");
    begin_segment();
    finish_segment(20000.0);

    // Core reset with the clocks of lanes 4 to 7 stopped, and a LANE_CONTROL
    // update that waits for each of those lanes
    for (int lane = 4; lane < 8; lane++) begin
      lane_run[lane] = 1'b0;
    end
    wait_ns(100.0);
    for (int lane = 4; lane < 8; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h1);
    end
    core_reset();
    wait_ns(300.0);
    for (int lane = 4; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[2] !== 1'b1) begin
        fail($sformatf("lane %0d LANE_STATUS %h, LANE_CONTROL update not pending with the lane clock stopped", lane, value));
      end
    end
    for (int lane = 4; lane < 8; lane++) begin
      lane_run[lane] = 1'b1;
      resync_requests[lane]++;
    end
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after restarting the lane clocks");
    for (int lane = 4; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[2:1] !== 2'b01) begin
        fail($sformatf("lane %0d LANE_STATUS %h after its clock restarted", lane, value));
      end
    end
    begin_segment();
    finish_segment(20000.0);
    check_lanes(1'b1);
  endtask

  // Lane reset requests on an idle link. Alignment starts again once the
  // lane has locked, and the next marker set completes it, so the link is
  // back within a few marker spacings. Six are allowed, which covers the
  // hunt for block lock and a restart while the lane still hunts.
  task automatic check_request_realignment();
    realtime start;
    realtime limit;
    limit = 6 * MARKER_PERIOD * 2.0625 * pacer_ns;
    for (int trial = 0; trial < 4; trial++) begin
      start = $realtime;
      lane_write(0, LANE_CONTROL, 32'h5);
      poll_status(0, 1'b0, 1000.0, "link stayed up through a lane reset request");
      poll_status(0, 1'b1, limit - ($realtime - start),
                  $sformatf("link not realigned within %0.0f ns of lane reset request %0d", limit, trial));
      wait_ns(100.0 + 50.0 * trial);
    end
  endtask

  // Lane 0 runs 30 words ahead of the other lanes, so each marker waits in
  // its deskew buffer for about 30 ns before their copies arrive. In each
  // trial lane 0 is reset from the PHY, or disabled and enabled again over
  // APB, while a marker waits there. The link must come back in step at
  // the first marker set after the lane locks, with a single loss, and
  // carry the trial's batches, which wait behind the trial's gate until
  // the link is up.
  localparam int EARLY_LEAD = 30;

  task automatic marker_reset_trial(input int trial, input logic disable_lane, input real delay_ns, input int cycles);
    logic [31:0] value;
    int          losses;
    real         spacing_ns;
    spacing_ns = MARKER_PERIOD * 2.0625 * pacer_ns;
    reg_read(REG_LINK_LOSSES, value);
    losses = int'(value[15:0]);

    // Marker block at the pins of lane 0
    @(delivered_slot[0]);
    while (delivered_slot[0] % MARKER_PERIOD != 0) begin
      @(delivered_slot[0]);
    end
    wait_ns(delay_ns);

    // Lane 0 out and back
    if (disable_lane) begin
      lane_write(0, LANE_CONTROL, 32'h0);
      poll_status(0, 1'b0, 1000.0, $sformatf("link up with lane 0 disabled in trial %0d", trial));
      lane_write(0, LANE_CONTROL, 32'h1);
    end else begin
      reset_length[0] = cycles;
      reset_requests[0]++;
      poll_status(0, 1'b0, 1000.0, $sformatf("link up through a reset of lane 0 in trial %0d", trial));
    end
    poll_status(0, 1'b1, 6 * spacing_ns, $sformatf("link not realigned after trial %0d", trial));

    // Batches after the realignment, and a single loss
    gate_open[trial + 1] = 1'b1;
    wait_ns(3 * spacing_ns);
    reg_read(REG_LINK_LOSSES, value);
    losses = (int'(value[15:0]) - losses) & 32'hFFFF;
    if (losses != 1) begin
      fail($sformatf("LINK_LOSSES rose by %0d in trial %0d with a marker in the deskew buffer of lane 0, expected 1", losses, trial));
    end
    poll_status(0, 1'b1, 100.0, $sformatf("link lost again after trial %0d", trial));
    wait_batches(4 * (trial + 1), 5000.0);
  endtask

  task automatic check_marker_resets();
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew[lane] = (lane == 0) ? 0 : EARLY_LEAD;
    end
    core_reset();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned with lane 0 early");
    begin_segment();

    // Lane resets of 16 to 23 cycles, 15 to 25 ns after the marker
    marker_reset_trial(0, 1'b0, 15.0, 16);
    marker_reset_trial(1, 1'b0, 20.0, 19);
    marker_reset_trial(2, 1'b0, 25.0, 23);

    // A LANE_CONTROL write reaches the lane a few APB cycles after it
    // starts, so the disables start 20 and 8 ns before the next marker
    marker_reset_trial(3, 1'b1, MARKER_PERIOD * 2.0625 * pacer_ns - 20.0, 16);
    marker_reset_trial(4, 1'b1, MARKER_PERIOD * 2.0625 * pacer_ns - 8.0, 16);
    extra_link_losses = 5;
    finish_segment(20000.0);
  endtask

  // Lanes 1 and 2 lead the other six, and markers come every 64 blocks,
  // the closest spacing allowed. In each trial lane 7 gets bad sync
  // headers on one or three data blocks in a row and keeps block lock, so
  // its next marker fails the set check and the search times out before
  // it restarts. The link must come back in step with a single loss. The
  // trial's local batches are sent through the error, and its peer
  // batches wait behind the next gate until the link is up.
  localparam int ERROR_TRIALS = 3;

  // Payload flits that a peer has sent in the segment so far
  function automatic int flits_sent(input int peer);
    int sent;
    sent = 0;
    for (int index = 0; index < unit_next[peer]; index++) begin
      sent += record_field(link_records[unit_pointer[peer][index]], 263, 9);
    end
    return sent;
  endfunction

  task automatic late_lane_error_trial(input int trial, input int lead, input int bad_blocks);
    logic [31:0] value;
    int          losses;
    int          bad_counted;
    int          bad_sent;
    int          slot;
    int          peer;
    real         spacing_ns;
    realtime     deadline;
    spacing_ns = marker_period * 2.0625 * pacer_ns;
    reg_read(REG_LINK_LOSSES, value);
    losses = int'(value[15:0]);
    lane_read(7, LANE_BAD_BLOCKS, value);
    bad_counted = int'(value[15:0]);
    bad_sent    = bad_headers_sent[7];

    // Credit sync flits of one peer keep data blocks on every lane. They
    // carry the peer's count of flits sent, so the writer takes them
    // without a header error or a flit credit, wherever lane 7 cuts them.
    peer        = (die + 1) % 4;
    filler_flit = sync_flit(peer, flits_sent(peer));
    link_filler = 1'b1;
    gate_open[2 * trial + 1] = 1'b1;

    // Bad sync headers about 48 blocks ahead of a marker
    slot = released_slots + 4;
    while (slot % marker_period != marker_period / 4) begin
      slot++;
    end
    corrupt_until[7] = slot + bad_blocks;
    corrupt_from[7]  = slot;

    // One loss, then the link up again
    deadline = $realtime + 3 * spacing_ns;
    forever begin
      reg_read(REG_LINK_LOSSES, value);
      if (int'(value[15:0]) != losses) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("no link loss after %0d bad sync headers on lane 7 in trial %0d", bad_blocks, trial));
      end
      wait_ns(20.0);
    end
    poll_status(0, 1'b1, 6 * spacing_ns, $sformatf("link not realigned after trial %0d", trial));
    link_filler = 1'b0;

    // Batches after the realignment, and a single loss
    gate_open[2 * trial + 2] = 1'b1;
    wait_ns(3 * spacing_ns);
    reg_read(REG_LINK_LOSSES, value);
    losses = (int'(value[15:0]) - losses) & 32'hFFFF;
    if (losses != 1) begin
      fail($sformatf("LINK_LOSSES rose by %0d after %0d bad sync headers on lane 7 with lanes 1 and 2 %0d words ahead, expected 1",
                     losses, bad_blocks, lead));
    end
    poll_status(0, 1'b1, 100.0, $sformatf("link lost again after trial %0d", trial));

    // Lane 7 counted the bad headers and kept block lock
    lane_read(7, LANE_BAD_BLOCKS, value);
    if (int'(value[15:0]) - bad_counted != bad_headers_sent[7] - bad_sent) begin
      fail($sformatf("BAD_BLOCKS of lane 7 rose by %0d for %0d bad sync headers", int'(value[15:0]) - bad_counted,
                     bad_headers_sent[7] - bad_sent));
    end
    lane_read(7, LANE_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("lane 7 LANE_STATUS %h after %0d bad sync headers", value, bad_blocks));
    end
    wait_batches(8 * (trial + 1), 5000.0);
  endtask

  // Three trials at each lead, from a core reset
  task automatic check_late_lane_errors();
    int leads [2] = '{14, 30};
    marker_period = CLOSE_MARKERS;
    lane_ppm[1]   = 300;
    lane_ppm[2]   = 300;
    foreach (leads[index]) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_skew[lane] = (lane == 1 || lane == 2) ? 0 : leads[index];
      end
      for (int gate = 0; gate < 16; gate++) begin
        gate_open[gate] = 1'b0;
      end
      core_reset();
      configure(32'hF);
      poll_status(0, 1'b1, 10000.0, $sformatf("link never aligned with lanes 1 and 2 %0d words ahead", leads[index]));
      begin_segment();
      for (int trial = 0; trial < ERROR_TRIALS; trial++) begin
        late_lane_error_trial(trial, leads[index], (trial == ERROR_TRIALS - 1) ? 1 : 3);
      end
      extra_link_losses = ERROR_TRIALS;
      finish_segment(20000.0);
    end
  endtask

  task automatic run_lane_reset();
    logic [31:0] value;
    logic        error;
    realtime     deadline;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();

    // Reset of lane 4 from the PHY, then a register access as it ends
    @(negedge lane_rst_n[4]);
    @(posedge lane_rst_n[4]);
    @(negedge apb_clk);
    apb_access(1'b0, lane_address(4, LANE_STATUS), 32'd0, value, error);
    if (error !== 1'b0) begin
      fail("LANE_STATUS read after a lane reset ended with pslverr");
    end

    // Lane disabled in mid-batch and enabled again
    deadline = $realtime + 20000.0;
    while (fault_notices < 1) begin
      if ($realtime > deadline) begin
        fail("lane disable point never reached");
      end
      wait_ns(10.0);
    end
    lane_write(fault_notice_lane, LANE_CONTROL, 32'h0);
    poll_status(0, 1'b0, 2000.0, "link up with a lane disabled");
    lane_read(fault_notice_lane, LANE_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("LANE_STATUS of disabled lane %0d reads %h", fault_notice_lane, value));
    end
    lane_write(fault_notice_lane, LANE_CONTROL, 32'h1);

    // Lane reset by request in mid-batch
    while (fault_notices < 2) begin
      if ($realtime > deadline) begin
        fail("lane reset request point never reached");
      end
      wait_ns(10.0);
    end
    lane_write(fault_notice_lane, LANE_CONTROL, 32'h5);
    lane_read(fault_notice_lane, LANE_CONTROL, value);
    if (value !== 32'h1) begin
      fail($sformatf("LANE_CONTROL reads %h after a reset request", value));
    end
    finish_segment(40000.0);
    check_lanes(1'b0);
    check_request_realignment();
    check_marker_resets();
    check_late_lane_errors();
  endtask

  // A disabled lane's clock is gated, so bit errors still waiting to be
  // counted stay in the lane and PRBS_ERROR_BITS holds still. PRBS mode on
  // a stream of 64b/66b blocks fails about half the bits of every word,
  // which fills that store before the lane is disabled.
  task automatic check_disabled_counters();
    logic [31:0] value;
    logic [31:0] first;
    realtime     deadline;
    for (int lane = 0; lane < 8; lane++) begin
      // PRBS mode, then disabled
      for (int step = 0; step < 2; step++) begin
        lane_write(lane, LANE_CONTROL, (step == 0) ? 32'h3 : 32'h0);
        deadline = $realtime + 2000.0;
        forever begin
          lane_read(lane, LANE_STATUS, value);
          if (value[2:1] === ((step == 0) ? 2'b01 : 2'b00)) begin
            break;
          end
          if ($realtime > deadline) begin
            fail($sformatf("lane %0d LANE_STATUS %h, LANE_CONTROL update never applied", lane, value));
          end
        end
      end

      // Count held while the clock is gated
      lane_read(lane, LANE_PRBS_BITS, first);
      wait_ns(250.0);
      lane_read(lane, LANE_PRBS_BITS, value);
      if (value !== first) begin
        fail($sformatf("PRBS_ERROR_BITS of disabled lane %0d moved from %0d to %0d", lane, first, value));
      end
      lane_write(lane, LANE_CONTROL, 32'h1);
    end
  endtask

  // A lane reset requested while the partition's lane clock is stopped is
  // applied when the clock restarts, 20 to 30 ns after the write at phases
  // 0.514 ns apart. LANE_STATUS bit 4 must then read 1 in some APB cycle,
  // since the APB halves of the counters are held in reset with the lane
  // halves. A read samples one cycle in three, so each restart is repeated
  // three times with the reads one cycle later each time.
  task automatic check_partition_reset_phases();
    logic [31:0] value;
    realtime     deadline;
    real         restart_ns;
    logic        seen;
    int          misses;
    string       miss;
    partition_power_up();
    misses = 0;
    miss   = "";
    for (int phase = 0; phase < 20; phase++) begin
      restart_ns = 20.05 + 0.514 * phase;
      seen       = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin

        // PRBS mode on idle blocks fails about half the bits of every word,
        // so the error counters run.
        partition_request(1'b1, LANE_CONTROL, 32'h3, value);
        deadline = $realtime + 1000.0;
        do begin
          partition_request(1'b0, LANE_STATUS, 32'd0, value);
          if ($realtime > deadline) begin
            fail($sformatf("partition LANE_STATUS %h, PRBS mode never applied", value));
          end
        end while (value[2:1] !== 2'b01);
        partition_request(1'b0, LANE_PRBS_WORDS, 32'd0, value);
        if (value[15:0] == 16'd0) begin
          fail("partition PRBS_ERROR_WORDS still 0 in PRBS mode on idle blocks");
        end

        // Reset request, clock restart and LANE_STATUS reads
        partition_lane_run = 1'b0;
        @(posedge apb_clk);
        fork
          begin
            #(restart_ns);
            partition_lane_run = 1'b1;
          end
          begin
            partition_request(1'b1, LANE_CONTROL, 32'h7, value);
            repeat (offset) @(posedge apb_clk);
            for (int read = 0; read < 2; read++) begin
              partition_request(1'b0, LANE_STATUS, 32'd0, value);
              seen |= value[4];
            end
          end
        join
      end
      if (!seen && miss == "") begin
        miss = $sformatf("LANE_STATUS bit 4 never read 1 after a lane clock restart %0.3f ns after a reset request",
                         restart_ns);
      end
      misses += !seen;
    end
    $display("partition lane reset requests with the lane clock stopped: %0d of 20 restarts unseen in LANE_STATUS", misses);
    if (miss != "") begin
      fail($sformatf("%0d of 20 restarts missed, the first: %0s", misses, miss));
    end
    partition_power_down();
  endtask

  task automatic run_prbs();
    logic [31:0] value;
    logic [31:0] words [8];
    logic [31:0] bits [8];
    realtime     deadline;
    power_up();

    // The partition check runs beside the rest of the run, since it shares
    // only apb_clk with it.
    fork
      begin
        check_partition_reset_phases();
        partition_check_done = 1'b1;
      end
    join_none
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    wait_batches(8, 10000.0);

    // PRBS31 on every lane
    for (int lane = 0; lane < 8; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h3);
      lane_prbs[lane] = 1'b1;
    end
    wait_ns(300.0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_CONTROL, value);
      if (value !== 32'h3) begin
        fail($sformatf("lane %0d LANE_CONTROL reads %h after writing 3", lane, value));
      end
      lane_read(lane, LANE_STATUS, value);
      if (value[3:1] !== 3'b101) begin
        fail($sformatf("no PRBS lock on lane %0d, LANE_STATUS %h", lane, value));
      end
      lane_read(lane, LANE_PRBS_WORDS, words[lane]);
      lane_read(lane, LANE_PRBS_BITS, bits[lane]);
      prbs_requests[lane] += lane + 1;
    end
    wait_ns(900.0);

    // Each bit error is seen three times by the self-synchronizing checker,
    // in two words because the error sits at bit 8
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_PRBS_WORDS, value);
      if (value[15:0] - words[lane][15:0] != 16'(2 * (lane + 1))) begin
        fail($sformatf("lane %0d PRBS_ERROR_WORDS rose by %0d for %0d errors", lane, value[15:0] - words[lane][15:0], lane + 1));
      end
      lane_read(lane, LANE_PRBS_BITS, value);
      if (value[15:0] - bits[lane][15:0] != 16'(3 * (lane + 1))) begin
        fail($sformatf("lane %0d PRBS_ERROR_BITS rose by %0d for %0d errors", lane, value[15:0] - bits[lane][15:0], lane + 1));
      end
      lane_read(lane, LANE_STATUS, value);
      if (value[3] !== 1'b1) begin
        fail($sformatf("PRBS lock of lane %0d not regained, LANE_STATUS %h", lane, value));
      end
    end

    // Errors every 24 words keep PRBS lock off, since it needs 32 clean words
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_PRBS_WORDS, words[lane]);
      lane_read(lane, LANE_PRBS_BITS, bits[lane]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      prbs_spacing[lane]  = 24;
      prbs_requests[lane] += 40;
    end
    wait_ns(80.0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_STATUS, value);
      if (value[3] !== 1'b0) begin
        fail($sformatf("PRBS lock on lane %0d with an error every 24 words, LANE_STATUS %h", lane, value));
      end
    end
    wait_ns(700.0);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, LANE_PRBS_WORDS, value);
      if (value[15:0] - words[lane][15:0] != 16'd80) begin
        fail($sformatf("lane %0d PRBS_ERROR_WORDS rose by %0d for 40 errors", lane, value[15:0] - words[lane][15:0]));
      end
      lane_read(lane, LANE_PRBS_BITS, value);
      if (value[15:0] - bits[lane][15:0] != 16'd120) begin
        fail($sformatf("lane %0d PRBS_ERROR_BITS rose by %0d for 40 errors", lane, value[15:0] - bits[lane][15:0]));
      end
      lane_read(lane, LANE_STATUS, value);
      if (value[3] !== 1'b1) begin
        fail($sformatf("PRBS lock of lane %0d not regained, LANE_STATUS %h", lane, value));
      end
    end

    // Back to traffic
    for (int lane = 0; lane < 8; lane++) begin
      lane_write(lane, LANE_CONTROL, 32'h1);
      lane_prbs[lane] = 1'b0;
    end
    poll_status(0, 1'b1, 10000.0, "link never aligned after PRBS mode");
    extra_link_losses = 1;
    gate_open[2] = 1'b1;
    finish_segment(40000.0);
    check_lanes(1'b0);
    check_disabled_counters();
    wait (partition_check_done);
  endtask

  task automatic mark_lost(input int number, input logic refused);
    logic [31:0] value;
    reg_write(REG_MARK_LOST, 32'(number));
    poll_status(2, 1'b0, 2000.0, "mark request never taken");
    reg_read(REG_STATUS, value);
    if (value[3] !== refused) begin
      fail($sformatf("mark of batch %0d: STATUS %h", number, value));
    end
  endtask

  task automatic run_mark_lost();
    logic [31:0] value;
    int          crc;
    int          lost;
    int          refused_lost;
    int          header;
    int          link;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();

    // The replay waits for batch 7, the first of two whose headers were lost
    wait_batches(7, 10000.0);
    wait_ns(500.0);
    if (expect_sequence() != 7 || rep_valid === 1'b1) begin
      fail("replay did not stop at batch 7");
    end
    reg_read(REG_NEXT_SEQUENCE, value);
    if (value[15:0] !== 16'd7) begin
      fail($sformatf("NEXT_SEQUENCE %0d while batch 7 is missing", value[15:0]));
    end
    read_counters(crc, lost, header, link);

    // Refused: the local die, a number taken, the first two past the window
    mark_lost(14, 1'b1);
    mark_lost(3, 1'b1);
    mark_lost(7 + 32, 1'b1);
    mark_lost(7 + 36, 1'b1);
    read_counters(crc, refused_lost, header, link);
    if (refused_lost != lost) begin
      fail("a refused mark changed LOST_BATCHES");
    end

    // Accepted, which enters batches 7 and 11 lost
    mark_lost(11, 1'b0);
    wait_batches(12, 2000.0);
    gate_open[3] = 1'b1;
    finish_segment(40000.0);
  endtask

  task automatic run_reset_mix();
    logic [31:0] value;
    logic        error;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();
    wait_batches(6, 10000.0);

    // Every reset together in mid-traffic, each at its minimum length, at a
    // point drawn from the seed
    wait_ns(0.25 * $urandom_range(400));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      reset_requests[lane]++;
    end
    abandon_segment();
    fork
      begin
        repeat (32) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge apb_clk);
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after every reset");
    begin_segment();
    finish_segment(20000.0);

    // APB and lane resets together, then an access in the first APB cycle
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      reset_requests[lane]++;
    end
    repeat (8) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'd0, value, error);
    if (value !== DESIGN_ID || error !== 1'b0) begin
      fail($sformatf("ID reads %h, pslverr %b, after APB and lane resets", value, error));
    end
    reg_read(REG_CONTROL, value);
    if (value !== 32'(die)) begin
      fail($sformatf("CONTROL reads %h after APB and lane resets", value));
    end
    poll_status(0, 1'b1, 10000.0, "link never aligned after APB and lane resets");

    // APB and core resets together
    @(negedge core_clk);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    fork
      begin
        repeat (32) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_access(1'b0, REG_ID, 32'd0, value, error);
        if (value !== DESIGN_ID || error !== 1'b0) begin
          fail($sformatf("ID reads %h, pslverr %b, after APB and core resets", value, error));
        end
      end
    join
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after APB and core resets");

    // Lane 2 leaves reset from 12 ns before to 12 ns after the core
    for (int offset = -12; offset <= 12; offset += 4) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      fork
        begin
          repeat (32) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          wait_ns(32 * core_period_ns - 16.0 + offset);
          reset_requests[2]++;
        end
      join
      wait_ns(40.0);
    end
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned after the reset sequence");
    begin_segment();
    finish_segment(20000.0);
  endtask

  // A copy of the header of B + 32 follows the trailer of B - 1 by a few
  // flits. N moves past B in the cycle in which B is issued, and a header
  // judged in the following cycle sees the new window, so the copy is
  // refused in the cycle of that advance and accepted in the cycle after.
  // The cycles come from the pins: the trailer is in the flit register 6
  // cycles before the first word of B - 1 is on rep_data and B is issued 4
  // cycles before its word, as the latency table gives. The header follows
  // the trailer by the time between them at the latest lane, which leaves
  // it one of two cycles, so only a trial whose two cycles lie on the same
  // side of the advance is judged.
  function automatic realtime flit_arrival(input int slot, input int word);
    realtime latest;
    latest = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (slot_arrival[lane][slot % RING] + word * 1.0 > latest) begin
        latest = slot_arrival[lane][slot % RING] + word * 1.0;
      end
    end
    return latest;
  endfunction

  task automatic wait_notice(input int count, input real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (notice_count < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("link notice %0d never came", count));
      end
      wait_ns(5.0);
    end
  endtask

  task automatic run_window_edge();
    logic [31:0] value;
    logic        refused;
    realtime     deadline;
    realtime     spread;
    int          number;
    int          fillers;
    int          errors;
    int          edge_slot;
    int          edge_word;
    int          trailer_slot_here;
    int          trailer_cycle_here;
    int          advance_cycle;
    int          earliest;
    int          trials;
    int          edge_trials;
    int          late_trials;
    string       miss;
    power_up();
    configure(32'hF);
    poll_status(0, 1'b1, 10000.0, "link never aligned");
    begin_segment();

    // Trials in the case
    trials = 0;
    for (int pointer = 0; pointer < RECORDS && record_kind(link_records[pointer]) < RECORD_SEGMENT; pointer++) begin
      if (record_kind(link_records[pointer]) == RECORD_UNIT && link_records[pointer][276] &&
          link_records[pointer][279:277] == NOTICE_TRIAL) begin
        trials++;
      end
    end

    edge_trials = 0;
    late_trials = 0;
    miss        = "";
    for (int trial = 0; trial < trials; trial++) begin

      // Header errors before the copy
      wait_notice(2 * trial + 1, 20000.0);
      number  = notice_sequence;
      fillers = notice_value;
      reg_read(REG_HEADER_ERRORS, value);
      errors = int'(value[15:0]);

      // Copy of the header of B + 32 sent
      wait_notice(2 * trial + 2, 5000.0);
      edge_slot         = notice_slot;
      edge_word         = notice_offset % 2;
      trailer_slot_here = notice_trailer_slot;
      wait_ns(100.0);
      reg_read(REG_HEADER_ERRORS, value);
      errors = (int'(value[15:0]) - errors) & 32'hFFFF;
      if (errors > 1) begin
        fail($sformatf("%0d header errors for one copy of the header of %0d", errors, number + 32));
      end
      refused = (errors == 1);

      // Cycles of the trailer and of the advance past B
      deadline = $realtime + 2000.0;
      while (!first_word_seen[number % SEQUENCES]) begin
        if ($realtime > deadline) begin
          fail($sformatf("batch %0d never replayed", number));
        end
        wait_ns(10.0);
      end
      trailer_cycle_here = first_word_cycle[(number - 1) % SEQUENCES] - 6;
      advance_cycle      = first_word_cycle[number % SEQUENCES] - 4;
      if (advance_cycle != trailer_cycle_here + 3) begin
        fail($sformatf("batch %0d issued %0d cycles after the trailer of %0d, expected 3", number,
                       advance_cycle - trailer_cycle_here, number - 1));
      end
      spread   = flit_arrival(edge_slot, edge_word) - flit_arrival(trailer_slot_here, 0);
      earliest = trailer_cycle_here + int'($floor(spread / core_period_ns)) - advance_cycle;
      $display("trial %0d: header of %0d after %0d fillers, in the flit register %0d or %0d cycles after the advance past %0d: %0s",
               trial, number + 32, fillers, earliest, earliest + 1, number, refused ? "refused" : "accepted");

      // Every trial is run before the first miss is reported
      if (earliest <= -1 && !refused && miss == "") begin
        miss = $sformatf("header of %0d accepted %0d or %0d cycles after the advance past %0d, outside the window",
                         number + 32, earliest, earliest + 1, number);
      end
      if (earliest >= 1 && refused && miss == "") begin
        miss = $sformatf("header of %0d refused %0d or %0d cycles after the advance past %0d, inside the window",
                         number + 32, earliest, earliest + 1, number);
      end
      edge_trials += (earliest == -1);
      late_trials += (earliest == 1);
    end
    if (miss != "") begin
      fail(miss);
    end
    if (edge_trials < 1 || late_trials < 1) begin
      fail($sformatf("%0d trials judged up to the advance and %0d from the cycle after it", edge_trials, late_trials));
    end
    finish_segment(20000.0);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    checks_on            = 1'b0;
    core_rst_n           = 1'b0;
    apb_rst_n            = 1'b0;
    expect_pointer       = 0;
    expect_word          = 0;
    segment_first        = 0;
    words_delivered      = 0;
    batches_delivered    = 0;
    held_valid           = 1'b0;
    held_word            = '0;
    last_word_cycle      = 0;
    last_delivered       = -1;
    last_data_cycle      = 0;
    gap_on               = 1'b0;
    pin_latency          = 1000;
    gap_cycles           = 0;
    streaming_gap_cycles = 0;
    gap_judged_cycles    = 0;
    flit_pulses          = 0;
    skew_slots           = 0;
    for (int peer = 0; peer < 4; peer++) begin
      credit_count[peer] = 0;
      credit_next[peer]  = 0;
      pulse_flits[peer]  = 0;
    end
    #1;
    case (test_name)
      "workload":      run_workload();
      "skew_ppm":      run_skew_ppm();
      "late_local":    run_late_local();
      "replay_stream": run_replay_stream();
      "link_errors":   run_link_errors();
      "apb_reset":     run_apb_reset();
      "core_reset":    run_core_reset();
      "lane_reset":    run_lane_reset();
      "prbs":          run_prbs();
      "mark_lost":     run_mark_lost();
      "reset_mix":     run_reset_mix();
      "window_edge":   run_window_edge();
      default:         fail("unknown test");
    endcase
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
