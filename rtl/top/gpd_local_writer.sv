// ===========================================================================
// gpd_local_writer.sv  Local port parser and local ring writer
// ===========================================================================

module gpd_local_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   die_number,

  input  logic         loc_valid,
  output logic         loc_ready,
  input  logic [255:0] loc_data,
  input  logic [15:0]  next_sequence,

  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  input  logic         write_grant,

  output logic         close_valid,
  output logic [4:0]   close_index,
  output logic         close_empty,
  output logic [7:0]   close_last_word,
  output logic [8:0]   close_stored,

  output logic         lost_valid,
  output logic [1:0]   lost_source,
  output logic [2:0]   lost_first,
  output logic [3:0]   lost_count,

  input  logic         free_valid,
  input  logic [1:0]   free_source,
  input  logic [8:0]   free_stored,

  output logic         header_error_event
);

  localparam logic [7:0] HEADER_TYPE = 8'hB5;

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    DISCARD = 2'd1,
    PAYLOAD = 2'd2
  } mode_t;

  // =========================================================================
  // Input buffer
  // =========================================================================

  // Two entries let loc_ready come from a flip-flop at full rate. The older
  // flit is always in head, so the header checks start at a flip-flop.
  logic [255:0] head;
  logic [255:0] spare;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         push;
  logic         pop;
  logic         head_valid;

  assign push       = loc_valid && loc_ready;
  assign head_valid = (buffer_count != 2'd0);

  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      loc_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      loc_ready    <= (buffer_count_next != 2'd2);
    end
  end

  // An entry that holds no flit takes loc_data whether it is valid or not,
  // so loc_valid steers only the count.
  always_ff @(posedge clk) begin
    if (buffer_count == 2'd2 && pop) begin
      head <= spare;
    end else if (buffer_count == 2'd0 || pop) begin
      head <= loc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_count == 2'd1 && !pop) begin
      spare <= loc_data;
    end
  end

  // =========================================================================
  // Header decode
  // =========================================================================

  // A header is staged on its type and fields, and its check code is
  // registered with it. A bad check code found in the next cycle drops the
  // stage and counts as the discard that it would have been, and the head
  // is examined in that cycle as it would have been, so only the error
  // event comes a cycle later.
  mode_t       mode;
  logic        check_ok;
  logic [16:0] head_primitives;
  logic [8:0]  head_words;
  logic        head_header;
  logic        head_examine;
  logic        stage_valid;
  logic        stage_check;
  logic        stage_bad;
  logic        counting;
  logic [15:0] stage_sequence;
  logic [8:0]  stage_words;
  logic        stage_counted;

  gpd_header_check u_header_check (
    .flit     (head[95:0]),
    .check_ok (check_ok)
  );

  assign head_primitives = head[48:32];
  assign head_words      = head_primitives[16:8] + 9'(|head_primitives[7:0]);

  assign head_header = (head[7:0] == HEADER_TYPE)
                    && !(head_primitives[16] && (|head_primitives[15:0]))
                    && (head[9:8] == die_number)
                    && (head[17:16] == die_number);

  assign stage_bad    = stage_valid && !stage_check;
  assign head_examine = head_valid && (mode != PAYLOAD) && (!stage_valid || stage_bad);
  assign counting     = (mode == HEADER) && !stage_bad;

  // =========================================================================
  // Acceptance
  // =========================================================================

  logic        started;
  logic        stage_checked;
  logic [15:0] last_sequence;
  logic [15:0] stage_last;
  logic [15:0] window_offset;
  logic [7:0]  sequence_low;
  logic        last_carry;
  logic        last_near;
  logic [7:0]  last_high;
  logic [8:0]  ring_used;
  logic        in_window;
  logic        after_last;
  logic        room;
  logic [2:0]  lost_start;
  logic [2:0]  skipped;
  logic        accept;
  logic        reject;
  logic        ring_freed;

  // Until the first local header the last number is the die number less 4
  assign stage_last    = started ? last_sequence : {14'h3FFF, die_number};
  assign window_offset = stage_sequence - next_sequence;

  // The offset from the last number is formed a byte per cycle, the low
  // byte from the number as it is staged and the high byte in the next
  // cycle. Both numbers stay fixed while a header waits.
  assign sequence_low  = head_examine ? head[23:16] : stage_sequence[7:0];
  assign last_high     = stage_sequence[15:8] + ~stage_last[15:8] + 8'(last_carry);

  always_ff @(posedge clk) begin
    last_carry <= (sequence_low > stage_last[7:0]);
    last_near  <= (8'(sequence_low + ~stage_last[7:0]) < 8'd32);
    skipped    <= 3'((sequence_low + ~stage_last[7:0]) >> 2);
  end

  // The checks are registered, so a header is decided one cycle after it
  // is staged at the earliest. They only become true later while it waits,
  // because N and the free ring space only grow.
  always_ff @(posedge clk) begin
    in_window  <= (window_offset < 16'd32);
    after_last <= (last_high == 8'd0) && last_near;
    room       <= ({1'b0, ring_used} + {1'b0, stage_words}) <= 10'd256;
    lost_start <= stage_last[4:2] + 3'd1;
  end

  // A header beyond the window waits, because its entry still holds the
  // batch 32 numbers earlier.
  assign accept = stage_checked && after_last && in_window && room;
  assign reject = stage_checked && !after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_checked <= 1'b0;
    end else if (head_examine && head_header) begin
      stage_valid   <= 1'b1;
      stage_checked <= 1'b0;
    end else if (accept || reject || stage_bad) begin
      stage_valid   <= 1'b0;
      stage_checked <= 1'b0;
    end else begin
      stage_checked <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_examine) begin
      stage_sequence <= head[31:16];
      stage_words    <= head_words;
      stage_check    <= check_ok;
      stage_counted  <= counting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_sequence <= stage_sequence;
    end
  end

  assign ring_freed = free_valid && (free_source == die_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_used <= 9'd0;
    end else begin
      ring_used <= ring_used + (accept ? stage_words : 9'd0) - (ring_freed ? free_stored : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= accept && (skipped != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    lost_source <= die_number;
    lost_first  <= lost_start;
    lost_count  <= {1'b0, skipped};
  end

  // =========================================================================
  // Framing
  // =========================================================================

  logic [8:0] remaining;
  logic [7:0] write_pointer;
  logic [7:0] slot;
  logic [4:0] batch_index;
  logic [8:0] batch_words;
  logic       last_payload;

  assign last_payload = write_grant && (remaining == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= HEADER;
    end else if (accept && stage_words == 9'd0) begin
      mode <= HEADER;
    end else if (accept) begin
      mode <= PAYLOAD;
    end else if (reject || stage_bad) begin
      mode <= DISCARD;
    end else if (head_examine && !head_header) begin
      mode <= DISCARD;
    end else if (last_payload) begin
      mode <= HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      remaining   <= stage_words;
      batch_index <= stage_sequence[4:0];
      batch_words <= stage_words;
    end else if (write_grant) begin
      remaining   <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (write_grant) begin
      write_pointer <= slot + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot <= write_pointer;
    end else if (write_grant) begin
      slot <= slot + 8'd1;
    end
  end

  assign pop = head_examine || write_grant;

  assign write_valid = (mode == PAYLOAD) && head_valid;
  assign write_bank  = slot[1:0];
  assign write_row   = {die_number, slot[7:2]};
  assign write_data  = head;

  // =========================================================================
  // Table updates and events
  // =========================================================================

  // The close is registered, because the grant of the last write comes
  // from the bank arbitration late in the cycle. A local batch is complete
  // one cycle after its last write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= (accept && stage_words == 9'd0) || last_payload;
    end
  end

  always_ff @(posedge clk) begin
    close_index     <= accept ? stage_sequence[4:0] : batch_index;
    close_empty     <= accept;
    close_last_word <= 8'(batch_words - 9'd1);
    close_stored    <= accept ? 9'd0 : batch_words;
  end

  // The flits discarded after a refused header are not counted, up to the
  // next header with the die's source fields and a right check code, which
  // is judged as usual and counted when it is refused.
  logic stray;

  assign stray = head_examine && !head_header && counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_error_event <= 1'b0;
    end else begin
      header_error_event <= stray || reject || (stage_bad && stage_counted);
    end
  end

endmodule
