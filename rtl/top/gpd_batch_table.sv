// ===========================================================================
// gpd_batch_table.sv  32-entry batch table indexed by sequence number
// ===========================================================================

module gpd_batch_table (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       link_close_valid,
  input  logic [4:0] link_close_index,
  input  logic       link_close_ones,
  input  logic       link_close_empty,
  input  logic [7:0] link_close_last_word,
  input  logic [8:0] link_close_stored,

  input  logic       local_close_valid,
  input  logic [4:0] local_close_index,
  input  logic       local_close_empty,
  input  logic [7:0] local_close_last_word,
  input  logic [8:0] local_close_stored,

  input  logic       link_lost_valid,
  input  logic [1:0] link_lost_source,
  input  logic [2:0] link_lost_first,
  input  logic [3:0] link_lost_count,

  input  logic       local_lost_valid,
  input  logic [1:0] local_lost_source,
  input  logic [2:0] local_lost_first,
  input  logic [3:0] local_lost_count,

  input  logic       release_valid,
  input  logic [4:0] release_index,

  input  logic [4:0] read_index,
  output logic       read_ready,
  output logic       read_ones,
  output logic       read_lost,
  output logic       read_empty,
  output logic [7:0] read_last_word,

  input  logic [4:0] stored_index,
  output logic [8:0] stored
);

  localparam int ENTRIES = 32;

  logic       entry_ready     [ENTRIES];
  logic       entry_ones      [ENTRIES];
  logic       entry_lost      [ENTRIES];
  logic       entry_empty     [ENTRIES];
  logic [7:0] entry_last_word [ENTRIES];
  logic [8:0] entry_stored    [ENTRIES];

  // =========================================================================
  // Lost ranges
  // =========================================================================

  // A range is count entries of one source, starting at slot first of the
  // eight that the source owns, and wrapping within them.
  logic [ENTRIES-1:0] link_lost_hit;
  logic [ENTRIES-1:0] local_lost_hit;
  logic [2:0]         link_offset  [ENTRIES];
  logic [2:0]         local_offset [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      link_offset[entry]  = 3'(entry >> 2) - link_lost_first;
      local_offset[entry] = 3'(entry >> 2) - local_lost_first;

      link_lost_hit[entry] = link_lost_valid
                          && (link_lost_source == 2'(entry))
                          && ({1'b0, link_offset[entry]} < link_lost_count);
      local_lost_hit[entry] = local_lost_valid
                           && (local_lost_source == 2'(entry))
                           && ({1'b0, local_offset[entry]} < local_lost_count);
    end
  end

  // =========================================================================
  // Entries
  // =========================================================================

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        entry_ready[entry] <= 1'b0;
      end else if (link_close_valid && link_close_index == 5'(entry)) begin
        entry_ready[entry] <= 1'b1;
      end else if (local_close_valid && local_close_index == 5'(entry)) begin
        entry_ready[entry] <= 1'b1;
      end else if (link_lost_hit[entry] || local_lost_hit[entry]) begin
        entry_ready[entry] <= 1'b1;
      end else if (release_valid && release_index == 5'(entry)) begin
        entry_ready[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (link_close_valid && link_close_index == 5'(entry)) begin
        entry_ones[entry]      <= link_close_ones;
        entry_lost[entry]      <= 1'b0;
        entry_empty[entry]     <= link_close_empty;
        entry_last_word[entry] <= link_close_last_word;
        entry_stored[entry]    <= link_close_stored;
      end else if (local_close_valid && local_close_index == 5'(entry)) begin
        entry_ones[entry]      <= 1'b0;
        entry_lost[entry]      <= 1'b0;
        entry_empty[entry]     <= local_close_empty;
        entry_last_word[entry] <= local_close_last_word;
        entry_stored[entry]    <= local_close_stored;
      end else if (link_lost_hit[entry] || local_lost_hit[entry]) begin
        entry_ones[entry]      <= 1'b1;
        entry_lost[entry]      <= 1'b1;
        entry_empty[entry]     <= 1'b0;
        entry_last_word[entry] <= 8'd0;
        entry_stored[entry]    <= 9'd0;
      end
    end
  end

  // =========================================================================
  // Read ports
  // =========================================================================

  assign read_ready     = entry_ready[read_index];
  assign read_ones      = entry_ones[read_index];
  assign read_lost      = entry_lost[read_index];
  assign read_empty     = entry_empty[read_index];
  assign read_last_word = entry_last_word[read_index];

  assign stored = entry_stored[stored_index];

endmodule
