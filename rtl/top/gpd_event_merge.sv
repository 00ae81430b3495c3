// ===========================================================================
// gpd_event_merge.sv  Two event pulse streams onto one
// ===========================================================================

module gpd_event_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic first_event,
  input  logic second_event,
  output logic merged_event
);

  // Events that meet in one cycle are sent one per cycle. The backlog
  // saturates, so only a flood of errors on both ports can lose a count.
  logic [3:0] backlog;
  logic [4:0] total;

  assign total = 5'(backlog) + 5'(first_event) + 5'(second_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog      <= 4'd0;
      merged_event <= 1'b0;
    end else begin
      backlog      <= (total > 5'd16) ? 4'd15 : 4'(total - 5'(total != 5'd0));
      merged_event <= (total != 5'd0);
    end
  end

endmodule
