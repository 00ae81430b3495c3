// ===========================================================================
// lane_decoder.sv  Block decode into elastic buffer entries
// ===========================================================================

module lane_decoder (
  input  logic        lane_gated_clk,
  input  logic        datapath_rst_n,
  input  logic        block_valid,
  input  logic [1:0]  block_header,
  input  logic [63:0] block_payload,
  input  logic        block_lock,
  output logic        push_valid,
  output logic [32:0] push_entry,
  output logic        bad_block
);

  localparam logic [1:0] DATA_HEADER    = 2'b01;
  localparam logic [1:0] CONTROL_HEADER = 2'b10;
  localparam logic [7:0] MARKER_TYPE    = 8'h4B;
  localparam logic [7:0] IDLE_TYPE      = 8'h1E;

  logic        block_taken;
  logic        control_block;
  logic        data_block;
  logic        marker_block;
  logic        idle_block;
  logic        second_valid;
  logic [31:0] second_word;

  // -------------------------------------------------------------------------
  // Block type
  // -------------------------------------------------------------------------

  assign block_taken   = block_valid & block_lock;
  assign control_block = block_header == CONTROL_HEADER;
  assign data_block    = block_taken & (block_header == DATA_HEADER);
  assign marker_block  = block_taken & control_block & (block_payload[7:0] == MARKER_TYPE);
  assign idle_block    = block_taken & control_block & (block_payload[7:0] == IDLE_TYPE);

  // -------------------------------------------------------------------------
  // Staging
  // -------------------------------------------------------------------------

  // Blocks arrive at most every second cycle, so the second word of a data
  // block always goes out before the next block is decoded.
  always_ff @(posedge lane_gated_clk) begin
    if (!datapath_rst_n) begin
      push_valid   <= 1'b0;
      second_valid <= 1'b0;
      bad_block    <= 1'b0;
    end else begin
      push_valid   <= data_block | marker_block | second_valid;
      second_valid <= data_block;
      bad_block    <= block_taken & !data_block & !marker_block & !idle_block;
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (second_valid) begin
      push_entry <= {1'b0, second_word};
    end else if (data_block | marker_block) begin
      push_entry <= {marker_block, block_payload[31:0]};
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (data_block) begin
      second_word <= block_payload[63:32];
    end
  end

endmodule
