// ============================================================================
// mlb_csr.sv    AXI4-Lite slave and configuration registers
// ============================================================================

module mlb_csr #(
  parameter int SESSIONS = 64
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_rst,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   stats_run,

  // AXI4-Lite slave
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [15:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [15:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  // Configuration
  output logic [SESSIONS-1:0]    csr_session_enable,
  output logic [12*SESSIONS-1:0] csr_session_snap,
  output logic [7*8-1:0]         csr_class_thresh,
  output logic [8*8-1:0]         csr_class_weight,
  output logic [16*8-1:0]        csr_class_rate,
  output logic [16*8-1:0]        csr_class_burst,
  output logic [7:0]             csr_bucket_enable,
  output logic [8:0]             csr_reserved_rate,
  output logic [7:0]             csr_reserved_burst,

  // Core-side reads
  output logic                   csr_stats_read,
  output logic [5:0]             csr_stats_session,
  input  logic                   stats_read_done,
  input  logic [63:0]            stats_read_data,
  input  logic [48*8-1:0]        admit_drops,
  input  logic [31:0]            admit_length_errors,
  input  logic [31:0]            admit_disabled_drops,
  input  logic [6:0]             admit_occupancy,
  input  logic [31:0]            output_stray_grants,
  input  logic [63:0]            tod_time
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C4231;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Word addresses
  localparam logic [13:0] WORD_ID            = 14'd0;
  localparam logic [13:0] WORD_PARAMS        = 14'd1;
  localparam logic [13:0] WORD_STATUS        = 14'd2;
  localparam logic [13:0] WORD_THRESH        = 14'd4;
  localparam logic [13:0] WORD_WEIGHT        = 14'd12;
  localparam logic [13:0] WORD_RATE          = 14'd20;
  localparam logic [13:0] WORD_BUCKET_ENABLE = 14'd28;
  localparam logic [13:0] WORD_RESERVED_RATE = 14'd29;
  localparam logic [13:0] WORD_DROPS         = 14'd128;
  localparam logic [13:0] WORD_COUNTERS      = 14'd144;
  localparam logic [13:0] WORD_TIME          = 14'd148;

  // Core-side register codes
  localparam logic [3:0] CODE_LENGTH_ERRORS  = 4'd8;
  localparam logic [3:0] CODE_DISABLED_DROPS = 4'd9;
  localparam logic [3:0] CODE_STRAY_GRANTS   = 4'd10;
  localparam logic [3:0] CODE_OCCUPANCY      = 4'd11;
  localparam logic [3:0] CODE_TIME           = 4'd12;

  typedef struct packed {
    logic       mapped;
    logic       writable;
    logic       core;
    logic       wide;
    logic       stats;
    logic [5:0] index;
  } decode_t;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // A core-side register is named by index: the session for statistics,
  // otherwise a drop class (0 to 7) or one of the CODE_ values.
  function automatic decode_t decode(input logic [13:0] word);
    decode_t result;
    result = '0;
    if (word <= WORD_STATUS) begin
      result.mapped = 1'b1;
    end else if ((word >= WORD_THRESH) && (word <= WORD_RESERVED_RATE)) begin
      result.mapped   = 1'b1;
      result.writable = 1'b1;
    end else if (word[13:6] == 8'd1) begin
      result.mapped   = {1'b0, word[5:0]} < 7'(SESSIONS);
      result.writable = result.mapped;
    end else if (word[13:4] == WORD_DROPS[13:4]) begin
      result.mapped = 1'b1;
      result.core   = 1'b1;
      result.wide   = 1'b1;
      result.index  = {3'd0, word[3:1]};
    end else if (word[13:2] == WORD_COUNTERS[13:2]) begin
      result.mapped = 1'b1;
      result.core   = 1'b1;
      result.index  = {2'd0, CODE_LENGTH_ERRORS[3:2], word[1:0]};
    end else if (word[13:1] == WORD_TIME[13:1]) begin
      result.mapped = 1'b1;
      result.core   = 1'b1;
      result.wide   = 1'b1;
      result.index  = {2'd0, CODE_TIME};
    end else if (word[13:7] == 7'd2) begin
      result.mapped = 1'b1;
      result.core   = 1'b1;
      result.wide   = 1'b1;
      result.stats  = 1'b1;
      result.index  = word[6:1];
    end
    return result;
  endfunction

  // ==========================================================================
  // Core state seen from cfg_clk
  // ==========================================================================

  // stats_run is a core_clk register and the clocks are related, so one
  // cfg_clk flop is enough.
  logic core_running;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= stats_run;
    end
  end

  // ==========================================================================
  // Write address and data channels
  // ==========================================================================

  // Each address and data port is sampled into a register while its channel
  // is idle, and ready is raised one cycle later from the registered copy.
  // AXI holds the payload stable until the handshake, so the register holds
  // the accepted value and no port sees more than a flop.
  logic        write_sampled;
  logic        write_address_held;
  logic [13:0] write_word;
  logic        data_sampled;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_response_accept;
  logic        write_perform;
  decode_t     write_decode;
  logic        write_allowed;
  logic [1:0]  write_response;

  assign write_address_accept  = axil_awvalid & axil_awready;
  assign write_data_accept     = axil_wvalid & axil_wready;
  assign write_response_accept = axil_bvalid & axil_bready;
  assign write_perform         = write_address_held & data_held & ~axil_bvalid;

  assign write_decode  = decode(write_word);
  assign write_allowed = ~write_decode.core | core_running;

  always_comb begin
    if (!write_decode.mapped) begin
      write_response = RESP_DECERR;
    end else if (!write_decode.writable) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!write_address_held) begin
      write_word <= axil_awaddr[15:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!data_held) begin
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_sampled      <= 1'b0;
      write_address_held <= 1'b0;
      axil_awready       <= 1'b0;
      data_sampled       <= 1'b0;
      data_held          <= 1'b0;
      axil_wready        <= 1'b0;
      axil_bvalid        <= 1'b0;
      axil_bresp         <= RESP_OKAY;
    end else begin
      write_sampled <= axil_awvalid & ~write_address_held & ~write_address_accept;
      axil_awready  <= write_sampled & ~write_address_held & ~write_address_accept & write_allowed;
      data_sampled  <= axil_wvalid & ~data_held & ~write_data_accept;
      axil_wready   <= data_sampled & ~data_held & ~write_data_accept;

      if (write_response_accept) begin
        write_address_held <= 1'b0;
      end else if (write_address_accept) begin
        write_address_held <= 1'b1;
      end

      if (write_response_accept) begin
        data_held <= 1'b0;
      end else if (write_data_accept) begin
        data_held <= 1'b1;
      end

      if (write_perform) begin
        axil_bvalid <= 1'b1;
        axil_bresp  <= write_response;
      end else if (write_response_accept) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // One clock gate per register. Its enable includes cfg_rst so the
  // register is reset without a write. Single-byte registers take the
  // strobe into the enable and need no hold path.
  logic        write_ok;
  logic [6:0]  thresh_value [8];
  logic [7:0]  weight_value [8];
  logic [15:0] rate_value [8];
  logic [15:0] burst_value [8];
  logic        session_enable_value [64];
  logic [11:0] session_snap_value [64];

  assign write_ok = write_perform & write_decode.writable;

  for (genvar c = 0; c < 8; c++) begin : g_class
    logic        thresh_write;
    logic        weight_write;
    logic        rate_write;
    logic        thresh_clock;
    logic        weight_clock;
    logic        rate_clock;
    logic [6:0]  thresh;
    logic [7:0]  weight;
    logic [15:0] rate;
    logic [15:0] burst;

    assign thresh_write = write_ok & (write_word == WORD_THRESH + 14'(c)) & write_strobe[0];
    assign weight_write = write_ok & (write_word == WORD_WEIGHT + 14'(c)) & write_strobe[0];
    assign rate_write   = write_ok & (write_word == WORD_RATE + 14'(c));

    mlb_clock_gate u_thresh_gate (
      .clk         (cfg_clk),
      .enable      (cfg_rst | thresh_write),
      .test_enable (scan_en),
      .gated_clk   (thresh_clock)
    );

    mlb_clock_gate u_weight_gate (
      .clk         (cfg_clk),
      .enable      (cfg_rst | weight_write),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    mlb_clock_gate u_rate_gate (
      .clk         (cfg_clk),
      .enable      (cfg_rst | rate_write),
      .test_enable (scan_en),
      .gated_clk   (rate_clock)
    );

    always_ff @(posedge thresh_clock) begin
      if (cfg_rst) begin
        thresh <= 7'(64 + 8 * c);
      end else begin
        thresh <= write_data[6:0];
      end
    end

    always_ff @(posedge weight_clock) begin
      if (cfg_rst) begin
        weight <= 8'd1;
      end else begin
        weight <= write_data[7:0];
      end
    end

    always_ff @(posedge rate_clock) begin
      if (cfg_rst) begin
        rate  <= '0;
        burst <= '0;
      end else begin
        if (write_strobe[0]) begin
          rate[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          rate[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          burst[7:0] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          burst[15:8] <= write_data[31:24];
        end
      end
    end

    assign thresh_value[c] = thresh;
    assign weight_value[c] = weight;
    assign rate_value[c]   = rate;
    assign burst_value[c]  = burst;

    assign csr_class_thresh[7*c +: 7]  = thresh;
    assign csr_class_weight[8*c +: 8]  = weight;
    assign csr_class_rate[16*c +: 16]  = rate;
    assign csr_class_burst[16*c +: 16] = burst;
  end

  // Bucket enable and reserved rate
  logic bucket_write;
  logic reserved_write;
  logic bucket_clock;
  logic reserved_clock;

  assign bucket_write   = write_ok & (write_word == WORD_BUCKET_ENABLE) & write_strobe[0];
  assign reserved_write = write_ok & (write_word == WORD_RESERVED_RATE);

  mlb_clock_gate u_bucket_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst | bucket_write),
    .test_enable (scan_en),
    .gated_clk   (bucket_clock)
  );

  mlb_clock_gate u_reserved_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst | reserved_write),
    .test_enable (scan_en),
    .gated_clk   (reserved_clock)
  );

  always_ff @(posedge bucket_clock) begin
    if (cfg_rst) begin
      csr_bucket_enable <= '0;
    end else begin
      csr_bucket_enable <= write_data[7:0];
    end
  end

  always_ff @(posedge reserved_clock) begin
    if (cfg_rst) begin
      csr_reserved_rate  <= 9'd64;
      csr_reserved_burst <= 8'd8;
    end else begin
      if (write_strobe[0]) begin
        csr_reserved_rate[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        csr_reserved_rate[8] <= write_data[8];
      end
      if (write_strobe[2]) begin
        csr_reserved_burst <= write_data[23:16];
      end
    end
  end

  // Sessions
  for (genvar s = 0; s < 64; s++) begin : g_session
    if (s < SESSIONS) begin : g_present
      logic        session_write;
      logic        session_clock;
      logic        enable;
      logic [11:0] snap;

      assign session_write = write_ok & (write_word == {8'd1, 6'(s)});

      mlb_clock_gate u_session_gate (
        .clk         (cfg_clk),
        .enable      (cfg_rst | session_write),
        .test_enable (scan_en),
        .gated_clk   (session_clock)
      );

      always_ff @(posedge session_clock) begin
        if (cfg_rst) begin
          enable <= 1'b0;
          snap   <= '0;
        end else begin
          if (write_strobe[0]) begin
            enable <= write_data[0];
          end
          if (write_strobe[2]) begin
            snap[7:0] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            snap[11:8] <= write_data[27:24];
          end
        end
      end

      assign session_enable_value[s]      = enable;
      assign session_snap_value[s]        = snap;
      assign csr_session_enable[s]        = enable;
      assign csr_session_snap[12*s +: 12] = snap;
    end else begin : g_absent
      assign session_enable_value[s] = 1'b0;
      assign session_snap_value[s]   = '0;
    end
  end

  // ==========================================================================
  // Read address channel and local reads
  // ==========================================================================

  logic        read_sampled;
  logic        read_busy;
  logic [13:0] read_word;
  logic        read_accept;
  logic        read_response_accept;
  decode_t     read_decode;
  logic        read_allowed;
  logic        read_upper;
  logic        hold_valid;
  logic [12:0] hold_pair;
  logic [31:0] hold_data;
  logic        hold_hit;
  logic        read_local;
  logic [31:0] local_data;
  logic [31:0] local_data_held;
  logic        local_settled;
  logic [1:0]  local_response;
  logic        read_pending;
  logic        core_request;
  logic        request_stats;
  logic [5:0]  request_index;
  logic        core_response;
  logic        response_seen;
  logic [63:0] core_response_data;
  logic [31:0] core_word;
  logic [2:0]  read_class;

  assign read_accept          = axil_arvalid & axil_arready;
  assign read_response_accept = axil_rvalid & axil_rready;

  assign read_decode  = decode(read_word);
  assign read_allowed = ~read_decode.core | core_running;
  assign read_upper   = read_decode.wide & read_word[0];
  assign hold_hit     = hold_valid & read_upper & (hold_pair == read_word[13:1]);
  assign read_local   = ~read_decode.core | hold_hit;
  assign read_pending = read_busy & ~axil_rvalid & ~core_request;
  assign read_class   = {~read_word[2], read_word[1:0]};
  assign core_word    = read_upper ? core_response_data[63:32] : core_response_data[31:0];

  always_ff @(posedge cfg_clk) begin
    if (!read_busy) begin
      read_word <= axil_araddr[15:2];
    end
  end

  always_comb begin
    local_data     = '0;
    local_response = RESP_OKAY;
    if (!read_decode.mapped) begin
      local_response = RESP_DECERR;
    end else if (read_decode.core) begin
      local_data = hold_data;
    end else if (read_word == WORD_ID) begin
      local_data = ID_VALUE;
    end else if (read_word == WORD_PARAMS) begin
      local_data[6:0] = 7'(SESSIONS);
    end else if (read_word == WORD_STATUS) begin
      local_data[0] = core_running;
    end else if (read_word < WORD_WEIGHT) begin
      local_data[6:0] = thresh_value[read_class];
    end else if (read_word < WORD_RATE) begin
      local_data[7:0] = weight_value[read_class];
    end else if (read_word < WORD_BUCKET_ENABLE) begin
      local_data = {burst_value[read_class], rate_value[read_class]};
    end else if (read_word == WORD_BUCKET_ENABLE) begin
      local_data[7:0] = csr_bucket_enable;
    end else if (read_word == WORD_RESERVED_RATE) begin
      local_data[8:0]   = csr_reserved_rate;
      local_data[23:16] = csr_reserved_burst;
    end else begin
      local_data[0]     = session_enable_value[read_word[5:0]];
      local_data[27:16] = session_snap_value[read_word[5:0]];
    end
  end

  // The local read data is registered every cycle and used once it was
  // taken with the accepted address and after any write. This keeps the
  // 64-entry session select off the read data output register.
  always_ff @(posedge cfg_clk) begin
    local_data_held <= local_data;
  end

  // ==========================================================================
  // Read execution and the request to core_clk
  // ==========================================================================

  // A local read waits until its held data was taken after any write that
  // performs with it, so a read and a write accepted together return the
  // written value. A
  // core-side read raises core_request (four-phase) and is answered with
  // SLVERR if the core leaves the running state before it responds. The
  // response level is registered once in cfg_clk before it selects the
  // read data, and the core holds its data until the request falls.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_sampled  <= 1'b0;
      axil_arready  <= 1'b0;
      read_busy     <= 1'b0;
      local_settled <= 1'b0;
      axil_rvalid   <= 1'b0;
      axil_rdata    <= '0;
      axil_rresp    <= RESP_OKAY;
      core_request  <= 1'b0;
      response_seen <= 1'b0;
      request_stats <= 1'b0;
      request_index <= '0;
      hold_valid    <= 1'b0;
      hold_pair     <= '0;
    end else begin
      read_sampled  <= axil_arvalid & ~read_busy & ~read_accept;
      axil_arready  <= read_sampled & ~read_busy & ~read_accept & read_allowed;
      local_settled <= read_busy & ~read_response_accept & ~write_perform;
      response_seen <= core_response;

      if (read_response_accept) begin
        read_busy <= 1'b0;
      end else if (read_accept) begin
        read_busy <= 1'b1;
      end

      if (read_response_accept) begin
        axil_rvalid <= 1'b0;
      end

      // Local register, unmapped address or held upper word
      if (read_pending & read_local & local_settled) begin
        axil_rvalid <= 1'b1;
        axil_rdata  <= local_data_held;
        axil_rresp  <= local_response;
        hold_valid  <= 1'b0;
      end

      // Core-side register
      if (read_pending & ~read_local & ~response_seen) begin
        if (core_running) begin
          core_request  <= 1'b1;
          request_stats <= read_decode.stats;
          request_index <= read_decode.index;
        end else begin
          axil_rvalid <= 1'b1;
          axil_rdata  <= '0;
          axil_rresp  <= RESP_SLVERR;
          hold_valid  <= 1'b0;
        end
      end

      if (core_request) begin
        if (response_seen) begin
          core_request <= 1'b0;
          axil_rvalid  <= 1'b1;
          axil_rdata   <= core_word;
          axil_rresp   <= RESP_OKAY;
          hold_valid   <= read_decode.wide & ~read_word[0];
          hold_pair    <= read_word[13:1];
        end else if (!core_running) begin
          core_request <= 1'b0;
          axil_rvalid  <= 1'b1;
          axil_rdata   <= '0;
          axil_rresp   <= RESP_SLVERR;
          hold_valid   <= 1'b0;
        end
      end

      // A hold taken before a core reset is stale
      if (!core_running) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Upper word of the last low-word read
  always_ff @(posedge cfg_clk) begin
    if (core_request & response_seen & read_decode.wide & ~read_word[0]) begin
      hold_data <= core_response_data[63:32];
    end
  end

  // Bits that no logic reads
  logic unused_bits;

  assign unused_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], write_decode.wide, write_decode.stats,
                         write_decode.index, read_decode.writable};

  // ==========================================================================
  // Core-side read, core_clk
  // ==========================================================================

  // core_request and its fields are cfg_clk registers read directly here.
  // The response and its data stay up until the request falls. A
  // statistics read whose request falls before the entry returns (a cfg
  // reset) is dropped, so it never answers a later request.
  logic        core_start;
  logic        stats_pending;
  logic        stats_abandoned;
  logic [63:0] core_value;

  assign core_start = core_request & ~core_response & ~stats_pending & stats_run;

  always_comb begin
    core_value = '0;
    if (request_index[3]) begin
      case (request_index[2:0])
        CODE_LENGTH_ERRORS[2:0]:  core_value[31:0] = admit_length_errors;
        CODE_DISABLED_DROPS[2:0]: core_value[31:0] = admit_disabled_drops;
        CODE_STRAY_GRANTS[2:0]:   core_value[31:0] = output_stray_grants;
        CODE_OCCUPANCY[2:0]:      core_value[6:0]  = admit_occupancy;
        CODE_TIME[2:0]:           core_value       = tod_time;
        default:                  core_value       = '0;
      endcase
    end else begin
      core_value[47:0] = admit_drops[48*request_index[2:0] +: 48];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_response     <= 1'b0;
      stats_pending     <= 1'b0;
      stats_abandoned   <= 1'b0;
      csr_stats_read    <= 1'b0;
      csr_stats_session <= '0;
    end else begin
      csr_stats_read <= 1'b0;

      if (!core_request) begin
        core_response <= 1'b0;
      end

      if (core_start) begin
        if (request_stats) begin
          csr_stats_read    <= 1'b1;
          csr_stats_session <= request_index;
          stats_pending     <= 1'b1;
        end else begin
          core_response <= 1'b1;
        end
      end

      if (stats_pending & stats_read_done) begin
        stats_pending   <= 1'b0;
        stats_abandoned <= 1'b0;
        if (core_request & ~stats_abandoned) begin
          core_response <= 1'b1;
        end
      end else if (stats_pending & ~core_request) begin
        stats_abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stats_pending & stats_read_done) begin
      core_response_data <= stats_read_data;
    end else if (core_start & ~request_stats) begin
      core_response_data <= core_value;
    end
  end

endmodule
