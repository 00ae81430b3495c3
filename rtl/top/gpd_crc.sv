// ===========================================================================
// gpd_crc.sv  Batch CRC-32 over 256-bit flits
// ===========================================================================

module gpd_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  input  logic         batch_start,
  output logic         crc_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] INITIAL    = 32'hFFFF_FFFF;

  // Row o (bits 288o+287:288o) holds the state bits (row bits 31:0) and
  // flit bits (row bits 287:32) that feed bit o of the state after one
  // flit, bit 0 of the flit taken first.
  function automatic logic [32*288-1:0] crc_matrix();
    logic [287:0] term [32];
    logic [287:0] feedback;
    logic [32*288-1:0] matrix;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      term[state_bit] = 288'(1) << state_bit;
    end
    for (int data_bit = 0; data_bit < 256; data_bit++) begin
      feedback = term[0] ^ (288'(1) << (32 + data_bit));
      for (int state_bit = 0; state_bit < 31; state_bit++) begin
        term[state_bit] = term[state_bit + 1] ^ (POLYNOMIAL[state_bit] ? feedback : '0);
      end
      term[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      matrix[288*state_bit +: 288] = term[state_bit];
    end
    return matrix;
  endfunction

  localparam logic [32*288-1:0] MATRIX = crc_matrix();

  // =========================================================================
  // Data term, one cycle ahead of the state
  // =========================================================================

  logic [31:0] data_term;
  logic        data_term_valid;

  always_ff @(posedge clk) begin
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      data_term[state_bit] <= ^(MATRIX[288*state_bit + 32 +: 256] & flit_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_term_valid <= 1'b0;
    end else begin
      data_term_valid <= flit_valid;
    end
  end

  // =========================================================================
  // State and trailer compare
  // =========================================================================

  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] crc_next;

  always_comb begin
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      state_term[state_bit] = ^(MATRIX[288*state_bit +: 32] & state);
    end
  end

  assign crc_next = data_term_valid ? (state_term ^ data_term) : state;

  always_ff @(posedge clk) begin
    state     <= batch_start ? INITIAL : crc_next;
    crc_match <= (crc_next == ~flit_data[63:32]);
  end

endmodule
