// ============================================================================
// mlb_stats.sv    Per-session packet and byte counters
// ============================================================================

module mlb_stats (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        sched_count_valid,
  input  logic [5:0]  sched_count_session,
  input  logic [12:0] sched_count_bytes,
  output logic        stats_stall,

  input  logic        csr_stats_read,
  input  logic [5:0]  csr_stats_session,
  output logic        stats_read_done,
  output logic [63:0] stats_read_data,

  output logic        stats_run
);

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  logic       clearing;
  logic [5:0] clear_entry;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clearing    <= 1'b1;
      clear_entry <= '0;
      stats_run   <= 1'b0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 6'd1;
      if (clear_entry == 6'd63) begin
        clearing  <= 1'b0;
        stats_run <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry reads
  // ==========================================================================

  // A read waits for a cycle with no count. After 64 cycles of waiting it
  // stalls the scheduler once; the copy start it blocks would have been
  // counted three cycles later, so a free cycle follows within three.
  logic       read_pending;
  logic [5:0] read_session;
  logic [6:0] read_wait;
  logic       read_enter;

  assign read_enter = read_pending & ~sched_count_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      read_wait    <= '0;
      stats_stall  <= 1'b0;
    end else begin
      stats_stall <= read_pending & ~read_enter & (read_wait == 7'd63);
      if (csr_stats_read) begin
        read_pending <= 1'b1;
        read_wait    <= '0;
      end else if (read_enter) begin
        read_pending <= 1'b0;
      end else if (read_pending && read_wait != 7'd64) begin
        read_wait <= read_wait + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (csr_stats_read) begin
      read_session <= csr_stats_session;
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  // S0 reads the macro, S1 registers its data, S2 adds and S3 writes. The
  // three updates ahead of S2 are not in its read data: S2 takes them from
  // the S3 register and from the two entries written last, newest first.
  // A statistics read is an update of zero.
  logic        s0_valid;
  logic [5:0]  s0_session;
  logic        s1_valid;
  logic [5:0]  s1_session;
  logic [12:0] s1_bytes;
  logic        s1_count;
  logic        s2_valid;
  logic [5:0]  s2_session;
  logic [12:0] s2_bytes;
  logic        s2_count;
  logic        s2_read;
  logic [63:0] s2_data;
  logic        s2_from_s3;
  logic        s2_from_w1;
  logic        s2_from_w2;
  logic        s2_from_macro;
  logic        s3_valid;
  logic [5:0]  s3_session;
  logic [63:0] s3_sum;
  logic        w1_valid;
  logic [5:0]  w1_session;
  logic [63:0] w1_sum;
  logic [63:0] w2_sum;
  logic        match_s2;
  logic        match_s3;
  logic        match_w1;
  logic [63:0] stats_read_value;
  logic [63:0] base;
  logic [28:0] packets;
  logic [34:0] bytes;

  assign s0_valid   = sched_count_valid | read_enter;
  assign s0_session = sched_count_valid ? sched_count_session : read_session;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      w1_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_session <= s0_session;
    s1_bytes   <= sched_count_valid ? sched_count_bytes : 13'd0;
    s1_count   <= sched_count_valid;
    s2_session <= s1_session;
    s2_bytes   <= s1_bytes;
    s2_count   <= s1_count;
    s2_read    <= s1_valid & ~s1_count;
    s3_session <= s2_session;
    w1_session <= s3_session;
  end

  // Forwarding selects are compared in S1 against the entries that will
  // sit in S3, W1 and W2 when this update reaches S2.
  assign match_s2 = s2_valid & (s2_session == s1_session);
  assign match_s3 = s3_valid & (s3_session == s1_session);
  assign match_w1 = w1_valid & (w1_session == s1_session);

  always_ff @(posedge core_clk) begin
    s2_from_s3    <= match_s2;
    s2_from_w1    <= ~match_s2 & match_s3;
    s2_from_w2    <= ~match_s2 & ~match_s3 & match_w1;
    s2_from_macro <= ~match_s2 & ~match_s3 & ~match_w1;
  end

  assign base = (s3_sum & {64{s2_from_s3}}) | (w1_sum & {64{s2_from_w1}}) | (w2_sum & {64{s2_from_w2}}) | (s2_data & {64{s2_from_macro}});

  assign packets = base[28:0] + 29'(s2_count);
  assign bytes   = base[63:29] + 35'(s2_bytes);

  // Wide registers are clocked only while the pipeline holds an update
  logic pipe_busy;
  logic pipe_gated_clk;

  assign pipe_busy = s1_valid | s2_valid | s3_valid | w1_valid;

  mlb_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (pipe_busy),
    .test_enable (scan_en),
    .gated_clk   (pipe_gated_clk)
  );

  always_ff @(posedge pipe_gated_clk) begin
    s2_data <= stats_read_value;
    s3_sum  <= {bytes, packets};
    w1_sum  <= s3_sum;
    w2_sum  <= w1_sum;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stats_read_done <= 1'b0;
    end else begin
      stats_read_done <= s2_valid & s2_read;
    end
  end

  assign stats_read_data = s3_sum;

  // ==========================================================================
  // Macro
  // ==========================================================================

  // While clearing, the write port takes zeros and no update can be in flight
  logic        write_enable;
  logic [5:0]  write_entry;
  logic [63:0] write_value;

  assign write_enable = clearing | s3_valid;
  assign write_entry  = clearing ? clear_entry : s3_session;
  assign write_value  = clearing ? 64'd0 : s3_sum;

  mlb_ram_64x64 u_stats_ram (
    .clk           (core_clk),
    .read_enable   (s0_valid),
    .read_address  (s0_session),
    .read_data     (stats_read_value),
    .write_enable  (write_enable),
    .write_address (write_entry),
    .write_data    (write_value)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  update_after_clear : assert property (
    @(posedge core_clk) disable iff (core_rst) s0_valid |-> stats_run
  );

  one_read_at_a_time : assert property (
    @(posedge core_clk) disable iff (core_rst) csr_stats_read |-> ~read_pending
  );

endmodule
