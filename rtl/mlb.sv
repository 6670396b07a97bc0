// ============================================================================
// mlb.sv    Mirror truncation and loopback reinjection top
// ============================================================================

module mlb #(
  parameter int SESSIONS = 64
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         tod_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tod_rst_n,

  // Mirror intake
  input  logic         mir_tvalid,
  output logic         mir_tready,
  input  logic [511:0] mir_tdata,
  input  logic [63:0]  mir_tkeep,
  input  logic         mir_tlast,
  input  logic [32:0]  mir_tuser,

  // Loopback output
  output logic         lb_tvalid,
  output logic [511:0] lb_tdata,
  output logic [63:0]  lb_tkeep,
  output logic         lb_tlast,
  output logic [8:0]   lb_tuser,
  output logic         lb_slot_req,
  input  logic         lb_slot_grant,
  input  logic         lb_fp_demand,

  // Control slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Time-of-day load
  input  logic         tod_load_valid,
  output logic         tod_load_ready,
  input  logic [63:0]  tod_load_time,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Resets
  logic core_rst;
  logic cfg_rst;
  logic tod_rst;

  // Configuration
  logic [SESSIONS-1:0]    csr_session_enable;
  logic [12*SESSIONS-1:0] csr_session_snap;
  logic [7*8-1:0]         csr_class_thresh;
  logic [8*8-1:0]         csr_class_weight;
  logic [16*8-1:0]        csr_class_rate;
  logic [16*8-1:0]        csr_class_burst;
  logic [7:0]             csr_bucket_enable;
  logic [8:0]             csr_reserved_rate;
  logic [7:0]             csr_reserved_burst;

  // Core-side reads
  logic                   csr_stats_read;
  logic [5:0]             csr_stats_session;
  logic                   stats_read_done;
  logic [63:0]            stats_read_data;
  logic                   stats_run;

  // Time of day
  logic [63:0]            tod_time;

  // Intake to admission
  logic                   intake_valid;
  logic [511:0]           intake_data;
  logic                   intake_first;
  logic                   intake_last;
  logic [2:0]             intake_class;
  logic [5:0]             intake_session;
  logic [12:0]            intake_length;
  logic [6:0]             intake_cells;
  logic                   intake_enabled;
  logic                   intake_length_error;

  // Admission to buffer manager, and counters
  logic                   admit_valid;
  logic [511:0]           admit_data;
  logic                   admit_first;
  logic                   admit_last;
  logic [2:0]             admit_class;
  logic [5:0]             admit_session;
  logic [12:0]            admit_length;
  logic [48*8-1:0]        admit_drops;
  logic [31:0]            admit_length_errors;
  logic [31:0]            admit_disabled_drops;
  logic [6:0]             admit_occupancy;
  logic                   bufmgr_cell_freed;

  // Buffer manager, scheduler and output
  logic [2:0]             sched_pick_class;
  logic                   sched_start_ok;
  logic                   sched_beat_ok;
  logic                   output_space_ok;
  logic [7:0]             bufmgr_copies_ge1;
  logic [7:0]             bufmgr_copies_ge2;
  logic                   bufmgr_read_issue;
  logic                   bufmgr_copy_start;
  logic                   bufmgr_beat_valid;
  logic                   bufmgr_beat_first;
  logic                   bufmgr_beat_last;
  logic [12:0]            bufmgr_beat_length;
  logic [2:0]             bufmgr_beat_class;
  logic [5:0]             bufmgr_beat_session;
  logic [511:0]           bufmgr_beat_data;
  logic [31:0]            output_stray_grants;

  // Statistics
  logic                   sched_count_valid;
  logic [5:0]             sched_count_session;
  logic [12:0]            sched_count_bytes;
  logic                   stats_stall;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  mlb_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  mlb_reset_sync u_cfg_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  mlb_reset_sync u_tod_reset (
    .clk   (tod_clk),
    .rst_n (tod_rst_n),
    .rst   (tod_rst)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  mlb_intake #(
    .SESSIONS (SESSIONS)
  ) u_intake (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .stats_run           (stats_run),
    .mir_tvalid          (mir_tvalid),
    .mir_tready          (mir_tready),
    .mir_tdata           (mir_tdata),
    .mir_tkeep           (mir_tkeep),
    .mir_tlast           (mir_tlast),
    .mir_tuser           (mir_tuser),
    .csr_session_enable  (csr_session_enable),
    .csr_session_snap    (csr_session_snap),
    .tod_time            (tod_time),
    .intake_valid        (intake_valid),
    .intake_data         (intake_data),
    .intake_first        (intake_first),
    .intake_last         (intake_last),
    .intake_class        (intake_class),
    .intake_session      (intake_session),
    .intake_length       (intake_length),
    .intake_cells        (intake_cells),
    .intake_enabled      (intake_enabled),
    .intake_length_error (intake_length_error)
  );

  mlb_admit u_admit (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .intake_valid         (intake_valid),
    .intake_data          (intake_data),
    .intake_first         (intake_first),
    .intake_last          (intake_last),
    .intake_class         (intake_class),
    .intake_session       (intake_session),
    .intake_length        (intake_length),
    .intake_cells         (intake_cells),
    .intake_enabled       (intake_enabled),
    .intake_length_error  (intake_length_error),
    .csr_class_thresh     (csr_class_thresh),
    .bufmgr_cell_freed    (bufmgr_cell_freed),
    .admit_valid          (admit_valid),
    .admit_data           (admit_data),
    .admit_first          (admit_first),
    .admit_last           (admit_last),
    .admit_class          (admit_class),
    .admit_session        (admit_session),
    .admit_length         (admit_length),
    .admit_drops          (admit_drops),
    .admit_length_errors  (admit_length_errors),
    .admit_disabled_drops (admit_disabled_drops),
    .admit_occupancy      (admit_occupancy)
  );

  mlb_bufmgr u_bufmgr (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .admit_valid         (admit_valid),
    .admit_data          (admit_data),
    .admit_first         (admit_first),
    .admit_last          (admit_last),
    .admit_class         (admit_class),
    .admit_session       (admit_session),
    .admit_length        (admit_length),
    .bufmgr_cell_freed   (bufmgr_cell_freed),
    .sched_pick_class    (sched_pick_class),
    .sched_start_ok      (sched_start_ok),
    .sched_beat_ok       (sched_beat_ok),
    .output_space_ok     (output_space_ok),
    .bufmgr_copies_ge1   (bufmgr_copies_ge1),
    .bufmgr_copies_ge2   (bufmgr_copies_ge2),
    .bufmgr_read_issue   (bufmgr_read_issue),
    .bufmgr_copy_start   (bufmgr_copy_start),
    .bufmgr_beat_valid   (bufmgr_beat_valid),
    .bufmgr_beat_first   (bufmgr_beat_first),
    .bufmgr_beat_last    (bufmgr_beat_last),
    .bufmgr_beat_length  (bufmgr_beat_length),
    .bufmgr_beat_class   (bufmgr_beat_class),
    .bufmgr_beat_session (bufmgr_beat_session),
    .bufmgr_beat_data    (bufmgr_beat_data)
  );

  mlb_sched u_sched (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .csr_class_weight    (csr_class_weight),
    .csr_class_rate      (csr_class_rate),
    .csr_class_burst     (csr_class_burst),
    .csr_bucket_enable   (csr_bucket_enable),
    .csr_reserved_rate   (csr_reserved_rate),
    .csr_reserved_burst  (csr_reserved_burst),
    .lb_fp_demand        (lb_fp_demand),
    .admit_valid         (admit_valid),
    .admit_first         (admit_first),
    .admit_class         (admit_class),
    .bufmgr_copies_ge1   (bufmgr_copies_ge1),
    .bufmgr_copies_ge2   (bufmgr_copies_ge2),
    .bufmgr_read_issue   (bufmgr_read_issue),
    .bufmgr_copy_start   (bufmgr_copy_start),
    .bufmgr_beat_valid   (bufmgr_beat_valid),
    .bufmgr_beat_first   (bufmgr_beat_first),
    .bufmgr_beat_length  (bufmgr_beat_length),
    .bufmgr_beat_class   (bufmgr_beat_class),
    .bufmgr_beat_session (bufmgr_beat_session),
    .stats_stall         (stats_stall),
    .sched_pick_class    (sched_pick_class),
    .sched_start_ok      (sched_start_ok),
    .sched_beat_ok       (sched_beat_ok),
    .sched_count_valid   (sched_count_valid),
    .sched_count_session (sched_count_session),
    .sched_count_bytes   (sched_count_bytes)
  );

  // The output takes the byte count of the last beat, the low bits of the
  // copy length.
  mlb_output u_output (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .bufmgr_read_issue   (bufmgr_read_issue),
    .bufmgr_beat_valid   (bufmgr_beat_valid),
    .bufmgr_beat_last    (bufmgr_beat_last),
    .bufmgr_beat_length  (bufmgr_beat_length[5:0]),
    .bufmgr_beat_class   (bufmgr_beat_class),
    .bufmgr_beat_session (bufmgr_beat_session),
    .bufmgr_beat_data    (bufmgr_beat_data),
    .output_space_ok     (output_space_ok),
    .lb_tvalid           (lb_tvalid),
    .lb_tdata            (lb_tdata),
    .lb_tkeep            (lb_tkeep),
    .lb_tlast            (lb_tlast),
    .lb_tuser            (lb_tuser),
    .lb_slot_req         (lb_slot_req),
    .lb_slot_grant       (lb_slot_grant),
    .output_stray_grants (output_stray_grants)
  );

  mlb_stats u_stats (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .sched_count_valid   (sched_count_valid),
    .sched_count_session (sched_count_session),
    .sched_count_bytes   (sched_count_bytes),
    .stats_stall         (stats_stall),
    .csr_stats_read      (csr_stats_read),
    .csr_stats_session   (csr_stats_session),
    .stats_read_done     (stats_read_done),
    .stats_read_data     (stats_read_data),
    .stats_run           (stats_run)
  );

  // ==========================================================================
  // Time of day and control
  // ==========================================================================

  mlb_tod u_tod (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .tod_clk        (tod_clk),
    .tod_rst        (tod_rst),
    .stats_run      (stats_run),
    .tod_load_valid (tod_load_valid),
    .tod_load_ready (tod_load_ready),
    .tod_load_time  (tod_load_time),
    .tod_time       (tod_time)
  );

  mlb_csr #(
    .SESSIONS (SESSIONS)
  ) u_csr (
    .cfg_clk              (cfg_clk),
    .cfg_rst              (cfg_rst),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .stats_run            (stats_run),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_awaddr          (axil_awaddr),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_bresp           (axil_bresp),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_araddr          (axil_araddr),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .csr_session_enable   (csr_session_enable),
    .csr_session_snap     (csr_session_snap),
    .csr_class_thresh     (csr_class_thresh),
    .csr_class_weight     (csr_class_weight),
    .csr_class_rate       (csr_class_rate),
    .csr_class_burst      (csr_class_burst),
    .csr_bucket_enable    (csr_bucket_enable),
    .csr_reserved_rate    (csr_reserved_rate),
    .csr_reserved_burst   (csr_reserved_burst),
    .csr_stats_read       (csr_stats_read),
    .csr_stats_session    (csr_stats_session),
    .stats_read_done      (stats_read_done),
    .stats_read_data      (stats_read_data),
    .admit_drops          (admit_drops),
    .admit_length_errors  (admit_length_errors),
    .admit_disabled_drops (admit_disabled_drops),
    .admit_occupancy      (admit_occupancy),
    .output_stray_grants  (output_stray_grants),
    .tod_time             (tod_time)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after the floorplan. Until then the outputs are
  // tied low and scan_in reads nothing.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
