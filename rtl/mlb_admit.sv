// ============================================================================
// mlb_admit.sv    Admission against class thresholds, drop counters
// ============================================================================

module mlb_admit (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             intake_valid,
  input  logic [511:0]     intake_data,
  input  logic             intake_first,
  input  logic             intake_last,
  input  logic [2:0]       intake_class,
  input  logic [5:0]       intake_session,
  input  logic [12:0]      intake_length,
  input  logic [6:0]       intake_cells,
  input  logic             intake_enabled,
  input  logic             intake_length_error,

  input  logic [7*8-1:0]   csr_class_thresh,
  input  logic             bufmgr_cell_freed,

  output logic             admit_valid,
  output logic [511:0]     admit_data,
  output logic             admit_first,
  output logic             admit_last,
  output logic [2:0]       admit_class,
  output logic [5:0]       admit_session,
  output logic [12:0]      admit_length,

  output logic [48*8-1:0]  admit_drops,
  output logic [31:0]      admit_length_errors,
  output logic [31:0]      admit_disabled_drops,
  output logic [6:0]       admit_occupancy
);

  // ==========================================================================
  // Admission decision
  // ==========================================================================

  logic [6:0] class_threshold;
  logic [6:0] class_limit;
  logic [7:0] occupancy_wanted;
  logic       fits;
  logic       copy_start;
  logic       admit_copy;
  logic       admitting;
  logic       write_cell;

  assign class_threshold = csr_class_thresh[7*intake_class +: 7];

  // Thresholds of 121 to 127 act as 120, the cells that carry data
  assign class_limit      = (class_threshold > 7'd120) ? 7'd120 : class_threshold;
  assign occupancy_wanted = {1'b0, admit_occupancy} + {1'b0, intake_cells};
  assign fits             = occupancy_wanted <= {1'b0, class_limit};

  assign copy_start = intake_valid & intake_first;
  assign admit_copy = copy_start & intake_enabled & fits;
  assign write_cell = intake_valid & (intake_first ? (intake_enabled & fits) : admitting);

  // Decision held for the rest of the copy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      admitting <= 1'b0;
    end else if (copy_start) begin
      admitting <= intake_enabled & fits;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [6:0] occupancy_added;

  assign occupancy_added = admit_copy ? occupancy_wanted[6:0] : admit_occupancy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      admit_occupancy <= 7'd0;
    end else begin
      admit_occupancy <= occupancy_added - {6'd0, bufmgr_cell_freed};
    end
  end

  // Cells come back only after they were reserved
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(bufmgr_cell_freed && (admit_occupancy == 7'd0)));
      assert (admit_occupancy <= 7'd120);
    end
  end

  // ==========================================================================
  // Cell write
  // ==========================================================================

  logic write_load;
  logic write_clk;

  assign write_load = write_cell | core_rst;

  mlb_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    admit_data    <= intake_data & {512{~core_rst}};
    admit_first   <= intake_first & ~core_rst;
    admit_last    <= intake_last & ~core_rst;
    admit_class   <= intake_class & {3{~core_rst}};
    admit_session <= intake_session & {6{~core_rst}};
    admit_length  <= intake_length & {13{~core_rst}};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= write_cell;
    end
  end

  // ==========================================================================
  // Counted events
  // ==========================================================================

  // Events are registered before they are counted, to keep the admission
  // compare off the increment paths
  logic       drop_event;
  logic [2:0] drop_class;
  logic       disabled_event;
  logic       length_error_event;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_event         <= 1'b0;
      drop_class         <= 3'd0;
      disabled_event     <= 1'b0;
      length_error_event <= 1'b0;
    end else begin
      drop_event         <= copy_start & intake_enabled & ~fits;
      drop_class         <= intake_class;
      disabled_event     <= copy_start & ~intake_enabled;
      length_error_event <= intake_length_error;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [7:0] drop_load;
  logic [7:0] drop_clk;

  for (genvar c = 0; c < 8; c++) begin : g_drops
    logic [47:0] count;

    assign drop_load[c] = (drop_event & (drop_class == 3'(c))) | core_rst;

    mlb_clock_gate u_drop_gate (
      .clk         (core_clk),
      .enable      (drop_load[c]),
      .test_enable (scan_en),
      .gated_clk   (drop_clk[c])
    );

    always_ff @(posedge drop_clk[c]) begin
      count <= (count + 48'd1) & {48{~core_rst}};
    end

    assign admit_drops[48*c +: 48] = count;
  end

  logic length_error_load;
  logic length_error_clk;
  logic disabled_load;
  logic disabled_clk;

  assign length_error_load = length_error_event | core_rst;
  assign disabled_load     = disabled_event | core_rst;

  mlb_clock_gate u_length_error_gate (
    .clk         (core_clk),
    .enable      (length_error_load),
    .test_enable (scan_en),
    .gated_clk   (length_error_clk)
  );

  mlb_clock_gate u_disabled_gate (
    .clk         (core_clk),
    .enable      (disabled_load),
    .test_enable (scan_en),
    .gated_clk   (disabled_clk)
  );

  always_ff @(posedge length_error_clk) begin
    admit_length_errors <= (admit_length_errors + 32'd1) & {32{~core_rst}};
  end

  always_ff @(posedge disabled_clk) begin
    admit_disabled_drops <= (admit_disabled_drops + 32'd1) & {32{~core_rst}};
  end

endmodule
