// ===========================================================================
// gpd_sequencer.sv  Ordered replay with fixed read latency
// ===========================================================================

module gpd_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  output logic [15:0]  next_sequence,

  output logic [4:0]   table_index,
  input  logic         table_ready,
  input  logic         table_ones,
  input  logic         table_lost,
  input  logic         table_empty,
  input  logic [7:0]   table_last_word,
  output logic         release_valid,
  output logic [4:0]   release_index,
  output logic [4:0]   stored_index,
  input  logic [8:0]   stored,

  input  logic         link_close_valid,
  input  logic         link_close_trailer,
  input  logic [4:0]   link_close_index,
  input  logic         link_close_ones,
  input  logic         link_close_empty,
  input  logic [7:0]   link_close_last_word,
  input  logic         local_close_valid,
  input  logic [4:0]   local_close_index,
  input  logic         local_close_empty,
  input  logic [7:0]   local_close_last_word,
  input  logic         link_lost_valid,
  input  logic [1:0]   link_lost_source,
  input  logic [2:0]   link_lost_first,
  input  logic [3:0]   link_lost_count,
  input  logic         local_lost_valid,
  input  logic [1:0]   local_lost_source,
  input  logic [2:0]   local_lost_first,
  input  logic [3:0]   local_lost_count,

  input  logic         link_write_next_valid,
  input  logic [1:0]   link_write_next_bank,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_row,
  input  logic [255:0] read_data,

  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [255:0] rep_data,
  output logic         rep_last,
  output logic         rep_lost,

  output logic         free_valid,
  output logic [1:0]   free_source,
  output logic [8:0]   free_stored,
  output logic         batch_replayed_event,
  output logic         lost_batch_event,
  output logic [7:0]   latency_last,
  output logic [7:0]   latency_max
);

  // At most five words are issued and not yet taken, which the buffer and
  // the two output slots hold if rep_ready stays low. A full-rate stream
  // keeps four outstanding, and the fifth covers the read decision not
  // seeing this cycle's rep_ready.
  localparam int OUTSTANDING  = 5;
  localparam int BUFFER_DEPTH = OUTSTANDING - 2;

  // =========================================================================
  // Entries of the next two batches
  // =========================================================================

  // The copies of entries N and N+1, and the look-up of N+2, are brought
  // up to date with the table writes of this cycle, so a batch whose
  // trailer closes in cycle 3 is seen as ready in cycle 4.
  logic [15:0] replay_number;
  logic [15:0] replay_flips;
  logic [15:0] replay_following;
  logic [4:0]  current_index;
  logic [4:0]  next_index;
  logic [4:0]  after_index;
  logic        current_ready;
  logic        current_ones;
  logic        current_lost;
  logic        current_empty;
  logic [7:0]  current_last;
  logic        next_ready;
  logic        next_ones;
  logic        next_lost;
  logic        next_empty;
  logic [7:0]  next_last;

  // Ports 0 to 2 are entries N, N+1 and N+2, the last from the table
  logic [4:0]  entry_index [3];
  logic        entry_ready [3];
  logic        entry_ones  [3];
  logic        entry_lost  [3];
  logic        entry_empty [3];
  logic [7:0]  entry_last  [3];
  logic        fresh_ready [3];
  logic        fresh_ones  [3];
  logic        fresh_lost  [3];
  logic        fresh_empty [3];
  logic [7:0]  fresh_last  [3];
  logic [2:0]  link_offset [3];
  logic [2:0]  local_offset[3];
  logic        lost_hit    [3];

  assign next_sequence = replay_number;
  assign table_index   = after_index;

  always_comb begin
    entry_index[0] = current_index;
    entry_ready[0] = current_ready;
    entry_ones[0]  = current_ones;
    entry_lost[0]  = current_lost;
    entry_empty[0] = current_empty;
    entry_last[0]  = current_last;

    entry_index[1] = next_index;
    entry_ready[1] = next_ready;
    entry_ones[1]  = next_ones;
    entry_lost[1]  = next_lost;
    entry_empty[1] = next_empty;
    entry_last[1]  = next_last;

    entry_index[2] = after_index;
    entry_ready[2] = table_ready;
    entry_ones[2]  = table_ones;
    entry_lost[2]  = table_lost;
    entry_empty[2] = table_empty;
    entry_last[2]  = table_last_word;
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      link_offset[port]  = entry_index[port][4:2] - link_lost_first;
      local_offset[port] = entry_index[port][4:2] - local_lost_first;

      lost_hit[port] = (link_lost_valid
                        && (entry_index[port][1:0] == link_lost_source)
                        && ({1'b0, link_offset[port]} < link_lost_count))
                    || (local_lost_valid
                        && (entry_index[port][1:0] == local_lost_source)
                        && ({1'b0, local_offset[port]} < local_lost_count));

      if (link_close_valid && link_close_index == entry_index[port]) begin
        fresh_ready[port] = 1'b1;
        fresh_ones[port]  = link_close_ones;
        fresh_lost[port]  = 1'b0;
        fresh_empty[port] = link_close_empty;
        fresh_last[port]  = link_close_last_word;
      end else if (local_close_valid && local_close_index == entry_index[port]) begin
        fresh_ready[port] = 1'b1;
        fresh_ones[port]  = 1'b0;
        fresh_lost[port]  = 1'b0;
        fresh_empty[port] = local_close_empty;
        fresh_last[port]  = local_close_last_word;
      end else if (lost_hit[port]) begin
        fresh_ready[port] = 1'b1;
        fresh_ones[port]  = 1'b1;
        fresh_lost[port]  = 1'b1;
        fresh_empty[port] = 1'b0;
        fresh_last[port]  = 8'd0;
      end else begin
        fresh_ready[port] = entry_ready[port];
        fresh_ones[port]  = entry_ones[port];
        fresh_lost[port]  = entry_lost[port];
        fresh_empty[port] = entry_empty[port];
        fresh_last[port]  = entry_last[port];
      end
    end
  end

  // =========================================================================
  // Read requests
  // =========================================================================

  logic [7:0] word;
  logic [7:0] slot;
  logic [7:0] read_pointer [4];
  logic [2:0] occupancy;
  logic       bank_busy;
  logic       deliver;
  logic       final_word;
  logic       advance;
  logic       taken;

  // The link writer is never held, so the replay keeps off the bank that
  // it writes in the next cycle.
  assign bank_busy  = link_write_next_valid && (link_write_next_bank == slot[1:0]);
  assign final_word = current_lost || (word == current_last);
  assign deliver    = current_ready
                   && !current_empty
                   && (occupancy < 3'(OUTSTANDING))
                   && (current_ones || !bank_busy);
  assign advance    = current_ready && (current_empty || (deliver && final_word));
  assign taken      = rep_valid && rep_ready;

  // The bits that the next advance flips in the replay number are kept in
  // a register, so advance, which settles late, only gates them.
  assign replay_following = replay_number + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_number <= 16'd0;
      replay_flips  <= 16'd1;
      current_index <= 5'd0;
      next_index    <= 5'd1;
      after_index   <= 5'd2;
    end else if (advance) begin
      replay_number <= replay_number ^ replay_flips;
      replay_flips  <= replay_following ^ (replay_following + 16'd1);
      current_index <= next_index;
      next_index    <= after_index;
      after_index   <= after_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_ready <= 1'b0;
      next_ready    <= 1'b0;
    end else if (advance) begin
      current_ready <= fresh_ready[1];
      next_ready    <= fresh_ready[2];
    end else begin
      current_ready <= fresh_ready[0];
      next_ready    <= fresh_ready[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_ones  <= fresh_ones[1];
      current_lost  <= fresh_lost[1];
      current_empty <= fresh_empty[1];
      current_last  <= fresh_last[1];
      next_ones     <= fresh_ones[2];
      next_lost     <= fresh_lost[2];
      next_empty    <= fresh_empty[2];
      next_last     <= fresh_last[2];
    end else begin
      current_ones  <= fresh_ones[0];
      current_lost  <= fresh_lost[0];
      current_empty <= fresh_empty[0];
      current_last  <= fresh_last[0];
      next_ones     <= fresh_ones[1];
      next_lost     <= fresh_lost[1];
      next_empty    <= fresh_empty[1];
      next_last     <= fresh_last[1];
    end
  end

  // Word and ring slot within the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 8'd0;
      slot <= 8'd0;
    end else if (advance) begin
      word <= 8'd0;
      slot <= read_pointer[replay_following[1:0]];
    end else if (deliver) begin
      word <= word + 8'd1;
      slot <= slot + 8'd1;
    end
  end

  // =========================================================================
  // Read pipeline
  // =========================================================================

  logic address_valid;
  logic address_ones;
  logic address_lost;
  logic address_last;
  logic array_valid;
  logic array_ones;
  logic array_lost;
  logic array_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_valid    <= 1'b0;
      array_valid   <= 1'b0;
    end else begin
      address_valid <= deliver;
      read_valid    <= deliver && !current_ones;
      array_valid   <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank    <= slot[1:0];
    read_row     <= {replay_number[1:0], slot[7:2]};
    address_ones <= current_ones;
    address_lost <= current_lost;
    address_last <= final_word;
    array_ones   <= address_ones;
    array_lost   <= address_lost;
    array_last   <= address_last;
  end

  // =========================================================================
  // Output buffer and output slots
  // =========================================================================

  // Every word read is registered in the buffer in cycle 7, which serves as
  // the bank read register, and moves to an output slot in cycle 8.
  logic [255:0] buffer_data [BUFFER_DEPTH];
  logic         buffer_last [BUFFER_DEPTH];
  logic         buffer_lost [BUFFER_DEPTH];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [1:0]   buffer_count;
  logic         buffer_filled;
  logic         buffer_pop;

  // rep_ready arrives late in the cycle, so it reaches only a few
  // flip-flops. Two slots take turns on the port, the shown one and the
  // one behind it, and a word taken only moves the port to the other
  // slot. An empty slot loads from the buffer, which needs no rep_ready,
  // so the port shows the same words in the same cycles as a single
  // output register would. The shown slot is kept one-hot, so each port
  // bit is one AND-OR gate.
  logic [255:0] slot_data [2];
  logic         slot_last [2];
  logic         slot_lost [2];
  logic [1:0]   slot_full;
  logic [1:0]   slot_load;
  logic [1:0]   shown;
  logic         shown_full;
  logic         behind_full;
  logic         output_load;

  assign buffer_filled = (buffer_count != 2'd0);
  assign shown_full    = |(slot_full & shown);
  assign behind_full   = |(slot_full & ~shown);

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (shown[index]) begin
        slot_load[index] = buffer_filled && !shown_full;
      end else begin
        slot_load[index] = buffer_filled && shown_full && !behind_full;
      end
    end
  end

  assign buffer_pop = |slot_load;

  // A new word is on the port in the next cycle
  assign output_load = shown_full ? (rep_ready && (behind_full || buffer_filled)) : buffer_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 2'd0;
      occupancy    <= 3'd0;
    end else begin
      if (array_valid) begin
        buffer_write <= (buffer_write == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 2'(array_valid) - 2'(buffer_pop);
      occupancy    <= occupancy + 3'(deliver) - 3'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (array_valid) begin
      buffer_data[buffer_write] <= array_ones ? '1 : read_data;
      buffer_last[buffer_write] <= array_last;
      buffer_lost[buffer_write] <= array_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      shown     <= 2'b01;
    end else begin
      slot_full <= (slot_full & ~(shown & {2{taken}})) | slot_load;
      if (taken) begin
        shown <= {shown[0], shown[1]};
      end
    end
  end

  // The flags are reset too, so that no control output of the port is
  // unknown after reset.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!rst_n) begin
        slot_last[index] <= 1'b0;
        slot_lost[index] <= 1'b0;
      end else if (slot_load[index]) begin
        slot_last[index] <= buffer_last[buffer_read];
        slot_lost[index] <= buffer_lost[buffer_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (slot_load[index]) begin
        slot_data[index] <= buffer_data[buffer_read];
      end
    end
  end

  assign rep_valid = shown_full;
  assign rep_data  = (slot_data[0] & {256{shown[0]}}) | (slot_data[1] & {256{shown[1]}});
  assign rep_last  = (slot_last[0] && shown[0]) || (slot_last[1] && shown[1]);
  assign rep_lost  = (slot_lost[0] && shown[0]) || (slot_lost[1] && shown[1]);

  // =========================================================================
  // Release, credits and ring space
  // =========================================================================

  // The stored count of the released entry is read in the release cycle
  // and registered with the credit. The entry is not written again before
  // the window has moved past it.
  logic       release_pending;
  logic [1:0] release_source;

  assign release_valid = advance;
  assign release_index = current_index;
  assign stored_index  = current_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= advance;
    end
  end

  always_ff @(posedge clk) begin
    release_source <= replay_number[1:0];
    free_stored    <= stored;
  end

  assign free_valid  = release_pending;
  assign free_source = release_source;

  always_ff @(posedge clk) begin
    for (int source = 0; source < 4; source++) begin
      if (!rst_n) begin
        read_pointer[source] <= 8'd0;
      end else if (release_pending && release_source == 2'(source)) begin
        read_pointer[source] <= read_pointer[source] + free_stored[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_replayed_event <= 1'b0;
      lost_batch_event     <= 1'b0;
    end else begin
      batch_replayed_event <= advance;
      lost_batch_event     <= advance && current_lost;
    end
  end

  // =========================================================================
  // Latency monitor
  // =========================================================================

  // Measured for a trailer that closes batch N while no word is issued or
  // waiting. The trailer is in the flit register in cycle 2 and closes the
  // entry in cycle 3, so the count starts at 4 in the next cycle.
  logic       measuring;
  logic       measure_done;
  logic [7:0] latency_count;
  logic [7:0] latency_now;
  logic       measure_start;

  assign measure_start = link_close_valid
                      && link_close_trailer
                      && (link_close_index == current_index)
                      && (occupancy == 3'd0);
  assign latency_now   = (latency_count == 8'hFF) ? 8'hFF : latency_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring     <= 1'b0;
      latency_count <= 8'd0;
    end else if (measure_start) begin
      measuring     <= 1'b1;
      latency_count <= 8'd4;
    end else if (measuring && output_load) begin
      measuring     <= 1'b0;
    end else if (measuring && advance && current_empty) begin
      measuring     <= 1'b0;
    end else if (measuring) begin
      latency_count <= latency_now;
    end
  end

  // The result is recorded one cycle after the first word loads, so that
  // rep_ready steers only the end of the count. The count holds meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_done <= 1'b0;
    end else begin
      measure_done <= !measure_start && measuring && output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_last <= 8'd0;
      latency_max  <= 8'd0;
    end else if (measure_done) begin
      latency_last <= latency_now;
      latency_max  <= (latency_now > latency_max) ? latency_now : latency_max;
    end
  end

endmodule
