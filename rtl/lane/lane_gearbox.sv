// ===========================================================================
// lane_gearbox.sv  32-to-66 gearbox and block lock
// ===========================================================================

module lane_gearbox (
  input  logic        lane_gated_clk,
  input  logic        datapath_rst_n,
  input  logic [31:0] lane_rxd,
  output logic [31:0] word,
  output logic        block_valid,
  output logic [65:0] block,
  output logic        block_lock
);

  localparam logic signed [6:0] LEVEL_START = -7'sd34;
  localparam logic signed [6:0] LEVEL_EMIT  = -7'sd34;
  localparam logic signed [6:0] LEVEL_HOLD  = 7'sd32;

  logic [31:0]       previous_word;
  logic [31:0]       older_word;
  logic              oldest_bit;
  logic [96:0]       window;
  logic signed [6:0] level;
  logic signed [6:0] level_step;
  logic              emit;
  logic [4:0]        offset;
  logic              slip;
  logic              header_good;
  logic [5:0]        block_count;
  logic [3:0]        invalid_count;

  // -------------------------------------------------------------------------
  // Input capture and history
  // -------------------------------------------------------------------------

  always_ff @(posedge lane_gated_clk) begin
    word          <= lane_rxd;
    previous_word <= word;
    older_word    <= previous_word;
    oldest_bit    <= older_word[31];
  end

  // -------------------------------------------------------------------------
  // Block extraction
  // -------------------------------------------------------------------------

  // The window holds the last 97 received bits, the oldest at bit 0. The
  // level is the count of unconsumed bits less 66, so a block is complete
  // when it is not negative and then starts at bit 31 - level.
  assign window         = {word, previous_word, older_word, oldest_bit};
  assign emit           = !level[6];
  assign offset         = ~level[4:0];
  assign level_step     = emit ? LEVEL_EMIT : LEVEL_HOLD;

  // A block cut while the slip is being applied still has the old alignment
  // and is dropped.
  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      level       <= LEVEL_START;
      block_valid <= 1'b0;
    end else begin
      level       <= level + level_step - 7'(slip);
      block_valid <= emit & !slip;
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (emit) begin
      block <= window[7'(offset) +: 66];
    end
  end

  // -------------------------------------------------------------------------
  // Block lock
  // -------------------------------------------------------------------------

  assign header_good = block[0] ^ block[1];

  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      block_lock    <= 1'b0;
      slip          <= 1'b0;
      block_count   <= 6'd0;
      invalid_count <= 4'd0;
    end else begin
      slip <= 1'b0;
      if (block_valid) begin

        // Hunting
        if (!block_lock) begin
          if (!header_good) begin
            slip        <= 1'b1;
            block_count <= 6'd0;
          end else if (block_count == 6'd63) begin
            block_lock    <= 1'b1;
            block_count   <= 6'd0;
            invalid_count <= 4'd0;
          end else begin
            block_count <= block_count + 6'd1;
          end

        // Locked, 16 bad headers in 64 blocks lose lock
        end else if (!header_good && invalid_count == 4'd15) begin
          block_lock    <= 1'b0;
          slip          <= 1'b1;
          block_count   <= 6'd0;
          invalid_count <= 4'd0;
        end else if (block_count == 6'd63) begin
          block_count   <= 6'd0;
          invalid_count <= 4'd0;
        end else begin
          block_count   <= block_count + 6'd1;
          invalid_count <= invalid_count + 4'(!header_good);
        end

      end
    end
  end

endmodule
