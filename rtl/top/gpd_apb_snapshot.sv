// ===========================================================================
// gpd_apb_snapshot.sv  Core status word copied into the APB domain
// ===========================================================================

module gpd_apb_snapshot #(
  parameter int WIDTH = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] value_in,
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic [WIDTH-1:0] value_out
);

  logic [WIDTH-1:0] held;
  logic             request_level;
  logic             request_synced;
  logic             ack_level;
  logic             ack_synced;

  // =========================================================================
  // Core side
  // =========================================================================

  // The held word changes only while both request and acknowledgement are
  // low, so the APB side always copies a settled word. It has no reset,
  // because a core reset must not change it under a copy in progress.
  always_ff @(posedge core_clk) begin
    if (!request_level && !ack_synced) begin
      held <= value_in;
    end
  end

  // A core reset drops the request without waiting for the acknowledgement.
  // The acknowledgement reads high until its synchronizer has refilled, and
  // with the minimum core reset of 32 cycles a stale copy on the APB side
  // has ended before the held word is loaded again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_level <= 1'b0;
    end else if (!request_level && !ack_synced) begin
      request_level <= 1'b1;
    end else if (request_level && ack_synced) begin
      request_level <= 1'b0;
    end
  end

  iller_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  // =========================================================================
  // APB side
  // =========================================================================

  iller_sync #(.WIDTH(1)) u_request_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ack_level <= 1'b0;
      value_out <= '0;
    end else if (request_synced && !ack_level) begin
      ack_level <= 1'b1;
      value_out <= held;
    end else if (!request_synced && ack_level) begin
      ack_level <= 1'b0;
    end
  end

endmodule
