// ============================================================================
// mlb_tb.sv    Self-checking top-level testbench of the MLB block
// ============================================================================

`timescale 1ns/1ps

module mlb_tb;

  // ==========================================================================
  // Limits and sizes
  // ==========================================================================

  localparam int          FILE_DEPTH          = 32768;
  localparam int          STIM_DEPTH          = 131072;
  localparam int          EXPECT_DEPTH        = 131072;
  localparam real         LINE_RATE_GBPS      = 576.0;
  localparam int          FIRST_BEAT_LIMIT    = 10;
  localparam int          WARMUP_CYCLES       = 200;
  localparam int          SWEEP_STALL_PERIOD  = 65;
  localparam int          DRAIN_TIMEOUT       = 20000;
  localparam int          INTAKE_TIMEOUT      = 20000;
  localparam int          AXIL_TIMEOUT        = 2000;
  localparam int          TOD_TIMEOUT         = 1000;
  localparam int          CLEAR_CYCLES        = 64;
  localparam int          CORE_RESET_MIN      = 16;
  localparam int          CFG_RESET_MIN       = 8;
  localparam int          TOD_RESET_MIN       = 8;
  localparam int          POWER_ON_CYCLES     = 29;
  localparam int          REFUSE_EDGES        = 2;
  localparam real         TOD_HALF_NS         = 1.6;
  localparam real         TOD_PHASE_NS        = 1.237;
  localparam real         DRIVE_DELAY         = 0.1;
  localparam logic [31:0] ID_VALUE            = 32'h4D4C4231;

  // Time of day in ns with a 24-bit fraction, and the bench's allowances in
  // core_clk cycles for a load or a reset to take effect
  localparam logic [87:0] TIME_STEP           = 88'd14913081;
  localparam logic [87:0] ONE_NS              = 88'd16777216;
  localparam longint      LOAD_SPREAD         = 2250;
  localparam longint      LOAD_PENDING        = 64;
  localparam longint      RESET_SPREAD        = 100;

  localparam logic [1:0]  RESP_OKAY           = 2'd0;
  localparam logic [1:0]  RESP_SLVERR         = 2'd2;
  localparam logic [1:0]  RESP_DECERR         = 2'd3;

  localparam int          ST_IDLE             = 0;
  localparam int          ST_QUEUED           = 1;
  localparam int          ST_ACCEPTED         = 2;
  localparam int          ST_RECEIVED         = 3;
  localparam int          ST_FORGIVEN         = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  core_high_ns;
  real  core_low_ns;
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic tod_clk  = 1'b0;

  // cfg_clk toggles on every core_clk rising edge in the same process, so the
  // rising edges of both clocks fall in one time step with no race.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
      fail("no +period_ns=<core period> given");
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #(TOD_PHASE_NS);
    forever begin
      tod_clk = 1'b1;
      #(TOD_HALF_NS);
      tod_clk = 1'b0;
      #(TOD_HALF_NS);
    end
  end

  // Read at a core_clk rising edge, the cycle number is that of the cycle
  // that the edge closes.
  longint cycle = -1;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Tasks change the block's inputs a short time after a clock edge, never
  // on it, because Verilator lets clocked logic see a task's nonblocking
  // write made at the same edge. Outputs are sampled at the edge itself.
  task automatic after_core_edges(input longint count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic after_cfg_edge();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         tod_rst_n;

  logic         mir_tvalid;
  logic         mir_tready;
  logic [511:0] mir_tdata;
  logic [63:0]  mir_tkeep;
  logic         mir_tlast;
  logic [32:0]  mir_tuser;

  logic         lb_tvalid;
  logic         lb_tlast;
  logic [511:0] lb_tdata;
  logic [63:0]  lb_tkeep;
  logic [8:0]   lb_tuser;
  logic         lb_slot_req;
  logic         lb_slot_grant;
  logic         lb_fp_demand;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [15:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [15:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         tod_load_valid;
  logic         tod_load_ready;
  logic [63:0]  tod_load_time;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mlb dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .tod_clk        (tod_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .tod_rst_n      (tod_rst_n),
    .mir_tvalid     (mir_tvalid),
    .mir_tready     (mir_tready),
    .mir_tdata      (mir_tdata),
    .mir_tkeep      (mir_tkeep),
    .mir_tlast      (mir_tlast),
    .mir_tuser      (mir_tuser),
    .lb_tvalid      (lb_tvalid),
    .lb_tlast       (lb_tlast),
    .lb_tdata       (lb_tdata),
    .lb_tkeep       (lb_tkeep),
    .lb_tuser       (lb_tuser),
    .lb_slot_req    (lb_slot_req),
    .lb_slot_grant  (lb_slot_grant),
    .lb_fp_demand   (lb_fp_demand),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .tod_load_valid (tod_load_valid),
    .tod_load_ready (tod_load_ready),
    .tod_load_time  (tod_load_time),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Port scheduler model
  // ==========================================================================

  bit         core_started;
  bit         cfg_started;
  bit         tod_started;

  logic [1:0] grant_latency  = 2'd1;
  logic       grants_enabled = 1'b1;
  int         scheduler_failures;
  int         worst_grant_to_beat;
  int         grants_given;
  int         stray_grants_given;

  mlb_tb_port_scheduler scheduler (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .started             (core_started),
    .latency             (grant_latency),
    .enable              (grants_enabled),
    .lb_slot_req         (lb_slot_req),
    .lb_tvalid           (lb_tvalid),
    .lb_slot_grant       (lb_slot_grant),
    .failures            (scheduler_failures),
    .worst_grant_to_beat (worst_grant_to_beat),
    .grants              (grants_given),
    .stray_grants        (stray_grants_given)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures      = 0;
  string first_failure = "";
  string case_name     = "";

  function automatic void fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0.3f ns [%s]: %s", $realtime, case_name, message);
    end
  endfunction

  // A failure ends the run shortly after, so that related messages still
  // print. $error is called from the final block because Verilator stops at
  // the first $error and would cut off the verdict line.
  initial begin
    wait (failures + scheduler_failures != 0);
    repeat (50) @(posedge core_clk);
    $finish;
  end

  final begin
    if (failures + scheduler_failures != 0) begin
      if (failures == 0) begin
        first_failure = "port scheduler check";
      end
      $display("bench failed: %0d failed checks, the first: %s",
               failures + scheduler_failures, first_failure);
      $error("MLB bench failed: %s", first_failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // ==========================================================================
  // Run and case selection
  // ==========================================================================

  string test_name;
  string case_list [$];
  bit    trace;

  // Cases replayed by each run, and what each case measures
  task automatic select_cases();
    string given;
    int    start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("case=%s", given)) begin
      start = 0;
      for (int i = 0; i <= given.len(); i++) begin
        if (i == given.len() || given.getc(i) == ",") begin
          if (i > start) begin
            case_list.push_back(given.substr(start, i - 1));
          end
          start = i + 1;
        end
      end
      return;
    end
    case (test_name)
      "workload":          case_list = '{"workload"};
      "workload_latency3": case_list = '{"workload_grant2", "workload_grant3"};
      "mixed":             case_list = '{"mixed"};
      "admission":         case_list = '{"admission"};
      "length_errors":     case_list = '{"length_errors"};
      "grants":            case_list = '{"grants"};
      "statistics":        case_list = '{"stats_gaps", "stats_sweep", "long_session"};
      "buckets":           case_list = '{"buckets"};
      "registers":         case_list = '{"axi", "disabled"};
      "time_load":         case_list = '{"time"};
      "resets_alone":      case_list = '{"reset_core", "reset_cfg", "reset_tod",
                                         "reset_core_pending", "crossings"};
      "resets_together":   case_list = '{"reset_all"};
      default:             fail($sformatf("unknown run +test=%s and no +case=", test_name));
    endcase
  endtask

  int  window_cycles;
  int  window_loss;
  bit  window_figures;
  bit  gaps_allowed;

  // Throughput windows and random idle gaps. Gaps go only into cases whose
  // outcome does not depend on intake timing.
  task automatic select_measures(input string name);
    window_cycles  = 0;
    window_loss    = 0;
    window_figures = 1'b0;
    gaps_allowed   = 1'b0;
    case (name)
      "workload": begin
        window_cycles  = 4000;
        window_figures = 1'b1;
      end
      "workload_grant2",
      "workload_grant3": begin
        window_cycles = 4000;
      end
      "stats_sweep": begin
        window_cycles = 1600;
        window_loss   = (1600 + SWEEP_STALL_PERIOD - 1) / SWEEP_STALL_PERIOD;
      end
      "mixed",
      "length_errors": begin
        gaps_allowed = 1'b1;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [127:0] file_words [FILE_DEPTH];
  logic [127:0] stim_words [STIM_DEPTH];
  logic [127:0] expect_words [EXPECT_DEPTH];
  int           stim_count;
  int           expect_count;

  // Read one hex file up to its end record. Unread words keep an op code of
  // 15, which no record uses, so a missing or short file is caught.
  task automatic read_case_file(input string path, output int count);
    bit ended;
    for (int i = 0; i < FILE_DEPTH; i++) begin
      file_words[i] = '1;
    end
    $readmemh(path, file_words);
    count = 0;
    ended = 1'b0;
    for (int i = 0; i < FILE_DEPTH && !ended; i++) begin
      if (file_words[i][127:124] === 4'd0) begin
        ended = 1'b1;
      end else if (file_words[i][127:124] === 4'hF || $isunknown(file_words[i])) begin
        fail($sformatf("%s: missing, unreadable or without an end record", path));
        ended = 1'b1;
        count = 0;
      end else begin
        count++;
      end
    end
  endtask

  // ==========================================================================
  // Expected copies
  // ==========================================================================

  logic [2:0]  exp_class     [EXPECT_DEPTH];
  logic [5:0]  exp_session   [EXPECT_DEPTH];
  logic [12:0] exp_length    [EXPECT_DEPTH];
  logic [31:0] exp_id        [EXPECT_DEPTH];
  logic [31:0] exp_sequence  [EXPECT_DEPTH];
  logic [15:0] exp_original  [EXPECT_DEPTH];
  logic [7:0]  exp_port      [EXPECT_DEPTH];
  int          exp_segment   [EXPECT_DEPTH];
  int          exp_available [EXPECT_DEPTH];
  int          exp_state     [EXPECT_DEPTH];
  bit          exp_optional  [EXPECT_DEPTH];
  longint      exp_accepted  [EXPECT_DEPTH];
  bit          exp_measure   [EXPECT_DEPTH];
  bit          exp_single    [EXPECT_DEPTH];
  int          exp_condition [EXPECT_DEPTH];
  int          exp_total;
  int          expect_of_id  [bit [31:0]];
  int          stim_of_id    [bit [31:0]];
  int          class_queue   [8][$];

  int          required_pending;
  int          in_flight;
  int          copies_received;
  int          condition_epoch;

  // Per-session copies taken on mir_ and copies that left on lb_ since the
  // last core reset, which bound the statistics read during traffic
  longint      taken_packets [64];
  longint      taken_bytes   [64];
  longint      left_packets  [64];
  longint      left_bytes    [64];

  // Stamp times and departure cycles of single-beat copies of one cell, by
  // the cycle in which the copy was taken on mir_
  logic [63:0] stamp_taken   [longint];
  longint      stamp_left    [longint];

  task automatic load_case(input string name);
    int            words;
    int            segment;
    int            markers_stim;
    int            sent_beats;
    int            expected_beats;
    int            original;
    int            s;
    int            last_copy;
    int            repeats;
    logic [127:0]  word;
    logic [31:0]   id;

    // A repeat record stands for copies of the copy before it with the
    // next copy ids, and in the expected records also the next sequence
    // numbers
    read_case_file({"tests/cases/", name, ".stim.hex"}, words);
    stim_count = 0;
    last_copy  = -1;
    for (int i = 0; i < words; i++) begin
      if (file_words[i][127:124] == 4'd11) begin
        repeats = int'(file_words[i][123:92]);
        if (last_copy < 0 || stim_count + repeats > STIM_DEPTH) begin
          fail($sformatf("case %s: stimulus repeat record %0d has no copy before it or overflows", name, i));
          repeats = 0;
        end
        for (int k = 0; k < repeats; k++) begin
          word = stim_words[last_copy];
          word[66:35] = word[66:35] + 32'd1;
          stim_words[stim_count] = word;
          last_copy = stim_count;
          stim_count++;
        end
      end else if (stim_count < STIM_DEPTH) begin
        stim_words[stim_count] = file_words[i];
        if (file_words[i][127:124] == 4'd1) begin
          last_copy = stim_count;
        end
        stim_count++;
      end
    end
    read_case_file({"tests/cases/", name, ".expect.hex"}, words);
    expect_count = 0;
    last_copy    = -1;
    for (int i = 0; i < words; i++) begin
      if (file_words[i][127:124] == 4'd3) begin
        repeats = int'(file_words[i][123:92]);
        if (last_copy < 0 || expect_count + repeats > EXPECT_DEPTH) begin
          fail($sformatf("case %s: expected repeat record %0d has no copy before it or overflows", name, i));
          repeats = 0;
        end
        for (int k = 0; k < repeats; k++) begin
          word = expect_words[last_copy];
          word[101:70] = word[101:70] + 32'd1;
          word[69:38]  = word[69:38] + 32'd1;
          expect_words[expect_count] = word;
          last_copy = expect_count;
          expect_count++;
        end
      end else if (expect_count < EXPECT_DEPTH) begin
        expect_words[expect_count] = file_words[i];
        if (file_words[i][127:124] == 4'd1) begin
          last_copy = expect_count;
        end
        expect_count++;
      end
    end
    if (stim_count == 0) begin
      fail($sformatf("case %s has no stimulus", name));
    end

    // Stimulus copies by id
    stim_of_id.delete();
    markers_stim = 0;
    for (int i = 0; i < stim_count; i++) begin
      word = stim_words[i];
      if (word[127:124] == 4'd1) begin
        id = word[66:35];
        if (stim_of_id.exists(id)) begin
          fail($sformatf("case %s: copy id %h used twice", name, id));
        end
        stim_of_id[id] = i;
      end else if (word[127:124] == 4'd7) begin
        markers_stim++;
      end else if (word[127:124] > 4'd10) begin
        fail($sformatf("case %s: stimulus record %0d has op %0d", name, i, word[127:124]));
      end
    end

    // Expected copies in class queues
    expect_of_id.delete();
    for (int c = 0; c < 8; c++) begin
      class_queue[c].delete();
    end
    exp_total = 0;
    segment = 0;
    for (int i = 0; i < expect_count; i++) begin
      word = expect_words[i];
      if (word[127:124] == 4'd2) begin
        segment++;
      end else if (word[127:124] == 4'd1) begin
        exp_class[exp_total]     = word[123:121];
        exp_session[exp_total]   = word[120:115];
        exp_length[exp_total]    = word[114:102];
        exp_id[exp_total]        = word[101:70];
        exp_sequence[exp_total]  = word[69:38];
        exp_original[exp_total]  = word[37:22];
        exp_port[exp_total]      = word[21:14];
        exp_segment[exp_total]   = segment;
        exp_state[exp_total]     = ST_IDLE;
        exp_optional[exp_total]  = 1'b0;
        exp_measure[exp_total]   = 1'b0;
        exp_accepted[exp_total]  = -1;
        exp_single[exp_total]    = 1'b0;
        id = word[101:70];
        if (!stim_of_id.exists(id)) begin
          fail($sformatf("case %s: expected copy %h is not in the stimulus", name, id));
          exp_available[exp_total] = 0;
        end else begin
          s = stim_of_id[id];
          original = int'(stim_words[s][90:75]);
          expected_beats = (original + 63) / 64;
          if (expected_beats == 0) begin
            expected_beats = 1;
          end
          sent_beats = int'(stim_words[s][74:67]);
          if (sent_beats == 0) begin
            sent_beats = expected_beats;
          end
          exp_available[exp_total] = (sent_beats < expected_beats) ? 64 * sent_beats : original;
          exp_single[exp_total]    = sent_beats == 1 && expected_beats == 1 && word[114:102] <= 13'd64;
        end
        if (expect_of_id.exists(id)) begin
          fail($sformatf("case %s: expected copy %h listed twice", name, id));
        end
        expect_of_id[id] = exp_total;
        class_queue[word[123:121]].push_back(exp_total);
        exp_total++;
      end else begin
        fail($sformatf("case %s: expect record %0d has op %0d", name, i, word[127:124]));
      end
    end
    if (markers_stim != segment) begin
      fail($sformatf("case %s: %0d reset records against %0d reset markers",
                     name, markers_stim, segment));
    end

    required_pending = 0;
    in_flight        = 0;
    stamp_taken.delete();
    stamp_left.delete();
  endtask

  // --------------------------------------------------------------------------
  // Entry state changes
  // --------------------------------------------------------------------------

  function automatic void entry_announce(input int x);
    if (exp_state[x] == ST_IDLE) begin
      exp_state[x] = ST_QUEUED;
      required_pending++;
    end
  endfunction

  function automatic void entry_forgive(input int x);
    if (exp_state[x] == ST_QUEUED || exp_state[x] == ST_ACCEPTED) begin
      if (exp_state[x] == ST_ACCEPTED) begin
        in_flight--;
      end
      if (!exp_optional[x]) begin
        required_pending--;
      end
      exp_state[x] = ST_FORGIVEN;
    end
  endfunction

  function automatic void entry_optional(input int x);
    if ((exp_state[x] == ST_QUEUED || exp_state[x] == ST_ACCEPTED) && !exp_optional[x]) begin
      exp_optional[x] = 1'b1;
      required_pending--;
    end
  endfunction

  function automatic void entry_receive(input int x);
    if (exp_state[x] == ST_ACCEPTED) begin
      in_flight--;
    end
    if (!exp_optional[x] && (exp_state[x] == ST_QUEUED || exp_state[x] == ST_ACCEPTED)) begin
      required_pending--;
    end
    exp_state[x] = ST_RECEIVED;
    copies_received++;
    left_packets[exp_session[x]]++;
    left_bytes[exp_session[x]] += longint'(exp_length[x]);
  endfunction

  // Drop forgiven entries from the class queues
  function automatic void purge_queues();
    int kept [$];
    for (int c = 0; c < 8; c++) begin
      kept.delete();
      for (int i = 0; i < class_queue[c].size(); i++) begin
        if (exp_state[class_queue[c][i]] != ST_FORGIVEN) begin
          kept.push_back(class_queue[c][i]);
        end
      end
      class_queue[c] = kept;
    end
  endfunction

  // Expected copies before a reset marker that have not left
  function automatic void settle_marker(input int marker, input bit core);
    for (int x = 0; x < exp_total; x++) begin
      if (exp_segment[x] < marker) begin
        if (core) begin
          entry_forgive(x);
        end else begin
          entry_optional(x);
        end
      end
    end
    if (core) begin
      purge_queues();
    end
  endfunction

  // Optional copies still missing after a drain will not come
  function automatic void drop_optional();
    for (int x = 0; x < exp_total; x++) begin
      if (exp_optional[x]) begin
        entry_forgive(x);
      end
    end
    purge_queues();
  endfunction

  // ==========================================================================
  // Time of day bases
  // ==========================================================================

  // Each base is a time value that the block starts counting from at some
  // cycle in [start, start + spread]. A base stays a candidate until a later
  // one has surely taken over (its expiry), or for good where the bench
  // cannot tell which of two took effect.
  logic [63:0] base_value  [$];
  longint      base_start  [$];
  longint      base_spread [$];
  longint      base_expiry [$];
  logic [63:0] last_load_value;
  longint      last_load_cycle = -1000000;
  int          last_load_base  = -1;
  bit          load_seen;

  function automatic void push_base(input logic [63:0] value, input longint start,
                                    input longint spread, input bit supersede);
    if (supersede) begin
      foreach (base_expiry[i]) begin
        if (base_expiry[i] < 0) begin
          base_expiry[i] = start + spread;
        end
      end
    end
    base_value.push_back(value);
    base_start.push_back(start);
    base_spread.push_back(spread);
    base_expiry.push_back(-1);
  endfunction

  function automatic bit base_live(input int b, input longint sample_low, input longint sample_high);
    return base_start[b] <= sample_high && (base_expiry[b] < 0 || base_expiry[b] >= sample_low);
  endfunction

  // The time sampled in [sample_low, sample_high] against one base, modulo 2^64 ns
  function automatic bit base_fits(input int b, input logic [63:0] value,
                                   input longint sample_low, input longint sample_high);
    longint      elapsed_low;
    longint      elapsed_high;
    logic [87:0] low;
    logic [87:0] high;
    logic [87:0] sample;
    elapsed_low  = sample_low - base_start[b] - base_spread[b];
    elapsed_high = sample_high - base_start[b];
    if (elapsed_low < 0) begin
      elapsed_low = 0;
    end
    if (elapsed_high < 0) begin
      elapsed_high = 0;
    end
    low    = {base_value[b], 24'd0} + 88'(elapsed_low) * TIME_STEP - ONE_NS;
    high   = {base_value[b], 24'd0} + 88'(elapsed_high) * TIME_STEP + ONE_NS;
    sample = {value, 24'd0};
    return (sample - low) <= (high - low);
  endfunction

  function automatic bit time_fits(input logic [63:0] value, input longint sample_low,
                                   input longint sample_high);
    foreach (base_value[b]) begin
      if (base_live(b, sample_low, sample_high) && base_fits(b, value, sample_low, sample_high)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The one base in force for a sample, or -1 where it is not certain
  function automatic int time_epoch(input longint sample_low, input longint sample_high);
    int found;
    found = -1;
    foreach (base_value[b]) begin
      if (base_live(b, sample_low, sample_high)) begin
        if (found >= 0 || sample_low < base_start[b] + base_spread[b]) begin
          return -1;
        end
        found = b;
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint core_assert_cycle  = 0;
  longint core_release_cycle = -1000000;
  int     core_resets;
  int     mir_aborts;
  int     axil_aborts;
  int     tod_aborts;
  int     pending_core_marker;
  int     marker_count;
  logic [7:0] bucket_shadow;

  task automatic on_core_assert();
    core_rst_n        = 1'b0;
    core_assert_cycle = cycle;
    core_resets++;
    mir_aborts++;
    condition_epoch++;
    mir_tvalid = 1'b0;
  endtask

  task automatic on_core_release();
    core_rst_n         = 1'b1;
    core_release_cycle = cycle;
    core_started       = 1'b1;
    condition_epoch++;
    push_base(64'd0, cycle, RESET_SPREAD, 1'b1);
    if (trace) begin
      $display("trace %0d: core_rst_n released", cycle);
    end
    // A load that the core had not taken yet takes effect after the clear
    if (load_seen && core_assert_cycle - last_load_cycle < LOAD_PENDING) begin
      push_base(last_load_value, cycle, RESET_SPREAD + LOAD_PENDING, 1'b0);
    end
  endtask

  task automatic on_cfg_assert();
    cfg_rst_n = 1'b0;
    axil_aborts++;
    bucket_shadow = 8'd0;
    axil_awvalid  = 1'b0;
    axil_wvalid   = 1'b0;
    axil_arvalid  = 1'b0;
    axil_bready   = 1'b0;
    axil_rready   = 1'b0;
  endtask

  task automatic on_tod_assert();
    tod_rst_n = 1'b0;
    tod_aborts++;
    tod_load_valid = 1'b0;
    // A load in flight may now be dropped, so the time before it stays a candidate
    if (load_seen && last_load_base > 0 && cycle - last_load_cycle < LOAD_SPREAD) begin
      for (int b = 0; b < last_load_base; b++) begin
        if (base_expiry[b] >= last_load_cycle) begin
          base_expiry[b] = -1;
        end
      end
    end
  endtask

  // One process per reset serves the pulse requests, so that the three
  // resets overlap without fork and join. With its functions split for the
  // signoff build, Verilator 5.046 emits C++ for a fork and join in a task
  // this large that does not compile. Each reset is asserted between clock
  // edges and released after its length in cycles of its own clock. A pulse
  // of all three is counted in core_clk cycles, and each reset still gets
  // its own minimum.
  bit  core_pulse;
  bit  cfg_pulse;
  bit  tod_pulse;
  int  core_hold;
  int  cfg_hold;
  int  tod_hold;
  int  cfg_delay;
  int  together_cycles;
  real pulse_offset;

  initial begin
    longint release_cycle;
    forever begin
      wait (core_pulse);
      #(pulse_offset);
      on_core_assert();
      repeat (core_hold) @(posedge core_clk);
      #(0.25 * period_ns);
      on_core_release();
      core_pulse = 1'b0;
    end
  end

  initial begin
    longint release_cycle;
    forever begin
      wait (cfg_pulse);
      repeat (cfg_delay) @(posedge cfg_clk);
      #(pulse_offset);
      on_cfg_assert();
      release_cycle = cycle + together_cycles;
      repeat (cfg_hold) @(posedge cfg_clk);
      while (cycle < release_cycle) @(posedge core_clk);
      #(0.5 * period_ns);
      cfg_rst_n   = 1'b1;
      cfg_started = 1'b1;
      cfg_pulse   = 1'b0;
    end
  end

  initial begin
    longint release_cycle;
    forever begin
      wait (tod_pulse);
      #(pulse_offset);
      on_tod_assert();
      release_cycle = cycle + together_cycles;
      repeat (tod_hold) @(posedge tod_clk);
      while (cycle < release_cycle) @(posedge core_clk);
      #(0.8);
      tod_rst_n   = 1'b1;
      tod_started = 1'b1;
      tod_pulse   = 1'b0;
    end
  end

  task automatic request_reset(input int kind, input int length);
    core_hold       = (length > CORE_RESET_MIN) ? length : CORE_RESET_MIN;
    cfg_hold        = (kind == 1 && length > CFG_RESET_MIN) ? length : CFG_RESET_MIN;
    tod_hold        = (kind == 2 && length > TOD_RESET_MIN) ? length : TOD_RESET_MIN;
    together_cycles = (kind == 3) ? length : 0;
    core_pulse = (kind == 0 || kind == 3);
    cfg_pulse  = (kind == 1 || kind == 3);
    tod_pulse  = (kind == 2 || kind == 3);
  endtask

  task automatic pulse_reset(input int kind, input int length);
    pulse_offset = 0.3 * period_ns;
    cfg_delay    = 0;
    request_reset(kind, length);
    wait (!core_pulse && !cfg_pulse && !tod_pulse);
  endtask

  // Power-on: all three resets from time zero, as a pulse of all three, then
  // a write and a read of ID and a read of PARAMS in the first cycle after.
  int sessions = 64;

  task automatic power_on();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    tod_rst_n    = 1'b0;
    pulse_offset = 0.0;
    cfg_delay    = 0;
    request_reset(3, POWER_ON_CYCLES);
    wait (!core_pulse && !cfg_pulse && !tod_pulse);
    first_cycle_accesses(1'b1, 1'b1);
    read_lock();
    axil_read(16'h0004, data, resp, done);
    axil_read_lock = 1'b0;
    if (!done || resp !== RESP_OKAY || $isunknown(data[6:0]) || data[6:0] < 7'd32 || data[6:0] > 7'd64) begin
      fail($sformatf("PARAMS read gave %h, response %0d", data, resp));
    end else begin
      sessions = int'(data[6:0]);
    end
  endtask

  // ==========================================================================
  // Known outputs and ports that refuse during a reset
  // ==========================================================================

  int core_low_edges;
  int cfg_low_edges;
  int tod_low_edges;

  function automatic bit core_refusing(input longint at_cycle, input int low_edges, input int margin);
    if (low_edges >= REFUSE_EDGES && at_cycle >= core_assert_cycle + margin) begin
      return 1'b1;
    end
    return core_rst_n === 1'b1 && at_cycle < core_release_cycle + CLEAR_CYCLES;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (core_started) begin
      if ($isunknown({mir_tready, lb_tvalid, lb_slot_req, scan_out})) begin
        fail($sformatf("unknown core_clk control output: mir_tready %b lb_tvalid %b lb_slot_req %b scan_out %h",
                       mir_tready, lb_tvalid, lb_slot_req, scan_out));
      end
      if (core_refusing(cycle, core_low_edges, 0)) begin
        if (mir_tready !== 1'b0 || lb_tvalid !== 1'b0 || lb_slot_req !== 1'b0) begin
          fail($sformatf("core in reset or clearing: mir_tready %b lb_tvalid %b lb_slot_req %b",
                         mir_tready, lb_tvalid, lb_slot_req));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges++;
    end else begin
      cfg_low_edges = 0;
    end
    if (cfg_started) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
        fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b bvalid %b arready %b rvalid %b",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
      if (cfg_low_edges >= REFUSE_EDGES && {axil_awready, axil_wready, axil_arready} !== 3'b000) begin
        fail($sformatf("cfg in reset: awready %b wready %b arready %b",
                       axil_awready, axil_wready, axil_arready));
      end
    end
  end

  always @(posedge tod_clk) begin
    if (tod_rst_n === 1'b0) begin
      tod_low_edges++;
    end else begin
      tod_low_edges = 0;
    end
    if (tod_started) begin
      if ($isunknown(tod_load_ready)) begin
        fail("unknown tod_load_ready");
      end
      if (tod_low_edges >= REFUSE_EDGES && tod_load_ready !== 1'b0) begin
        fail("tod_load_ready high in time-of-day reset");
      end
      if (core_started && core_refusing(cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, 12)
          && tod_load_ready !== 1'b0) begin
        fail("tod_load_ready high while the core is in reset or clearing");
      end
    end
  end

  // ==========================================================================
  // Intake driver (mir_)
  // ==========================================================================

  int  mir_next = -1;
  bit  mir_first_taken;
  bit  mir_done;
  int  mir_abandoned;

  function automatic logic [7:0] payload_byte(input logic [31:0] id, input int index);
    logic [31:0] value;
    value = id * 32'd31 + 32'(index);
    return value[7:0];
  endfunction

  task automatic mir_idle();
    mir_tvalid = 1'b0;
    mir_tdata  = 'x;
    mir_tkeep  = 'x;
    mir_tlast  = 1'bx;
    mir_tuser  = 'x;
  endtask

  // One beat of a copy. mir_tuser is only defined on the first beat, so later
  // beats carry its complement.
  task automatic mir_present(input logic [127:0] word, input int beat, input int sent_beats,
                             input int expected_beats);
    logic [31:0]  id;
    int           original;
    int           remaining;
    logic [63:0]  keep;
    logic [511:0] data;
    logic [32:0]  user;
    id       = word[66:35];
    original = int'(word[90:75]);
    keep     = '1;
    if (beat == sent_beats - 1 && beat == expected_beats - 1) begin
      remaining = original - 64 * beat;
      if (remaining < 64) begin
        keep = (64'd1 << remaining) - 64'd1;
      end
    end
    for (int k = 0; k < 64; k++) begin
      data[8*k +: 8] = keep[k] ? payload_byte(id, 64 * beat + k) : 8'hEE;
    end
    user = {word[90:75], word[93:91], word[101:94], word[107:102]};
    mir_tvalid = 1'b1;
    mir_tdata  = data;
    mir_tkeep  = keep;
    mir_tlast  = (beat == sent_beats - 1);
    mir_tuser  = (beat == 0) ? user : ~user;
  endtask

  task automatic mir_send(input int index);
    logic [127:0] word;
    int           original;
    int           expected_beats;
    int           sent_beats;
    int           gap;
    int           waited;
    int           aborts;
    int           x;
    logic [31:0]  id;
    logic         ready;
    longint       taken_cycle;

    word     = stim_words[index];
    id       = word[66:35];
    original = int'(word[90:75]);
    expected_beats = (original + 63) / 64;
    if (expected_beats == 0) begin
      expected_beats = 1;
    end
    sent_beats = int'(word[74:67]);
    if (sent_beats == 0) begin
      sent_beats = expected_beats;
    end
    aborts = mir_aborts;

    gap = int'(word[123:108]);
    if (gaps_allowed && $urandom_range(3, 0) == 0) begin
      gap += int'($urandom_range(3, 1));
    end
    after_core_edges(gap);

    for (int beat = 0; beat < sent_beats; beat++) begin
      if (beat != 0 && gaps_allowed && $urandom_range(7, 0) == 0) begin
        mir_idle();
        after_core_edges($urandom_range(2, 1));
        if (mir_aborts != aborts) begin
          mir_abandoned++;
          return;
        end
      end
      mir_present(word, beat, sent_beats, expected_beats);
      waited = 0;
      forever begin
        @(posedge core_clk);
        ready       = mir_tready;
        taken_cycle = cycle;
        #(DRIVE_DELAY);
        if (mir_aborts != aborts) begin
          mir_idle();
          mir_abandoned++;
          return;
        end
        if (ready === 1'b1) begin
          break;
        end
        waited++;
        if (waited > INTAKE_TIMEOUT) begin
          fail($sformatf("mir_tready low for %0d cycles on beat %0d of copy %h",
                         INTAKE_TIMEOUT, beat, id));
          mir_idle();
          return;
        end
      end
      if (beat == 0) begin
        if (expect_of_id.exists(id)) begin
          x = expect_of_id[id];
          exp_accepted[x] = taken_cycle;
          if (exp_state[x] == ST_QUEUED) begin
            exp_state[x] = ST_ACCEPTED;
            exp_condition[x] = condition_epoch;
            exp_measure[x] = (in_flight == 0) && grants_enabled && !lb_fp_demand
                             && !bucket_shadow[exp_class[x]];
            in_flight++;
            taken_packets[exp_session[x]]++;
            taken_bytes[exp_session[x]] += longint'(exp_length[x]);
          end
        end
        mir_first_taken = 1'b1;
        if (trace) begin
          $display("trace %0d: copy %h taken on mir_", taken_cycle, id);
        end
      end
    end
    mir_idle();
  endtask

  initial begin
    mir_idle();
    forever begin
      wait (mir_next >= 0);
      mir_send(mir_next);
      mir_next = -1;
      mir_done = 1'b1;
    end
  end

  // ==========================================================================
  // Loopback monitor (lb_)
  // ==========================================================================

  int          lb_reset_edges;
  bit          lb_in_copy;
  int          lb_entry;
  int          lb_beat;
  logic [63:0] last_stamp  [8];
  int          last_epoch  [8];
  int          worst_first_beat = -1;
  longint      first_beats_measured;
  longint      stamp_steps;

  function automatic logic [7:0] stamp_byte(input int x, input int j);
    case (j)
      8:       return exp_original[x][7:0];
      9:       return exp_original[x][15:8];
      10:      return {2'b00, exp_session[x]};
      11:      return exp_port[x];
      12:      return exp_sequence[x][7:0];
      13:      return exp_sequence[x][15:8];
      14:      return exp_sequence[x][23:16];
      default: return exp_sequence[x][31:24];
    endcase
  endfunction

  function automatic bit first_beat_matches(input int x);
    if (lb_tuser[5:0] !== exp_session[x]) begin
      return 1'b0;
    end
    for (int j = 8; j < 16; j++) begin
      if (lb_tdata[8*j +: 8] !== stamp_byte(x, j)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(input int x);
    return $sformatf("copy %h (class %0d session %0d length %0d sequence %0d original %0d port %0d)",
                     exp_id[x], exp_class[x], exp_session[x], exp_length[x], exp_sequence[x],
                     exp_original[x], exp_port[x]);
  endfunction

  function automatic void check_beat(input int x, input int beat);
    int          length;
    int          beats;
    int          j;
    int          wrong;
    int          first_wrong;
    logic [7:0]  expected;
    logic [7:0]  first_expected;
    logic [7:0]  first_got;
    logic [63:0] keep;
    length = int'(exp_length[x]);
    beats  = (length + 63) / 64;
    wrong  = 0;
    first_wrong    = -1;
    first_expected = 8'd0;
    first_got      = 8'd0;
    for (int k = 0; k < 64; k++) begin
      j = 64 * beat + k;
      keep[k] = (j < length);
      if (j < 8 && j < length) begin
        continue;
      end
      if (j >= length) begin
        expected = 8'd0;
      end else if (j < 16) begin
        expected = stamp_byte(x, j);
      end else if (j - 16 < exp_available[x]) begin
        expected = payload_byte(exp_id[x], j - 16);
      end else begin
        expected = 8'd0;
      end
      if (lb_tdata[8*k +: 8] !== expected) begin
        if (wrong == 0) begin
          first_wrong    = j;
          first_expected = expected;
          first_got      = lb_tdata[8*k +: 8];
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s beat %0d: %0d wrong bytes, first byte %0d is %h, expected %h",
                     describe(x), beat, wrong, first_wrong, first_got, first_expected));
    end
    if (lb_tkeep !== keep) begin
      fail($sformatf("%s beat %0d: lb_tkeep %h, expected %h", describe(x), beat, lb_tkeep, keep));
    end
    if (lb_tlast !== (beat == beats - 1)) begin
      fail($sformatf("%s beat %0d of %0d: lb_tlast %b", describe(x), beat, beats, lb_tlast));
    end
    if (lb_tuser !== {exp_class[x], exp_session[x]}) begin
      fail($sformatf("%s beat %0d: lb_tuser %h", describe(x), beat, lb_tuser));
    end
  endfunction

  // The stamp time lies in the window of a time base between the first
  // beat's intake and its departure, and does not fall between copies of
  // one class. The first beat can wait in the intake skid while an earlier
  // copy is padded, so its departure is the only firm upper bound.
  function automatic void check_stamp(input int x);
    logic [63:0] stamp;
    longint      sample_low;
    longint      sample_high;
    int          epoch;
    int          c;
    stamp       = lb_tdata[63:0];
    sample_low  = exp_accepted[x] - 2;
    sample_high = cycle;
    if ($isunknown(stamp) || !time_fits(stamp, sample_low, sample_high)) begin
      fail($sformatf("%s: stamp time %0d ns is outside the time window at its intake in cycle %0d",
                     describe(x), stamp, exp_accepted[x]));
    end
    c     = int'(exp_class[x]);
    epoch = time_epoch(sample_low, sample_high);
    if (epoch >= 0 && epoch == last_epoch[c] && (stamp - last_stamp[c]) >= 64'h8000_0000_0000_0000) begin
      fail($sformatf("%s: stamp time %0d ns is below %0d ns of the copy of class %0d before it",
                     describe(x), stamp, last_stamp[c], c));
    end
    last_stamp[c] = stamp;
    last_epoch[c] = epoch;
    check_stamp_steps(x, stamp);
  endfunction

  // Single-beat copies of one cell taken on mir_ in consecutive cycles
  // leave the input register in consecutive cycles, so their stamp times
  // step by 0 or 1 ns. A step of 0 comes at most once in two cycles,
  // because the time advances by 0.888889 ns a cycle. A larger step is
  // allowed only while a time load or core reset may be taking effect.
  function automatic void check_stamp_steps(input int x, input logic [63:0] stamp);
    longint      taken;
    longint      sample_high;
    logic [63:0] step;
    if (!exp_single[x] || exp_accepted[x] < 0) begin
      return;
    end
    taken = exp_accepted[x];
    stamp_taken[taken] = stamp;
    stamp_left[taken]  = cycle;

    // Pairs
    for (longint a = taken - 1; a <= taken; a++) begin
      if (stamp_taken.exists(a) && stamp_taken.exists(a + 1)) begin
        stamp_steps++;
        step        = stamp_taken[a + 1] - stamp_taken[a];
        sample_high = (stamp_left[a] > stamp_left[a + 1]) ? stamp_left[a] : stamp_left[a + 1];
        if (step > 64'd1 && time_epoch(a - 2, sample_high) >= 0) begin
          fail($sformatf("copies taken on mir_ in cycles %0d and %0d carry stamp times %0d and %0d ns, more than 1 ns apart with one time base in force",
                         a, a + 1, stamp_taken[a], stamp_taken[a + 1]));
        end
      end
    end

    // Three in a row
    for (longint a = taken - 2; a <= taken; a++) begin
      if (stamp_taken.exists(a) && stamp_taken.exists(a + 1) && stamp_taken.exists(a + 2)
          && stamp_taken[a] == stamp_taken[a + 1] && stamp_taken[a + 1] == stamp_taken[a + 2]) begin
        fail($sformatf("copies taken on mir_ in cycles %0d to %0d all carry the stamp time %0d ns, so the time stood still",
                       a, a + 2, stamp_taken[a]));
      end
    end
  endfunction

  function automatic int find_head(input int c);
    int x;
    while (class_queue[c].size() != 0) begin
      x = class_queue[c][0];
      if (!exp_optional[x] || first_beat_matches(x)) begin
        return x;
      end
      entry_forgive(x);
      void'(class_queue[c].pop_front());
    end
    return -1;
  endfunction

  function automatic void first_beat();
    int x;
    int c;
    int latency;
    c = int'(lb_tuser[8:6]);
    x = find_head(c);
    lb_in_copy = 1'b1;
    lb_beat    = 0;
    lb_entry   = x;
    if (x < 0) begin
      fail($sformatf("copy of class %0d session %0d left on lb_ with no copy of that class expected",
                     c, lb_tuser[5:0]));
      return;
    end
    void'(class_queue[c].pop_front());
    if (!first_beat_matches(x)) begin
      fail($sformatf("%s expected next in class %0d, got session %0d original %0d port %0d sequence %0d",
                     describe(x), c, lb_tuser[5:0], lb_tdata[79:64], lb_tdata[95:88], lb_tdata[127:96]));
    end else if (exp_state[x] != ST_ACCEPTED) begin
      fail($sformatf("%s left before it was taken on mir_", describe(x)));
    end
    if (trace) begin
      $display("trace %0d: %s leaves, taken in cycle %0d, stamp %0d ns", cycle, describe(x),
               exp_accepted[x], lb_tdata[63:0]);
    end
    check_stamp(x);
    if (exp_measure[x] && exp_condition[x] == condition_epoch) begin
      latency = int'(cycle - exp_accepted[x]);
      first_beats_measured++;
      if (latency > worst_first_beat) begin
        worst_first_beat = latency;
      end
      if (latency > FIRST_BEAT_LIMIT) begin
        fail($sformatf("%s: first beat left %0d cycles after it entered an empty buffer",
                       describe(x), latency));
      end
    end
  endfunction

  // Beats sampled while the reset is being taken are still matched. Two edges
  // into a core reset the copy on lb_ is dropped and the expected copies
  // before the reset marker are settled.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      lb_reset_edges++;
    end else begin
      lb_reset_edges = 0;
    end
    if (lb_reset_edges == 2) begin
      if (lb_in_copy && lb_entry >= 0 && exp_state[lb_entry] != ST_RECEIVED) begin
        entry_forgive(lb_entry);
      end
      lb_in_copy = 1'b0;
      settle_marker(pending_core_marker, 1'b1);
      stamp_taken.delete();
      stamp_left.delete();
      for (int s = 0; s < 64; s++) begin
        taken_packets[s] = 0;
        taken_bytes[s]   = 0;
        left_packets[s]  = 0;
        left_bytes[s]    = 0;
      end
      if (in_flight != 0) begin
        fail($sformatf("%0d expected copies still in flight after a core reset", in_flight));
      end
    end
    if (core_started && lb_tvalid === 1'b1 && lb_reset_edges < 2) begin
      if (!lb_in_copy) begin
        first_beat();
      end
      if (lb_entry >= 0) begin
        check_beat(lb_entry, lb_beat);
      end
      lb_beat++;
      if (lb_tlast === 1'b1) begin
        if (lb_entry >= 0) begin
          entry_receive(lb_entry);
        end
        lb_in_copy = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Throughput
  // ==========================================================================

  longint intake_beats;
  longint loopback_beats;
  int     run_length;
  int     window_state;
  longint window_start;
  longint window_intake;
  longint window_loopback;

  always @(posedge core_clk) begin
    if (mir_tvalid === 1'b1 && mir_tready === 1'b1) begin
      intake_beats++;
      run_length++;
    end else begin
      run_length = 0;
    end
    if (lb_tvalid === 1'b1 && core_rst_n === 1'b1) begin
      loopback_beats++;
    end
    if (window_cycles != 0) begin
      if (window_state == 0 && run_length >= WARMUP_CYCLES) begin
        window_state    = 1;
        window_start    = cycle + 1;
        window_intake   = intake_beats;
        window_loopback = loopback_beats;
      end else if (window_state == 1 && cycle + 1 >= window_start + window_cycles) begin
        window_state    = 2;
        window_intake   = intake_beats - window_intake;
        window_loopback = loopback_beats - window_loopback;
      end
    end
  end

  function automatic real gbps(input longint beats, input int cycles);
    return $floor(real'(beats) * 512.0 / (real'(cycles) * period_ns) * 10.0 + 0.5) / 10.0;
  endfunction

  function automatic void check_throughput();
    real intake;
    real loopback;
    if (window_cycles == 0) begin
      return;
    end
    if (window_state != 2) begin
      fail($sformatf("no steady window of %0d cycles with a beat taken every cycle", window_cycles));
      return;
    end
    intake   = gbps(window_intake, window_cycles);
    loopback = gbps(window_loopback, window_cycles);
    $display("case %s: %0d beats in and %0d beats out in %0d cycles from cycle %0d, %0.1f and %0.1f Gb/s",
             case_name, window_intake, window_loopback, window_cycles, window_start, intake, loopback);
    if (window_figures) begin
      $display("FIGURE intake_gbps %0.1f", intake);
      $display("FIGURE loopback_gbps %0.1f", loopback);
    end
    if (intake < LINE_RATE_GBPS) begin
      fail($sformatf("intake %0.1f Gb/s below %0.1f", intake, LINE_RATE_GBPS));
    end
    if (window_loss == 0 && loopback < LINE_RATE_GBPS) begin
      fail($sformatf("loopback %0.1f Gb/s below %0.1f", loopback, LINE_RATE_GBPS));
    end
    if (window_loopback < window_cycles - window_loss) begin
      fail($sformatf("loopback %0d beats in %0d cycles, more than %0d lost",
                     window_loopback, window_cycles, window_loss));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axil_read_lock;
  bit axil_write_lock;

  localparam int REG_UNMAPPED = 0;
  localparam int REG_RW       = 1;
  localparam int REG_RO_CFG   = 2;
  localparam int REG_RO_CORE  = 3;

  function automatic int register_kind(input logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word <= 16'h0008) return REG_RO_CFG;
    if (word >= 16'h0010 && word <= 16'h0074) return REG_RW;
    if (word >= 16'h0100 && word < 16'h0100 + 16'(4 * sessions)) return REG_RW;
    if (word >= 16'h0200 && word <= 16'h0254) return REG_RO_CORE;
    if (word >= 16'h0400 && word <= 16'h05FC) return REG_RO_CORE;
    return REG_UNMAPPED;
  endfunction

  function automatic logic [1:0] write_response(input logic [15:0] address);
    case (register_kind(address))
      REG_RW:       return RESP_OKAY;
      REG_UNMAPPED: return RESP_DECERR;
      default:      return RESP_SLVERR;
    endcase
  endfunction

  task automatic read_lock();
    while (axil_read_lock) after_cfg_edge();
    axil_read_lock = 1'b1;
  endtask

  task automatic write_lock();
    while (axil_write_lock) after_cfg_edge();
    axil_write_lock = 1'b1;
  endtask

  // A transfer that a cfg reset cuts off returns with done low
  task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] resp, output bit done);
    int          aborts;
    int          waited;
    bit          taken;
    logic        ready;
    logic        valid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    aborts = axil_aborts;
    done   = 1'b0;
    taken  = 1'b0;
    waited = 0;
    data   = 'x;
    resp   = 'x;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    axil_rready  = 1'b1;
    forever begin
      @(posedge cfg_clk);
      ready = axil_arready;
      valid = axil_rvalid;
      rdata = axil_rdata;
      rresp = axil_rresp;
      #(DRIVE_DELAY);
      if (axil_aborts != aborts) begin
        break;
      end
      if (valid === 1'b1) begin
        if (!taken) begin
          fail($sformatf("read of %h answered before its address was taken", address));
        end
        data = rdata;
        resp = rresp;
        done = 1'b1;
        axil_rready = 1'b0;
        break;
      end
      if (!taken && ready === 1'b1) begin
        taken = 1'b1;
        axil_arvalid = 1'b0;
        axil_araddr  = 'x;
        if (register_kind(address) == REG_RO_CORE && core_refusing(cycle - 1, core_low_edges, 4)) begin
          fail($sformatf("core-side read of %h taken while the core is in reset or clearing", address));
        end
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of %h not answered in %0d cfg_clk cycles", address, AXIL_TIMEOUT));
        axil_arvalid = 1'b0;
        axil_rready  = 1'b0;
        break;
      end
    end
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] resp, output bit done);
    int         aborts;
    int         waited;
    bit         address_taken;
    bit         data_taken;
    logic       address_ready;
    logic       data_ready;
    logic       valid;
    logic [1:0] bresp;
    aborts = axil_aborts;
    done   = 1'b0;
    resp   = 'x;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    waited = 0;
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_bready  = 1'b1;
    forever begin
      @(posedge cfg_clk);
      address_ready = axil_awready;
      data_ready    = axil_wready;
      valid         = axil_bvalid;
      bresp         = axil_bresp;
      #(DRIVE_DELAY);
      if (axil_aborts != aborts) begin
        break;
      end
      if (valid === 1'b1) begin
        if (!address_taken || !data_taken) begin
          fail($sformatf("write of %h answered before its address and data were taken", address));
        end
        resp = bresp;
        done = 1'b1;
        axil_bready = 1'b0;
        break;
      end
      if (!address_taken && address_ready === 1'b1) begin
        address_taken = 1'b1;
        axil_awvalid  = 1'b0;
        axil_awaddr   = 'x;
      end
      if (!data_taken && data_ready === 1'b1) begin
        data_taken  = 1'b1;
        axil_wvalid = 1'b0;
        axil_wdata  = 'x;
        axil_wstrb  = 'x;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write of %h not answered in %0d cfg_clk cycles", address, AXIL_TIMEOUT));
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b0;
        break;
      end
    end
  endtask

  // A write to the read-only ID and a read of it right after a reset ends,
  // each left out where the case's own next record uses that channel
  task automatic first_cycle_write();
    logic [1:0] resp;
    bit         done;
    write_lock();
    axil_write(16'h0000, 32'hFFFF_FFFF, resp, done);
    axil_write_lock = 1'b0;
    if (done && resp !== RESP_SLVERR) begin
      fail($sformatf("write to ID after a reset answered %0d, expected SLVERR", resp));
    end
  endtask

  task automatic first_cycle_read();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    read_lock();
    axil_read(16'h0000, data, resp, done);
    axil_read_lock = 1'b0;
    if (done && (resp !== RESP_OKAY || data !== ID_VALUE)) begin
      fail($sformatf("read of ID after a reset gave %h, response %0d", data, resp));
    end
  endtask

  task automatic first_cycle_accesses(input bit do_write, input bit do_read);
    if (do_write) begin
      fork
        first_cycle_write();
      join_none
    end
    if (do_read) begin
      fork
        first_cycle_read();
      join_none
    end
  endtask

  // ==========================================================================
  // Time load driver (tod_load_)
  // ==========================================================================

  task automatic time_load(input logic [63:0] value);
    int     aborts;
    int     waited;
    logic   ready;
    longint taken_cycle;
    aborts = tod_aborts;
    waited = 0;
    tod_load_valid = 1'b1;
    tod_load_time  = value;
    forever begin
      @(posedge tod_clk);
      ready       = tod_load_ready;
      taken_cycle = cycle;
      #(DRIVE_DELAY);
      if (tod_aborts != aborts) begin
        break;
      end
      if (ready === 1'b1) begin
        if (core_refusing(taken_cycle, core_rst_n === 1'b0 ? REFUSE_EDGES : 0, 12)) begin
          fail("time load taken while the core is in reset or clearing");
        end
        last_load_value = value;
        last_load_cycle = taken_cycle;
        load_seen       = 1'b1;
        last_load_base  = base_value.size();
        push_base(value, taken_cycle, LOAD_SPREAD, 1'b1);
        break;
      end
      waited++;
      if (waited > TOD_TIMEOUT) begin
        fail($sformatf("time load not taken in %0d tod_clk cycles", TOD_TIMEOUT));
        break;
      end
    end
    tod_load_valid = 1'b0;
    tod_load_time  = 'x;
  endtask

  // TIME against the last load, which is taken within 2000 ns of the
  // transfer and then counts at the core_clk rate
  task automatic time_check();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp_low;
    logic [1:0]  resp_high;
    bit          done_low;
    bit          done_high;
    longint      issued;
    bit          fits;
    read_lock();
    issued = cycle;
    axil_read(16'h0250, low, resp_low, done_low);
    axil_read(16'h0254, high, resp_high, done_high);
    axil_read_lock = 1'b0;
    if (!load_seen) begin
      fail("TIME checked with no time load before it");
      return;
    end
    if (!done_low || !done_high || resp_low !== RESP_OKAY || resp_high !== RESP_OKAY) begin
      fail($sformatf("TIME read answered %0d and %0d", resp_low, resp_high));
      return;
    end
    fits = 1'b0;
    foreach (base_value[b]) begin
      if (base_value[b] == last_load_value && base_live(b, issued, cycle)
          && base_fits(b, {high, low}, issued, cycle)) begin
        fits = 1'b1;
      end
    end
    if ($isunknown({high, low}) || !fits) begin
      fail($sformatf("TIME %0d ns is outside the window of the load of %0d ns in cycle %0d",
                     {high, low}, last_load_value, last_load_cycle));
    end
  endtask

  // ==========================================================================
  // Statistics sweep
  // ==========================================================================

  bit          sweep_on;
  bit          sweep_busy;
  logic [28:0] sweep_packets [64];
  logic [34:0] sweep_bytes   [64];
  int          sweep_epoch   [64];
  longint      sweep_reads;
  longint      sweep_checked;

  // Both words of each entry under one lock, so the high word is the one held
  // by the low word's read. Between core resets the counts never fall, and
  // lie between the copies of the session that had left when the low word
  // was requested and those taken on mir_ by its answer.
  initial begin
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp_low;
    logic [1:0]  resp_high;
    bit          done_low;
    bit          done_high;
    int          resets;
    logic [28:0] packets;
    logic [34:0] bytes;
    longint      packets_low;
    longint      bytes_low;
    longint      packets_high;
    longint      bytes_high;
    for (int s = 0; s < 64; s++) begin
      sweep_epoch[s] = -1;
    end
    forever begin
      wait (sweep_on);
      sweep_busy = 1'b1;
      for (int s = 0; s < 64 && sweep_on; s++) begin
        read_lock();
        resets      = core_resets;
        packets_low = left_packets[s];
        bytes_low   = left_bytes[s];
        axil_read(16'h0400 + 16'(8 * s), low, resp_low, done_low);
        packets_high = taken_packets[s];
        bytes_high   = taken_bytes[s];
        if (done_low) begin
          axil_read(16'h0404 + 16'(8 * s), high, resp_high, done_high);
        end
        axil_read_lock = 1'b0;
        sweep_reads++;
        if (!done_low || !done_high) begin
          continue;
        end
        if (core_resets != resets) begin
          if ((resp_low === RESP_SLVERR && low !== 32'd0) || (resp_high === RESP_SLVERR && high !== 32'd0)) begin
            fail($sformatf("statistics read of session %0d lost to a core reset returned data", s));
          end
          continue;
        end
        if (resp_low !== RESP_OKAY || resp_high !== RESP_OKAY || $isunknown({high, low})) begin
          fail($sformatf("statistics read of session %0d: %h %h, responses %0d %0d",
                         s, high, low, resp_low, resp_high));
          continue;
        end
        packets = low[28:0];
        bytes   = {high, low[31:29]};
        if (longint'(packets) < packets_low || longint'(packets) > packets_high
            || longint'(bytes) < bytes_low || longint'(bytes) > bytes_high) begin
          fail($sformatf("session %0d statistics %0d packets %0d bytes, expected %0d to %0d packets and %0d to %0d bytes",
                         s, packets, bytes, packets_low, packets_high, bytes_low, bytes_high));
        end
        sweep_checked++;
        if (sweep_epoch[s] == resets) begin
          if (packets - sweep_packets[s] >= 29'h1000_0000) begin
            fail($sformatf("session %0d packet count fell from %0d to %0d", s, sweep_packets[s], packets));
          end
          if (bytes - sweep_bytes[s] >= 35'h4_0000_0000) begin
            fail($sformatf("session %0d byte count fell from %0d to %0d", s, sweep_bytes[s], bytes));
          end
        end
        sweep_packets[s] = packets;
        sweep_bytes[s]   = bytes;
        sweep_epoch[s]   = resets;
      end
      sweep_busy = 1'b0;
      after_cfg_edge();
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task automatic wait_for_intake();
    while (mir_next >= 0 || !mir_done) after_core_edges(1);
  endtask

  function automatic string pending_list();
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int x = 0; x < exp_total && shown < 4; x++) begin
      if ((exp_state[x] == ST_QUEUED || exp_state[x] == ST_ACCEPTED) && !exp_optional[x]) begin
        text = {text, " ", describe(x)};
        shown++;
      end
    end
    return text;
  endfunction

  task automatic drain();
    longint last_progress;
    int     received;
    wait_for_intake();
    last_progress = cycle;
    received      = copies_received;
    while (required_pending != 0 && failures == 0) begin
      after_core_edges(1);
      if (copies_received != received) begin
        received      = copies_received;
        last_progress = cycle;
      end
      if (cycle - last_progress > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d expected copies did not leave in %0d cycles:%s",
                       required_pending, DRAIN_TIMEOUT, pending_list()));
        return;
      end
    end
    after_core_edges(32);
    drop_optional();
  endtask

  task automatic run_record(input int index);
    logic [127:0] word;
    logic [127:0] next;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           done;
    int           x;
    int           kind;
    bit           next_core_reset;
    bit           write_after;
    bit           read_after;

    word = stim_words[index];
    next = (index + 1 < stim_count) ? stim_words[index + 1] : '0;
    if (trace) begin
      $display("trace %0d: record %0d op %0d %h", cycle, index, word[127:124], word[123:0]);
    end

    case (word[127:124])

      // A copy directly before a core reset is cut by it once its first
      // beat has been taken.
      4'd1: begin
        wait_for_intake();
        if (expect_of_id.exists(word[66:35])) begin
          entry_announce(expect_of_id[word[66:35]]);
        end
        next_core_reset = next[127:124] == 4'd7 && (next[123:122] == 2'd0 || next[123:122] == 2'd3);
        mir_first_taken = 1'b0;
        mir_done        = 1'b0;
        mir_next        = index;
        if (next_core_reset) begin
          wait (mir_first_taken || mir_done);
        end else begin
          wait (mir_done);
        end
      end

      // Register write, response from the register map
      4'd2: begin
        wait_for_intake();
        write_lock();
        axil_write(word[123:108], word[107:76], resp, done);
        axil_write_lock = 1'b0;
        if (done && resp !== write_response(word[123:108])) begin
          fail($sformatf("write of %h to %h answered %0d, expected %0d",
                         word[107:76], word[123:108], resp, write_response(word[123:108])));
        end
        if (done && word[123:108] == 16'h0070) begin
          bucket_shadow = word[83:76];
        end
      end

      4'd3: begin
        wait_for_intake();
        after_core_edges(longint'(word[123:92]));
      end

      4'd4: begin
        wait_for_intake();
        read_lock();
        axil_read(word[123:108], data, resp, done);
        axil_read_lock = 1'b0;
        if (!done) begin
          fail($sformatf("read of %h cut off", word[123:108]));
        end else if ((data & word[75:44]) !== (word[107:76] & word[75:44]) || resp !== word[43:42]) begin
          fail($sformatf("read of %h gave %h response %0d, expected %h under mask %h, response %0d",
                         word[123:108], data, resp, word[107:76], word[75:44], word[43:42]));
        end
      end

      4'd5: begin
        if (word[123:122] == 2'd0) begin
          fail("port record with a grant latency of 0");
        end
        grant_latency  = word[123:122];
        grants_enabled = word[121];
        lb_fp_demand   = word[120];
        condition_epoch++;
        after_core_edges(1);
      end

      4'd6: begin
        drain();
      end

      4'd7: begin
        kind = int'(word[123:122]);
        marker_count++;
        if (kind == 0 || kind == 3) begin
          pending_core_marker = marker_count;
        end else begin
          settle_marker(marker_count, 1'b0);
        end
        pulse_reset(kind, int'(word[121:106]));
        write_after = next[127:124] != 4'd2;
        read_after  = next[127:124] != 4'd4 && next[127:124] != 4'd10 && !sweep_on;
        first_cycle_accesses(write_after, read_after);
      end

      4'd8: begin
        wait_for_intake();
        time_load(word[123:60]);
      end

      4'd9: begin
        sweep_on = word[123];
      end

      4'd10: begin
        wait_for_intake();
        time_check();
      end

      default: fail($sformatf("stimulus record %0d has op %0d", index, word[127:124]));
    endcase
  endtask

  task automatic run_case(input string name);
    case_name = name;
    $display("case %s", name);
    if (name == "crossings") begin
      crossing_sweeps();
      return;
    end
    load_case(name);
    select_measures(name);
    window_state        = 0;
    marker_count        = 0;
    pending_core_marker = 0;
    grant_latency       = 2'd1;
    grants_enabled      = 1'b1;
    lb_fp_demand        = 1'b0;
    for (int i = 0; i < stim_count && failures == 0; i++) begin
      run_record(i);
    end
    sweep_on = 1'b0;
    wait (!sweep_busy);
    if (failures != 0) begin
      return;
    end
    drain();
    for (int c = 0; c < 8; c++) begin
      if (class_queue[c].size() != 0) begin
        fail($sformatf("%0d copies of class %0d never left, the first %s",
                       class_queue[c].size(), c, describe(class_queue[c][0])));
      end
    end
    check_throughput();
  endtask

  // ==========================================================================
  // Resets in each cycle of a crossing
  // ==========================================================================

  localparam int CROSSING_CYCLES = 32;
  localparam int CROSSING_BUDGET = 3 * CROSSING_CYCLES * 800;

  // A reset lands in every cycle of a transfer between clocks, and the next
  // transfer must then work, which needs no reference model. After cfg_rst_n
  // during a statistics read, the next read of that entry returns the count
  // of copies that left. After tod_rst_n or core_rst_n during a time load, a
  // fresh load is taken and TIME follows it. The statistics go first, while
  // the last case's counts are still in place.
  task automatic crossing_sweeps();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          session;
    logic [15:0] address;

    // Statistics read against cfg_rst_n
    session = 0;
    for (int s = 0; s < 64; s++) begin
      if (left_packets[s] > left_packets[session]) begin
        session = s;
      end
    end
    address = 16'h0400 + 16'(8 * session);
    for (int delay = 0; delay < CROSSING_CYCLES / 2 && failures == 0; delay++) begin
      read_lock();
      pulse_offset = DRIVE_DELAY;
      cfg_delay    = delay;
      request_reset(1, 0);
      axil_read(address, data, resp, done);
      wait (!cfg_pulse);
      axil_read(address, data, resp, done);
      axil_read_lock = 1'b0;
      if (!done || resp !== RESP_OKAY || data !== {3'(left_bytes[session]), 29'(left_packets[session])}) begin
        fail($sformatf("statistics read of session %0d after cfg_rst_n %0d cycles into a read gave %h, response %0d, expected %0d packets and %0d bytes",
                       session, delay, data, resp, left_packets[session], left_bytes[session]));
      end
    end

    // Time load against tod_rst_n and then core_rst_n
    for (int kind = 2; kind >= 0; kind -= 2) begin
      for (int delay = 0; delay < CROSSING_CYCLES && failures == 0; delay++) begin
        time_load(64'd1_000_000_000 * longint'(kind * 100 + delay + 1));
        after_core_edges(delay);
        pulse_reset(kind, 0);
        time_load(64'd1_000_000_000 * longint'(kind * 100 + delay + 1) + 64'd500_000_000);
        after_core_edges(200);
        time_check();
      end
    end
  endtask

  // Watchdog from the size of the cases
  longint watchdog_cycles;

  initial begin
    wait (watchdog_cycles != 0);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: run still going after %0d core_clk cycles", watchdog_cycles));
  end

  function automatic longint case_budget();
    longint budget;
    logic [127:0] word;
    budget = 20000;
    for (int i = 0; i < stim_count; i++) begin
      word = stim_words[i];
      case (word[127:124])
        4'd1:    budget += longint'(word[123:108]) + 4 * (longint'(word[90:75]) / 64 + 2) + 16;
        4'd3:    budget += longint'(word[123:92]);
        default: budget += 400;
      endcase
    end
    return 2 * budget;
  endfunction

  initial begin
    longint budget;
    mir_done     = 1'b1;
    lb_fp_demand = 1'b0;
    for (int c = 0; c < 8; c++) begin
      last_epoch[c] = -1;
    end
    axil_awvalid   = 1'b0;
    axil_wvalid    = 1'b0;
    axil_bready    = 1'b0;
    axil_arvalid   = 1'b0;
    axil_rready    = 1'b0;
    tod_load_valid = 1'b0;

    select_cases();

    // Watchdog budget from every case of the run
    budget = 0;
    foreach (case_list[i]) begin
      case_name = case_list[i];
      if (case_list[i] == "crossings") begin
        budget += CROSSING_BUDGET;
      end else begin
        load_case(case_list[i]);
        budget += case_budget();
      end
    end
    watchdog_cycles = budget;
    case_name = "";

    power_on();
    foreach (case_list[i]) begin
      if (failures == 0) begin
        run_case(case_list[i]);
      end
    end
    case_name = "";

    // Figures
    if (worst_grant_to_beat < 0) begin
      fail("no grant was followed by a beat in this run");
    end else begin
      $display("FIGURE grant_to_beat_cycles %0d", worst_grant_to_beat);
    end
    if (worst_first_beat >= 0) begin
      $display("FIGURE first_beat_latency_cycles %0d", worst_first_beat);
    end
    $display("run %s: %0d cycles, %0d beats in, %0d beats out, %0d grants, %0d stray grants, %0d first beats timed, %0d copies cut on mir_, %0d statistics entries read and %0d checked, %0d stamp steps checked",
             test_name, cycle, intake_beats, loopback_beats, grants_given, stray_grants_given,
             first_beats_measured, mir_abandoned, sweep_reads, sweep_checked, stamp_steps);
    $finish;
  end

endmodule
