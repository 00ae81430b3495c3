// ===========================================================================
// gpd_header_check.sv  CRC-16 check code of header and sync flits
// ===========================================================================

module gpd_header_check (
  input  logic [95:0] flit,
  output logic        check_ok
);

  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // Row o (bits 81o+80:81o) holds the flit bits (row bits 79:0) that feed
  // bit o of the check code, and in row bit 80 the constant left by the
  // initial value 0xFFFF.
  function automatic logic [16*81-1:0] check_matrix();
    logic [80:0] term [16];
    logic [80:0] feedback;
    logic [16*81-1:0] matrix;
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      term[state_bit] = 81'(1) << 80;
    end
    for (int data_bit = 0; data_bit < 80; data_bit++) begin
      feedback = term[0] ^ (81'(1) << data_bit);
      for (int state_bit = 0; state_bit < 15; state_bit++) begin
        term[state_bit] = term[state_bit + 1] ^ (POLYNOMIAL[state_bit] ? feedback : '0);
      end
      term[15] = POLYNOMIAL[15] ? feedback : '0;
    end
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      matrix[81*state_bit +: 81] = term[state_bit];
    end
    return matrix;
  endfunction

  localparam logic [16*81-1:0] MATRIX = check_matrix();

  logic [15:0] check_code;

  always_comb begin
    for (int code_bit = 0; code_bit < 16; code_bit++) begin
      check_code[code_bit] = ^(MATRIX[81*code_bit +: 80] & flit[79:0]) ^ MATRIX[81*code_bit + 80];
    end
  end

  assign check_ok = (check_code == flit[95:80]);

endmodule
