// ===========================================================================
// iller_reset_sync.sv  Reset synchronizer, asynchronous assert
// ===========================================================================

module iller_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Only flip-flops with an asynchronous reset in the design. They stay off
  // the scan chains, and shift mode holds the output inactive.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | scan_mode;

endmodule
