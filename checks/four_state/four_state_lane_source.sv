// ===========================================================================
// four_state_lane_source.sv  Scrambled 64b/66b lane stream with markers
// ===========================================================================

`timescale 1ns/1ps

module four_state_lane_source #(
  parameter int LANE           = 0,
  parameter int MARKER_SPACING = 64
) (
  input  logic        lane_rclk,
  output logic [31:0] lane_rxd
);

  logic [191:0] stream;
  int           stream_bits;
  logic [57:0]  scrambler;
  int           block_count;
  logic [15:0]  marker_count;

  initial begin
    stream       = '0;
    stream_bits  = 0;
    scrambler    = 58'h2AA_AAAA_5555_5555;
    block_count  = 0;
    marker_count = 16'd0;
    lane_rxd     = 32'd0;
  end

  // One block: data with a random payload, or an alignment marker
  task automatic add_block();
    logic [1:0]  header;
    logic [63:0] payload;
    logic [63:0] scrambled;
    logic        bit_out;

    if (block_count % MARKER_SPACING == 0) begin
      header  = 2'b10;
      payload = {32'd0, marker_count, 8'(LANE), 8'h4B};
      marker_count++;
    end else begin
      header  = 2'b01;
      payload = {$urandom(), $urandom()};
    end
    block_count++;

    // Self-synchronizing scrambler x^58 + x^39 + 1, bit 0 first
    for (int index = 0; index < 64; index++) begin
      bit_out          = payload[index] ^ scrambler[38] ^ scrambler[57];
      scrambled[index] = bit_out;
      scrambler        = {scrambler[56:0], bit_out};
    end

    stream      = stream | ({126'd0, scrambled, header} << stream_bits);
    stream_bits = stream_bits + 66;
  endtask

  always @(posedge lane_rclk) begin
    if (stream_bits < 32) begin
      add_block();
    end
    lane_rxd    <= stream[31:0];
    stream      = stream >> 32;
    stream_bits = stream_bits - 32;
  end

endmodule
