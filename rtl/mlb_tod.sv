// ============================================================================
// mlb_tod.sv    Time-of-day counter and load handshake
// ============================================================================

module mlb_tod (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tod_clk,
  input  logic        tod_rst,
  input  logic        stats_run,
  input  logic        tod_load_valid,
  output logic        tod_load_ready,
  input  logic [63:0] tod_load_time,
  output logic [63:0] tod_time
);

  // 0.888889 ns in units of 2^-24 ns
  localparam logic [23:0] STEP = 24'd14913081;

  // Fractions at or above this carry into the ns count on the next step
  localparam logic [23:0] CARRY_FROM = 24'd1864135;

  logic        load_accept;
  logic        load_request;
  logic        load_request_next;
  logic        tod_run;
  logic        tod_acknowledge;
  logic [63:0] held_time;

  logic        core_request;
  logic        core_acknowledge;
  logic        core_load;
  logic [23:0] fraction;
  logic [12:0] fraction_low;
  logic [11:0] fraction_high;
  logic        increment;
  logic        increment_next;
  logic [31:0] time_low;
  logic [31:0] time_high;
  logic        low_full;
  logic        low_full_next;

  // ==========================================================================
  // Load capture, tod_clk
  // ==========================================================================

  assign load_accept = tod_load_valid & tod_load_ready;

  mlb_sync u_run_sync (
    .clk      (tod_clk),
    .rst      (tod_rst),
    .async_in (stats_run),
    .sync_out (tod_run)
  );

  mlb_sync u_acknowledge_sync (
    .clk      (tod_clk),
    .rst      (tod_rst),
    .async_in (core_acknowledge),
    .sync_out (tod_acknowledge)
  );

  // The held time has no reset. A load that the core has already seen must
  // complete with this value while the tod domain is reset, and the core
  // samples it without a synchronizer once its request is seen. It is an
  // enabled register rather than a gated one so that it never depends on
  // the order in which a simulator updates a derived clock and the port.
  always_ff @(posedge tod_clk) begin
    if (load_accept) begin
      held_time <= tod_load_time;
    end
  end

  // Request, four-phase
  assign load_request_next = load_accept | (load_request & ~tod_acknowledge);

  always_ff @(posedge tod_clk) begin
    if (tod_rst) begin
      load_request   <= 1'b0;
      tod_load_ready <= 1'b0;
    end else begin
      load_request   <= load_request_next;
      tod_load_ready <= tod_run & ~load_request_next & ~tod_acknowledge;
    end
  end

  // ==========================================================================
  // Acknowledge and counter, core_clk
  // ==========================================================================

  mlb_sync u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (load_request),
    .sync_out (core_request)
  );

  // A request seen during reset or the statistics clear waits for
  // stats_run. The load is a registered pulse one cycle after the
  // acknowledge rises, and the held time stays stable until the tod side
  // has seen the acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_acknowledge <= 1'b0;
      core_load        <= 1'b0;
    end else begin
      core_load <= core_request & ~core_acknowledge & stats_run;
      if (!core_request) begin
        core_acknowledge <= 1'b0;
      end else if (stats_run) begin
        core_acknowledge <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Time count
  // ==========================================================================

  // The fraction adds STEP in two 12-bit halves with the upper half
  // computed for both carries. The carry into the ns count for the next
  // step is decided from the present fraction: it is 0 only for fractions
  // from CARRY_FROM up to 2 * CARRY_FROM.
  assign fraction_low  = {1'b0, fraction[11:0]} + {1'b0, STEP[11:0]};
  assign fraction_high = fraction_low[12] ? fraction[23:12] + STEP[23:12] + 12'd1 : fraction[23:12] + STEP[23:12];
  assign increment_next = (fraction < CARRY_FROM) | (fraction >= 24'(2 * CARRY_FROM));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fraction  <= '0;
      increment <= 1'b0;
    end else if (core_load) begin
      fraction  <= '0;
      increment <= 1'b0;
    end else begin
      fraction  <= {fraction_high, fraction_low[11:0]};
      increment <= increment_next;
    end
  end

  // The upper word steps on a registered flag that the lower word will be
  // all ones, so neither 32-bit increment waits on the other.
  assign low_full_next = increment ? (time_low == 32'hFFFF_FFFE) : (time_low == 32'hFFFF_FFFF);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      time_low  <= '0;
      time_high <= '0;
      low_full  <= 1'b0;
    end else if (core_load) begin
      time_low  <= held_time[31:0];
      time_high <= held_time[63:32];
      low_full  <= held_time[31:0] == 32'hFFFF_FFFF;
    end else begin
      time_low  <= time_low + 32'(increment);
      time_high <= time_high + 32'(increment & low_full);
      low_full  <= low_full_next;
    end
  end

  assign tod_time = {time_high, time_low};

endmodule
