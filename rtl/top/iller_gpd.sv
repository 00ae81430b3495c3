// ===========================================================================
// iller_gpd.sv  Iller-GPD die-to-die receiver top level
// ===========================================================================

module iller_gpd (
  input  logic [7:0]   lane_rclk,
  input  logic [7:0]   lane_rst_n,
  input  logic [255:0] lane_rxd,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         loc_valid,
  output logic         loc_ready,
  input  logic [255:0] loc_data,

  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [255:0] rep_data,
  output logic         rep_last,
  output logic         rep_lost,

  output logic         crd_valid,
  output logic [1:0]   crd_src,
  output logic         crd_batch,
  output logic [8:0]   crd_flits,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic core_clock;
  logic apb_clock;
  logic core_reset_n;
  logic apb_reset_n;

  gpd_clock u_clock (
    .core_clk_in   (core_clk),
    .apb_clk_in    (apb_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .core_rst_in_n (core_rst_n),
    .apb_rst_in_n  (apb_rst_n),
    .core_clk      (core_clock),
    .apb_clk       (apb_clock),
    .core_rst_n    (core_reset_n),
    .apb_rst_n     (apb_reset_n)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

  // =========================================================================
  // Lane partitions
  // =========================================================================

  logic [7:0]   lane_pop;
  logic [7:0]   lane_align;
  logic [255:0] lane_data;
  logic [7:0]   lane_marker;
  logic [7:0]   lane_valid;
  logic [47:0]  lane_count;
  logic [7:0]   lane_aligned;
  logic [7:0]   lane_locked;
  logic [7:0]   reg_sel;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [255:0] reg_rdata;
  logic [7:0]   reg_ack;

  iller_lane u_lane0 (
    .lane_rclk   (lane_rclk[0]),
    .lane_rst_n  (lane_rst_n[0]),
    .lane_rxd    (lane_rxd[31:0]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[0]),
    .dsk_align   (lane_align[0]),
    .dsk_data    (lane_data[31:0]),
    .dsk_marker  (lane_marker[0]),
    .dsk_valid   (lane_valid[0]),
    .dsk_count   (lane_count[5:0]),
    .dsk_aligned (lane_aligned[0]),
    .dsk_locked  (lane_locked[0]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[0]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[31:0]),
    .reg_ack     (reg_ack[0]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  iller_lane u_lane1 (
    .lane_rclk   (lane_rclk[1]),
    .lane_rst_n  (lane_rst_n[1]),
    .lane_rxd    (lane_rxd[63:32]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[1]),
    .dsk_align   (lane_align[1]),
    .dsk_data    (lane_data[63:32]),
    .dsk_marker  (lane_marker[1]),
    .dsk_valid   (lane_valid[1]),
    .dsk_count   (lane_count[11:6]),
    .dsk_aligned (lane_aligned[1]),
    .dsk_locked  (lane_locked[1]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[1]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[63:32]),
    .reg_ack     (reg_ack[1]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  iller_lane u_lane2 (
    .lane_rclk   (lane_rclk[2]),
    .lane_rst_n  (lane_rst_n[2]),
    .lane_rxd    (lane_rxd[95:64]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[2]),
    .dsk_align   (lane_align[2]),
    .dsk_data    (lane_data[95:64]),
    .dsk_marker  (lane_marker[2]),
    .dsk_valid   (lane_valid[2]),
    .dsk_count   (lane_count[17:12]),
    .dsk_aligned (lane_aligned[2]),
    .dsk_locked  (lane_locked[2]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[2]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[95:64]),
    .reg_ack     (reg_ack[2]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  iller_lane u_lane3 (
    .lane_rclk   (lane_rclk[3]),
    .lane_rst_n  (lane_rst_n[3]),
    .lane_rxd    (lane_rxd[127:96]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[3]),
    .dsk_align   (lane_align[3]),
    .dsk_data    (lane_data[127:96]),
    .dsk_marker  (lane_marker[3]),
    .dsk_valid   (lane_valid[3]),
    .dsk_count   (lane_count[23:18]),
    .dsk_aligned (lane_aligned[3]),
    .dsk_locked  (lane_locked[3]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[3]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[127:96]),
    .reg_ack     (reg_ack[3]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  iller_lane u_lane4 (
    .lane_rclk   (lane_rclk[4]),
    .lane_rst_n  (lane_rst_n[4]),
    .lane_rxd    (lane_rxd[159:128]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[4]),
    .dsk_align   (lane_align[4]),
    .dsk_data    (lane_data[159:128]),
    .dsk_marker  (lane_marker[4]),
    .dsk_valid   (lane_valid[4]),
    .dsk_count   (lane_count[29:24]),
    .dsk_aligned (lane_aligned[4]),
    .dsk_locked  (lane_locked[4]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[4]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[159:128]),
    .reg_ack     (reg_ack[4]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  iller_lane u_lane5 (
    .lane_rclk   (lane_rclk[5]),
    .lane_rst_n  (lane_rst_n[5]),
    .lane_rxd    (lane_rxd[191:160]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[5]),
    .dsk_align   (lane_align[5]),
    .dsk_data    (lane_data[191:160]),
    .dsk_marker  (lane_marker[5]),
    .dsk_valid   (lane_valid[5]),
    .dsk_count   (lane_count[35:30]),
    .dsk_aligned (lane_aligned[5]),
    .dsk_locked  (lane_locked[5]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[5]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[191:160]),
    .reg_ack     (reg_ack[5]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  iller_lane u_lane6 (
    .lane_rclk   (lane_rclk[6]),
    .lane_rst_n  (lane_rst_n[6]),
    .lane_rxd    (lane_rxd[223:192]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[6]),
    .dsk_align   (lane_align[6]),
    .dsk_data    (lane_data[223:192]),
    .dsk_marker  (lane_marker[6]),
    .dsk_valid   (lane_valid[6]),
    .dsk_count   (lane_count[41:36]),
    .dsk_aligned (lane_aligned[6]),
    .dsk_locked  (lane_locked[6]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[6]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[223:192]),
    .reg_ack     (reg_ack[6]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  iller_lane u_lane7 (
    .lane_rclk   (lane_rclk[7]),
    .lane_rst_n  (lane_rst_n[7]),
    .lane_rxd    (lane_rxd[255:224]),
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .dsk_pop     (lane_pop[7]),
    .dsk_align   (lane_align[7]),
    .dsk_data    (lane_data[255:224]),
    .dsk_marker  (lane_marker[7]),
    .dsk_valid   (lane_valid[7]),
    .dsk_count   (lane_count[47:42]),
    .dsk_aligned (lane_aligned[7]),
    .dsk_locked  (lane_locked[7]),
    .apb_clk     (apb_clock),
    .apb_rst_n   (apb_reset_n),
    .reg_sel     (reg_sel[7]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata[255:224]),
    .reg_ack     (reg_ack[7]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // =========================================================================
  // Deskew control and register block
  // =========================================================================

  logic         flit_valid;
  logic [255:0] flit_data;
  logic         link_up;
  logic         link_loss_event;
  logic [1:0]   control_die_number;
  logic [1:0]   die_number;
  logic         mark_lost_request;
  logic [15:0]  mark_lost_sequence;
  logic         mark_lost_done;
  logic         mark_lost_refused;
  logic         crc_error_event;
  logic         lost_batch_event;
  logic         header_error_event;
  logic         batch_replayed_event;
  logic [7:0]   latency_last;
  logic [7:0]   latency_max;

  gpd_deskew u_deskew (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .lane_pop        (lane_pop),
    .lane_align      (lane_align),
    .lane_data       (lane_data),
    .lane_marker     (lane_marker),
    .lane_valid      (lane_valid),
    .lane_aligned    (lane_aligned),
    .lane_locked     (lane_locked),
    .lane_count      (lane_count),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .link_up         (link_up),
    .link_loss_event (link_loss_event)
  );

  gpd_apb u_apb (
    .apb_clk              (apb_clock),
    .apb_rst_n            (apb_reset_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .reg_sel              (reg_sel),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_ack              (reg_ack),
    .core_clk             (core_clock),
    .core_rst_n           (core_reset_n),
    .die_number           (control_die_number),
    .mark_lost_request    (mark_lost_request),
    .mark_lost_sequence   (mark_lost_sequence),
    .mark_lost_done       (mark_lost_done),
    .mark_lost_refused    (mark_lost_refused),
    .crc_error_event      (crc_error_event),
    .lost_batch_event     (lost_batch_event),
    .link_loss_event      (link_loss_event),
    .header_error_event   (header_error_event),
    .batch_replayed_event (batch_replayed_event),
    .link_up              (link_up),
    .latency_last         (latency_last),
    .latency_max          (latency_max)
  );

  // The die number is registered once more beside its users, because the
  // APB block sits at the west edge. A CONTROL write reaches the core by
  // request and acknowledgement, so software cannot see the extra cycle.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      die_number <= 2'd0;
    end else begin
      die_number <= control_die_number;
    end
  end

  // =========================================================================
  // Batch check and writers
  // =========================================================================

  logic         batch_start;
  logic         crc_match;
  logic [15:0]  next_sequence;

  logic         link_write_valid;
  logic [1:0]   link_write_bank;
  logic [7:0]   link_write_row;
  logic [255:0] link_write_data;
  logic         link_write_next_valid;
  logic [1:0]   link_write_next_bank;
  logic [15:0]  link_write_select;
  logic         link_close_valid;
  logic         link_close_trailer;
  logic [4:0]   link_close_index;
  logic         link_close_ones;
  logic         link_close_empty;
  logic [7:0]   link_close_last_word;
  logic [8:0]   link_close_stored;
  logic         link_lost_valid;
  logic [1:0]   link_lost_source;
  logic [2:0]   link_lost_first;
  logic [3:0]   link_lost_count;
  logic         sent_valid;
  logic [1:0]   sent_source;
  logic [15:0]  sent_count;
  logic         store_valid;
  logic [1:0]   store_source;
  logic         link_header_error;

  logic         local_write_valid;
  logic [1:0]   local_write_bank;
  logic [7:0]   local_write_row;
  logic [255:0] local_write_data;
  logic         local_write_grant;
  logic         local_close_valid;
  logic [4:0]   local_close_index;
  logic         local_close_empty;
  logic [7:0]   local_close_last_word;
  logic [8:0]   local_close_stored;
  logic         local_lost_valid;
  logic [1:0]   local_lost_source;
  logic [2:0]   local_lost_first;
  logic [3:0]   local_lost_count;
  logic         local_header_error;

  logic         free_valid;
  logic [1:0]   free_source;
  logic [8:0]   free_stored;

  gpd_crc u_crc (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .flit_valid  (flit_valid),
    .flit_data   (flit_data),
    .batch_start (batch_start),
    .crc_match   (crc_match)
  );

  gpd_link_writer u_link_writer (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .die_number         (die_number),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .link_loss_event    (link_loss_event),
    .batch_start        (batch_start),
    .crc_match          (crc_match),
    .next_sequence      (next_sequence),
    .mark_lost_request  (mark_lost_request),
    .mark_lost_sequence (mark_lost_sequence),
    .mark_lost_done     (mark_lost_done),
    .mark_lost_refused  (mark_lost_refused),
    .write_valid        (link_write_valid),
    .write_bank         (link_write_bank),
    .write_row          (link_write_row),
    .write_data         (link_write_data),
    .write_next_valid   (link_write_next_valid),
    .write_next_bank    (link_write_next_bank),
    .write_select       (link_write_select),
    .close_valid        (link_close_valid),
    .close_trailer      (link_close_trailer),
    .close_index        (link_close_index),
    .close_ones         (link_close_ones),
    .close_empty        (link_close_empty),
    .close_last_word    (link_close_last_word),
    .close_stored       (link_close_stored),
    .lost_valid         (link_lost_valid),
    .lost_source        (link_lost_source),
    .lost_first         (link_lost_first),
    .lost_count         (link_lost_count),
    .sent_valid         (sent_valid),
    .sent_source        (sent_source),
    .sent_count         (sent_count),
    .store_valid        (store_valid),
    .store_source       (store_source),
    .free_valid         (free_valid),
    .free_source        (free_source),
    .free_stored        (free_stored),
    .crc_error_event    (crc_error_event),
    .header_error_event (link_header_error)
  );

  gpd_local_writer u_local_writer (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .die_number         (die_number),
    .loc_valid          (loc_valid),
    .loc_ready          (loc_ready),
    .loc_data           (loc_data),
    .next_sequence      (next_sequence),
    .write_valid        (local_write_valid),
    .write_bank         (local_write_bank),
    .write_row          (local_write_row),
    .write_data         (local_write_data),
    .write_grant        (local_write_grant),
    .close_valid        (local_close_valid),
    .close_index        (local_close_index),
    .close_empty        (local_close_empty),
    .close_last_word    (local_close_last_word),
    .close_stored       (local_close_stored),
    .lost_valid         (local_lost_valid),
    .lost_source        (local_lost_source),
    .lost_first         (local_lost_first),
    .lost_count         (local_lost_count),
    .free_valid         (free_valid),
    .free_source        (free_source),
    .free_stored        (free_stored),
    .header_error_event (local_header_error)
  );

  gpd_event_merge u_header_errors (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .first_event  (link_header_error),
    .second_event (local_header_error),
    .merged_event (header_error_event)
  );

  // =========================================================================
  // Batch table, replay and credits
  // =========================================================================

  logic         table_ready;
  logic [4:0]   table_index;
  logic         table_ones;
  logic         table_lost;
  logic         table_empty;
  logic [7:0]   table_last_word;
  logic [4:0]   stored_index;
  logic [8:0]   stored;
  logic         release_valid;
  logic [4:0]   release_index;

  logic         replay_read_valid;
  logic [1:0]   replay_read_bank;
  logic [7:0]   replay_read_row;
  logic [255:0] replay_read_data;

  gpd_batch_table u_batch_table (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .link_close_valid      (link_close_valid),
    .link_close_index      (link_close_index),
    .link_close_ones       (link_close_ones),
    .link_close_empty      (link_close_empty),
    .link_close_last_word  (link_close_last_word),
    .link_close_stored     (link_close_stored),
    .local_close_valid     (local_close_valid),
    .local_close_index     (local_close_index),
    .local_close_empty     (local_close_empty),
    .local_close_last_word (local_close_last_word),
    .local_close_stored    (local_close_stored),
    .link_lost_valid       (link_lost_valid),
    .link_lost_source      (link_lost_source),
    .link_lost_first       (link_lost_first),
    .link_lost_count       (link_lost_count),
    .local_lost_valid      (local_lost_valid),
    .local_lost_source     (local_lost_source),
    .local_lost_first      (local_lost_first),
    .local_lost_count      (local_lost_count),
    .release_valid         (release_valid),
    .release_index         (release_index),
    .read_index            (table_index),
    .read_ready            (table_ready),
    .read_ones             (table_ones),
    .read_lost             (table_lost),
    .read_empty            (table_empty),
    .read_last_word        (table_last_word),
    .stored_index          (stored_index),
    .stored                (stored)
  );

  gpd_sequencer u_sequencer (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .next_sequence         (next_sequence),
    .table_index           (table_index),
    .table_ready           (table_ready),
    .table_ones            (table_ones),
    .table_lost            (table_lost),
    .table_empty           (table_empty),
    .table_last_word       (table_last_word),
    .release_valid         (release_valid),
    .release_index         (release_index),
    .stored_index          (stored_index),
    .stored                (stored),
    .link_close_valid      (link_close_valid),
    .link_close_trailer    (link_close_trailer),
    .link_close_index      (link_close_index),
    .link_close_ones       (link_close_ones),
    .link_close_empty      (link_close_empty),
    .link_close_last_word  (link_close_last_word),
    .local_close_valid     (local_close_valid),
    .local_close_index     (local_close_index),
    .local_close_empty     (local_close_empty),
    .local_close_last_word (local_close_last_word),
    .link_lost_valid       (link_lost_valid),
    .link_lost_source      (link_lost_source),
    .link_lost_first       (link_lost_first),
    .link_lost_count       (link_lost_count),
    .local_lost_valid      (local_lost_valid),
    .local_lost_source     (local_lost_source),
    .local_lost_first      (local_lost_first),
    .local_lost_count      (local_lost_count),
    .link_write_next_valid (link_write_next_valid),
    .link_write_next_bank  (link_write_next_bank),
    .read_valid            (replay_read_valid),
    .read_bank             (replay_read_bank),
    .read_row              (replay_read_row),
    .read_data             (replay_read_data),
    .rep_valid             (rep_valid),
    .rep_ready             (rep_ready),
    .rep_data              (rep_data),
    .rep_last              (rep_last),
    .rep_lost              (rep_lost),
    .free_valid            (free_valid),
    .free_source           (free_source),
    .free_stored           (free_stored),
    .batch_replayed_event  (batch_replayed_event),
    .lost_batch_event      (lost_batch_event),
    .latency_last          (latency_last),
    .latency_max           (latency_max)
  );

  gpd_credit u_credit (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .die_number_next (control_die_number),
    .sent_valid      (sent_valid),
    .sent_source     (sent_source),
    .sent_count      (sent_count),
    .store_valid     (store_valid),
    .store_source    (store_source),
    .release_valid   (release_valid),
    .release_source  (release_index[1:0]),
    .free_source     (free_source),
    .free_stored     (free_stored),
    .crd_valid       (crd_valid),
    .crd_src         (crd_src),
    .crd_batch       (crd_batch),
    .crd_flits       (crd_flits)
  );

  // =========================================================================
  // Flit memory
  // =========================================================================

  gpd_memory u_memory (
    .clk               (core_clock),
    .link_write_valid  (link_write_valid),
    .link_write_bank   (link_write_bank),
    .link_write_row    (link_write_row),
    .link_write_data   (link_write_data),
    .link_write_select (link_write_select),
    .replay_read_valid (replay_read_valid),
    .replay_read_bank  (replay_read_bank),
    .replay_read_row   (replay_read_row),
    .replay_read_data  (replay_read_data),
    .local_write_valid (local_write_valid),
    .local_write_bank  (local_write_bank),
    .local_write_row   (local_write_row),
    .local_write_data  (local_write_data),
    .local_write_grant (local_write_grant)
  );

endmodule
