// ===========================================================================
// lane_elastic.sv  Lane-to-core elastic buffer with Gray pointers
// ===========================================================================

module lane_elastic (
  input  logic        lane_clk,
  input  logic        lane_gated_clk,
  input  logic        lane_write_rst_n,
  input  logic        push_valid,
  input  logic [32:0] push_entry,
  output logic        overflow,
  input  logic        core_clk,
  input  logic        core_half_rst_n,
  output logic        pop_valid,
  output logic [32:0] pop_entry
);

  logic [32:0] memory [16];

  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_next;
  logic [4:0]  read_gray_synced;
  logic        write_accept;
  logic        full;

  logic [4:0]  read_binary;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_next;
  logic [4:0]  write_gray_synced;
  logic        read_accept;
  logic        empty;

  // -------------------------------------------------------------------------
  // Write side, gated lane clock
  // -------------------------------------------------------------------------

  assign write_accept      = push_valid & !full;
  assign write_binary_next = write_binary + 5'(write_accept);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge lane_gated_clk) begin
    if (!lane_write_rst_n) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
      full         <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      full         <= write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};
      overflow     <= overflow | (push_valid & full);
    end
  end

  always_ff @(posedge lane_gated_clk) begin
    if (write_accept) begin
      memory[write_binary[3:0]] <= push_entry;
    end
  end

  // Kept on the ungated clock, so the read pointer still moves while the
  // lane is disabled.
  iller_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (lane_clk),
    .rst_n    (lane_write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // -------------------------------------------------------------------------
  // Read side, core clock
  // -------------------------------------------------------------------------

  assign read_accept      = !empty;
  assign read_binary_next = read_binary + 5'(read_accept);
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
      empty       <= 1'b1;
      pop_valid   <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      empty       <= read_gray_next == write_gray_synced;
      pop_valid   <= read_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_accept) begin
      pop_entry <= memory[read_binary[3:0]];
    end
  end

  iller_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_half_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

endmodule
