// ===========================================================================
// lane_deskew.sv  Deskew buffer popped by the top
// ===========================================================================

// The top pops the head through dsk_pop and searches for a marker through
// dsk_align. While aligning, a head that is not a marker is dropped. A pop
// with dsk_align high is the top's search restart: it empties the buffer
// and dsk_count, so that no word taken behind a marker held through the
// timeout is left ahead of the next marker. The buffer is also emptied
// while the lane is not locked and during a core reset.

module lane_deskew #(
  parameter int DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_half_rst_n,
  input  logic        push_valid,
  input  logic [32:0] push_entry,
  input  logic        lane_locked,
  input  logic        dsk_pop,
  input  logic        dsk_align,
  output logic [31:0] dsk_data,
  output logic        dsk_marker,
  output logic        dsk_valid,
  output logic [5:0]  dsk_count,
  output logic        dsk_aligned,
  output logic        dsk_locked,
  output logic        overflow
);

  logic [32:0]      entry [DEPTH];
  logic             locked_rst_n;
  logic [DEPTH-1:0] occupied;
  logic             pop_request;
  logic             align_request;
  logic             head_valid;
  logic             head_marker;
  logic             head_leaves;
  logic             head_delivered;
  logic             full;
  logic             push_accepted;
  logic             restart_request;
  logic             clear;

  // -------------------------------------------------------------------------
  // Pin capture
  // -------------------------------------------------------------------------

  // The pins are captured without reset. The buffer's own reset comes one
  // stage later, so it ignores what is captured during a core reset, and a
  // request in the first cycle after the reset reaches a buffer that has
  // just left it. A reset here would load core_rst_n, whose external delay
  // leaves no room for the hold buffers of its synchronizer.
  always_ff @(posedge core_clk) begin
    pop_request   <= dsk_pop;
    align_request <= dsk_align;
  end

  // -------------------------------------------------------------------------
  // Head
  // -------------------------------------------------------------------------

  // The buffer is emptied while the lane is not locked, so that no word from
  // before a lane reset, a disable or a loss of block lock is delivered
  // after the lane locks again, and on a search restart, a pop while
  // aligning, so that the next search sees no word from before it.
  assign restart_request = pop_request & align_request;
  assign clear           = !core_rst_n | !dsk_locked | restart_request;

  // While aligning, a head that is not a marker is dropped. A marker head
  // is dropped only on a pop, which while aligning also empties the buffer.
  assign head_valid     = occupied[0] & dsk_locked;
  assign head_marker    = entry[0][32];
  assign head_leaves    = head_valid & (pop_request | (align_request & !head_marker));
  assign head_delivered = head_valid & pop_request & !align_request;
  assign full           = occupied[DEPTH-1];
  assign push_accepted  = push_valid & !full & dsk_locked;

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  // The head is always entry 0, and the entries shift down when it leaves.
  // Occupancy is kept as a thermometer code.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        occupied_above;
    logic        occupied_below;
    logic [32:0] entry_above;
    logic        load_here;

    if (index == DEPTH - 1) begin : g_top
      assign occupied_above = 1'b0;
      assign entry_above    = 33'd0;
    end else begin : g_inner
      assign occupied_above = occupied[index + 1];
      assign entry_above    = entry[index + 1];
    end

    if (index == 0) begin : g_bottom
      assign occupied_below = 1'b1;
    end else begin : g_upper
      assign occupied_below = occupied[index - 1];
    end

    // The new word goes behind the last word that stays
    assign load_here = push_accepted & (head_leaves ? occupied[index] & !occupied_above
                                                    : !occupied[index] & occupied_below);

    always_ff @(posedge core_clk) begin
      if (clear) begin
        occupied[index] <= 1'b0;
      end else if (head_leaves & !push_accepted) begin
        occupied[index] <= occupied_above;
      end else if (!head_leaves & push_accepted) begin
        occupied[index] <= occupied[index] | occupied_below;
      end
    end

    always_ff @(posedge core_clk) begin
      if (load_here) begin
        entry[index] <= push_entry;
      end else if (head_leaves & occupied_above) begin
        entry[index] <= entry_above;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dsk_data    <= 32'd0;
      dsk_marker  <= 1'b0;
      dsk_valid   <= 1'b0;
      dsk_count   <= 6'd0;
      dsk_aligned <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      if (head_delivered) begin
        dsk_data   <= entry[0][31:0];
        dsk_marker <= entry[0][32];
      end
      dsk_valid   <= head_delivered;
      dsk_count   <= (dsk_locked & !restart_request) ? dsk_count + 6'(push_accepted) - 6'(head_leaves)
                                                     : 6'd0;
      dsk_aligned <= align_request & head_valid & head_marker & !pop_request;
      overflow    <= overflow | (push_valid & full);
    end
  end

  // The lock status is held at 0 while the core half is in reset, so a lane
  // whose clock has not started reads as unlocked after a core reset.
  assign locked_rst_n = core_rst_n & core_half_rst_n;

  iller_sync u_locked_sync (
    .clk      (core_clk),
    .rst_n    (locked_rst_n),
    .data_in  (lane_locked),
    .data_out (dsk_locked)
  );

endmodule
