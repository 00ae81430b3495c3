// ===========================================================================
// gpd_link_writer.sv  Link batch parser, ring writer and table updates
// ===========================================================================

module gpd_link_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   die_number,

  input  logic         flit_valid,
  input  logic [255:0] flit_data,
  input  logic         link_loss_event,
  output logic         batch_start,
  input  logic         crc_match,
  input  logic [15:0]  next_sequence,

  input  logic         mark_lost_request,
  input  logic [15:0]  mark_lost_sequence,
  output logic         mark_lost_done,
  output logic         mark_lost_refused,

  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         write_next_valid,
  output logic [1:0]   write_next_bank,
  output logic [15:0]  write_select,

  output logic         close_valid,
  output logic         close_trailer,
  output logic [4:0]   close_index,
  output logic         close_ones,
  output logic         close_empty,
  output logic [7:0]   close_last_word,
  output logic [8:0]   close_stored,

  output logic         lost_valid,
  output logic [1:0]   lost_source,
  output logic [2:0]   lost_first,
  output logic [3:0]   lost_count,

  output logic         sent_valid,
  output logic [1:0]   sent_source,
  output logic [15:0]  sent_count,
  output logic         store_valid,
  output logic [1:0]   store_source,
  input  logic         free_valid,
  input  logic [1:0]   free_source,
  input  logic [8:0]   free_stored,

  output logic         crc_error_event,
  output logic         header_error_event
);

  localparam logic [7:0] HEADER_TYPE  = 8'hB5;
  localparam logic [7:0] SYNC_TYPE    = 8'hC5;
  localparam logic [7:0] TRAILER_TYPE = 8'hE7;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    HUNT  = 2'd1,
    BATCH = 2'd2
  } mode_t;

  // =========================================================================
  // Flit decode
  // =========================================================================

  logic        flit_in;
  logic        check_ok;
  logic        header_type;
  logic        sync_type;
  logic [1:0]  flit_source;
  logic [15:0] flit_sequence;
  logic [16:0] flit_primitives;
  logic [8:0]  flit_words;
  logic        source_good;
  logic        primitives_good;

  gpd_header_check u_header_check (
    .flit     (flit_data[95:0]),
    .check_ok (check_ok)
  );

  // A flit in the cycle of a loss is dropped with the rest of the batch
  assign flit_in = flit_valid && !link_loss_event;

  assign header_type     = (flit_data[7:0] == HEADER_TYPE);
  assign sync_type       = (flit_data[7:0] == SYNC_TYPE);
  assign flit_source     = flit_data[9:8];
  assign flit_sequence   = flit_data[31:16];
  assign flit_primitives = flit_data[48:32];
  assign flit_words      = flit_primitives[16:8] + 9'(|flit_primitives[7:0]);
  assign source_good     = (flit_source != die_number);
  assign primitives_good = !(flit_primitives[16] && (|flit_primitives[15:0]));

  // =========================================================================
  // Framing
  // =========================================================================

  mode_t      mode;
  logic [8:0] remaining;
  logic       framing;
  logic       header_frame;
  logic       sync_frame;
  logic       stray;
  logic       hunt_now;
  logic       payload_now;
  logic       trailer_now;

  // A header is framed on its type and primitive count alone, so that its
  // payload and trailer are skipped by count when it is refused. Its check
  // code is only known in the stage cycle, where a bad one sends the
  // writer hunting: the flit of that cycle is framed afresh, never taken
  // as the failed header's payload or trailer. The flits after a link
  // loss are parsed afresh, and stray ones are counted.
  assign framing     = flit_in && ((mode != BATCH) || hunt_now);
  assign payload_now = flit_in && (mode == BATCH) && !hunt_now && (remaining != 9'd0);
  assign trailer_now = flit_in && (mode == BATCH) && !hunt_now && (remaining == 9'd0);

  assign header_frame = framing && header_type && primitives_good;
  assign sync_frame   = framing && sync_type;
  assign batch_start  = header_frame;

  assign stray = framing && !header_frame && !sync_frame && (mode == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= HUNT;
    end else if (link_loss_event) begin
      mode <= IDLE;
    end else if (header_frame) begin
      mode <= BATCH;
    end else if (hunt_now) begin
      mode <= HUNT;
    end else if (trailer_now) begin
      mode <= IDLE;
    end else if (framing && header_type) begin
      mode <= HUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (header_frame) begin
      remaining <= flit_words;
    end else if (payload_now) begin
      remaining <= remaining - 9'd1;
    end
  end

  // =========================================================================
  // Header stage
  // =========================================================================

  // The window and last-number checks of a header are made in its flit
  // cycle and registered with it, and decided in the stage cycle.
  logic [15:0] last_sequence [4];
  logic [2:0]  flit_last_slot;
  logic [15:0] flit_window_offset;
  logic [2:0]  flit_skipped;
  logic        stage_valid;
  logic        stage_stray;
  logic        stage_header;
  logic        stage_counted;
  logic        stage_check;
  logic        stage_peer;
  logic        stage_fields;
  logic        stage_in_window;
  logic        stage_after_last;
  logic        stage_room;
  logic [1:0]  stage_source;
  logic [15:0] stage_sequence;
  logic [8:0]  stage_words;
  logic [15:0] stage_sent;
  logic [2:0]  stage_first;
  logic [2:0]  stage_skipped;
  logic        header_accept;
  logic        stage_error;

  // Ring space in use, so that a header whose payload would overrun its
  // source's ring is refused. The batches of a source arrive one after the
  // other, so at a header every earlier flit of its source is counted.
  logic [8:0] ring_used [4];

  // The offset from the last number is formed for every source and chosen
  // afterwards, so the source field stays off the adder.
  logic [15:0] source_last_offset [4];
  logic [3:0]  source_after_last;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      source_last_offset[source] = flit_sequence + ~last_sequence[source];
      source_after_last[source]  = (source_last_offset[source] < 16'd32);
    end
  end

  assign flit_last_slot     = last_sequence[flit_source][4:2];
  assign flit_window_offset = flit_sequence - next_sequence;
  assign flit_skipped       = source_last_offset[flit_source][4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_stray <= 1'b0;
    end else begin
      stage_valid <= header_frame || sync_frame;
      stage_stray <= stray;
    end
  end

  always_ff @(posedge clk) begin
    stage_header     <= header_type;
    stage_counted    <= (mode == IDLE);
    stage_check      <= check_ok;
    stage_peer       <= source_good;
    stage_fields     <= source_good && (flit_sequence[1:0] == flit_source);
    stage_in_window  <= (flit_window_offset < 16'd32);
    stage_after_last <= source_after_last[flit_source];
    stage_room       <= ({1'b0, ring_used[flit_source]} + {1'b0, flit_words}) <= 10'd256;
    stage_source     <= flit_source;
    stage_sequence   <= flit_sequence;
    stage_words      <= flit_words;
    stage_sent       <= flit_data[79:64];
    stage_first      <= flit_last_slot + 3'd1;
    stage_skipped    <= flit_skipped;
  end

  assign header_accept = stage_valid && stage_header && stage_check && stage_fields
                      && stage_in_window && stage_after_last && stage_room;
  assign hunt_now      = stage_valid && stage_header && !stage_check;

  // A header with a wrong check code starts a hunt for the next header with
  // a right check code, and the flits discarded meanwhile are not counted.
  // That header is judged as usual, and counted when it is refused.
  assign stage_error = stage_stray
                    || (stage_valid
                        && (stage_counted || (stage_header && stage_check))
                        && !header_accept
                        && !(!stage_header && stage_check && stage_peer));

  // A flits-sent field counts even when its header is refused
  assign sent_valid  = stage_valid && stage_check && stage_peer;
  assign sent_source = stage_source;
  assign sent_count  = stage_sent;

  // =========================================================================
  // Marks
  // =========================================================================

  // A mark is checked against the last number that a header accepted in
  // the same cycle leaves, one byte of each offset per cycle, so the
  // check is two cycles old when it is used. The mark therefore waits two
  // cycles after its request and one cycle after a header of its source
  // is accepted. It is applied between two headers, and waits while a
  // header of its source is in the flit register or is accepted, or while
  // an accepted header enters lost numbers.
  logic        mark_pending;
  logic [15:0] mark_sequence;
  logic [1:0]  mark_source;
  logic        mark_from_stage;
  logic [15:2] mark_last;
  logic [6:0]  mark_last_low;
  logic [7:0]  mark_last_high;
  logic [7:0]  mark_last_upper;
  logic        mark_window_carry;
  logic        mark_window_near;
  logic [7:0]  mark_window_high;
  logic [7:0]  mark_window_upper;
  logic [2:0]  mark_last_slot;
  logic        mark_ready;
  logic        mark_checked;
  logic        mark_stale;
  logic        mark_good;
  logic [2:0]  mark_first;
  logic [3:0]  mark_count;
  logic        mark_apply;
  logic        mark_accept;

  assign mark_source     = mark_sequence[1:0];
  assign mark_from_stage = header_accept && (stage_source == mark_source);
  assign mark_last       = mark_from_stage ? stage_sequence[15:2] : last_sequence[mark_source][15:2];

  assign mark_apply  = mark_checked
                    && !mark_stale
                    && !(header_frame && flit_source == mark_source)
                    && !(header_accept && (stage_source == mark_source || stage_skipped != 3'd0));
  assign mark_accept = mark_apply && mark_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
    end else if (mark_lost_request) begin
      mark_pending <= 1'b1;
    end else if (mark_apply) begin
      mark_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_lost_request) begin
      mark_sequence <= mark_lost_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_ready   <= 1'b0;
      mark_checked <= 1'b0;
      mark_stale   <= 1'b0;
    end else begin
      mark_ready   <= mark_pending && !mark_apply;
      mark_checked <= mark_ready && !mark_apply;
      mark_stale   <= mark_from_stage;
    end
  end

  // Low bytes of mark - last - 1 and mark - N, with their carries. The
  // low two bits of a number are its source, the same in the mark and in
  // the last number, so mark - last - 1 ends in 2'b11 and those bits
  // carry nothing.
  always_ff @(posedge clk) begin
    mark_last_low     <= {1'b0, mark_sequence[7:2]} + {1'b0, ~mark_last[7:2]};
    mark_last_high    <= mark_last[15:8];
    mark_window_carry <= (mark_sequence[7:0] >= next_sequence[7:0]);
    mark_window_near  <= ((mark_sequence[7:0] - next_sequence[7:0]) < 8'd32);
    mark_window_high  <= next_sequence[15:8];
    mark_last_slot    <= mark_last[4:2];
  end

  // High bytes, and both offsets below 32
  assign mark_last_upper   = mark_sequence[15:8] + ~mark_last_high + 8'(mark_last_low[6]);
  assign mark_window_upper = mark_sequence[15:8] + ~mark_window_high + 8'(mark_window_carry);

  always_ff @(posedge clk) begin
    mark_good  <= (mark_source != die_number)
               && (mark_window_upper == 8'd0)
               && mark_window_near
               && (mark_last_upper == 8'd0)
               && (mark_last_low[5:3] == 3'd0);
    mark_first <= mark_last_slot + 3'd1;
    mark_count <= {1'b0, mark_last_low[2:0]} + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_lost_done    <= 1'b0;
      mark_lost_refused <= 1'b0;
    end else begin
      mark_lost_done    <= mark_apply;
      mark_lost_refused <= mark_apply && !mark_good;
    end
  end

  // =========================================================================
  // Last numbers and lost ranges
  // =========================================================================

  always_ff @(posedge clk) begin
    for (int source = 0; source < 4; source++) begin
      if (!rst_n) begin
        last_sequence[source] <= 16'hFFFC | 16'(source);
      end else if (header_accept && stage_source == 2'(source)) begin
        last_sequence[source] <= stage_sequence;
      end else if (mark_accept && mark_source == 2'(source)) begin
        last_sequence[source] <= mark_sequence;
      end
    end
  end

  // Numbers skipped by a header are entered as lost, and a mark also
  // enters the number itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= (header_accept && stage_skipped != 3'd0) || mark_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_accept) begin
      lost_source <= mark_source;
      lost_first  <= mark_first;
      lost_count  <= mark_count;
    end else begin
      lost_source <= stage_source;
      lost_first  <= stage_first;
      lost_count  <= {1'b0, stage_skipped};
    end
  end

  // =========================================================================
  // Open batch
  // =========================================================================

  logic       batch_open;
  logic       batch_open_next;
  logic [1:0] batch_source;
  logic [4:0] batch_index;
  logic [8:0] batch_words;
  logic [8:0] batch_stored;
  logic       trailer_seen;
  logic       trailer_good;
  logic       close_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_seen <= 1'b0;
    end else begin
      trailer_seen <= trailer_now;
    end
  end

  always_ff @(posedge clk) begin
    trailer_good <= (flit_data[7:0] == TRAILER_TYPE);
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      batch_index <= stage_sequence[4:0];
      batch_words <= stage_words;
    end
  end

  // A batch closes on its trailer, or as bad when a loss cuts it short.
  // The close is registered from the next state of the open batch, so the
  // table and sequencer updates start at a flip-flop.
  assign batch_open_next = header_accept || (batch_open && !close_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      close_now  <= 1'b0;
    end else begin
      batch_open <= batch_open_next;
      close_now  <= batch_open_next && (trailer_now || link_loss_event);
    end
  end

  assign close_valid     = close_now;
  assign close_trailer   = trailer_seen;
  assign close_index     = batch_index;
  assign close_ones      = !trailer_seen || !trailer_good || !crc_match;
  assign close_empty     = (batch_words == 9'd0);
  assign close_last_word = 8'(batch_words - 9'd1);
  assign close_stored    = batch_stored;

  // =========================================================================
  // Ring writes
  // =========================================================================

  logic [7:0] write_pointer [4];
  logic [7:0] batch_slot;
  logic       stage_payload;
  logic [7:0] stage_slot;
  logic [1:0] stage_ring;

  always_ff @(posedge clk) begin
    if (batch_start) begin
      batch_source <= flit_source;
      batch_slot   <= write_pointer[flit_source];
    end else if (payload_now) begin
      batch_slot   <= batch_slot + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_payload <= 1'b0;
    end else begin
      stage_payload <= payload_now;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= batch_slot;
    stage_ring <= batch_source;
    write_data <= flit_data;
  end

  assign write_valid = stage_payload && batch_open;
  assign write_bank  = stage_slot[1:0];
  assign write_row   = {stage_ring, stage_slot[7:2]};

  // The bank of the first payload flit is announced before its header is
  // decided, so the replay keeps off it either way.
  assign write_next_valid = payload_now && (batch_open || (stage_valid && stage_header));
  assign write_next_bank  = batch_slot[1:0];

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 4; ring++) begin
      if (!rst_n) begin
        write_pointer[ring] <= 8'd0;
      end else if (write_valid && stage_ring == 2'(ring)) begin
        write_pointer[ring] <= stage_slot + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      batch_stored <= 9'd0;
    end else if (write_valid) begin
      batch_stored <= batch_stored + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 4; ring++) begin
      if (!rst_n) begin
        ring_used[ring] <= 9'd0;
      end else begin
        ring_used[ring] <= ring_used[ring]
                         + 9'(write_valid && stage_ring == 2'(ring))
                         - ((free_valid && free_source == 2'(ring)) ? free_stored : 9'd0);
      end
    end
  end

  assign store_valid  = write_valid;
  assign store_source = stage_ring;

  // =========================================================================
  // Write selects
  // =========================================================================

  // Each SRAM takes its own registered copy of write_valid decoded by bank
  // (bit 4 * bank + slice), so that one register drives one SRAM's write
  // multiplexers and can be placed beside it. The copies load the next
  // state of stage_payload, batch_open and stage_slot, which keeps them
  // equal to the decoded write_valid. The keep attribute stops synthesis
  // from merging them.
  logic [3:0] select_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      select_next[bank] = payload_now && batch_open_next && (batch_slot[1:0] == 2'(bank));
    end
  end

  for (genvar copy = 0; copy < 16; copy++) begin : g_write_select
    logic select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else begin
        select <= select_next[copy / 4];
      end
    end

    assign write_select[copy] = select;
  end

  // =========================================================================
  // Events
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_event    <= 1'b0;
      header_error_event <= 1'b0;
    end else begin
      crc_error_event    <= close_now && close_ones && trailer_seen;
      header_error_event <= stage_error;
    end
  end

endmodule
