// ===========================================================================
// gpd_apb_transfer.sv  APB-to-core request with acknowledgement
// ===========================================================================

module gpd_apb_transfer #(
  parameter int WIDTH = 16
) (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             pending,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             request,
  output logic [WIDTH-1:0] data,
  input  logic             done
);

  logic [WIDTH-1:0] transfer_data;
  logic             request_level;
  logic             request_synced;
  logic             ack_level;
  logic             ack_synced;
  logic             accept;
  logic             complete;
  logic             busy;

  // =========================================================================
  // APB side
  // =========================================================================

  assign accept   = write && !pending;
  assign complete = request_level && ack_synced;

  // No reset: an APB reset must not change the value while the core may
  // still be taking it. The core reads it only while the request is high.
  always_ff @(posedge apb_clk) begin
    if (accept) begin
      transfer_data <= write_data;
    end
  end

  // The request rises only once the acknowledgement is seen low, which also
  // covers the first cycles after an APB reset, when the acknowledgement of
  // an earlier transfer may still be high.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending       <= 1'b0;
      request_level <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end

      if (complete) begin
        request_level <= 1'b0;
      end else if (pending && !ack_synced) begin
        request_level <= 1'b1;
      end
    end
  end

  iller_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  // =========================================================================
  // Core side
  // =========================================================================

  iller_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // The acknowledgement is held high through a core reset, so a request
  // that the core has not completed is dropped on the APB side and its
  // pending bit clears. Once the request falls the acknowledgement follows.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data      <= '0;
      request   <= 1'b0;
      busy      <= 1'b0;
      ack_level <= 1'b1;
    end else begin
      request <= 1'b0;

      if (request_synced && !ack_level && !busy) begin
        data    <= transfer_data;
        request <= 1'b1;
        busy    <= 1'b1;
      end

      if (busy && done) begin
        busy      <= 1'b0;
        ack_level <= 1'b1;
      end else if (!request_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
