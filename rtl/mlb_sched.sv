// ============================================================================
// mlb_sched.sv    Class scheduler, token buckets and reserved rate
// ============================================================================

module mlb_sched (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic [63:0]  csr_class_weight,
  input  logic [127:0] csr_class_rate,
  input  logic [127:0] csr_class_burst,
  input  logic [7:0]   csr_bucket_enable,
  input  logic [8:0]   csr_reserved_rate,
  input  logic [7:0]   csr_reserved_burst,

  input  logic         lb_fp_demand,

  input  logic         admit_valid,
  input  logic         admit_first,
  input  logic [2:0]   admit_class,

  input  logic [7:0]   bufmgr_copies_ge1,
  input  logic [7:0]   bufmgr_copies_ge2,
  input  logic         bufmgr_read_issue,
  input  logic         bufmgr_copy_start,
  input  logic         bufmgr_beat_valid,
  input  logic         bufmgr_beat_first,
  input  logic [12:0]  bufmgr_beat_length,
  input  logic [2:0]   bufmgr_beat_class,
  input  logic [5:0]   bufmgr_beat_session,

  input  logic         stats_stall,

  output logic [2:0]   sched_pick_class,
  output logic         sched_start_ok,
  output logic         sched_beat_ok,

  output logic         sched_count_valid,
  output logic [5:0]   sched_count_session,
  output logic [12:0]  sched_count_bytes
);

  // Classes 0 to 7 whose binary index has the given bit set
  function automatic logic [7:0] class_bit_mask(input int bit_number);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = ((i >> bit_number) & 1) == 1;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Token buckets
  // ==========================================================================

  // Signed bytes with 8 fraction bits. A copy is charged three cycles after
  // its pick, when its length is read from the link entry.
  logic [7:0]         bucket_ok;
  logic               load;
  logic               next_valid;
  logic [7:0]         next_onehot;
  logic               charge_valid;
  logic signed [25:0] charge_fixed;

  assign charge_valid = bufmgr_beat_valid & bufmgr_beat_first;
  assign charge_fixed = {5'd0, bufmgr_beat_length, 8'h00};

  // Gain the rate, cap at the burst, then take the copy length. The cap
  // test and both results are formed side by side to keep the loop short.
  for (genvar c = 0; c < 8; c++) begin : g_bucket
    logic signed [25:0] level;
    logic signed [25:0] rate_fixed;
    logic signed [25:0] burst_fixed;
    logic signed [25:0] charge;
    logic               over;
    logic signed [25:0] filled_less_charge;
    logic signed [25:0] burst_less_charge;

    assign rate_fixed         = {10'd0, csr_class_rate[16*c +: 16]};
    assign burst_fixed        = {2'd0, csr_class_burst[16*c +: 16], 8'h00};
    assign charge             = (charge_valid && bufmgr_beat_class == 3'(c)) ? charge_fixed : '0;
    assign over               = level + rate_fixed > burst_fixed;
    assign filled_less_charge = level + rate_fixed - charge;
    assign burst_less_charge  = burst_fixed - charge;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        level <= '0;
      end else if (!csr_bucket_enable[c]) begin
        level <= burst_fixed;
      end else if (over) begin
        level <= burst_less_charge;
      end else begin
        level <= filled_less_charge;
      end
    end

    // Picks not yet charged each reserve the longest copy, so a burst
    // smaller than a copy cannot pass several picks before its charge.
    logic [2:0] uncharged;
    logic       picked;
    logic       charged;
    logic       level_ok0;
    logic       level_ok1;
    logic       level_ok2;
    logic       level_ok3;

    assign picked  = load & next_valid & next_onehot[c];
    assign charged = charge_valid & (bufmgr_beat_class == 3'(c));

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        uncharged <= '0;
      end else if (picked && !charged) begin
        uncharged <= uncharged + 3'd1;
      end else if (charged && !picked) begin
        uncharged <= uncharged - 3'd1;
      end
    end

    assign level_ok0 = level >= 26'sd0;
    assign level_ok1 = level >= 26'sd1052416;
    assign level_ok2 = level >= 26'sd2104832;
    assign level_ok3 = level >= 26'sd3157248;

    always_comb begin
      case (uncharged)
        3'd0:    bucket_ok[c] = ~csr_bucket_enable[c] | level_ok0;
        3'd1:    bucket_ok[c] = ~csr_bucket_enable[c] | level_ok1;
        3'd2:    bucket_ok[c] = ~csr_bucket_enable[c] | level_ok2;
        3'd3:    bucket_ok[c] = ~csr_bucket_enable[c] | level_ok3;
        default: bucket_ok[c] = ~csr_bucket_enable[c];
      endcase
    end
  end

  // ==========================================================================
  // Weighted round robin credits
  // ==========================================================================

  logic [7:0][7:0] credit;
  logic [7:0][7:0] weight;
  logic [7:0]      weight_ge2;
  logic [7:0]      credit_ok;
  logic            pending_valid;
  logic [2:0]      pending_class;
  logic            pending_reload;
  logic [7:0]      pending_charged;

  // A weight of 0 counts as 1
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      weight[c]     = (csr_class_weight[8*c +: 8] == 8'd0) ? 8'd1 : csr_class_weight[8*c +: 8];
      weight_ge2[c] = csr_class_weight[8*c +: 8] >= 8'd2;
    end
  end

  // A pick is charged one cycle after it is made. Until then credit_ok
  // accounts for the pending charge and for a pending reload.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pending_charged[c] = pending_valid & (pending_class == 3'(c));
      if (pending_reload) begin
        credit_ok[c] = pending_charged[c] ? weight_ge2[c] : 1'b1;
      end else begin
        credit_ok[c] = pending_charged[c] ? (credit[c] >= 8'd2) : (credit[c] != 8'd0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit <= '0;
    end else if (pending_valid) begin
      for (int c = 0; c < 8; c++) begin
        if (pending_reload) begin
          credit[c] <= weight[c] - 8'(pending_charged[c]);
        end else if (pending_charged[c]) begin
          credit[c] <= credit[c] - 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Class pick, one copy ahead
  // ==========================================================================

  logic       pick_valid;
  logic [7:0] first_written;
  logic [7:0] held;
  logic [7:0] waiting;
  logic [7:0] eligible;
  logic       reload;
  logic [7:0] candidates;
  logic [7:0] after_last;
  logic [7:0] upper;
  logic [7:0] ordered;
  logic [2:0] next_class;
  logic [2:0] last_class;

  // The held pick is excluded, and a first cell written in this cycle
  // already counts because its link read can follow one cycle later.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      first_written[c] = admit_valid & admit_first & (admit_class == 3'(c));
      held[c]          = pick_valid & (sched_pick_class == 3'(c));
      if (held[c]) begin
        waiting[c] = bufmgr_copies_ge2[c] | (bufmgr_copies_ge1[c] & first_written[c]);
      end else begin
        waiting[c] = bufmgr_copies_ge1[c] | first_written[c];
      end
      eligible[c]   = waiting[c] & bucket_ok[c];
      after_last[c] = 3'(c) > last_class;
    end
  end

  // Reload when no eligible class has credit. A class held back by its
  // bucket must not block the reload, or the output idles while other
  // classes wait without credit.
  assign reload     = ~|(eligible & credit_ok) & |eligible;
  assign candidates = reload ? eligible : (eligible & credit_ok);
  assign upper      = candidates & after_last;
  assign ordered    = (|upper) ? upper : candidates;
  assign next_valid = |candidates;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      next_onehot[c] = ordered[c] & ~|(ordered & ((8'd1 << c) - 8'd1));
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      next_class[b] = |(next_onehot & class_bit_mask(b));
    end
  end

  // The held pick is replaced when the reader starts it or when none is held
  assign load = ~pick_valid | bufmgr_copy_start;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pick_valid       <= 1'b0;
      sched_pick_class <= '0;
      pending_valid    <= 1'b0;
      pending_class    <= '0;
      pending_reload   <= 1'b0;
      last_class       <= 3'd7;
    end else if (load) begin
      pick_valid       <= next_valid;
      sched_pick_class <= next_class;
      pending_valid    <= next_valid;
      pending_class    <= next_class;
      pending_reload   <= reload;
      if (next_valid) begin
        last_class <= next_class;
      end
    end else begin
      pending_valid  <= 1'b0;
      pending_reload <= 1'b0;
    end
  end

  assign sched_start_ok = pick_valid & ~stats_stall;

  // ==========================================================================
  // Reserved-rate bucket
  // ==========================================================================

  // Beats with 8 fraction bits. A request takes one beat only while the
  // front panel asks for the shared slots; the take is charged one cycle
  // late from a register, and the credit test allows for it meanwhile.
  logic        fp_demand;
  logic        reserve_taken;
  logic [15:0] reserve;
  logic [16:0] reserve_filled;
  logic [16:0] reserve_burst;
  logic [15:0] reserve_capped;
  logic [16:0] reserve_charged;
  logic [15:0] reserve_charged_capped;

  assign reserve_filled = {1'b0, reserve} + {8'd0, csr_reserved_rate};
  assign reserve_burst  = {1'b0, csr_reserved_burst, 8'h00};
  assign reserve_capped = (reserve_filled > reserve_burst) ? reserve_burst[15:0] : reserve_filled[15:0];

  // While a take is pending the register still holds that beat, so the cap
  // applies to the level after the take. Capping first would drop a cycle
  // of gain at every take from a full bucket.
  assign reserve_charged        = reserve_filled - 17'h00100;
  assign reserve_charged_capped = (reserve_charged > reserve_burst) ? reserve_burst[15:0] : reserve_charged[15:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fp_demand     <= 1'b0;
      reserve_taken <= 1'b0;
      reserve       <= '0;
    end else begin
      fp_demand     <= lb_fp_demand;
      reserve_taken <= bufmgr_read_issue & fp_demand;
      if (!reserve_taken) begin
        reserve <= reserve_capped;
      end else if (reserve_filled[16:8] != 9'd0) begin
        reserve <= reserve_charged_capped;
      end else begin
        reserve <= '0;
      end
    end
  end

  assign sched_beat_ok = ~fp_demand | (reserve_taken ? (reserve[15:9] != 7'd0) : (reserve[15:8] != 8'd0));

  // ==========================================================================
  // Statistics count
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sched_count_valid <= 1'b0;
    end else begin
      sched_count_valid <= charge_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (charge_valid) begin
      sched_count_session <= bufmgr_beat_session;
      sched_count_bytes   <= bufmgr_beat_length;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A take is charged one cycle after its request, which the credit test let
  // through only with the beat in the level. Only a burst of 0 in the cycle
  // of the request can empty the level first, and the take is then dropped.
  reserve_never_short : assert property (
    @(posedge core_clk) disable iff (core_rst)
    reserve_taken && reserve_filled[16:8] == 9'd0
      |=> $past(csr_reserved_burst, 2) == 8'd0 && $past(reserve) == 16'd0 && reserve == 16'd0
  );

endmodule
