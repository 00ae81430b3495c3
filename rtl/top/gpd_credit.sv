// ===========================================================================
// gpd_credit.sv  Batch and flit credit return to the peers
// ===========================================================================

module gpd_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  die_number,

  input  logic        sent_valid,
  input  logic [1:0]  sent_source,
  input  logic [15:0] sent_count,
  input  logic        store_valid,
  input  logic [1:0]  store_source,

  input  logic        free_valid,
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
  logic [15:0] flits [4];
  logic [8:0]  owed  [4];
  logic        sent_pending;
  logic [1:0]  sent_pending_source;
  logic [15:0] sent_pending_count;
  logic        ahead_valid;
  logic [1:0]  ahead_source;
  logic [15:0] sent_less_one;
  logic [7:0]  ahead_less_one;
  logic        ahead_small;
  logic        ahead_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_pending <= 1'b0;
      ahead_valid  <= 1'b0;
    end else begin
      sent_pending <= sent_valid;
      ahead_valid  <= sent_pending;
    end
  end

  always_ff @(posedge clk) begin
    sent_pending_source <= sent_source;
    sent_pending_count  <= sent_count;
    ahead_source        <= sent_pending_source;
    ahead_less_one      <= sent_less_one[7:0];
    ahead_small         <= (sent_less_one[15:8] == 8'd0);
  end

  assign sent_less_one = sent_pending_count + ~flits[sent_pending_source];

  assign ahead_later = ahead_valid
                    && ahead_small
                    && !(sent_pending && sent_pending_source == ahead_source);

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

  assign replay_due = free_valid && (free_source != die_number);
  assign owed_pulse = choice_due
                   && !replay_due
                   && !(ahead_later && ahead_source == choice_source);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_due <= 1'b0;
    end else begin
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
        flits[source] <= flits[source]
                       + ((ahead_later && ahead_source == 2'(source)) ? 16'(ahead_less_one) : 16'd0)
                       + 16'(ahead_later && ahead_source == 2'(source))
                       + 16'(store_valid && store_source == 2'(source));
        if (ahead_later && ahead_source == 2'(source)) begin
          owed[source] <= owed[source] + 9'(ahead_less_one) + 9'd1;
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
