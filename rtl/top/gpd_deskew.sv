// ===========================================================================
// gpd_deskew.sv  Lane alignment, pop control and flit register
// ===========================================================================

// The restart timeout must outlast the tolerated skew plus the pop round
// trip; DESKEW_DEPTH + 8 cycles does. The restart pulse, a pop while
// aligning, empties every lane's deskew buffer, so lanes that held a marker
// through the timeout, and may have filled meanwhile, start the next search
// with no word from before it.
module gpd_deskew #(
  parameter int ALIGN_TIMEOUT = 56
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   lane_pop,
  output logic [7:0]   lane_align,
  input  logic [255:0] lane_data,
  input  logic [7:0]   lane_marker,
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_aligned,
  input  logic [7:0]   lane_locked,
  input  logic [47:0]  lane_count,
  output logic         flit_valid,
  output logic [255:0] flit_data,
  output logic         link_up,
  output logic         link_loss_event
);

  localparam int LANES         = 8;
  localparam int TIMER_WIDTH   = $clog2(ALIGN_TIMEOUT + 1);
  localparam int BLANK_CYCLES  = 7;
  localparam int SETTLE_CYCLES = 2;
  localparam logic [7:0] MARKER_TYPE = 8'h4B;

  typedef enum logic [1:0] {
    ALIGN   = 2'd0,
    VERIFY  = 2'd1,
    RUNNING = 2'd2
  } state_t;

  // =========================================================================
  // Lane-bus register
  // =========================================================================

  logic [255:0] bus_data;
  logic [7:0]   bus_marker;
  logic [7:0]   bus_valid;
  logic [7:0]   bus_aligned;
  logic [7:0]   bus_locked;

  always_ff @(posedge clk) begin
    bus_data   <= lane_data;
    bus_marker <= lane_marker;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid   <= '0;
      bus_aligned <= '0;
      bus_locked  <= '0;
    end else begin
      bus_valid   <= lane_valid;
      bus_aligned <= lane_aligned;
      bus_locked  <= lane_locked;
    end
  end

  // =========================================================================
  // Entry set checks
  // =========================================================================

  logic       set_expected;
  logic       set_present;
  logic       all_valid;
  logic       all_marker;
  logic       any_marker;
  logic       data_set;
  logic       marker_set;
  logic [7:0] marker_good;
  logic       marker_content_good;
  logic       set_fault;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_marker
    assign marker_good[lane] = (bus_data[32*lane +: 8] == MARKER_TYPE)
                            && (bus_data[32*lane + 8 +: 8] == 8'(lane))
                            && (bus_data[32*lane + 16 +: 16] == bus_data[31:16]);
  end

  assign all_valid           = &bus_valid;
  assign all_marker          = &bus_marker;
  assign any_marker          = |bus_marker;
  assign set_present         = set_expected || (|bus_valid);
  assign data_set            = set_expected && all_valid && !any_marker;
  assign marker_set          = all_valid && all_marker;
  assign marker_content_good = &marker_good;

  // A set is faulty when its valids do not match the pop that asked for it,
  // when its marker flags differ, or when a marker set is malformed.
  assign set_fault = (bus_valid != {LANES{set_expected}})
                   || (all_valid && any_marker && !all_marker)
                   || (marker_set && !marker_content_good);

  // Check results, one cycle behind the lane-bus register
  logic check_present;
  logic check_marker;
  logic check_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_present <= 1'b0;
      check_marker  <= 1'b0;
      check_fault   <= 1'b0;
    end else begin
      check_present <= set_present;
      check_marker  <= marker_set && marker_content_good;
      check_fault   <= set_fault;
    end
  end

  // =========================================================================
  // Alignment and link state
  // =========================================================================

  state_t                 state;
  state_t                 state_next;
  logic [2:0]             wait_count;
  logic [TIMER_WIDTH-1:0] align_timer;
  logic                   wait_done;
  logic                   all_locked;
  logic                   all_aligned;
  logic                   some_aligned;
  logic                   timer_expired;
  logic                   restart;
  logic                   link_fault;
  logic                   verify_fault;
  logic                   verify_pass;
  logic                   loss;
  logic                   flit_pass;

  assign wait_done     = (wait_count == '0);
  assign all_locked    = &bus_locked;
  assign all_aligned   = &bus_aligned;
  assign some_aligned  = |bus_aligned;
  assign timer_expired = (align_timer == TIMER_WIDTH'(ALIGN_TIMEOUT - 1));

  assign restart = (state == ALIGN)
                && wait_done
                && some_aligned
                && !all_aligned
                && timer_expired;

  assign link_fault   = !all_locked || (check_present && check_fault);
  assign verify_fault = !all_locked || (check_present && (check_fault || !check_marker));
  assign verify_pass  = check_present && check_marker && !check_fault;
  assign loss         = (state == RUNNING) && link_fault;

  always_comb begin
    state_next = state;
    case (state)
      ALIGN: begin
        if (wait_done && all_aligned) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (verify_fault) begin
          state_next = ALIGN;
        end else if (verify_pass) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (link_fault) begin
          state_next = ALIGN;
        end
      end
      default: begin
        state_next = ALIGN;
      end
    endcase
  end

  // Blanking and settle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'(BLANK_CYCLES);
    end else if (state_next == ALIGN && (state != ALIGN || restart)) begin
      wait_count <= 3'(BLANK_CYCLES);
    end else if (state_next == VERIFY && state == ALIGN) begin
      wait_count <= 3'(SETTLE_CYCLES);
    end else if (!wait_done) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Restart timer, running while some lanes but not all sit on a marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_timer <= '0;
    end else if (state != ALIGN || !wait_done || !some_aligned || all_aligned || restart) begin
      align_timer <= '0;
    end else begin
      align_timer <= align_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= ALIGN;
      link_up         <= 1'b0;
      link_loss_event <= 1'b0;
    end else begin
      state           <= state_next;
      link_up         <= (state_next == RUNNING);
      link_loss_event <= loss;
    end
  end

  // =========================================================================
  // Pop issue
  // =========================================================================

  // Pops in flight are those issued in the last three cycles, which the
  // registered count cannot show yet. Bit 3 marks the set due on the bus.
  // Each lane's count is compared a cycle ahead, against the pops in
  // flight with and without a pop in the current cycle, so the pop loop
  // only selects by the last pop and ANDs the lanes.
  logic [3:0]       pop_history;
  logic [1:0]       pops_behind;
  logic [LANES-1:0] ready_after_pop;
  logic [LANES-1:0] ready_without_pop;
  logic [LANES-1:0] lane_ready;
  logic             pop_enable;
  logic             pop_now;

  assign pops_behind = 2'(pop_history[0]) + 2'(pop_history[1]);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ready_after_pop[lane]   <= (lane_count[6*lane +: 6] > 6'(pops_behind) + 6'd1);
      ready_without_pop[lane] <= (lane_count[6*lane +: 6] > 6'(pops_behind));
    end
  end

  assign lane_ready = pop_history[0] ? ready_after_pop : ready_without_pop;

  assign pop_enable = ((state == VERIFY) && wait_done && !verify_fault)
                    || ((state == RUNNING) && !link_fault);
  assign pop_now    = pop_enable && (&lane_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_history <= '0;
      lane_pop    <= '0;
      lane_align  <= '1;
    end else begin
      pop_history <= {pop_history[2:0], pop_now};
      lane_pop    <= {LANES{pop_now || restart}};
      lane_align  <= {LANES{state_next == ALIGN}};
    end
  end

  assign set_expected = pop_history[3];

  // =========================================================================
  // Flit register
  // =========================================================================

  assign flit_pass = ((state == RUNNING) && !link_fault)
                  || ((state == VERIFY) && verify_pass && all_locked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= data_set && flit_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (data_set) begin
      flit_data <= bus_data;
    end
  end

endmodule
