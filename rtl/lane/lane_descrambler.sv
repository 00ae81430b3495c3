// ===========================================================================
// lane_descrambler.sv  Self-synchronizing x^58 + x^39 + 1 descrambler
// ===========================================================================

module lane_descrambler (
  input  logic        lane_gated_clk,
  input  logic        datapath_rst_n,
  input  logic        block_valid,
  input  logic [65:0] block,
  input  logic        block_lock,
  output logic        descrambled_valid,
  output logic [1:0]  descrambled_header,
  output logic [63:0] descrambled_payload,
  output logic        descrambled_lock
);

  logic [57:0]  scrambled_history;
  logic [121:0] scrambled_stream;
  logic [63:0]  payload;

  // -------------------------------------------------------------------------
  // Descrambler
  // -------------------------------------------------------------------------

  // Stream bit 58 + i is payload bit i, and bits 57:0 are the last 58
  // scrambled bits of earlier blocks.
  assign scrambled_stream = {block[65:2], scrambled_history};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      payload[index] = scrambled_stream[index + 58]
                     ^ scrambled_stream[index + 19]
                     ^ scrambled_stream[index];
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      descrambled_valid <= 1'b0;
    end else begin
      descrambled_valid <= block_valid;
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (block_valid) begin
      scrambled_history   <= block[65:8];
      descrambled_header  <= block[1:0];
      descrambled_payload <= payload;
      descrambled_lock    <= block_lock;
    end
  end

endmodule
