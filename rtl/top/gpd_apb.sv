// ===========================================================================
// gpd_apb.sv  APB3 slave, global registers and lane register bus
// ===========================================================================

module gpd_apb (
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
  output logic [7:0]   reg_sel,
  output logic         reg_write,
  output logic [3:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [255:0] reg_rdata,
  input  logic [7:0]   reg_ack,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [1:0]   die_number,
  output logic         mark_lost_request,
  output logic [15:0]  mark_lost_sequence,
  input  logic         mark_lost_done,
  input  logic         mark_lost_refused,
  input  logic         crc_error_event,
  input  logic         lost_batch_event,
  input  logic         link_loss_event,
  input  logic         header_error_event,
  input  logic         batch_replayed_event,
  input  logic         link_up,
  input  logic [7:0]   latency_last,
  input  logic [7:0]   latency_max
);

  localparam logic [31:0] DESIGN_ID = 32'h16D0_0001;

  // Global register word offsets
  localparam logic [3:0] WORD_ID            = 4'h0;
  localparam logic [3:0] WORD_CONTROL       = 4'h1;
  localparam logic [3:0] WORD_STATUS        = 4'h2;
  localparam logic [3:0] WORD_IRQ_STATUS    = 4'h3;
  localparam logic [3:0] WORD_IRQ_ENABLE    = 4'h4;
  localparam logic [3:0] WORD_CRC_ERRORS    = 4'h5;
  localparam logic [3:0] WORD_LOST_BATCHES  = 4'h6;
  localparam logic [3:0] WORD_LINK_LOSSES   = 4'h7;
  localparam logic [3:0] WORD_HEADER_ERRORS = 4'h8;
  localparam logic [3:0] WORD_NEXT_SEQUENCE = 4'h9;
  localparam logic [3:0] WORD_MARK_LOST     = 4'hA;
  localparam logic [3:0] WORD_LATENCY       = 4'hB;
  localparam logic [3:0] LANE_WORDS         = 4'h5;

  // =========================================================================
  // Crossings from the core domain
  // =========================================================================

  logic        counter_core_rst_n;
  logic        counter_apb_rst_n;
  logic [15:0] crc_errors;
  logic [15:0] lost_batches;
  logic [15:0] link_losses;
  logic [15:0] header_errors;
  logic [15:0] next_sequence;
  logic [15:0] latency;
  logic        link_aligned;

  gpd_apb_counter_reset u_counter_reset (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .counter_core_rst_n (counter_core_rst_n),
    .counter_apb_rst_n  (counter_apb_rst_n)
  );

  iller_gray_counter #(.WIDTH(16)) u_crc_errors (
    .source_clk        (core_clk),
    .source_rst_n      (counter_core_rst_n),
    .increment         (crc_error_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (crc_errors)
  );

  iller_gray_counter #(.WIDTH(16)) u_lost_batches (
    .source_clk        (core_clk),
    .source_rst_n      (counter_core_rst_n),
    .increment         (lost_batch_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (lost_batches)
  );

  iller_gray_counter #(.WIDTH(16)) u_link_losses (
    .source_clk        (core_clk),
    .source_rst_n      (counter_core_rst_n),
    .increment         (link_loss_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (link_losses)
  );

  iller_gray_counter #(.WIDTH(16)) u_header_errors (
    .source_clk        (core_clk),
    .source_rst_n      (counter_core_rst_n),
    .increment         (header_error_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (header_errors)
  );

  // N lives in the core and only a core reset clears it, so an APB reset
  // alone resets just the APB half, which then takes up N again.
  iller_gray_counter #(.WIDTH(16)) u_next_sequence (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_n),
    .increment         (batch_replayed_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (next_sequence)
  );

  gpd_apb_snapshot #(.WIDTH(16)) u_latency (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .value_in   ({latency_max, latency_last}),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .value_out  (latency)
  );

  // The link state and the die number mirror core state that an APB reset
  // does not change, so their synchronizers are left out of that reset and
  // read correctly in the first access after it.
  iller_sync #(.WIDTH(1)) u_link_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .data_in  (link_up),
    .data_out (link_aligned)
  );

  // =========================================================================
  // Address decode
  // =========================================================================

  logic       setup_phase;
  logic       access_phase;
  logic [3:0] word;
  logic [2:0] lane;
  logic       global_space;
  logic       global_mapped;
  logic       lane_mapped;
  logic       global_write;
  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = apb_paddr[1:0];
  assign setup_phase        = apb_psel && !apb_penable;
  assign access_phase       = apb_psel && apb_penable;
  assign word               = apb_paddr[5:2];
  assign lane               = apb_paddr[8:6];
  assign global_space       = (apb_paddr[11:6] == 6'b000000);
  assign global_mapped      = global_space && (word <= WORD_LATENCY);
  assign lane_mapped        = (apb_paddr[11:9] == 3'b010) && (word < LANE_WORDS);
  assign global_write       = access_phase && apb_pready && apb_pwrite && global_mapped;

  // =========================================================================
  // Configuration transfers to the core
  // =========================================================================

  logic       control_pending;
  logic       mark_pending;
  logic       mark_refused;
  logic       control_taken;
  logic [1:0] core_die_number;

  gpd_apb_transfer #(.WIDTH(2)) u_control (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .write       (global_write && (word == WORD_CONTROL)),
    .write_data  (apb_pwdata[1:0]),
    .pending     (control_pending),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .request     (control_taken),
    .data        (die_number),
    .done        (control_taken)
  );

  gpd_apb_transfer #(.WIDTH(16)) u_mark_lost (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .write       (global_write && (word == WORD_MARK_LOST)),
    .write_data  (apb_pwdata[15:0]),
    .pending     (mark_pending),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .request     (mark_lost_request),
    .data        (mark_lost_sequence),
    .done        (mark_lost_done)
  );

  // The outcome of a mark is held in the core until the next mark, which
  // cannot start before the APB side has seen the pending bit fall.
  logic mark_refused_core;
  logic mark_pending_previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_refused_core <= 1'b0;
    end else if (mark_lost_done) begin
      mark_refused_core <= mark_lost_refused;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      mark_pending_previous <= 1'b0;
      mark_refused          <= 1'b0;
    end else begin
      mark_pending_previous <= mark_pending;
      if (mark_pending_previous && !mark_pending) begin
        mark_refused <= mark_refused_core;
      end
    end
  end

  // CONTROL reads back the die number in use by the core. It changes only
  // under the transfer handshake, so the two bits settle before the pending
  // bit clears.
  iller_sync #(.WIDTH(2)) u_die_number_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .data_in  (die_number),
    .data_out (core_die_number)
  );

  // =========================================================================
  // Interrupts
  // =========================================================================

  logic [15:0] crc_errors_previous;
  logic [15:0] lost_batches_previous;
  logic [15:0] link_losses_previous;
  logic [15:0] header_errors_previous;
  logic [3:0]  irq_event;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_clear;

  // Previous counts share the counters' reset, so a counter cleared by
  // either domain raises no interrupt.
  always_ff @(posedge apb_clk) begin
    if (!counter_apb_rst_n) begin
      crc_errors_previous    <= '0;
      lost_batches_previous  <= '0;
      link_losses_previous   <= '0;
      header_errors_previous <= '0;
    end else begin
      crc_errors_previous    <= crc_errors;
      lost_batches_previous  <= lost_batches;
      link_losses_previous   <= link_losses;
      header_errors_previous <= header_errors;
    end
  end

  assign irq_event[0] = (crc_errors != crc_errors_previous);
  assign irq_event[1] = (lost_batches != lost_batches_previous);
  assign irq_event[2] = (link_losses != link_losses_previous);
  assign irq_event[3] = (header_errors != header_errors_previous);

  assign irq_clear = (global_write && (word == WORD_IRQ_STATUS)) ? apb_pwdata[3:0] : 4'b0000;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      apb_irq    <= |(irq_status & irq_enable);
      if (global_write && (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= apb_pwdata[3:0];
      end
    end
  end

  // =========================================================================
  // Read data
  // =========================================================================

  logic [31:0] global_data;

  always_comb begin
    case (word)
      WORD_ID:            global_data = DESIGN_ID;
      WORD_CONTROL:       global_data = {30'd0, core_die_number};
      WORD_STATUS:        global_data = {28'd0, mark_refused, mark_pending, control_pending, link_aligned};
      WORD_IRQ_STATUS:    global_data = {28'd0, irq_status};
      WORD_IRQ_ENABLE:    global_data = {28'd0, irq_enable};
      WORD_CRC_ERRORS:    global_data = {16'd0, crc_errors};
      WORD_LOST_BATCHES:  global_data = {16'd0, lost_batches};
      WORD_LINK_LOSSES:   global_data = {16'd0, link_losses};
      WORD_HEADER_ERRORS: global_data = {16'd0, header_errors};
      WORD_NEXT_SEQUENCE: global_data = {16'd0, next_sequence};
      WORD_LATENCY:       global_data = {16'd0, latency};
      default:            global_data = 32'd0;
    endcase
  end

  // =========================================================================
  // Transfer control and lane register bus
  // =========================================================================

  logic       lane_busy;
  logic [2:0] lane_index;
  logic       transfer_start;

  // A setup phase that fell in the reset's last cycles is missed, so an
  // access phase with no transfer under way starts one too.
  assign transfer_start = setup_phase || (access_phase && !apb_pready && !lane_busy);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      lane_busy   <= 1'b0;
      lane_index  <= '0;
      reg_sel     <= '0;
      reg_write   <= 1'b0;
      reg_addr    <= '0;
      reg_wdata   <= '0;
    end else begin
      reg_sel <= '0;

      if (transfer_start && lane_mapped) begin
        reg_sel[lane] <= 1'b1;
        reg_write     <= apb_pwrite;
        reg_addr      <= word;
        reg_wdata     <= apb_pwdata;
        lane_busy     <= 1'b1;
        lane_index    <= lane;
        apb_pready    <= 1'b0;
      end else if (transfer_start) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= !global_mapped;
        apb_prdata  <= (global_mapped && !apb_pwrite) ? global_data : 32'd0;
      end else if (lane_busy && reg_ack[lane_index]) begin
        lane_busy   <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata  <= reg_write ? 32'd0 : reg_rdata[32*lane_index +: 32];
      end else if (access_phase && apb_pready) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end
  end

endmodule
