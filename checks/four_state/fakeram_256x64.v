// ===========================================================================
// fakeram_256x64.v  SRAM model for Icarus, 256 words of 64 bits
// ===========================================================================

// The platform's model has a path delay that Icarus cannot parse, and ORs
// each write into the old word. This one writes plainly and reads the old
// word on a write. A cycle without an access gives an unknown word, and an
// access with an unknown enable or address may have written any word.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 64'bx;
      end
    end else begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 64'bx;
        end
      end
    end
  end

endmodule
