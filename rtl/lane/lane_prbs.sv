// ===========================================================================
// lane_prbs.sv  PRBS31 checker on the raw lane word
// ===========================================================================

module lane_prbs (
  input  logic        lane_gated_clk,
  input  logic        datapath_rst_n,
  input  logic        counter_rst_n,
  input  logic        prbs_mode,
  input  logic [31:0] word,
  output logic        prbs_lock,
  output logic        error_word,
  output logic        error_bit
);

  logic [31:0]      previous_word;
  logic [63:0]      stream;
  logic [31:0]      predicted_error;
  logic             check_active;
  logic             check_primed;
  logic             vector_valid;
  logic [31:0]      error_vector;
  logic             group_valid;
  logic [3:0][3:0]  group_errors;
  logic [3:0][3:0]  group_sum;
  logic             word_failed;
  logic [5:0]       word_errors;
  logic [5:0]       bit_errors;
  logic [4:0]       clean_count;
  logic [7:0]       pending_errors;
  logic [7:0]       pending_drained;
  logic [8:0]       pending_sum;

  // -------------------------------------------------------------------------
  // Bit prediction
  // -------------------------------------------------------------------------

  always_ff @(posedge lane_gated_clk) begin
    previous_word <= word;
  end

  // Each bit is the XOR of the bits 28 and 31 before it. Stream bit 32 + i
  // is word bit i.
  assign stream = {word, previous_word};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      predicted_error[index] = stream[index + 32]
                             ^ stream[index + 4]
                             ^ stream[index + 1];
    end
  end

  // The first word after the gate reopens has a stale predecessor, so the
  // check starts one word after the mode is seen.
  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      check_active <= 1'b0;
      check_primed <= 1'b0;
      vector_valid <= 1'b0;
      error_vector <= 32'd0;
    end else begin
      check_active <= prbs_mode;
      check_primed <= check_active & prbs_mode;
      vector_valid <= check_primed & prbs_mode;
      error_vector <= (check_primed & prbs_mode) ? predicted_error : 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Error count, two stages
  // -------------------------------------------------------------------------

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        group_sum[group] = group_sum[group] + 4'(error_vector[8 * group + index]);
      end
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      group_valid  <= 1'b0;
      word_failed  <= 1'b0;
      group_errors <= '0;
    end else begin
      group_valid  <= vector_valid;
      word_failed  <= |error_vector;
      group_errors <= group_sum;
    end
  end

  assign word_errors = 6'(group_errors[0]) + 6'(group_errors[1])
                     + 6'(group_errors[2]) + 6'(group_errors[3]);

  // -------------------------------------------------------------------------
  // Lock and error words
  // -------------------------------------------------------------------------

  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      prbs_lock   <= 1'b0;
      clean_count <= 5'd0;
      error_word  <= 1'b0;
      bit_errors  <= 6'd0;
    end else begin
      error_word <= word_failed;
      bit_errors <= word_errors;
      if (!group_valid || word_failed) begin
        prbs_lock   <= 1'b0;
        clean_count <= 5'd0;
      end else if (clean_count == 5'd31) begin
        prbs_lock <= 1'b1;
      end else begin
        clean_count <= clean_count + 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pending bit errors
  // -------------------------------------------------------------------------

  // The Gray-coded bit counter may move one step per cycle, so errors wait
  // here and drain one per cycle. The store saturates at 255 on a stream
  // that is mostly errors.
  assign pending_drained = pending_errors - 8'(error_bit);
  assign pending_sum     = {1'b0, pending_drained} + 9'(bit_errors);

  always_ff @(posedge lane_gated_clk) begin
    if (!counter_rst_n) begin
      pending_errors <= 8'd0;
      error_bit      <= 1'b0;
    end else begin
      pending_errors <= pending_sum[8] ? 8'hFF : pending_sum[7:0];
      error_bit      <= (pending_sum != 9'd0);
    end
  end

endmodule
