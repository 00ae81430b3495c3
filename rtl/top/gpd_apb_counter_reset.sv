// ===========================================================================
// gpd_apb_counter_reset.sv  Joint reset of both counter crossing halves
// ===========================================================================

module gpd_apb_counter_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic counter_core_rst_n,
  output logic counter_apb_rst_n
);

  logic apb_running;
  logic reset_request;
  logic reset_seen;
  logic reset_ack;

  // =========================================================================
  // Core half
  // =========================================================================

  iller_sync #(.WIDTH(1)) u_apb_running_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (apb_rst_n),
    .data_out (apb_running)
  );

  // A core reset of any length is held as a request until the APB half has
  // seen it, so the APB half is in reset before the core counts return to 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_request <= 1'b1;
    end else if (reset_ack) begin
      reset_request <= 1'b0;
    end
  end

  iller_sync #(.WIDTH(1)) u_reset_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (reset_seen),
    .data_out (reset_ack)
  );

  // The core half leaves reset only after the APB half has, so the APB half
  // never samples a count that jumps back to 0.
  always_ff @(posedge core_clk) begin
    counter_core_rst_n <= core_rst_n && apb_running && !reset_request && !reset_ack;
  end

  // =========================================================================
  // APB half
  // =========================================================================

  iller_sync #(.WIDTH(1)) u_reset_request_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (reset_request),
    .data_out (reset_seen)
  );

  assign counter_apb_rst_n = apb_rst_n && !reset_seen;

endmodule
