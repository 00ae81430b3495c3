// ===========================================================================
// iller_gray_counter.sv  Event counter read in another clock domain
// ===========================================================================

module iller_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             increment,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] binary_count;
  logic [WIDTH-1:0] binary_next;
  logic [WIDTH-1:0] gray_count;
  logic [WIDTH-1:0] gray_synced;

  // Source domain count
  assign binary_next = binary_count + WIDTH'(increment);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      binary_count <= '0;
      gray_count   <= '0;
    end else begin
      binary_count <= binary_next;
      gray_count   <= binary_next ^ (binary_next >> 1);
    end
  end

  // Destination domain copy
  iller_sync #(.WIDTH(WIDTH)) u_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (gray_count),
    .data_out (gray_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      count <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        count[bit_index] <= ^(gray_synced >> bit_index);
      end
    end
  end

endmodule
