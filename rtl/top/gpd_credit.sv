// ===========================================================================
// gpd_credit.sv  Batch and flit credit return to the peers
// ===========================================================================

module gpd_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  die_number_next,

  input  logic        sent_valid,
  input  logic [1:0]  sent_source,
  input  logic [15:0] sent_count,
  input  logic        store_valid,
  input  logic [1:0]  store_source,

  input  logic        release_valid,
  input  logic [1:0]  release_source,
  input  logic [1:0]  free_source,
  input  logic [8:0]  free_stored,

  output logic        crd_valid,
  output logic [1:0]  crd_src,
  output logic        crd_batch,
  output logic [8:0]  crd_flits
);

  // =========================================================================
  // Flits owed after an outage
  // =========================================================================

  // A flits-sent field ahead of the count of flits stored or given back
  // shows flits lost with a header, and the difference, at most 256, is
  // owed to the source. It is applied two cycles after the field, on top
  // of the flits of the field's own batch stored meanwhile. A newer field
  // of the same source one cycle behind replaces it.
  //
  // Every operand of the count and of the difference is a flip-flop. A
  // stored flit is counted one cycle late and taken off the difference
  // meanwhile, and the difference is formed and registered for each
  // source.
  logic [15:0] flits [4];
  logic [8:0]  owed  [4];
  logic [3:0]  stored_hit;
  logic [15:0] sent_pending_count;
  logic [7:0]  sent_pending_less_one;
  logic [7:0]  sent_pending_less_two;
  logic [3:0]  pending_hit;
  logic [3:0]  sent_hit;
  logic [8:0]  difference_low [4];
  logic [3:0]  high_zero;
  logic [3:0]  high_one;
  logic [3:0]  difference_small;
  logic [3:0]  ahead_later;
  logic [8:0]  ahead_flits [4];

  assign sent_hit = sent_valid ? 4'(1) << sent_source : 4'd0;

  // Small means a difference of 1 to 256 flits. The low byte is subtracted
  // with its borrow, and the high byte is compared against the field's
  // high byte less 0, 1 and 2, prepared with the field, instead of being
  // subtracted after the borrow.
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      difference_low[source] = {1'b0, sent_pending_count[7:0]} - {1'b0, flits[source][7:0]}
                             - 9'(stored_hit[source]);
      if (difference_low[source][8]) begin
        high_zero[source] = (sent_pending_less_one == flits[source][15:8]);
        high_one[source]  = (sent_pending_less_two == flits[source][15:8]);
      end else begin
        high_zero[source] = (sent_pending_count[15:8] == flits[source][15:8]);
        high_one[source]  = (sent_pending_less_one == flits[source][15:8]);
      end
      difference_small[source] = (high_zero[source] && (difference_low[source][7:0] != 8'd0))
                              || (high_one[source] && (difference_low[source][7:0] == 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    sent_pending_count    <= sent_count;
    sent_pending_less_one <= sent_count[15:8] - 8'd1;
    sent_pending_less_two <= sent_count[15:8] - 8'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_hit  <= 4'd0;
      pending_hit <= 4'd0;
      ahead_later <= 4'd0;
    end else begin
      stored_hit  <= store_valid ? 4'(1) << store_source : 4'd0;
      pending_hit <= sent_hit;
      ahead_later <= pending_hit & difference_small & ~sent_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 4; source++) begin
      if (!rst_n) begin
        ahead_flits[source] <= 9'd0;
      end else if (pending_hit[source] && difference_small[source] && !sent_hit[source]) begin
        ahead_flits[source] <= {high_one[source], difference_low[source][7:0]};
      end else begin
        ahead_flits[source] <= 9'd0;
      end
    end
  end

  // =========================================================================
  // Pulse choice
  // =========================================================================

  // The owed pulse is chosen a cycle ahead. After each owed pulse one
  // cycle passes without one, because the choice made meanwhile does not
  // yet see the subtraction. A pulse also waits while flits are added to
  // the owed count of its source.
  logic       replay_due;
  logic       owed_pulse;
  logic       choice_due;
  logic [1:0] choice_source;
  logic [8:0] choice_flits;
  logic       any_owed;
  logic [1:0] first_owed;

  assign owed_pulse = choice_due
                   && !replay_due
                   && !ahead_later[choice_source];

  always_comb begin
    any_owed   = 1'b0;
    first_owed = 2'd0;
    for (int source = 3; source >= 0; source--) begin
      if (owed[source] != 9'd0) begin
        any_owed   = 1'b1;
        first_owed = 2'(source);
      end
    end
  end

  // A replay credit is decided one cycle ahead, from the release and the
  // die number that the next cycle holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_due <= 1'b0;
      choice_due <= 1'b0;
    end else begin
      replay_due <= release_valid && (release_source != die_number_next);
      choice_due <= any_owed && !owed_pulse;
    end
  end

  always_ff @(posedge clk) begin
    choice_source <= first_owed;
    choice_flits  <= (owed[first_owed] > 9'd256) ? 9'd256 : owed[first_owed];
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 4; source++) begin
      if (!rst_n) begin
        flits[source] <= 16'd0;
        owed[source]  <= 9'd0;
      end else begin
        flits[source] <= flits[source] + 16'(ahead_flits[source]) + 16'(stored_hit[source]);
        if (ahead_later[source]) begin
          owed[source] <= owed[source] + ahead_flits[source];
        end else if (owed_pulse && choice_source == 2'(source)) begin
          owed[source] <= owed[source] - choice_flits;
        end
      end
    end
  end

  // =========================================================================
  // Credit port
  // =========================================================================

  // Replay credits go first when both are due. The fields are reset too,
  // so that no output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      crd_src   <= 2'd0;
      crd_batch <= 1'b0;
      crd_flits <= 9'd0;
    end else begin
      crd_valid <= replay_due || owed_pulse;
      crd_src   <= replay_due ? free_source : choice_source;
      crd_batch <= replay_due;
      crd_flits <= replay_due ? free_stored : choice_flits;
    end
  end

endmodule
