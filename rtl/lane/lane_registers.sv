// ===========================================================================
// lane_registers.sv  Lane control, status and error counters
// ===========================================================================

module lane_registers (
  input  logic        apb_clk,
  input  logic        apb_port_rst_n,
  input  logic        apb_rst_n,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        lane_clk,
  input  logic        lane_gated_clk,
  input  logic        lane_port_rst_n,
  input  logic        lane_half_rst_n,
  input  logic        counter_rst_n,
  input  logic        control_rst_n,
  input  logic        block_lock,
  input  logic        prbs_lock,
  input  logic        elastic_overflow,
  input  logic        deskew_overflow,
  input  logic        bad_block,
  input  logic        prbs_error_word,
  input  logic        prbs_error_bit,
  output logic        lane_enable,
  output logic        prbs_mode,
  output logic        lane_reset_request,
  output logic        lane_locked
);

  localparam logic [3:0] LANE_CONTROL     = 4'h0;
  localparam logic [3:0] LANE_STATUS      = 4'h1;
  localparam logic [3:0] PRBS_ERROR_WORDS = 4'h2;
  localparam logic [3:0] PRBS_ERROR_BITS  = 4'h3;
  localparam logic [3:0] BAD_BLOCKS       = 4'h4;

  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_address;
  logic [2:0]  request_data;
  logic [31:0] read_value;
  logic        control_write;

  logic [1:0]  control;
  logic [2:0]  update_payload;
  logic        update_request;
  logic        update_acknowledge;
  logic        update_pending;
  logic        update_request_lane;
  logic        update_acknowledge_lane;

  logic        status_locked;
  logic        status_enable;
  logic        status_prbs_lock;
  logic        status_half_reset;
  logic        status_elastic_overflow;
  logic        status_deskew_overflow;
  logic        counter_apb_rst_n;
  logic [15:0] prbs_error_words;
  logic [15:0] prbs_error_bits;
  logic [15:0] bad_blocks;

  // -------------------------------------------------------------------------
  // Register bus
  // -------------------------------------------------------------------------

  // The request is captured under the pin's own reset, one stage ahead of
  // the domain reset of the registers, so a request in the first cycle
  // after an APB reset reaches registers that have just left reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_port_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_sel;
    end
  end

  always_ff @(posedge apb_clk) begin
    request_write   <= reg_write;
    request_address <= reg_addr;
    request_data    <= reg_wdata[2:0];
  end

  always_comb begin
    case (request_address)
      LANE_CONTROL:     read_value = {30'd0, control};
      LANE_STATUS:      read_value = {26'd0,
                                      status_deskew_overflow | status_elastic_overflow,
                                      status_half_reset,
                                      status_prbs_lock,
                                      update_pending,
                                      status_enable,
                                      status_locked};
      PRBS_ERROR_WORDS: read_value = {16'd0, prbs_error_words};
      PRBS_ERROR_BITS:  read_value = {16'd0, prbs_error_bits};
      BAD_BLOCKS:       read_value = {16'd0, bad_blocks};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= request_valid;
      reg_rdata <= (request_valid & !request_write) ? read_value : 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Lane control, APB side
  // -------------------------------------------------------------------------

  // A write while the last update is still pending is ignored.
  assign control_write  = request_valid
                        & request_write
                        & (request_address == LANE_CONTROL)
                        & !update_pending;
  assign update_pending = update_request | update_acknowledge;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      control        <= 2'b01;
      update_request <= 1'b0;
    end else if (control_write) begin
      control        <= request_data[1:0];
      update_request <= 1'b1;
    end else if (update_acknowledge) begin
      update_request <= 1'b0;
    end
  end

  // The payload has no reset, so an APB reset cannot change it while the
  // lane samples it.
  always_ff @(posedge apb_clk) begin
    if (control_write) begin
      update_payload <= request_data;
    end
  end

  iller_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (update_acknowledge_lane),
    .data_out (update_acknowledge)
  );

  // -------------------------------------------------------------------------
  // Lane control, lane side
  // -------------------------------------------------------------------------

  // The lane ignores requests while the APB domain is in reset, so a
  // request left over from before that reset is never applied.
  iller_sync u_request_sync (
    .clk      (lane_clk),
    .rst_n    (control_rst_n),
    .data_in  (update_request),
    .data_out (update_request_lane)
  );

  always_ff @(posedge lane_clk) begin
    if (!control_rst_n) begin
      update_acknowledge_lane <= 1'b0;
    end else if (update_request_lane) begin
      update_acknowledge_lane <= 1'b1;
    end else begin
      update_acknowledge_lane <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_port_rst_n) begin
      lane_enable        <= 1'b1;
      prbs_mode          <= 1'b0;
      lane_reset_request <= 1'b0;
    end else begin
      lane_reset_request <= 1'b0;
      if (update_request_lane & !update_acknowledge_lane) begin
        lane_enable        <= update_payload[0];
        prbs_mode          <= update_payload[1];
        lane_reset_request <= update_payload[2];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_port_rst_n) begin
      lane_locked <= 1'b0;
    end else begin
      lane_locked <= lane_enable & lane_half_rst_n & block_lock;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  iller_sync #(.WIDTH(5)) u_lane_status_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  ({elastic_overflow, !lane_half_rst_n, prbs_lock, lane_enable, lane_locked}),
    .data_out ({status_elastic_overflow, status_half_reset, status_prbs_lock,
                status_enable, status_locked})
  );

  iller_sync u_deskew_status_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (deskew_overflow),
    .data_out (status_deskew_overflow)
  );

  // -------------------------------------------------------------------------
  // Error counters
  // -------------------------------------------------------------------------

  // The APB copies are held at zero while the lane half is in reset. The
  // status bit leaves the lane one cycle ahead of the cleared count.
  assign counter_apb_rst_n = apb_rst_n & !status_half_reset;

  iller_gray_counter #(.WIDTH(16)) u_prbs_error_words (
    .source_clk        (lane_gated_clk),
    .source_rst_n      (counter_rst_n),
    .increment         (prbs_error_word),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (prbs_error_words)
  );

  iller_gray_counter #(.WIDTH(16)) u_prbs_error_bits (
    .source_clk        (lane_gated_clk),
    .source_rst_n      (counter_rst_n),
    .increment         (prbs_error_bit),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (prbs_error_bits)
  );

  iller_gray_counter #(.WIDTH(16)) u_bad_blocks (
    .source_clk        (lane_gated_clk),
    .source_rst_n      (counter_rst_n),
    .increment         (bad_block),
    .destination_clk   (apb_clk),
    .destination_rst_n (counter_apb_rst_n),
    .count             (bad_blocks)
  );

endmodule
