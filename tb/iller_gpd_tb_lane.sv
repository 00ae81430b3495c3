// ===========================================================================
// iller_gpd_tb_lane.sv  PHY lane model with 64b/66b transmitter
// ===========================================================================

`timescale 1ns/1ps

module iller_gpd_tb_lane (
  input  logic [2:0]  lane_index,
  input  int          ppm,
  input  int          skew_words,
  input  logic        clock_run,
  input  logic        prbs_mode,
  input  int          prbs_error_requests,
  input  int          prbs_error_spacing,
  input  int          resync_requests,
  input  int          unknown_block_requests,
  input  int          reset_requests,
  input  int          reset_cycles,
  input  int          released_slots,
  input  logic [1:0]  slot_kind,
  input  logic [63:0] slot_payload,
  input  int          corrupt_from,
  input  int          corrupt_until,
  input  int          reset_slot,
  input  int          marker_fault_from,
  input  int          marker_fault_until,
  input  logic        marker_fault_drop,
  output int          next_slot,
  output int          delivered_slot,
  output int          bad_headers_sent,
  output int          idles_sent,
  output logic        lane_clk,
  output logic        lane_rst_n,
  output logic [31:0] lane_word
);

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [1:0] SLOT_IDLE   = 2'd1;
  localparam logic [1:0] SLOT_MARKER = 2'd2;
  localparam logic [1:0] SLOT_DATA   = 2'd3;
  localparam int         RESET_CYCLES = 16;
  localparam int         MAX_SKEW     = 64;

  // ===========================================================================
  // Recovered clock
  // ===========================================================================
  // One period in 1000/ppm is 1 ps shorter, or longer for a negative ppm,
  // so that the mean sits ppm away from 1 ns at a time precision of 1 ps.
  int dither;
  int period_ps;

  initial begin
    lane_clk = 1'b0;
    dither   = 0;
    #(0.131 * lane_index + 0.05);
    forever begin
      if (!clock_run) begin
        lane_clk = 1'b0;
        wait (clock_run);
      end
      period_ps = 1000;
      dither += (ppm < 0) ? -ppm : ppm;
      if (dither >= 1000) begin
        dither -= 1000;
        period_ps = (ppm < 0) ? 1001 : 999;
      end
      lane_clk = 1'b1;
      #0.5;
      lane_clk = 1'b0;
      #((period_ps - 500) * 0.001);
    end
  end

  // ===========================================================================
  // Transmitter state
  // ===========================================================================
  logic [57:0]  scrambler;
  logic [127:0] bit_buffer;
  int           buffer_bits;
  int           word_tag [4];
  logic [31:0]  delay_word [MAX_SKEW+1];
  int           delay_tag [MAX_SKEW+1];
  logic [30:0]  prbs_state;
  int           prbs_errors_done;
  int           prbs_spacing;
  int           resyncs_done;
  int           unknown_blocks_sent;
  int           resets_done;
  int           reset_count;
  logic         prbs_previous;

  // ===========================================================================
  // Block coding
  // ===========================================================================
  function automatic logic [63:0] scramble(input logic [63:0] payload);
    logic [63:0] scrambled;
    logic        out_bit;
    for (int index = 0; index < 64; index++) begin
      out_bit          = payload[index] ^ scrambler[38] ^ scrambler[57];
      scrambled[index] = out_bit;
      scrambler        = {scrambler[56:0], out_bit};
    end
    return scrambled;
  endfunction

  function automatic logic [31:0] prbs_word();
    logic [31:0] word;
    logic        out_bit;
    for (int index = 0; index < 32; index++) begin
      out_bit     = prbs_state[30] ^ prbs_state[27];
      word[index] = out_bit;
      prbs_state  = {prbs_state[29:0], out_bit};
    end
    return word;
  endfunction

  // Next block onto the bit buffer
  task automatic append_block();
    logic [1:0]  sync_header;
    logic [63:0] payload;
    int          slot;
    int          last_word;

    slot = -1;
    if (next_slot < released_slots) begin
      slot        = next_slot;
      sync_header = (slot_kind == SLOT_DATA) ? 2'b01 : 2'b10;
      payload     = slot_payload;
      next_slot++;

      // Control block of an unknown type in place of an idle block
      if (slot_kind == SLOT_IDLE && unknown_blocks_sent < unknown_block_requests) begin
        payload = 64'h78;
        unknown_blocks_sent++;
      end

      // Marker with a wrong count, or none at all
      if (slot_kind == SLOT_MARKER && slot >= marker_fault_from && slot < marker_fault_until) begin
        payload = marker_fault_drop ? 64'h1E : payload ^ 64'h1_0000;
      end
    end else begin
      sync_header = 2'b10;
      payload     = 64'h1E;
      idles_sent++;
    end

    // Bad sync headers for a lock loss
    if (next_slot >= corrupt_from && next_slot < corrupt_until) begin
      sync_header = 2'b11;
      bad_headers_sent++;
    end

    // Lane reset from the PHY at a chosen slot
    if (slot >= 0 && slot == reset_slot) begin
      reset_count = RESET_CYCLES;
    end

    bit_buffer  = bit_buffer | ({62'd0, scramble(payload), sync_header} << buffer_bits);
    last_word   = (buffer_bits + 65) / 32;
    if (slot >= 0) begin
      word_tag[last_word] = slot;
    end
    buffer_bits = buffer_bits + 66;
  endtask

  // ===========================================================================
  // Word stream
  // ===========================================================================
  initial begin
    scrambler        = 58'h2A5_5A5A_1234_5678 ^ {55'd0, lane_index};
    bit_buffer       = '0;
    buffer_bits      = 0;
    prbs_state       = 31'h1234_5679 ^ {28'd0, lane_index};
    prbs_errors_done = 0;
    prbs_spacing     = 0;
    resyncs_done     = 0;
    unknown_blocks_sent = 0;
    resets_done      = 0;
    reset_count      = RESET_CYCLES;
    next_slot        = 0;
    delivered_slot   = -1;
    bad_headers_sent = 0;
    idles_sent       = 0;
    prbs_previous    = 1'b0;
    lane_word        = '0;
    lane_rst_n       = 1'b0;
    for (int index = 0; index < 4; index++) begin
      word_tag[index] = -1;
    end
    for (int index = 0; index <= MAX_SKEW; index++) begin
      delay_word[index] = '0;
      delay_tag[index]  = -1;
    end
  end

  // Inputs change on the falling edge, away from the capturing edge
  always @(negedge lane_clk) begin
    logic [31:0] word;
    int          tag;

    // Reset from the PHY
    if (resets_done < reset_requests) begin
      resets_done = resets_done + 1;
      reset_count = reset_cycles;
    end
    lane_rst_n <= (reset_count == 0);
    if (reset_count > 0) begin
      reset_count = reset_count - 1;
    end

    // Rejoin the slot stream after a pause of the lane
    if (resyncs_done < resync_requests || (prbs_previous && !prbs_mode)) begin
      resyncs_done = resync_requests;
      next_slot    = released_slots;
    end
    prbs_previous = prbs_mode;

    if (prbs_mode) begin
      word = prbs_word();
      tag  = -1;
      prbs_spacing++;
      if (prbs_errors_done < prbs_error_requests && prbs_spacing >= prbs_error_spacing) begin
        word[8]          = ~word[8];
        prbs_errors_done = prbs_errors_done + 1;
        prbs_spacing     = 0;
      end
    end else begin
      if (buffer_bits < 32) begin
        append_block();
      end
      word        = bit_buffer[31:0];
      tag         = word_tag[0];
      bit_buffer  = bit_buffer >> 32;
      buffer_bits = buffer_bits - 32;
      for (int index = 0; index < 3; index++) begin
        word_tag[index] = word_tag[index+1];
      end
      word_tag[3] = -1;
    end

    // Lane skew
    for (int index = MAX_SKEW; index > 0; index--) begin
      delay_word[index] = delay_word[index-1];
      delay_tag[index]  = delay_tag[index-1];
    end
    delay_word[0] = word;
    delay_tag[0]  = tag;
    lane_word <= delay_word[skew_words];
    if (delay_tag[skew_words] >= 0) begin
      delivered_slot <= delay_tag[skew_words];
    end
  end

endmodule
